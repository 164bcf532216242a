source flow/scripts/load.tcl
source flow/scripts/report.tcl

# ECO on the routed database
# Levels whose final stage repairs nothing (FINISH_REPAIR = 0, the top) get
# this stage between routing and the final stage. It repairs slew,
# capacitance, setup and hold on the routing stage's extracted wires, holds
# every cell that repair leaves as it was, and routes again only the nets
# whose pins were added, removed or moved.

# slow and fast corners
read_db $build/5_route.odb
define_corners slow fast
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner {slow fast} {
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
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
# The SDC follows the extracted wires, so that its port budgets count from
# the register nearest the mean clock arrival with those wires, and
# flow/scripts/flat_mean.tcl counts the partitions' registers into that
# mean, as sign-off does.
source flow/scripts/flat_mean.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc report_corners {file} {
  set stream [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-5s setup wns %7.1f ps  tns %9.1f ps  hold wns %7.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts $stream [format "slew violations %d, capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $stream
}

# scan_en is released, as in every repair of the flow
unset_case_analysis [get_ports scan_en]
report_corners $reports/eco_before.rpt
puts [exec cat $reports/eco_before.rpt]

proc pin_places {} {
  set places {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[lrange [$iterm getAvgXY] 1 2]
    }
    dict set places [$net getName] $pins
  }
  return $places
}
set before [pin_places]

# Fillers and decaps go back where they were, except where a new or resized
# cell now stands, and plain fillers close the gaps: decaps placed anew put
# their M1 beside finished wires (partition, second layout).
set old_fillers {}
foreach inst [$block getInsts] {
  if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
    lappend old_fillers [list [$inst getName] [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
  }
}
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# port buffers
# An output port whose net also feeds logic gets a buffer of its own beside
# the pin: the top's scan loops, dealt again at the clock-tree stage, end on
# a flop whose QN also feeds the next stage's logic (scan_out[16] to [18]).
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    continue
  }
  set name port_buffer_$port_buffers
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] $name]
  set port_net [odb::dbNet_create $block ${name}_net]
  $bterm disconnect
  $bterm connect $port_net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $port_net
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr port_buffers
  puts "eco: [$bterm getName] buffered by $name"
}
global_connect

# input chains taken the short way (flow/scripts/input_chains.tcl); their
# nets' extracted wires still count until the stage's own extraction
source flow/scripts/input_chains.tcl
set straightened [dict create]
foreach inst [straighten_input_chains 60] {
  dict set straightened $inst 1
}

# Setup is repaired before hold, and hold keeps 5 ps: hold buffers on the
# ingest's inputs are what setup at SS pays for (top, third layout).
# Electrical repair works to the limits themselves: with 10% margins it
# found 43 slews instead of 14 and put 30 buffers on long broadcast nets in
# the band, whose new routes left 2,738 markers there (top-eco-4).
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
repair_timing -setup -setup_margin 0 -repair_tns 100

# Cells that repair leaves as they were stay where they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $straightened $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch {detailed_placement} message]} {
  puts "eco: $message, again with a reach of 100 um"
  detailed_placement -max_displacement {100 100}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed_cells
  }
}
puts "eco: [llength $locked] cells held in place"

set rerouted 0
dict for {name pins} [pin_places] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets routed again"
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

# detailed route of the touched nets
# A pin without access point (DRT-1231), on a net that was not touched, gets
# the wires of every net on its instance destroyed too, and the route runs
# again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -variable text \
    "detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 20 -verbose 1"} message]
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
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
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
if {![design_is_routed -verbose]} {
  error "eco: unrouted nets"
}
write_stage $build/5_eco.odb

# timing on extracted parasitics, as after routing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_eco.spef.partial
file rename -force $build/5_eco.spef.partial $build/5_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_eco.spef
}
report_corners $reports/eco_corners_scan.rpt
set_case_analysis 0 [get_ports scan_en]
report_corners $reports/eco_corners.rpt
set stream [open $reports/eco_summary.rpt w]
puts $stream "cells changed or added $changed_cells, nets routed again $rerouted, router violations $violations"
close $stream
puts [exec cat $reports/eco_corners.rpt $reports/eco_corners_scan.rpt $reports/eco_summary.rpt]
