source flow/scripts/load.tcl
read_physical
read_libraries
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# outline from the synthesized area
# The core holds cells and macros at the planned utilization. The outline
# keeps the aspect ratio, and its sides are multiples of the site, row and
# track pitches so that every copy of the partition lands on the top's grid.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set ratio $::env(ASPECT_RATIO)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

set margin 1.08
set width_step 1.728
set height_step 2.16
set b [expr {-2.0 * $margin * (1.0 + $ratio)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
set die_width [expr {round($die_width / $width_step) * $width_step}]
set die_height [expr {round($die_width * $ratio / $height_step) * $height_step}]

# the node store columns set a floor on the height
# Stacked memories keep two rows apart. Abutted, the pins at the bottom of
# the upper one could only be reached by M4 wires that break spacing to the
# obstruction of the lower one.
set stack_gap 0.54
set column_height [expr {3 * $stack_gap}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set column_height [expr {$column_height + [um [[$inst getMaster] getHeight]] / 2.0}]
  }
}
if {$die_height < $column_height + 2 * $margin} {
  set die_height [expr {ceil(($column_height + 2 * $margin) / $height_step) * $height_step}]
  set die_width [expr {round($die_height / $ratio / $width_step) * $width_step}]
  puts "floorplan: outline raised to fit the node store columns"
}

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

set summary [open $reports/floorplan.txt w]
foreach line [list \
  [format "synthesized cell area   %10.1f um2" $cell_area] \
  [format "macro area              %10.1f um2" $macro_area] \
  [format "core for %s%% utilization %8.1f um2" $::env(CORE_UTILIZATION) $core_target] \
  [format "die                     %6.3f x %7.3f um, ratio %.3f" $die_width $die_height [expr {$die_height / $die_width}]] \
  [format "core                    %6.3f x %7.3f um, %.1f um2" [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $core_area] \
  [format "utilization as sized    %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]] {
  puts $line
  puts $summary $line
}

# scan flops
source flow/scripts/scan_swap.tcl

set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set scan_area [expr {$scan_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set line [format "utilization with scan   %10.1f %%" [expr {100.0 * ($scan_area + $macro_area) / $core_area}]]
puts $line
puts $summary $line
close $summary

# node stores
# Two columns of four, flush with the west and east core edges. The node
# stores have every pin on their west edge, so the west column is mirrored
# and both face the central channel. Store s serves lane s, the west column
# holds stores 0 to 3 and the east column 4 to 7, south to north.
proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> index]} {
      error "floorplan: no index in [$inst getName]"
    }
    lappend found [list $index $inst]
  }
  return [lsort -integer -index 0 $found]
}

set stores [macros_of fakeram7_64x256 {u_store(\d+)}]
foreach entry $stores {
  lassign $entry index inst
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set y [expr {$core_lly + ($index % 4) * ($height + $stack_gap)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $core_llx $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_urx - $width}] $y] -orientation R0
  }
}

# index memories
# A block of two by two in the middle of the channel. Every lane reads and
# writes every index memory, so the west pair faces the west lanes and the
# mirrored east pair faces the east lanes.
set center_x [expr {($core_llx + $core_urx) / 2.0}]
set center_y [expr {($core_lly + $core_ury) / 2.0}]
foreach entry [macros_of fakeregfile_128x64 {u_rf(\d+)}] {
  lassign $entry index inst
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set y [expr {$center_y + ($index % 2) * $stack_gap / 2.0 + ($index % 2 - 1) * ($height + $stack_gap / 2.0)}]
  if {$index < 2} {
    place_macro -macro_name [$inst getName] -location [list [expr {$center_x - $width}] $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $center_x $y] -orientation MY
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# tie cells, one per load
# The new ties are left unplaced, so the global placer puts each next to
# its load.
foreach {cell port} [concat $::env(TIE_HI) $::env(TIE_LO)] {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 1 [get_name [get_property $lib_cell library]]/$cell/$port
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      $inst setPlacementStatus NONE
    }
  }
}

# keep-outs and taps
# Rows end 2.16 um from the macros' sides and 1.08 um from their tops and
# bottoms. Every row segment, also the short ones beside the macros, gets
# end taps, and taps stand every 25 um in a checkerboard.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x 2.16 \
  -halo_width_y 1.08

# pins
# Every pin is on the south edge, inside the central window. Feature bits
# have no lane of their own, because every lane selects from all 64 bytes,
# so they run in bit order on both sides of the middle. Command fields, clock
# and the leaf sum sit in the middle, below the index memories and the leaf
# tree. Each chain's scan pins sit nearest its strip of flops.
proc bit_order {a b} {
  regexp {\[(\d+)\]} $a -> x
  regexp {\[(\d+)\]} $b -> y
  return [expr {$x - $y}]
}
proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -command bit_order $found]
}

set features [ports {bcast_feat\[*}]
set quarter [expr {[llength $features] / 4}]
set middle {}
foreach pattern {bcast_cmd_valid bcast_op* bcast_depth* bcast_slot* bcast_sample* bcast_load_en* \
    bcast_load_lane* bcast_load_word* bcast_feat_valid rst_n scan_en clk leaf_valid leaf_sum*} {
  lappend middle {*}[ports $pattern]
}
proc chain_ports {chain} {
  return [list scan_in\[$chain\] scan_out\[$chain\]]
}
set order [concat \
  [chain_ports 0] [lrange $features 0 [expr {$quarter - 1}]] \
  [chain_ports 1] [lrange $features $quarter [expr {2 * $quarter - 1}]] \
  $middle \
  [lrange $features [expr {2 * $quarter}] [expr {3 * $quarter - 1}]] [chain_ports 2] \
  [lrange $features [expr {3 * $quarter}] end] [chain_ports 3]]

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
if {[llength $order] != [llength $signal_ports] || [llength [lsort -unique $order]] != [llength $order]} {
  error "floorplan: pin order holds [llength $order] names for [llength $signal_ports] ports"
}

# the window stays clear of the node store columns and their keep-outs
set die_center [expr {$die_width / 2.0}]
set channel_west $core_llx
set channel_east $core_urx
foreach entry $stores {
  set box [[lindex $entry 1] getBBox]
  if {[um [$box xMax]] < $die_center} {
    set channel_west [expr {max($channel_west, [um [$box xMax]] + 2.16)}]
  } else {
    set channel_east [expr {min($channel_east, [um [$box xMin]] - 2.16)}]
  }
}
set window [expr {min($::env(PIN_WINDOW), 2.0 * min($die_center - $channel_west, $channel_east - $die_center))}]
puts [format "floorplan: %d pins in the central %.1f um" [llength $order] $window]
set pitch [expr {$window / [llength $order]}]
set start [expr {$die_center - $window / 2.0 + $pitch / 2.0}]
set slot 0
foreach name $order {
  set layer [expr {$slot % 2 ? "M3" : "M5"}]
  place_pin -pin_name $name -layer $layer -location [list [expr {$start + $slot * $pitch}] 0] -force_to_die_boundary
  incr slot
}

write_stage $build/2_floorplan.odb
