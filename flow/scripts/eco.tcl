source flow/scripts/load.tcl
source flow/scripts/report.tcl
source flow/scripts/port_skew.tcl

# ECO on the routed database (top)
# The routing stage repairs hold and the clock tree on global routes, which
# read the clock arrivals up to 55 ps later than the extraction does
# (top-route-9). On top-route-12 sign-off then found hold -11.8 ps at FF on
# 14 endpoints, one clock pin at 62.3 ps of slew at TT (limit 60) and one
# port register 51.8 ps after the mean at FF (limit 50). This stage repairs
# those on the routing stage's extracted wires, at every corner that
# sign-off times:
#   1. clock sinks whose slew at typical is over `slew_ps`, and port
#      registers more than `skew_ps` off the mean at some corner, move to a
#      leaf of the same root whose buffer stands within `reach_um`;
#   2. nets over the slew or capacitance limit are repaired, then setup;
#   3. hold is repaired with `hold_ps` to spare;
#   4. only the new and moved cells are legalized, every signal and clock
#      wire is taken off, and the router routes the whole top again on the
#      routing stage's global routes (those of changed nets renewed).
# The whole route again, because incremental detailed routes of this top
# stalled: 1,355 markers after top-eco-5, and 274 after a 12-buffer hold
# ECO on top-route-12 that hit DRT-1231 on a pin it had not touched.
# The last setup misses are left to the final stage's threshold swaps, on
# this stage's extraction.
set slew_ps 54.0
set skew_ps 42.0
set reach_um 25.0
set hold_ps 10.0

set corners {slow typical fast}
read_db $build/5_route.odb
define_corners {*}$corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $corners {
  foreach lib [concat $::env(LIB_FILES_[string toupper $corner]) $::env(MACRO_LIBS) \
      [string map [list _slow.lib _$corner.lib] $::env(BLOCK_LIBS)]] {
    read_liberty -corner $corner $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_PLACE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $corners {
  read_spef -corner $corner $build/5_route.spef
}
# The SDC follows the extracted wires, so that its port budgets count from
# the register nearest the mean clock arrival with those wires.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# Hold at the clk input ports counts from sign-off's fast-corner reference
# register (flow/scripts/hold_reference.tcl), so that the margin below is
# the margin sign-off sees: on top-eco-6 this stage's single reference sat
# 10.9 ps later at FF than sign-off's, and in_ port paths repaired to
# +10 ps here read +2.9 ps at sign-off.
source flow/scripts/hold_reference.tcl
add_hold_reference_margin 0.0

proc report_corners {file} {
  set stream [open $file w]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-7s setup wns %7.1f ps  tns %9.1f ps  hold wns %7.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts $stream [format "slew violations %d, capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $stream
}

# clock sinks (register and macro clock pins), each as {slew_ps pin net},
# worst slew at typical first
proc clock_sinks {} {
  set typical [list [sta::find_scene typical]]
  set rows {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set worst 0.0
      foreach vertex [[get_pins $name] vertices] {
        foreach edge {rise fall} {
          set worst [expr {max($worst, [$vertex slew_scenes_string $edge $typical max 0 3])}]
        }
      }
      lappend rows [list $worst $name [$net getName]]
    }
  }
  return [lsort -real -decreasing -index 0 $rows]
}

# port registers' worst distance from the clock's mean arrival, as
# {ps register corner} , worst first
proc port_skews {registers} {
  lassign [::clock_arrival::measure clk] name pins means
  set rows {}
  foreach register $registers {
    set times [::port_skew::arrival $register/CLK]
    if {![llength $times]} {
      continue
    }
    set worst 0.0
    set at ""
    dict for {corner time} $times {
      set off [expr {abs($time - [dict get $means $corner]) * 1e12}]
      if {$off > $worst} {
        set worst $off
        set at $corner
      }
    }
    lappend rows [list $worst $register $at]
  }
  return [lsort -real -decreasing -index 0 $rows]
}

proc count_over {rows limit} {
  set count 0
  foreach row $rows {
    if {[lindex $row 0] > $limit} {
      incr count
    }
  }
  return $count
}
proc report_clocks {file registers} {
  set stream [open $file w]
  set sinks [clock_sinks]
  puts $stream [format "worst clock sink slew at typical %.1f ps, %d sinks over %.0f ps" \
    [lindex $sinks 0 0] [count_over $sinks $::slew_ps] $::slew_ps]
  foreach row [lrange $sinks 0 9] {
    puts $stream [format "  %6.1f ps  %s on %s" {*}$row]
  }
  set skews [port_skews $registers]
  puts $stream [format "worst port register %.1f ps off the mean, %d over %.0f ps" \
    [lindex $skews 0 0] [count_over $skews $::skew_ps] $::skew_ps]
  foreach row [lrange $skews 0 4] {
    puts $stream [format "  %6.1f ps  %s at %s" {*}$row]
  }
  close $stream
}

# scan_en is released, as in every repair of the flow
unset_case_analysis [get_ports scan_en]
set port_registers [::port_skew::port_registers]
puts "eco: [llength $port_registers] port registers"
if {![llength $port_registers]} {
  error "eco: no port registers found"
}
report_corners $reports/eco_before.rpt
report_clocks $reports/eco_clocks_before.rpt $port_registers
puts [exec cat $reports/eco_before.rpt $reports/eco_clocks_before.rpt]

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Fillers and decaps come out before any change, and the incremental global
# route starts, so that it sees every net that the changes touch. They go
# back where they were after legalization, except where a new or resized
# cell now stands, and plain fillers close the gaps.
set old_fillers {}
foreach inst [$block getInsts] {
  if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
    lappend old_fillers [list [$inst getName] [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
  }
}
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# 1. clock sinks
# Candidate leaves: clock nets driven by a buffer whose sinks are all
# registers, under the same root (the first gate or port above the
# buffers), with their buffer within `reach_um` of the sink. A sink over the
# slew limit goes to the leaf whose sinks' mean arrival is nearest its own
# at every corner; a port register over the skew limit to the leaf that
# puts it nearest the mean. The moved pin's arrival is the new leaf's mean
# until the stage's own extraction.
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks 0
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr sinks
      if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set registers_only 0
      }
    }
    if {$registers_only && $sinks} {
      lassign [$driver getAvgXY] ok x y
      dict set leaves [$net getName] [list $net $x $y [::port_skew::root $net]]
    }
  }
  return $leaves
}
set mean_cache {}
proc leaf_mean {net} {
  global mean_cache
  set key [$net getName]
  if {[dict exists $mean_cache $key]} {
    return [dict get $mean_cache $key]
  }
  set sums {}
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set times [::port_skew::arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![dict size $times]} {
      continue
    }
    dict for {corner time} $times {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
    incr count
  }
  set mean [dict map {corner total} $sums {expr {$total / $count}}]
  dict set mean_cache $key $mean
  return $mean
}
# the worst distance between two dicts of corner times, in seconds
proc distance {a b} {
  set worst 0.0
  dict for {corner time} $a {
    if {[dict exists $b $corner]} {
      set worst [expr {max($worst, abs($time - [dict get $b $corner]))}]
    }
  }
  return $worst
}

lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set leaves [leaf_nets]
set is_port_register {}
foreach register $port_registers {
  dict set is_port_register $register 1
}
set work {}
foreach row [clock_sinks] {
  lassign $row slew pin net_name
  if {$slew > $slew_ps && [dict exists $leaves $net_name]} {
    dict set work $pin slew
  }
}
foreach row [port_skews $port_registers] {
  lassign $row off register corner
  if {$off > $skew_ps} {
    dict set work $register/CLK skew
  }
}
set clock_moves 0
# a leaf takes at most two more sinks
set taken {}
dict for {pin reason} $work {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  set own [$iterm getNet]
  if {![dict exists $leaves [$own getName]]} {
    puts "eco: $pin stays on [$own getName], no leaf of registers"
    continue
  }
  set root [lindex [dict get $leaves [$own getName]] 3]
  lassign [$iterm getAvgXY] ok x y
  set times [::port_skew::arrival $pin]
  set port [dict exists $is_port_register [$inst getName]]
  set best ""
  set best_cost 1.0
  dict for {name entry} $leaves {
    lassign $entry net bx by broot
    if {$net eq $own || $broot ne $root || ([dict exists $taken $name] && [dict get $taken $name] >= 2)
        || abs($bx - $x) + abs($by - $y) > $reach_um * $dbu} {
      continue
    }
    set estimate [leaf_mean $net]
    if {$reason eq "skew"} {
      set cost [distance $estimate $clock_means]
    } else {
      set cost [distance $estimate $times]
      if {$port && [distance $estimate $clock_means] > $skew_ps * 1e-12} {
        continue
      }
    }
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  set now [expr {$reason eq "skew" ? [distance $times $clock_means] : 0.0}]
  if {$best ne "" && ($reason eq "slew" || $best_cost < $now - 5e-12)} {
    $iterm disconnect
    $iterm connect $best
    dict incr taken [$best getName]
    incr clock_moves
    puts [format "eco: %s (%s) from %s to %s, %.1f ps from the %s" $pin $reason [$own getName] \
      [$best getName] [expr {$best_cost * 1e12}] [expr {$reason eq "skew" ? "mean" : "own arrival"}]]
  } else {
    puts "eco: $pin ($reason) stays on [$own getName], no leaf within $reach_um um"
  }
}
puts "eco: $clock_moves clock sinks moved"

# 2. slew, capacitance and setup
# The routing stage repairs on global routes, whose estimate can be far off
# after its last legalization: on the closure build it read 568 ps of slew
# at wire25534/A and -134.4 ps of setup at SS, and its extraction none over
# the limit and -18.4 ps at error_set[0]_reg. Slew, capacitance and then
# setup are repaired here on the extracted wires, ahead of hold. The margin
# is 25%, because the route after this stage moves wires: with 10% here,
# bcast_feat[256]_reg/D read 340.5 ps at SS on the new route (limit 320),
# behind a BUFx2 driving 133 um (top-closure-3).
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
report_corners $reports/eco_setup.rpt
puts [exec cat $reports/eco_setup.rpt]

# 3. hold
repair_timing -hold -hold_margin $hold_ps
report_corners $reports/eco_repaired.rpt
puts [exec cat $reports/eco_repaired.rpt]

# 4. placement of new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set placed_at {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] isCore]} {
    dict set placed_at $inst [$inst getLocation]
  }
}
if {[catch {detailed_placement} message]} {
  puts "eco: $message, again with a reach of 100 um"
  detailed_placement -max_displacement {100 100}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# a new cell that legalization moves far lengthens its nets after their repair
set displaced {}
dict for {inst location} $placed_at {
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$distance > 10.0} {
    lappend displaced [list [$inst getName] $distance]
  }
}
puts "eco: [llength $displaced] new or resized cells moved over 10 um in legalization"
foreach row [lrange [lsort -real -decreasing -index 1 $displaced] 0 9] {
  puts [format "eco:   %s %.1f um" {*}$row]
}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed_cells
  }
}
puts "eco: [llength $locked] cells held in place, $changed_cells new or resized"
global_route -end_incremental

set held [dict create]
foreach inst $locked {
  dict set held $inst 1
}
set moved {}
foreach inst [$block getInsts] {
  if {![dict exists $held $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    set box [$inst getBBox]
    lappend moved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
foreach entry $old_fillers {
  lassign $entry name master orient x y
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set clear 1
  foreach box $moved {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $bx1 < $x2 && $y < $by2 && $by1 < $y2} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: $restored of [llength $old_fillers] fillers and decaps put back"
# Filler placement works on the rows as the last legalization read them, so
# it took the sites of the fillers and decaps put back for empty and filled
# them again: the final stage's placement check then failed on overlapping
# fillers (top-eco-4). A legalization with every cell held reads the rows
# afresh and moves nothing.
set held_all {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held_all $inst
  }
}
detailed_placement
foreach inst $held_all {
  $inst setPlacementStatus PLACED
}
set fillers {}
foreach flavour $::env(VT_TAGS) {
  foreach cell {FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# 5. detailed route of the whole top on the global routes
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: wires of $cleared nets taken off"
# A pin without access point (DRT-1231) gets the wires of every net on its
# instance taken off too, and the route runs again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -variable text \
    "detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 18 -drc_report_iter_step 4 -verbose 1"} message]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    if {$failed} {
      error $message
    }
    break
  }
  if {$attempt == 3} {
    error "eco: pins without access point after $attempt routes"
  }
  set cleared 0
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "eco: [expr {[llength $pins] / 2}] pins without access point, $cleared nets routed again"
}
# Markers left do not stop the top's flow, as after routing: sign-off's
# routing check reports each of them.
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/eco_antennas.rpt
if {![design_is_routed -verbose]} {
  error "eco: unrouted nets"
}
write_stage $build/5_eco.odb

# timing on extracted parasitics, as after routing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_eco.spef.partial
file rename -force $build/5_eco.spef.partial $build/5_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_eco.spef
}
report_corners $reports/eco_corners_scan.rpt
report_clocks $reports/eco_clocks.rpt $port_registers
set_case_analysis 0 [get_ports scan_en]
report_corners $reports/eco_corners.rpt
set stream [open $reports/eco_summary.rpt w]
puts $stream "clock sinks moved $clock_moves, cells new or resized $changed_cells, router violations $violations"
close $stream
puts [exec cat $reports/eco_corners.rpt $reports/eco_corners_scan.rpt $reports/eco_clocks.rpt $reports/eco_summary.rpt]
