source flow/scripts/load.tcl
source flow/scripts/report.tcl

# slow and fast corners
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
set db [ord::get_db]

# scan chains of the top as loops from the west end
# The stitch at placement gives each chain a strip from west to east and
# brings both of its ends back to the strip's south edge. The top's own
# chains have their ports at the west end, though, so the eastern strips
# ended 620 um from scan_out (-88 ps at global route against the port
# budget). Here the same flops are dealt again, by height, into chains that
# run east through the lower half of their share and back west through the
# upper half, in columns of 10 um, the last column southward, so that each
# chain starts and ends near its pins. Buffers that repair put on the old
# scan connections are removed once they have no load.
proc remove_unloaded {inst} {
  while {[regexp {^BUF} [[$inst getMaster] getName]]} {
    set out [[$inst getFirstOutput] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    if {[llength [$out getBTerms]]} {
      return
    }
    set up [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    set driver [$up getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
  }
}

proc columns {entries width eastward} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y inst
    lappend keyed [list [expr {$x / $width}] $y $inst]
  }
  set order [expr {$eastward ? "-increasing" : "-decreasing"}]
  set cols [lsort -unique -integer $order [lmap entry $keyed {lindex $entry 0}]]
  set count [llength $cols]
  set ordered {}
  set index 0
  foreach col $cols {
    set members [lsearch -all -inline -index 0 $keyed $col]
    # eastward the first column runs north, westward the last runs south
    set north [expr {$eastward ? $index % 2 == 0 : ($count - 1 - $index) % 2 == 1}]
    foreach entry [lsort -integer [expr {$north ? "-increasing" : "-decreasing"}] -index 1 $members] {
      lappend ordered [lindex $entry 2]
    }
    incr index
  }
  return $ordered
}

set stream [open $reports/scan_chains.txt]
set chain_text [read $stream]
close $stream
set chains {}
set chain_clocks {}
set current ""
foreach line [split $chain_text \n] {
  if {[regexp {^chain (\d+) clock (\S+) flops (\d+)} $line -> current clock count]} {
    dict set chains $current {}
    dict set chain_clocks $current $clock
  } elseif {[regexp {^  (\S+)$} $line -> name] && $current ne ""} {
    dict lappend chains $current $name
  } elseif {[string trim $line] ne ""} {
    error "cts: unparsed line in $reports/scan_chains.txt: $line"
  }
}
set loops [lsort -integer [dict keys [dict filter $chain_clocks value clk]]]
if {[llength $loops] < 1} {
  error "cts: no scan chain on clk in $reports/scan_chains.txt"
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
  }
}
set pool {}
foreach chain $loops {
  foreach name [dict get $chains $chain] {
    if {![dict exists $scan_flops $name]} {
      error "cts: scan flop $name not found"
    }
    set inst [dict get $scan_flops $name]
    set box [$inst getBBox]
    lappend pool [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set pool [lsort -integer -index 1 [lsort -integer -index 0 $pool]]
set total [llength $pool]
set width [expr {10 * [$block getDbUnitsPerMicron]}]
set stale {}
foreach chain $loops index [lsearch -all $loops *] {
  set share [lrange $pool [expr {$index * $total / [llength $loops]}] \
    [expr {($index + 1) * $total / [llength $loops] - 1}]]
  set half [expr {[llength $share] / 2}]
  set order [concat [columns [lrange $share 0 [expr {$half - 1}]] $width 1] \
    [columns [lrange $share $half end] $width 0]]
  set moves 0
  while {[regexp {(^|\.)meta_reg$} [[lindex $order end] getName]] && [incr moves] < [llength $order]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend stale [$si getNet]
      $si disconnect
    }
    $si connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }
  # the scan_en gate that the placement stage put on scan_out takes the
  # new last output (flow/scripts/scan_stitch.tcl)
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate eq "NULL"} {
    error "cts: no scan_out_gate_$chain"
  }
  set gate_input [$gate findITerm A]
  lappend stale [$gate_input getNet]
  $gate_input disconnect
  $gate_input connect $net
  dict set chains $chain [lmap inst $order {string map {\\ {}} [$inst getName]}]
}
foreach net [lsort -unique $stale] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    remove_unloaded [$driver getInst]
  }
}
set stream [open $reports/scan_chains.txt w]
dict for {chain names} $chains {
  puts $stream "chain $chain clock [dict get $chain_clocks $chain] flops [llength $names] from scan_in\[$chain\] to scan_out\[$chain\]"
  foreach name $names {
    puts $stream "  $name"
  }
}
close $stream
puts "cts: chains $loops dealt again as loops from the west end"

# port buffers of the loops
# A loop may end on a flop whose QN also feeds the next stage's logic, and
# sign-off wants a buffer between every switching port and its logic
# (scan_out[16] to [18] had none in top-route-4). Each such output gets a
# buffer of its own beside its pin. Since each scan_out has its scan_en
# gate beside its pin, no port's net has such a load; the pass stays as a
# guard.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffers 0
foreach chain $loops {
  set bterm [$block findBTerm scan_out\[$chain\]]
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
  set name scan_out_buffer_$chain
  set inst [odb::dbInst_create $block [$db findMaster $::env(PORT_BUFFER)] $name]
  set out_net [odb::dbNet_create $block ${name}_net]
  $bterm disconnect
  $bterm connect $out_net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out_net
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr port_buffers
}
global_connect
puts "cts: $port_buffers scan outputs buffered"

# macro and partition clock pins off the tree
# The memories and the partitions get branches of their own once the
# register tree is built.
set memory_clocks {}
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  # a partition's abstract marks no pin as a clock, so its clk is found by name
  set partition [expr {[[$inst getMaster] getName] in $::env(BLOCKS)}]
  foreach iterm [$inst getITerms] {
    set clock [expr {$partition ? [[$iterm getMTerm] getName] eq "clk" : [$iterm isClocked]}]
    if {$clock && [$iterm getNet] ne "NULL"} {
      if {$partition} {
        lappend partition_pins $iterm
      } else {
        dict lappend memory_clocks $inst [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      }
      $iterm disconnect
    }
  }
}

# west column spread
# Global placement packs the west block's cells into a strip about 10 um
# wide beside the feature buffers' pins (over half its area in cells, and
# next to nothing further east), and the hold buffers and the router's
# shorts went there too (top-route-4). Each cell in the west block's first
# 40 um gets two sites of padding on either side, which the legalizations
# of this stage honour: the cells spread east, and the padding keeps room
# that later buffers don't take.
set west_cells {}
set west_edge [expr {[[$block getCoreArea] xMin] + round(40 * [$block getDbUnitsPerMicron])}]
set west_floor [expr {round($::env(BAND_HEIGHT) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $west_edge && $y >= $west_floor} {
    lappend west_cells [$inst getName]
  }
}
set_placement_padding -instances [get_cells $west_cells] -left 2 -right 2
detailed_placement
puts "cts: [llength $west_cells] cells of the west column padded by two sites"

# register trees
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load \
  -distance_between_buffers 60

# legalization with a wider reach
# Buffers that repair puts at the ingest's pins stand behind the feature
# buffers' column, more than the default reach from the nearest row.
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "legalize: $message, again with a reach of 100 um"
    detailed_placement -max_displacement {100 100}
  }
}

proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc place_beside {inst iterm} {
  lassign [$iterm getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc register_mean {} {
  set total 0.0
  set pins [all_registers -clock [get_clocks clk] -clock_pins]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# long clock connections
# The top's rows are the band, the west block and the east end, so the tree
# builder's buffers that it meant to stand over a partition are legalized
# far from their loads: the entry registers at x = 30 um, y = 225 um hung on
# a leaf buffer moved into the band at (228, 34.6) um, about 390 um of wire
# that was 100 ps late at FF and 77 ps early at SS (top-route-3). Each leaf
# buffer over 60 um from the middle of its registers moves there, and every
# clock connection that is then longer than 100 um gets a BUFx8 repeater
# every 80 um along it (east-west first, then north-south), so that such a
# branch is made of cells, like the rest of the tree, and not of wire.
proc clock_sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc clock_driver_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend nets $net
    }
  }
  return $nets
}
set dbu [$block getDbUnitsPerMicron]
set moved_leaves 0
foreach net [clock_driver_nets] {
  set sinks [clock_sink_pins $net]
  if {![llength $sinks]} {
    continue
  }
  set leaf 1
  set sx 0.0
  set sy 0.0
  foreach iterm $sinks {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] ok x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  if {!$leaf} {
    continue
  }
  set cx [expr {$sx / [llength $sinks]}]
  set cy [expr {$sy / [llength $sinks]}]
  set buffer [[$net getFirstOutput] getInst]
  lassign [[$net getFirstOutput] getAvgXY] ok bx by
  if {abs($cx - $bx) + abs($cy - $by) > 60 * $dbu} {
    $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
    $buffer setPlacementStatus PLACED
    incr moved_leaves
  }
}
legalize

# far registers
# The tree builder can put a register in a leaf whose other registers stand
# far off: accumulate_sum[0]_reg hung 125 um from its leaf buffer, whose
# other three registers stood within 32 um of it, and its clock pin's slew
# at TT broke the 60 ps limit (top-route-5). A register over 60 um from its
# leaf buffer, on the ungated tree, moves to the nearest other ungated leaf
# buffer within 40 um of it.
proc on_port_tree {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set leaves {}
foreach net [clock_driver_nets] {
  set registers 0
  foreach iterm [clock_sink_pins $net] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers && [on_port_tree $net]} {
    lassign [[$net getFirstOutput] getAvgXY] ok x y
    lappend leaves [list $net $x $y]
  }
}
set moved_registers 0
foreach leaf $leaves {
  lassign $leaf net bx by
  foreach iterm [clock_sink_pins $net] {
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {abs($x - $bx) + abs($y - $by) <= 60 * $dbu} {
      continue
    }
    set best ""
    foreach other $leaves {
      lassign $other onet ox oy
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$onet ne $net && $distance <= 40 * $dbu && ($best eq "" || $distance < $best_distance)} {
        set best $onet
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr moved_registers
      puts "cts: [[$iterm getInst] getName] moved from [$net getName] to [$best getName]"
    }
  }
}
puts "cts: $moved_registers registers moved to a nearer leaf"
set repeaters 0
set step [expr {80.0 * $dbu}]
foreach net [clock_driver_nets] {
  lassign [[$net getFirstOutput] getAvgXY] ok px py
  foreach iterm [clock_sink_pins $net] {
    lassign [$iterm getAvgXY] ok qx qy
    set length [expr {abs($qx - $px) + abs($qy - $py)}]
    set count [expr {int($length / $step)}]
    if {$length <= 100 * $dbu || $count < 1} {
      continue
    }
    # points along the path, east-west first, from the load back to the driver
    set points {}
    for {set k $count} {$k >= 1} {incr k -1} {
      set along [expr {$length * $k / ($count + 1.0)}]
      set dx [expr {abs($qx - $px)}]
      if {$along <= $dx} {
        set x [expr {$px + ($qx > $px ? 1 : -1) * $along}]
        set y $py
      } else {
        set x $qx
        set y [expr {$py + ($qy > $py ? 1 : -1) * ($along - $dx)}]
      }
      lappend points [list $x $y]
    }
    set load $iterm
    foreach point $points {
      set name clkrep_$repeaters
      set inst [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] $name]
      set wire [odb::dbNet_create $block ${name}_net]
      $wire setSigType CLOCK
      set upstream [$load getNet]
      $load disconnect
      [$inst findITerm Y] connect $wire
      $load connect $wire
      [$inst findITerm A] connect $upstream
      $inst setSourceType TIMING
      lassign $point x y
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      set load [$inst findITerm A]
      incr repeaters
    }
  }
}
global_connect
legalize
puts "cts: $moved_leaves leaf buffers moved to their registers, $repeaters repeaters on long clock connections"

# registers on tree nets
# The tree builder can hang a register on a net of the tree's upper levels,
# beside the leaf stages' buffers: u_ingest.arrival_valid_reg hung on
# clknet_4_0__leaf_clk_regs and was clocked 74.7 ps before the registers'
# mean at SS, over the port skew limit of 50 ps (top-route-8's sign-off).
# Such a register moves to the nearest leaf net within 60 um behind the same
# clock gate (or none), a leaf being a net that drives registers and no tree
# buffer other than the repeaters above.
proc tree_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return [[$driver getInst] getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc is_register {iterm} {
  return [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
}
set tree_leaves {}
set upper {}
foreach net [clock_driver_nets] {
  set registers 0
  set buffers 0
  foreach iterm [clock_sink_pins $net] {
    if {[is_register $iterm]} {
      incr registers
    } elseif {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
              && ![regexp {^clkrep_} [[$iterm getInst] getName]]} {
      incr buffers
    }
  }
  if {$registers && !$buffers} {
    lassign [[$net getFirstOutput] getAvgXY] ok x y
    lappend tree_leaves [list $net [tree_root $net] $x $y]
  } elseif {$registers && $buffers} {
    lappend upper $net
  }
}
set rehung 0
foreach net $upper {
  set root [tree_root $net]
  foreach iterm [clock_sink_pins $net] {
    if {![is_register $iterm]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set best ""
    foreach leaf $tree_leaves {
      lassign $leaf lnet lroot lx ly
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$lroot eq $root && $distance <= 60 * $dbu && ($best eq "" || $distance < $best_distance)} {
        set best $lnet
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr rehung
      puts [format "cts: %s moved from %s to leaf %s, %.1f um away" [[$iterm getInst] getName] \
        [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    }
  }
}
puts "cts: $rehung registers moved from the tree's upper nets to a leaf"

# wide leaves
# A leaf buffer in the band can drive registers spread along it:
# clkbuf_leaf_32_u_s1_3.feat_clk at x = 537 um drove nine registers from
# x = 472 to 605 um and a repeater, with 35 fF of wire, and the farthest
# clock pins had 118.9 ps of slew at TT where the limit is 60 ps (10 pins
# over, top-route-8's sign-off). A leaf whose farthest sink stands over
# 40 um from its buffer is split at its sinks' middle x: its buffer takes
# the western half and a copy of it the eastern half, each placed at its
# half's middle. The tree's balancing below then counts both. The halves
# are looked at again, up to four passes: on top-route-9 one pass left
# clksplit_3 at x = 477 um with registers at x = 447 and 535 um, and 107 ps
# of clock slew at TT at the farther one.
set split_leaves 0
for {set pass 1} {$pass <= 4} {incr pass} {
set split_before $split_leaves
foreach net [clock_driver_nets] {
  set sinks [clock_sink_pins $net]
  set registers 0
  foreach iterm $sinks {
    incr registers [is_register $iterm]
  }
  if {$registers < 1 || [llength $sinks] < 2} {
    continue
  }
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] ok bx by
  set far 0
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    set far [expr {max($far, abs($x - $bx) + abs($y - $by))}]
    lappend points [list $iterm $x $y]
  }
  if {$far <= 40 * $dbu} {
    continue
  }
  set points [lsort -real -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set west [lrange $points 0 [expr {$half - 1}]]
  set east [lrange $points $half end]
  set buffer [$driver getInst]
  set name clksplit_$split_leaves
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set wire [odb::dbNet_create $block ${name}_net]
  $wire setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $wire
  $copy setSourceType TIMING
  foreach point $east {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $wire
  }
  foreach {inst group} [list $buffer $west $copy $east] {
    set sx 0.0
    set sy 0.0
    foreach point $group {
      set sx [expr {$sx + [lindex $point 1]}]
      set sy [expr {$sy + [lindex $point 2]}]
    }
    $inst setLocation [expr {int($sx / [llength $group])}] [expr {int($sy / [llength $group])}]
    $inst setPlacementStatus PLACED
  }
  incr split_leaves
  puts [format "cts: leaf %s split, farthest sink %.1f um from its buffer, %d and %d sinks" \
    [$net getName] [expr {$far / double($dbu)}] [llength $west] [llength $east]]
}
if {$split_leaves == $split_before} {
  break
}
}
global_connect
legalize
puts "cts: $split_leaves wide leaves split"

# gated branches
# The tree builder hangs each clock gate on the tree like a register, and the
# registers behind a gate with a wide subtree came about 125 ps after the
# rest at FF (wire) and 46 ps before them at SS (cells). Every path from an
# input port or an ungated register into them then needed hold repair at FF
# that broke setup at SS. Each gate whose registers are late on average at
# FF is moved up the tree to the net that takes that lateness off there.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc fast_arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times clk fast]]
}

proc gated_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend pins [string map {\\ {}} [$inst getName]]/CLK
    } elseif {[regexp {^BUF} $master]} {
      lappend pins {*}[gated_sinks [[$inst getFirstOutput] getNet]]
    }
  }
  return $pins
}

set moved 0
foreach round {1 2} {
  set fast {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set fast [get_full_name $pin] [sta::time_sta_ui [dict get $corners fast]]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $fast]] / [dict size $fast]}]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] < 8} {
      continue
    }
    # gates of the ring's clock are left as built
    set total 0.0
    set counted 0
    foreach sink $sinks {
      if {[dict exists $fast $sink]} {
        set total [expr {$total + [dict get $fast $sink]}]
        incr counted
      }
    }
    if {$counted < 8} {
      continue
    }
    set late [expr {$total / $counted - $mean}]
    if {$late < 10.0} {
      continue
    }
    set input [$inst findITerm CLK]
    set wanted [expr {[fast_arrival [$inst getName]/CLK] - $late}]
    set best [$input getNet]
    set best_error $late
    set net [$input getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set up [$driver getInst]
      if {![regexp {^BUF} [[$up getMaster] getName]]} {
        break
      }
      set net [[$up findITerm A] getNet]
      set source [$net getFirstOutput]
      if {$source eq "NULL"} {
        break
      }
      set error [expr {abs([fast_arrival [[$source getInst] getName]/[[$source getMTerm] getName]] - $wanted)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne [$input getNet]} {
      $input disconnect
      $input connect $best
      incr moved
      puts [format "cts: %s %.1f ps late at FF, moved to %s" [$inst getName] $late [$best getName]]
    }
  }
  estimate_parasitics -placement
}
puts "cts: $moved clock gates moved up the tree"

# partition tree
# The partitions hang on a tree of their own, fed from the clock port ahead
# of the register tree, so that each partition's pin can be clocked earlier
# than the top's registers by the partition's own insertion delay (its
# registers' mean latency at the slow corner, from its routed build).
# The tree builder leaves two roots on the port, one for the registers and
# one for the clock gates and memories, and both belong to the register side.
set port_net [[$block findBTerm clk] getNet]
set register_roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots $iterm
  }
}
if {![llength $register_roots]} {
  error "cts: no register tree on the clock port"
}
proc clock_buffer {name master driver_net location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  $inst setSourceType TIMING
  lassign $location x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The tree is built by hand: a root in the middle of the partitions, one
# buffer between each pair of neighbouring partitions and one beside each
# partition's pin, so that every partition sees the same three stages.
# (The tree builder stopped with CTS-0065 on these four far sinks.)
set sorted {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  lappend sorted [list $x $y $iterm]
}
set sorted [lsort -real -index 0 $sorted]
set root_x 0.0
foreach entry $sorted {
  set root_x [expr {$root_x + [lindex $entry 0] / double([llength $sorted])}]
}
set partition_root [clock_buffer clkbuf_partitions BUFx12_ASAP7_75t_L $port_net \
  [list $root_x [lindex $sorted 0 1]]]
set partition_net [[$partition_root findITerm Y] getNet]
set pair 0
for {set index 0} {$index < [llength $sorted]} {incr index 2} {
  set members [lrange $sorted $index [expr {$index + 1}]]
  set mid_x 0.0
  foreach member $members {
    set mid_x [expr {$mid_x + [lindex $member 0] / double([llength $members])}]
  }
  set mid [clock_buffer clkbuf_partitions_pair_$pair BUFx12_ASAP7_75t_L $partition_net \
    [list $mid_x [lindex $members 0 1]]]
  foreach member $members {
    lassign $member x y iterm
    set leaf [clock_buffer clkbuf_partitions_[[$iterm getInst] getName] BUFx12_ASAP7_75t_L \
      [[$mid findITerm Y] getNet] [list $x $y]]
    $iterm disconnect
    $iterm connect [[$leaf findITerm Y] getNet]
  }
  incr pair
}
global_connect
legalize

set insertion {}
foreach name $::env(BLOCKS) {
  set stream [open build/$name/reports/final_clock.rpt]
  set text [read $stream]
  close $stream
  if {![regexp {registers,slow\s+\d+ pins\s+latency min\s+\S+\s+mean\s+(\S+)} $text -> mean]} {
    error "cts: no slow register latency in build/$name/reports/final_clock.rpt"
  }
  dict set insertion $name $mean
}

# delay chains
# Whichever side is early, the register tree or the partition tree, gets a
# chain of buffers at its root, sized from the measured lateness and then
# once more from the chain's own delay. A BUFx4 there gave about 26 ps at SS.
set_propagated_clock [all_clocks]
proc lateness {} {
  set late {}
  foreach iterm $::partition_pins {
    set name [[[$iterm getInst] getMaster] getName]
    lappend late [expr {[arrival $iterm] + [dict get $::insertion $name] - [register_mean]}]
  }
  return [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}

proc add_chain {iterms count prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set net [[lindex $iterms 0] getNet]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] ${prefix}_$index]
    set wire [odb::dbNet_create $block ${prefix}_net_$index]
    $wire setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $wire
    foreach iterm $iterms {
      $iterm connect $wire
    }
    $buffer setSourceType TIMING
    place_beside $buffer [lindex $iterms 0]
    set net $wire
  }
}

# early branches
# The leaves at the far ends of the band, the west block's (the ingest's
# entry registers) and the east end's, came 55 to 86 ps after the registers'
# mean at SS, where the port budgets allow 50 at port registers (top-route-4):
# their branches are the longest, and moving them up their branch gained
# nothing (a late-leaves experiment on the third layout). So the rest of the
# tree is brought to them. The target at each corner is the latest leaf's
# mean arrival. From the roots down, each tree buffer or clock
# gate whose whole subtree, reckoned by its leaves' means, is over 20 ps
# ahead of the target at SS and over 14 ps at FF gets BUFx4 delay buffers at
# its input (about 35 ps each at SS, 0.7 of that at FF), so that one chain
# serves a whole branch; otherwise its branches are looked at. Up to four
# rounds, each on fresh arrivals. With a target 10 ps below the latest leaf,
# the west leaves still came 23 ps after the mean at SS and 29 at FF
# (scratch run on the placement of top-route-4), too close to the limit once
# the spread inside a leaf (about 17 ps) is added.
proc register_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins [string map {\\ {}} [[$iterm getInst] getName]]/CLK
    }
  }
  return $pins
}

# the input pin of a net nearest to a point, within a reach
proc nearest_input {net x y reach} {
  set found ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance <= $reach && ($found eq "" || $distance < $best)} {
      set found [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      set best $distance
    }
  }
  return $found
}

# tree nodes below a net: {iterm output_net} for each buffer or clock gate
proc tree_children {net} {
  set nodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set out [$inst getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend nodes [list $iterm [$out getNet]]
      }
    }
  }
  return $nodes
}

# the latest leaf mean at each corner below a net, {} when it has no leaf
proc latest_leaf {net arrivals} {
  set latest {}
  foreach corner {slow fast} {
    set total 0.0
    set counted 0
    foreach sink [register_sinks $net] {
      if {[dict exists $arrivals $corner $sink]} {
        set total [expr {$total + [dict get $arrivals $corner $sink]}]
        incr counted
      }
    }
    if {$counted} {
      dict set latest $corner [expr {$total / $counted}]
    }
  }
  foreach child [tree_children $net] {
    set below [latest_leaf [lindex $child 1] $arrivals]
    dict for {corner value} $below {
      if {![dict exists $latest $corner] || $value > [dict get $latest $corner]} {
        dict set latest $corner $value
      }
    }
  }
  return $latest
}

proc delay_early {net arrivals targets} {
  set changed 0
  foreach child [tree_children $net] {
    lassign $child input out
    set latest [latest_leaf $out $arrivals]
    if {[dict size $latest] < 2} {
      continue
    }
    set slow [expr {[dict get $targets slow] - [dict get $latest slow]}]
    set fast [expr {[dict get $targets fast] - [dict get $latest fast]}]
    set count 0
    if {$slow > 20.0 && $fast > 14.0} {
      set count [expr {int(round(min($slow, $fast / 0.7) / 35.0))}]
    }
    if {$count > 0} {
      set name [$input getInst]
      add_chain [list $input] $count clkdly_leaf_$::leaf_delays
      incr ::leaf_delays
      incr changed
      puts [format "cts: %s/%s %.1f ps ahead at SS and %.1f at FF, %d delay buffers" \
        [[$input getInst] getName] [[$input getMTerm] getName] $slow $fast $count]
    } else {
      incr changed [delay_early $out $arrivals $targets]
    }
  }
  return $changed
}

set leaf_delays 0
foreach round {1 2 3 4} {
  set arrivals {slow {} fast {}}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    foreach corner {slow fast} {
      dict set arrivals $corner [get_full_name $pin] [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  set targets [latest_leaf $port_net $arrivals]
  set changed [delay_early $port_net $arrivals $targets]
  puts [format "cts: round %d, target %.1f ps at SS and %.1f at FF, %d branches delayed" $round \
    [dict get $targets slow] [dict get $targets fast] $changed]
  global_connect
  legalize
  estimate_parasitics -placement
  if {!$changed} {
    break
  }
}
puts "cts: $leaf_delays branches delayed"

global_connect
legalize
estimate_parasitics -placement
set late [lateness]
puts [format "cts: partitions %.1f ps late against the top's registers" $late]
set step 26.0
foreach round {1 2} {
  set count [expr {int(round(abs($late) / $step))}]
  if {$count == 0} {
    break
  }
  if {$late > 0} {
    add_chain $register_roots $count clkdly_registers_$round
  } else {
    add_chain [list [$partition_root findITerm A]] $count clkdly_partitions_$round
  }
  global_connect
  legalize
  estimate_parasitics -placement
  set before $late
  set late [lateness]
  set step [expr {max(5.0, abs($before - $late) / $count)}]
  puts [format "cts: %d delay buffers, partitions now %.1f ps late" $count $late]
}

# memory clocks on the register tree
# Each memory gets a BUFx12 beside its clock pins, fed from the ungated net of
# the register tree that passes nearest (an input pin within 40 um of its
# clock pin, wider when none is) and whose arrival at that input pin puts the
# memory about 40 ps ahead of the registers' mean at SS. A net behind a clock gate would clock the
# memory only when the gate is open: the zero-delay netlist simulation caught
# the feature buffers on the ingest's gated clock, with 63 of 64 scores wrong.
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

set taps {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[$net getSigType] ne "CLOCK" && ![regexp {^(clknet|delaynet)} [$net getName]]} {
    continue
  }
  if {![ungated $net]} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [lrange [$iterm getAvgXY] 1 2]
  }
  lappend taps [list $net [arrival $driver] $points]
}
if {![llength $taps]} {
  error "cts: no ungated net of the register tree"
}

set target [expr {[register_mean] - 40.0}]
set count 0
dict for {inst pins} $memory_clocks {
  set pin [$inst findITerm [lindex $pins 0 0]]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach reach {40 80 160 400} {
    set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
    foreach tap $taps {
      lassign $tap net time points
      set near [nearest_input $net $pin_x $pin_y $limit]
      if {$near eq ""} {
        continue
      }
      # the arrival where the new buffer would join the net
      set time [get_property [get_pins $near] arrival_max_rise]
      set error [expr {abs($time + 45.0 - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne ""} {
      break
    }
  }
  set drive [clock_buffer clkbuf_memory_$count BUFx12_ASAP7_75t_L $best [list $pin_x $pin_y]]
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect [[$drive findITerm Y] getNet]
  }
  incr count
}
global_connect
legalize
estimate_parasitics -placement
set mean [register_mean]
dict for {inst pins} $memory_clocks {
  set pin [$inst findITerm [lindex $pins 0 0]]
  set feed [[[$pin getNet] getFirstOutput] getInst]
  puts [format "cts: %s from %s, %.1f ps against the registers' mean" [$inst getName] \
    [[[$feed findITerm A] getNet] getName] [expr {[arrival $pin] - $mean}]]
}

# constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# port registers' clock skew (flow/scripts/port_skew.tcl)
# Sign-off holds port registers within 50 ps of the registers' mean clock
# arrival. On top-route-9 the score registers came up to 54.0 ps after it at
# FF, where this stage's estimates had the east end's leaves about 24 ps
# after it: the routed east trunk came about 30 ps later at FF than
# estimated. Port registers more than 20 ps off the mean at some corner on
# this stage's estimates move to the clock net within 30 um whose registers'
# mean arrival brings them nearest it. (Run on global routes, the moves
# stopped the electrical repair after them with EST-0104, even after a new
# global route: top-route-10 and top-route-11.) On top-route-8's extracted
# database the pass moved 41 port registers, score_value[16]_reg from
# 54.1 ps after the mean at FF to about 13 ps (scratch run).
source flow/scripts/port_skew.tcl
fix_port_skew 20 30
estimate_parasitics -placement

# timing repair
# scan_en is released so that repair also sees the shift paths. Hold gets
# 10 ps beyond the constraints at every corner.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10
global_connect
legalize
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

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
puts $stream [format "partitions %.1f ps late against the registers' mean at the slow corner" [lateness]]
foreach iterm $partition_pins {
  puts $stream [format "%-12s clock pin at %.1f ps, slow corner" [[$iterm getInst] getName] [arrival $iterm]]
}
puts $stream [format "registers    mean %.1f ps, slow corner" [register_mean]]
close $stream
foreach corner {slow fast} {
  tee -quiet -append -file $file "report_clock_skew -scenes $corner -digits 1"
}

# leaves against the registers' mean, the latest at FF and the earliest at SS
set arrivals {slow {} fast {}}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  foreach corner {slow fast} {
    dict set arrivals $corner [get_full_name $pin] [sta::time_sta_ui [dict get $corners $corner]]
  }
}
set means {}
foreach corner {slow fast} {
  set values [dict values [dict get $arrivals $corner]]
  dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set out [$inst getFirstOutput]
  if {$out eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set sinks [register_sinks [$out getNet]]
  if {[llength $sinks] < 4} {
    continue
  }
  set row [list [$inst getName] [llength $sinks] {*}[lrange [$out getAvgXY] 1 2]]
  foreach corner {slow fast} {
    set total 0.0
    set counted 0
    foreach sink $sinks {
      if {[dict exists $arrivals $corner $sink]} {
        set total [expr {$total + [dict get $arrivals $corner $sink]}]
        incr counted
      }
    }
    lappend row [expr {$counted ? $total / $counted - [dict get $means $corner] : 0.0}]
  }
  lappend rows $row
}
set stream [open $reports/cts_leaves.rpt w]
puts $stream "leaf buffers with 4 registers or more: arrival against the registers' mean (ps)"
puts $stream [format "%-40s %5s %9s %9s %8s %8s" leaf regs x_um y_um slow fast]
set dbu [$block getDbUnitsPerMicron]
foreach {title index order} {"latest at FF" 5 -decreasing "earliest at SS" 4 -increasing} {
  puts $stream "-- $title"
  foreach row [lrange [lsort -real $order -index $index $rows] 0 19] {
    lassign $row name regs x y slow fast
    puts $stream [format "%-40s %5d %9.1f %9.1f %8.1f %8.1f" $name $regs \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $slow $fast]
  }
}
close $stream

set_case_analysis 0 [get_ports scan_en]
report_corners $reports/cts_corners.rpt
report_stage cts
puts [exec cat $reports/cts_corners.rpt $reports/cts_corners_scan.rpt $reports/cts_clock.rpt]

write_stage $build/5_cts.odb
