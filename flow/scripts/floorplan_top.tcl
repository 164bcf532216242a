source flow/scripts/load.tcl
read_physical
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# strip
# West to east in data-flow order: ingest and feature buffers, the four
# partitions, the accumulator and score registers. The south band carries
# every east-west bus under the partitions.
set margin 1.08
set die_width [expr {round($::env(DIE_WIDTH) / 0.054) * 0.054}]
set die_height [expr {round($::env(DIE_HEIGHT) / 0.54) * 0.54}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set core_llx [um [$core xMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set band $::env(BAND_HEIGHT)

# scan flops
source flow/scripts/scan_swap.tcl

proc instances_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> key]} {
      lappend found [list $key $inst]
    }
  }
  return $found
}

# partitions
# Four copies of the placed partition's abstract stand on the band, west to
# east in index order, with equal channels and centred in their span.
set partitions {}
foreach name $::env(BLOCKS) {
  lappend partitions {*}[lsort -integer -index 0 [instances_of $name {u_cluster(\d+)}]]
}
set count [llength $partitions]
set width [um [[[lindex $partitions 0 1] getMaster] getWidth]]
set height [um [[[lindex $partitions 0 1] getMaster] getHeight]]
set span [expr {$::env(PARTITION_EAST) - $::env(PARTITION_WEST)}]
set needed [expr {$count * $width + ($count - 1) * $::env(CHANNEL)}]
if {$needed > $span || $band + $height > $core_ury} {
  error "floorplan_top: $count partitions of $width x $height um need $needed um of $span"
}
# place_macro snaps each copy to a 0.144 um grid, which can widen a channel
# past its limit, so a copy that lands too far east moves back one step.
set x [expr {$::env(PARTITION_WEST) + ($span - $needed) / 2.0}]
set channels {}
set east ""
set step [expr {round(0.144 * [$block getDbUnitsPerMicron])}]
foreach entry $partitions {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $x $band] -orientation R0
  if {$east ne "" && [um [[$inst getBBox] xMin]] - $east > $::env(CHANNEL)} {
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$left - $step}] $bottom
    $inst setPlacementStatus LOCKED
  }
  set east [um [[$inst getBBox] xMax]]
  if {[llength $channels] && [um [[$inst getBBox] xMin]] - [lindex $channels end] > $::env(CHANNEL)} {
    error "floorplan_top: channel west of [$inst getName] wider than $::env(CHANNEL) um"
  }
  lappend channels $east
  set x [expr {$east + $::env(CHANNEL)}]
}
set report [open $reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, band %s um" $die_width $die_height $band]
foreach entry $partitions {
  set box [[lindex $entry 1] getBBox]
  puts $report [format "u_cluster%s x %.3f to %.3f, y %.3f to %.3f" [lindex $entry 0] \
    [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}

# feature buffers
# One column on the core's west edge above the band, mirrored so that the
# pins face the ingest registers and S0 to the east. Bank 0 sits below bank
# 1, each with its low half below its high half, 1.08 um apart: each macro's
# lowest pin (rd_out[0]) lies 48 nm above its bottom edge, and abutted to the
# macro below, its wire broke M4 spacing to that macro's obstruction at all
# three joints (top-route-4).
set buffers {}
foreach entry [instances_of fakeram7_64x256 {u_bank(\d+_(?:low|high))}] {
  lassign $entry key inst
  regexp {(\d+)_(low|high)} $key -> bank half
  lappend buffers [list [expr {2 * $bank + ($half eq "high")}] $inst]
}
set y $band
foreach entry [lsort -integer -index 0 $buffers] {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $core_llx $y] -orientation MY
  set y [expr {$y + [um [[$inst getMaster] getHeight]] + 1.08}]
}

# accumulator
# On the east edge just above the band, where the leaf returns arrive, with
# its pins facing west.
foreach entry [instances_of fakeregfile_64x64 {(u_accumulator)}] {
  set inst [lindex $entry 1]
  set x [expr {$core_urx - [um [[$inst getMaster] getWidth]]}]
  place_macro -macro_name [$inst getName] -location [list $x $band] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# tie cells, one per load
# The tied scan outputs share one tie cell after synthesis. Each gets its
# own, unplaced, so that the global placer puts it next to its load and the
# chain stitching can replace it.
foreach {cell port} [concat $::env(TIE_HI) $::env(TIE_LO)] {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 1 [get_name [get_property $lib_cell library]]/$cell/$port
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      $inst setPlacementStatus NONE
    }
  }
}

# west fence
# The ingest entries, the feature buffers' address and load registers and
# S0's feature register have their fast paths to the west pins and the
# feature buffers, but their narrow control pulls them east in a placement
# by wire length. These registers, the entry pointers that select among
# them, and every gate whose fan-out reaches no other register, are fenced
# into the west block and the band's west end. The control itself stays
# free, since it also drives the accumulator's write port in the east. The
# sequencer's node-store load data, written from the ingest and read by the
# feature buffer's load register, is fenced too (its paths from the ingest's
# read pointer crossed the strip: -132.7 ps in the routed top of 7d6f686).
# The fence guides global placement only, and placement removes it.
set west_registers {u_ingest.entry_* u_ingest.g_entry* u_ingest.arrival_* u_ingest.*_pointer_reg \
  u_feature_buffer.* trunk_feat* in_ready_reg load_data*}
proc is_west {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::west_registers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc is_endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|ICG|DFF|DHL|DLL)} [$master getName]]}]
}

# gates by the registers that their fan-out reaches
set reaches [dict create]
foreach side {west other} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![is_endpoint $inst] || [is_west $inst] != ($side eq "west")} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  set expanded [dict create]
  for {set next 0} {$next < [llength $nets]} {incr next} {
    set net [lindex $nets $next]
    if {[dict exists $expanded $net]} {
      continue
    }
    dict set expanded $net 1
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isOutputSignal] || [is_endpoint $gate] || [dict exists $seen $gate]} {
        continue
      }
      dict set seen $gate 1
      dict lappend reaches $gate $side
      foreach input [$gate getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
}

# The fence leaves out the feature buffer column, where the legalizer would
# find no row near a gate that the west pins pull onto the macros. In the band
# it reaches 30 um under u_cluster0, short of that partition's pin window:
# ending at the partition's west edge, it piled S0 and the bank mux against
# that edge at up to 52% cell area, and global routing kept 306 overflows
# there after 10 rounds (run top-route-2); with the extra 30 um it routed
# without overflow.
# Both boxes start at the first legal site east of the column, past its
# keep-out and the fan-out channel below. Global placement holds a fenced
# cell inside the fence's bounding box, not inside its boxes: while the band's
# box began at the die's west edge, that box took in the column, and global
# placement left 717 fenced registers and 3,002 gates over the feature
# buffers, which legalization then packed into the first 2 um east of the
# column at 61% of their area (a scratch run of top-place-8b's placement;
# this is where top-route-7 left its markers). With the fence starting at the
# column no cell stood over the feature buffers.
set first [[lindex $partitions 0 1] getBBox]
set column [$core xMin]
foreach entry $buffers {
  set column [expr {max($column, [[[lindex $entry 1] getBBox] xMax])}]
}
set fence_west [expr {$column + round(5.5 * $dbu)}]
set fence [odb::dbRegion_create $block west]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence $fence_west [$die yMin] [expr {[$first xMin] + round(30 * $dbu)}] \
  [expr {round($band * $dbu)}]
odb::dbBox_create $fence $fence_west [expr {round($band * $dbu)}] [$first xMin] [$die yMax]
set west [odb::dbGroup_create $fence west]
set fenced_registers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[is_endpoint $inst] && [is_west $inst]} {
    $west addInst $inst
    incr fenced_registers
  } elseif {[dict exists $reaches $inst] && [dict get $reaches $inst] eq "west"} {
    $west addInst $inst
  }
}
puts $report [format "west fence x %.3f to %.3f, %d registers and %d gates" [um $fence_west] \
  [um [$first xMin]] $fenced_registers [expr {[llength [$west getInsts]] - $fenced_registers}]]

# channels
# The channels between partitions hold wires only, so they get hard
# placement blockages from the band to the partitions' top edge. The rows
# above the partitions stay whole.
foreach east [lrange $channels 0 end-1] {
  odb::dbBlockage_create $block [expr {round($east * $dbu)}] [expr {round($band * $dbu)}] \
    [expr {round(($east + $::env(CHANNEL)) * $dbu)}] [expr {round(($band + $height) * $dbu)}]
}

# fan-out channel beside the feature buffers
# The four feature buffers bring about 2,100 pins on M4 to their east edge,
# one on nearly every M4 track, and the registers and hold buffers packed
# beside them left the router 8 shorts there (top-route-4). A hard
# blockage 3 um wide beyond the keep-out leaves the pins' wires room to
# turn before they reach the cells. It starts past the rows' end caps,
# which stand at the keep-out's edge and must stay in their rows.
set stack_top 0
foreach entry $buffers {
  set stack_top [expr {max($stack_top, [[[lindex $entry 1] getBBox] yMax])}]
}
odb::dbBlockage_create $block [expr {$column + round(2.5 * $dbu)}] [expr {round($band * $dbu)}] \
  [expr {$column + round(5.5 * $dbu)}] $stack_top

# thinned rows beyond the fan-out channel
# Past the hard blockage the cells that the pins pull east still stood at
# 142 um2 in 200 um2 beside the first feature buffer's pins after the clock
# tree, and the router left 758 markers in 3 x 13 um there (top-route-7).
# With the fence above and these rows, legalized placement held 52 um2 there
# (26%; 104 um2 with the fence alone; scratch runs on top-place-8b).
# Over the next FANOUT_THIN um, FANOUT_BLOCKED rows of every FANOUT_PERIOD
# are blocked, so that placement and every later legalization fill those
# columns only partly and the pins' wires meet fewer cells before they turn.
# A partial blockage did the same in global placement, but legalization
# takes it as a hard one: 1,234 cells found no site (run top-place-8a).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set period [expr {$::env(FANOUT_PERIOD) * $row_height}]
set thin_left [expr {$column + round(5.5 * $dbu)}]
set thin_right [expr {$column + round((5.5 + $::env(FANOUT_THIN)) * $dbu)}]
set row_bottom [expr {[$core yMin] + int(ceil(($band * $dbu - [$core yMin]) / double($row_height))) * $row_height}]
set thin_rows 0
for {set y $row_bottom} {$y + $period <= $stack_top} {incr y $period} {
  odb::dbBlockage_create $block $thin_left $y $thin_right [expr {$y + $::env(FANOUT_BLOCKED) * $row_height}]
  incr thin_rows $::env(FANOUT_BLOCKED)
}
puts $report [format "fan-out channel x %.3f to %.3f; x %.3f to %.3f with %d rows blocked, %s of every %s" \
  [um [expr {$column + round(2.5 * $dbu)}]] [um [expr {$column + round(5.5 * $dbu)}]] \
  [um $thin_left] [um $thin_right] $thin_rows $::env(FANOUT_BLOCKED) $::env(FANOUT_PERIOD)]

# keep-outs and taps
# Rows shorter than a channel are dropped, which leaves no row in the
# channels under their blockages. The grid's M5 and M6 straps stop 2 um
# from every macro, so a row closer than that above or below one had rails
# without a via to the straps: with a keep-out of 1.08 um the band's top
# four rows under the partitions, fed only along their rails from the
# channels, dropped up to 36% on a 50 um bump grid (an estimate on
# top-route-4's layout, where sign-off's worst point was there too). Rows
# now stop 2.43 um (nine rows) above and below a macro.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x 2.16 \
  -halo_width_y 2.43 \
  -row_min_width $::env(CHANNEL)

# pins
# Ingest on the west edge and the score stream on the east edge, on M6 so
# that they pass over the macros beside them. Ring, reset, scan enable and
# the top's own chains sit under the west block, each partition's chains
# under that partition, and the clock in the middle of the south edge.
proc bit_order {a b} {
  set x 0
  set y 0
  regexp {\[(\d+)\]} $a -> x
  regexp {\[(\d+)\]} $b -> y
  return [expr {$x - $y}]
}
proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend found {*}[lsort -command bit_order $group]
  }
  return $found
}
proc spread {names layers side from to} {
  set pitch [expr {($to - $from) / double([llength $names])}]
  set slot 0
  foreach name $names {
    set along [expr {$from + ($slot + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$slot % [llength $layers]}]]
    switch $side {
      west { set location [list 0 $along] }
      east { set location [list $::die_width $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr slot
  }
}

spread [ports {in_valid in_ready in_kind in_last in_tag* in_data*}] {M6} west $margin [expr {$die_height - $margin}]
spread [ports {score_valid score_ready score_tag* score_value*}] {M6} east $band [expr {$band + 60}]

set west_pins [ports {rst_n ring_rst_n ring_clk ring_in ring_shift ring_update ring_out scan_en}]
for {set chain [expr {4 * $count}]} {$chain < [llength [ports scan_in*]]} {incr chain} {
  lappend west_pins scan_in\[$chain\] scan_out\[$chain\]
}
spread $west_pins {M5 M7} south 2 [expr {$::env(PARTITION_WEST) - 2}]
spread {clk} {M7} south [expr {$die_width / 2 - 1}] [expr {$die_width / 2 + 1}]

foreach entry $partitions {
  lassign $entry index inst
  set master [$inst getMaster]
  set origin [um [[$inst getBBox] xMin]]
  for {set k 0} {$k < 4} {incr k} {
    set chain [expr {4 * $index + $k}]
    foreach port {scan_in scan_out} {
      set pin [$master findMTerm $port\[$k\]]
      set box [$pin getBBox]
      set x [expr {$origin + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      place_pin -pin_name $port\[$chain\] -layer M5 -location [list $x 0] -force_to_die_boundary
    }
  }
}
close $report

write_stage $build/2_floorplan.odb
