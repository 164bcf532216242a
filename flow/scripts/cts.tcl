source flow/scripts/load.tcl
source flow/scripts/report.tcl

# slow and fast corners
# Setup is repaired at the slow corner and hold at both. The macros have a
# typical view only, read at every corner.
read_db $build/4_place.odb
define_corners slow fast
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner {slow fast} {
  foreach lib [concat $::env(LIB_FILES_[string toupper $corner]) $::env(MACRO_LIBS) \
      [string map [list _slow.lib _$corner.lib] $::env(BLOCK_LIBS)]] {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_PLACE)
set block [ord::get_db_block]

# macro clock pins off the tree
# Balanced with the macros, the tree clocked the registers 45 ps later and
# twice as far apart (245 to 321 ps at the slow corner, against 211 to 260
# without them). The macros' clock pins are cut here and hung on the
# register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      dict lappend macro_clocks $inst [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# clock tree
# Clock wires are estimated on M5, not with the platform's average of the
# lower layers. Dummy loads are off, because the tree builder finds no
# master for them with two corners loaded (CTS-0118).
# The tree is built of BUFx4 and BUFx6f. With BUFx8 and BUFx12 (release
# 1.0) every gated net of a lane got a BUFx12 root for a few dozen sinks,
# and the tree's buffers drew 2.0 mW of the partition's 13.5 mW of
# standard cells at TT; the smaller buffers gave 0.38 mW less on the same
# placement, with the registers' mean arrival unchanged (242 ps at SS)
# and clock-pin slew within 42 ps (runs/power-recovery.rst).
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx6f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

# macro clocks back on the tree
# Each macro gets a branch of two buffers: a BUFx8 beside a net of the tree
# and a BUFx12 beside the macro's clock pins, so that the long wire between
# them loads neither the tree nor the pins. The net is chosen so that the
# macros are clocked 40 ps ahead of the registers' mean at the slow corner,
# first from a guess of 130 ps through the branch, then once more from the
# branch's own delay. The lead covers most of the macros' 50 ps hold on their
# inputs, and their 218 ps clock to output keeps their own outputs clear.
proc tree_nets {net} {
  set nets {}
  if {[$net getFirstOutput] ne "NULL"} {
    lappend nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst getSourceType] eq "TIMING"
        && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets {*}[tree_nets [[$inst getFirstOutput] getNet]]
    }
  }
  return $nets
}

proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc nearest_tap {candidates delay target} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival
    set error [expr {abs($arrival + $delay - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

proc place_beside {inst iterm} {
  lassign [$iterm getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set registers [all_registers -clock_pins]
foreach pin $registers {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set target [expr {$total / [llength $registers] - 40.0}]

set candidates {}
dict for {inst pins} $macro_clocks {
  set root [lindex $pins 0 1]
  if {![dict exists $candidates $root]} {
    dict set candidates $root {}
    foreach net [tree_nets [$block findNet $root]] {
      dict lappend candidates $root [list $net [arrival [$net getFirstOutput]]]
    }
  }
}

set db [ord::get_db]
set count 0
set branches {}
dict for {inst pins} $macro_clocks {
  set tap [nearest_tap [dict get $candidates [lindex $pins 0 1]] 130.0 $target]
  set feed [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] clkbuf_macro_feed_$count]
  set drive [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] clkbuf_macro_$count]
  set wire [odb::dbNet_create $block clknet_macro_feed_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $wire setSigType CLOCK
  $net setSigType CLOCK
  [$feed findITerm A] connect $tap
  [$feed findITerm Y] connect $wire
  [$drive findITerm A] connect $wire
  [$drive findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  foreach buffer [list $feed $drive] {
    $buffer setSourceType TIMING
  }
  place_beside $feed [$tap getFirstOutput]
  place_beside $drive [$inst findITerm [lindex $pins 0 0]]
  lappend branches [list $inst $pins $feed]
  incr count
}
global_connect
detailed_placement

estimate_parasitics -placement
foreach branch $branches {
  lassign $branch inst pins feed
  set input [$feed findITerm A]
  set delay [expr {[arrival [$inst findITerm [lindex $pins 0 0]]] - [arrival $input]}]
  set tap [nearest_tap [dict get $candidates [lindex $pins 0 1]] $delay $target]
  if {$tap ne [$input getNet]} {
    $input connect $tap
    place_beside $feed [$tap getFirstOutput]
  }
  puts [format "cts: %s from %s, %.1f ps through its branch" [$inst getName] [$tap getName] $delay]
}
detailed_placement

# constraints after the tree
# With the tree built, the SDC propagates the clock and counts the port
# budgets from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# timing repair
# scan_en is released, as in placement, so that repair also sees the shift
# paths through the scan inputs. Hold gets 10 ps beyond the constraints at
# every corner.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports, scan paths included
proc report_corners {file} {
  set stream [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-5s setup wns %7.1f ps  tns %9.1f ps  hold wns %7.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  close $stream
}
report_corners $reports/cts_corners_scan.rpt

# clock tree
set file $reports/cts_clock.rpt
set stream [open $file w]
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set latency {}
set slew {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set kind [expr {[[[$pin instance] cell] name] in $macro_masters ? "macros" : "registers"}]
  dict for {corner time} $corners {
    dict lappend latency $kind,$corner [sta::time_sta_ui $time]
  }
  dict lappend slew $kind [get_property $pin slew_max]
}
foreach key [lsort [dict keys $latency]] {
  set times [dict get $latency $key]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $stream [format "%-16s %5d pins  latency min %6.1f  mean %6.1f  max %6.1f ps" $key [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
dict for {kind slews} $slew {
  puts $stream [format "%-16s worst clock pin slew, slow corner %.1f ps" $kind [tcl::mathfunc::max {*}$slews]]
}
close $stream
foreach corner {slow fast} {
  tee -quiet -append -file $file "report_clock_skew -scenes $corner -digits 1"
}
tee -quiet -append -file $file {report_clock_latency -digits 1}

# functional mode, as the SDC states
set_case_analysis 0 [get_ports scan_en]
report_corners $reports/cts_corners.rpt
report_stage cts
puts [exec cat $reports/cts_corners.rpt $reports/cts_corners_scan.rpt $reports/cts_clock.rpt]

write_stage $build/5_cts.odb
