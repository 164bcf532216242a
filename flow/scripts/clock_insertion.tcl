set result [open $::env(INSERTION_RESULT) w]

proc record {args} {
  puts $::result [join $args { }]
  flush $::result
}

# libraries of one corner
suppress_msg 1212
foreach lib $::env(INSERTION_LIBS) {
  read_liberty $lib
}

# both levels, linked flat
read_verilog $::env(CLUSTER_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design fie_engine

for {set copy 0} {$copy < 4} {incr copy} {
  set instance [get_cells -quiet u_cluster$copy]
  if {![llength $instance] || [get_property $instance ref_name] ne "fie_cluster" ||
      ![get_property $instance is_hierarchical]} {
    error "clock_insertion: u_cluster$copy is not a hierarchical fie_cluster"
  }
}

# parasitics of the corner
read_spef $::env(ENGINE_SPEF)
for {set copy 0} {$copy < 4} {incr copy} {
  read_spef -path u_cluster$copy $::env(CLUSTER_SPEF)
}
record spef $::env(ENGINE_SPEF) $::env(CLUSTER_SPEF)

# constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
foreach overlay $::env(INSERTION_OVERLAY) {
  read_sdc $overlay
  record overlay $overlay
}
foreach clock $::env(INSERTION_CLOCKS) {
  set object [get_clocks -quiet $clock]
  if {![llength $object]} {
    error "clock_insertion: no clock $clock in the constraints"
  }
  if {![get_property $object is_propagated]} {
    error "clock_insertion: $clock is not propagated"
  }
}

# latency of every clock pin
# A pin's latency is the midpoint of its early and late arrival of the
# rising clock edge, as sign-off takes it for the port budgets' mean. Only
# the rising edge is looked for, since every register of both levels is a
# rising-edge scan flop.
proc arrival {vertex side} {
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      continue
    }
    set time [$path arrival]
    if {![dict exists $found $clock] || ($side eq "min" ? $time < [dict get $found $clock] : $time > [dict get $found $clock])} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

worst_slack -max
set latencies [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [[[$pin instance] cell] name]
  if {![string match *_ASAP7_75t_* $cell]} {
    set group memories
  } elseif {[regexp {^u_cluster\d/} $name]} {
    set group partitions
  } else {
    set group top
  }
  set vertex [lindex [$pin vertices] 0]
  set early [arrival $vertex min]
  set late [arrival $vertex max]
  if {![dict size $early] || ![dict size $late]} {
    lappend unclocked $name
    continue
  }
  dict for {clock time} $early {
    if {[dict exists $late $clock]} {
      dict lappend latencies [list $clock $group] [list $time [dict get $late $clock]]
    }
  }
}
record unclocked [llength $unclocked] {*}[lrange $unclocked 0 4]

# figures in ps by clock and group
foreach clock $::env(INSERTION_CLOCKS) {
  set groups [lmap group {top partitions memories} {
    if {![dict exists $latencies [list $clock $group]]} continue
    set group
  }]
  if {![llength $groups]} {
    error "clock_insertion: $clock has no arrival at any register"
  }
  if {"top" ni $groups} {
    error "clock_insertion: $clock reaches no register of the top"
  }
  foreach group $groups {
    set pairs [dict get $latencies [list $clock $group]]
    set middles [lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2e-12}}]
    set earliest [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
    set latest [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
    record latency $clock $group [llength $middles] \
      [format %.1f [tcl::mathfunc::min {*}$middles]] \
      [format %.1f [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]] \
      [format %.1f [tcl::mathfunc::max {*}$middles]] \
      [format %.1f [expr {$earliest * 1e12}]] [format %.1f [expr {$latest * 1e12}]]
  }
}

record done
close $result
