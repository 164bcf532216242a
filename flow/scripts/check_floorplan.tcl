read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {item ok detail} {
  global failures
  puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# utilization
# The outline is sized for the planned utilization from the synthesized
# area. Scan flops, taps, port buffers and repair may add up to 8 points;
# more means the outline no longer holds the design at the planned density.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
set low $::env(CORE_UTILIZATION)
set high [expr {$low + 8}]
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f %% of the core, bound %s to %s %%" $utilization $low $high]

# keep-outs
# No cell may stand within 2.16 um of a macro's side or 1.08 um of its top
# or bottom, where the rows were cut.
set halo_x [expr {round(2.16 * $dbu)}]
set halo_y [expr {round(1.08 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo_x && [$box xMin] < [$keepout xMax] + $halo_x &&
        [$box yMax] > [$keepout yMin] - $halo_y && [$box yMin] < [$keepout yMax] + $halo_y} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keep-outs [expr {[llength $macros] > 0 && [llength $intruders] == 0}] \
  "[llength $intruders] cells inside the keep-outs of [llength $macros] macros [lrange $intruders 0 2]"

# pins
set center [expr {([$die xMin] + [$die xMax]) / 2.0}]
set half_window [expr {$::env(PIN_WINDOW) * $dbu / 2.0}]
set stray {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend stray [$bterm getName]
  }
  foreach bpin $bpins {
    set box [$bpin getBBox]
    if {[$box yMin] != [$die yMin] || [$box xMin] < $center - $half_window || [$box xMax] > $center + $half_window} {
      lappend stray [$bterm getName]
    }
  }
}
verdict pins [expr {$signal_pins > 0 && [llength $stray] == 0}] \
  "$signal_pins signal pins, [llength $stray] off the south edge's central $::env(PIN_WINDOW) um [lrange $stray 0 2]"

# macro orientation
# Node stores stand in two columns of four at the core's west and east
# edges, the west column mirrored so both face the channel. The index
# memories face the lanes of their own half.
set wrong {}
set columns [dict create west 0 east 0]
foreach macro $macros {
  set box [$macro getBBox]
  set west [expr {([$box xMin] + [$box xMax]) / 2.0 < $center}]
  set orient [$macro getOrient]
  switch [[$macro getMaster] getName] {
    fakeram7_64x256 {
      set flush [expr {$west ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
      set expected [expr {$west ? "MY" : "R0"}]
      dict incr columns [expr {$west ? "west" : "east"}]
    }
    fakeregfile_128x64 {
      set flush 1
      set expected [expr {$west ? "R0" : "MY"}]
    }
    default {
      set flush 1
      set expected $orient
    }
  }
  if {$orient ne $expected || !$flush} {
    lappend wrong "[$macro getName] $orient"
  }
}
set stores_ok [expr {[dict get $columns west] == 4 && [dict get $columns east] == 4}]
verdict macros [expr {$stores_ok && [llength $wrong] == 0}] \
  "stores west [dict get $columns west] east [dict get $columns east], [llength $wrong] misplaced or misoriented [lrange $wrong 0 1]"

# scan chains
# Each chain is traced from its scan_in port through SI and QN, across
# port buffers and the scan_en gate on its output, to the scan_out port of
# the same number.
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]
        || ([regexp {^scan_out_gate_\d+$} [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[loads_through_buffers [$out getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

set expected_chains 0
set chained [dict create]
set faults {}
set lengths {}
foreach spec $::env(SCAN_CHAINS) {
  regexp {^(\w+):(\d+)(?:-(\d+))?$} $spec -> clock first last
  if {$last eq ""} {
    set last $first
  }
  set clock_lengths {}
  for {set port $first} {$port <= $last} {incr port} {
    incr expected_chains
    set bterm [$block findBTerm scan_in\[$port\]]
    if {$bterm eq "NULL"} {
      lappend faults "no scan_in\[$port\]"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    set last_flop ""
    while {$net ne "NULL" && $length <= [llength [$block getInsts]]} {
      set next ""
      foreach load [loads_through_buffers $net] {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq "scan_out\[$port\]"} {
            set end [$load getName]
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          set next [$load getInst]
        }
      }
      if {$next eq "" || [dict exists $chained [$next getName]]} {
        break
      }
      dict set chained [$next getName] $port
      set last_flop $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$end eq ""} {
      lappend faults "chain $port does not reach scan_out\[$port\]"
    }
    if {$last_flop ne "" && [regexp {(^|\.)meta_reg$} [$last_flop getName]]} {
      lappend faults "chain $port ends on [$last_flop getName]"
    }
    lappend clock_lengths $length
    lappend lengths "$port:$length"
  }
  if {[llength $clock_lengths] && [tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths] > 1} {
    lappend faults "$clock chains differ by more than one flop"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend faults "[$inst getName] is not a scan flop"
  }
}
if {[dict size $chained] != $scan_flops} {
  lappend faults "[expr {$scan_flops - [dict size $chained]}] scan flops on no chain"
}
verdict scan [expr {$expected_chains > 0 && [llength $faults] == 0}] \
  "$expected_chains chains, lengths $lengths, $scan_flops scan flops [lrange $faults 0 2]"

# routing layers
# The flow's top signal layer must be the specification's, and no pin or
# wire may lie above it.
set stream [open signoff/$::env(TOP).limits.toml]
set limits [read $stream]
close $stream
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set limit $supply_level
  } else {
    set limit $top_level
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend above [$net getName]
        break
      }
    }
  }
}
set setting_ok [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}]
verdict layers [expr {$setting_ok && [llength $above] == 0}] \
  "flow routes up to $::env(MAX_ROUTING_LAYER), limit $top_layer, supplies $top_supply_layer, [llength [lsort -unique $above]] objects above [lrange $above 0 2]"

if {$failures} {
  puts "check_floorplan: $failures of 6 items failed"
  exit 1
}
puts "check_floorplan: all 6 items pass"
