set out $::env(FLAT_SESSION)
set result [open $out/result.txt w]

proc record {key args} {
  puts $::result "$key [join $args { }]"
  flush $::result
}

# libraries, one corner
# the kit's own suppression list is written for openroad, this is its one entry
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# both levels, linked flat
read_verilog $::env(CLUSTER_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design fie_engine

# Every copy must be the cluster netlist's module. A copy that stayed a
# black box would time nothing inside and still pass.
record top_cells [llength [get_cells *]]
for {set copy 0} {$copy < 4} {incr copy} {
  set instance [get_cells -quiet u_cluster$copy]
  if {![llength $instance]} {
    error "flat: no instance u_cluster$copy in fie_engine"
  }
  if {[get_property $instance ref_name] ne "fie_cluster" || ![get_property $instance is_hierarchical]} {
    error "flat: u_cluster$copy is not a hierarchical fie_cluster"
  }
  record cluster_cells u_cluster$copy [llength [get_cells u_cluster$copy/*]]
}

# parasitics, the top's and each copy's
if {$::env(FLAT_ENGINE_SPEF) ne ""} {
  read_spef $::env(FLAT_ENGINE_SPEF)
  record spef top $::env(FLAT_ENGINE_SPEF)
} else {
  record spef top none
}
for {set copy 0} {$copy < 4} {incr copy} {
  if {$::env(FLAT_CLUSTER_SPEF) ne ""} {
    read_spef -path u_cluster$copy $::env(FLAT_CLUSTER_SPEF)
    record spef u_cluster$copy $::env(FLAT_CLUSTER_SPEF)
  } else {
    record spef u_cluster$copy none
  }
}

# constraints after parasitics
# The SDC places the port budgets at the registers' mean clock arrival,
# which it measures when it is read, so the wires must be known by then.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach overlay $::env(FLAT_OVERLAY) {
  read_sdc $overlay
  record overlay $overlay
}

# slack
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {abs($worst) > 1e20} {
    error "flat: no $check path is constrained"
  }
  # to 0.0001 ps: rounded to 0.1 ps, a hold miss of -0.046 ps read -0.0 and
  # passed (top-eco-6)
  record ${check}_wns [format %.4f $worst]
  record ${check}_tns [format %.4f [total_negative_slack -$side]]
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/$check.rpt
  set paths [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack]
  foreach path [lrange $paths 0 4] {
    record ${check}_path [format %.1f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }
}
report_tns -digits 1 > $out/tns.rpt
report_wns -digits 1 >> $out/tns.rpt

# worst slack at every endpoint
# An endpoint that no path constrains reads INF. The last line counts the
# endpoints, so that a reader can tell a complete list from a cut one.
proc endpoint_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return INF
  }
  return [format %.4f $slack]
}
set endpoints {}
foreach pin [sta::endpoints] {
  lappend endpoints [list [get_full_name $pin] $pin]
}
set stream [open $out/endpoints.txt w]
puts $stream "# endpoint setup_slack hold_slack, ps"
foreach entry [lsort -index 0 $endpoints] {
  lassign $entry name pin
  puts $stream "$name [endpoint_slack $pin max] [endpoint_slack $pin min]"
}
puts $stream "endpoints [llength $endpoints]"
close $stream

# worst slack through each port group of each copy
set stream [open $out/boundary.txt w]
puts $stream "# copy ports setup_slack hold_slack, ps"
for {set copy 0} {$copy < 4} {incr copy} {
  foreach ports {bcast_* rst_n leaf_* scan_in* scan_out*} {
    set pins [get_pins -quiet u_cluster$copy/$ports]
    if {![llength $pins]} {
      error "flat: no pin u_cluster$copy/$ports"
    }
    set slacks {}
    foreach side {max min} {
      set path [find_timing_paths -through $pins -path_delay $side]
      if {[llength $path]} {
        lappend slacks [format %.4f [get_property $path slack]]
      } else {
        lappend slacks INF
      }
    }
    puts $stream "u_cluster$copy $ports [llength $pins] [join $slacks { }]"
  }
}
puts $stream "groups 20"
close $stream

# annotation
# A driver without loads (an unused macro output, an unread input) has no
# wire to extract, so it is listed apart and not counted. Loads are counted
# on the timing graph, whose wire edges cross the partition boundary. A
# partially annotated driver is followed by its unannotated loads.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set stream [open $out/annotation.rpt]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set counts [dict create]
set section ""
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section [dict get {unannotated unannotated {partially unannotated} partial} $kind]
    dict set counts $section [dict create found $count loaded 0 floating 0]
    continue
  }
  if {$section eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  }
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    error "flat: unexpected line in report_parasitic_annotation: $line"
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [sta::find_pin $name]
  }
  if {[llength $driver] != 1 || $driver eq "NULL"} {
    error "flat: no single pin or port $name from report_parasitic_annotation"
  }
  set loads 0
  foreach vertex [$driver vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  dict with counts $section {
    incr [expr {$loads ? "loaded" : "floating"}]
  }
}
foreach section {unannotated partial} {
  if {![dict exists $counts $section]} {
    error "flat: report_parasitic_annotation gave no count of $section drivers"
  }
  dict with counts $section {
    if {$loaded + $floating != $found} {
      error "flat: report_parasitic_annotation listed [expr {$loaded + $floating}] of $found $section drivers"
    }
    record $section $loaded $floating
  }
}

record done
close $result
