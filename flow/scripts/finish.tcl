source flow/scripts/load.tcl
source flow/scripts/report.tcl

# slow, fast and typical corners
# The typical corner only reports the clock pins' slew, whose limit is set
# there.
set corners {slow fast typical}
read_db $build/5_route.odb
define_corners {*}$corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $corners {
  foreach lib [concat $::env(LIB_FILES_[string toupper $corner]) $::env(MACRO_LIBS) \
      [string map [list _slow.lib _$corner.lib] $::env(BLOCK_LIBS)]] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_PLACE)
set block [ord::get_db_block]

# electrical repair on the extracted wires
# Global routes can misjudge a wide net: a BUFx10 with 128 loads read 198 ps
# of slew there and 354 ps once routed, over the 320 ps limit. Such nets are
# repaired on the routing stage's extraction, and only the nets whose pins
# were added, removed or moved are routed again.
foreach corner $corners {
  read_spef -corner $corner $build/5_route.spef
}
unset_case_analysis [get_ports scan_en]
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
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
# A level with FINISH_REPAIR = 0 (the top) keeps its routed wires: there a
# repair reran the whole router (1,246 markers after its first pass, 62
# after five, top-route-3), so the violations are reported and left to the
# ECO stage on the final database.
set repair [expr {![info exists ::env(FINISH_REPAIR)] || $::env(FINISH_REPAIR)}]
if {($slews || $caps) && !$repair} {
  puts "finish: $slews slew and $caps capacitance violations on the extracted wires, left for the ECO stage"
  tee -quiet -file $reports/final_electrical.rpt "report_check_types -max_slew -max_capacitance -violators"
} elseif {$slews || $caps} {
  puts "finish: $slews slew and $caps capacitance violations on the extracted wires"
  set before [pin_places]
  # The fillers and decaps are put back where they were, except where a new
  # or resized cell now stands, and only plain fillers close the gaps: decaps
  # placed anew put their M1 beside finished wires, and the router then left
  # 241 to 267 spacing markers between clock nets and supply shapes
  # (partition, second layout).
  set old_fillers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
      lappend old_fillers [list [$inst getName] [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
    }
  }
  remove_fillers
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  global_route -start_incremental
  # Cells that repair leaves as they were stay where they are: with every
  # cell free, legalization moved neighbours of the new buffers, their clock
  # nets were routed again beside the rails, and 267 spacing markers stayed
  # after 20 passes (partition, second layout).
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_design
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "finish: [llength $locked] cells held in place during legalization"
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
  puts "finish: $rerouted nets routed again"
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
  puts "finish: $restored of [llength $old_fillers] fillers and decaps put back"
  # Filler placement works on the rows as the last legalization read them,
  # so it takes the sites of the fillers put back for empty and fills them
  # again (369,246 overlaps on the partition, closure build). A legalization
  # with every cell held reads the rows afresh and moves nothing.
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
  # The router can stop with DRT-1231 on a pin that has no access point,
  # on a net that was not touched (seen on the partition after slew repair):
  # the wires of every net on that pin's instance are then destroyed too, and
  # the route runs again, at most three times.
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -variable text \
      "detailed_route -output_drc $reports/final_drc.rpt -droute_end_iter 20 -verbose 1"} message]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      if {$failed} {
        error $message
      }
      break
    }
    if {$attempt == 3} {
      error "finish: pins without access point after $attempt routes"
    }
    set cleared 0
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "finish: no instance for $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    puts "finish: [expr {[llength $pins] / 2}] pins without access point, $cleared nets routed again"
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations} {
    write_db $build/6_final_failed.odb
    error "finish: $violations violations left, see $reports/final_drc.rpt and $build/6_final_failed.odb"
  }
}

# final checks
global_connect
check_placement -verbose
if {![design_is_routed -verbose]} {
  error "finish: unrouted nets"
}
if {[check_antennas -report_file $reports/final_antennas.rpt]} {
  error "finish: antenna violations, see $reports/final_antennas.rpt"
}

# every row filled
set row_width 0
foreach row [$block getRows] {
  incr row_width [expr {[$row getSiteCount] * [[$row getSite] getWidth]}]
}
set cell_width 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cell_width [[$inst getMaster] getWidth]
  }
}
if {$cell_width != $row_width} {
  error [format "finish: cells cover %.1f of %.1f um of rows" \
    [ord::dbu_to_microns $cell_width] [ord::dbu_to_microns $row_width]]
}

# database, DEF and netlist
# The netlist leaves out the cells without signal pins (taps, fillers and
# decaps).
write_stage $build/6_final.odb
write_def $build/6_final.def.partial
file rename -force $build/6_final.def.partial $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v.partial
file rename -force $build/6_final.v.partial $build/6_final.v

# timing on extracted parasitics, as in routing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

proc report_corners {file} {
  set stream [open $file w]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-7s setup wns %7.1f ps  tns %9.1f ps  hold wns %7.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  close $stream
}
unset_case_analysis [get_ports scan_en]
report_corners $reports/final_corners_scan.rpt
set_case_analysis 0 [get_ports scan_en]
report_corners $reports/final_corners.rpt
report_stage final

# clock tree
set file $reports/final_clock.rpt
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
set typical [sta::find_scene typical]
dict for {pin arrivals} [dict get [::clock_arrival::latencies] clk] {
  set kind [expr {[[[$pin instance] cell] name] in $macro_masters ? "macros" : "registers"}]
  dict for {corner time} $arrivals {
    dict lappend latency $kind,$corner [sta::time_sta_ui $time]
  }
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      dict lappend slew $kind [$vertex slew_scenes_string $edge [list $typical] max 0 3]
    }
  }
}
foreach key [lsort [dict keys $latency]] {
  set times [dict get $latency $key]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $stream [format "%-19s %5d pins  latency min %6.1f  mean %6.1f  max %6.1f ps" $key [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
dict for {kind slews} $slew {
  puts $stream [format "%-19s worst clock pin slew at typical %.1f ps" $kind [tcl::mathfunc::max {*}$slews]]
}
close $stream
foreach corner $corners {
  tee -quiet -append -file $file "report_clock_skew -scenes $corner -digits 1"
}
puts [exec cat $reports/final_corners.rpt $reports/final_corners_scan.rpt $reports/final_clock.rpt]
