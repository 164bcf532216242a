# hold at the clk input ports against sign-off's fast-corner reference (top)
# The SDC counts port budgets from the register that at_mean_arrival
# chooses. Sign-off times one corner a session, so at FF its reference is
# the top register nearest the top registers' mean arrival at FF alone,
# while a session with every corner loaded takes one register for all
# corners. add_hold_reference_margin adds, for the flow only, a minimum
# input delay on the clk input ports that is the FF difference plus
# `extra_ps` lower, so that hold repair and threshold swaps see those ports
# no better than sign-off does. Returns the difference in ps (0 when
# sign-off's register is not the earlier one). On top-eco-6 the difference
# was 10.9 ps, nearly all of it from a replacement of at_mean_arrival that
# counted the partitions' registers into the mean; sign-off times the
# partitions by their Liberty views and counts the top's registers only, so
# that replacement is gone.

proc add_hold_reference_margin {extra_ps} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means fast]} {
    error "hold reference: no clk arrivals at the fast corner"
  }
  set mean [dict get $means fast]
  set nearest ""
  set nearest_off 1.0
  dict for {pin corners} $pins {
    if {![dict exists $corners fast]} {
      continue
    }
    set off [expr {abs([dict get $corners fast] - $mean)}]
    if {$off < $nearest_off} {
      set nearest $pin
      set nearest_off $off
    }
  }
  if {$nearest eq ""} {
    error "hold reference: no top register with a clk arrival at the fast corner"
  }
  set reference [dict get [at_mean_arrival clk] -reference_pin]
  set reference_times [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1]
  if {![dict exists $reference_times clk fast]} {
    error "hold reference: no clk arrival at [get_full_name $reference]"
  }
  set difference [expr {([dict get $reference_times clk fast] - [dict get $pins $nearest fast]) * 1e12}]
  set ports [get_ports {in_valid in_data* in_kind in_tag* in_last score_ready}]
  for {set chain 0} {$chain < 20} {incr chain} {
    lappend ports {*}[get_ports scan_in\[$chain\]]
  }
  set margin [expr {max($difference, 0.0) + $extra_ps}]
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] -add_delay $ports
  puts [format "hold reference: sign-off's FF reference %s is %.1f ps before %s at FF; clk input ports' hold counted %.1f ps earlier" \
    [get_full_name $nearest] $difference [get_full_name $reference] $margin]
  return [expr {max($difference, 0.0)}]
}
