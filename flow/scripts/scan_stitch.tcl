# scan chains by location, one set a clock
# A chain takes an equal share of its clock's flops in a strip from west to
# east. It runs north through the west half of its strip and back south
# through the east half, so it starts and ends near its pins on the south
# edge. Each scan_out is the chain's last output gated by scan_en (one
# SCAN_OUT_GATE a chain, beside its pin): with scan_en low the port is 0, so
# it is known from reset on whatever register ends the chain, and it holds
# still in function mode. Chains ended on data registers that no reset
# clears, and 20 of 21 scan outputs were unknown after reset with scan_en
# low (top-eco-6).
set block [ord::get_db_block]
set scan_gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
if {$scan_gate_master eq "NULL"} {
  error "scan_stitch: no cell $::env(SCAN_OUT_GATE)"
}
set scan_en_bterm [$block findBTerm scan_en]
if {$scan_en_bterm eq "NULL" || [$scan_en_bterm getNet] eq "NULL"} {
  error "scan_stitch: no scan_en port"
}
set scan_en_net [$scan_en_bterm getNet]
set stitch_core [$block getCoreArea]

# clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the first stage of a synchronizer must not end a chain
proc first_stage {inst} {
  return [regexp {(^|\.)meta_reg$} [$inst getName]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan_stitch: no clock port behind [$inst getName]"
    }
    dict lappend flops $clock [concat [center $inst] [list $inst]]
  }
}

set band [expr {10 * [$block getDbUnitsPerMicron]}]
proc serpentine {entries band north} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y inst
    set row [expr {$y / $band}]
    if {!$north} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set report [open $reports/scan_chains.txt w]
foreach spec $::env(SCAN_CHAINS) {
  regexp {^(\w+):(\d+)(?:-(\d+))?$} $spec -> clock first last
  if {$last eq ""} {
    set last $first
  }
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set count [expr {$last - $first + 1}]
  set total [llength $members]
  dict unset flops $clock

  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $members $from $to]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $strip $half end] $band 0]]

    set moves 0
    while {[first_stage [lindex $order end]] && [incr moves] < [llength $order]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set port [expr {$first + $chain}]
    set net [[$block findBTerm scan_in\[$port\]] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $net
      }
    }

    # the tie, and any buffer after it, that held the output low in the RTL
    # give way to the gate behind the last flop
    set bterm [$block findBTerm scan_out\[$port\]]
    set old [$bterm getNet]
    set port_net $old
    set stale {}
    while {[llength [$old getITerms]]} {
      if {[llength [$old getITerms]] != 1} {
        error "scan_stitch: scan_out\[$port\] shares its net"
      }
      set driver [[lindex [$old getITerms] 0] getInst]
      set master [[$driver getMaster] getName]
      if {[string match TIE* $master]} {
        odb::dbInst_destroy $driver
      } elseif {[string match BUF* $master]} {
        set old [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        lappend stale $old
      } else {
        error "scan_stitch: scan_out\[$port\] driven by [$driver getName]"
      }
    }
    set gate [odb::dbInst_create $block $scan_gate_master scan_out_gate_$port]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_en_net
    [$gate findITerm Y] connect $port_net
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    $gate setLocation \
      [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$stitch_core xMin]), [$stitch_core xMax] - 2 * $dbu)}] \
      [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$stitch_core yMin]), [$stitch_core yMax] - 2 * $dbu)}]
    $gate setPlacementStatus PLACED
    foreach old $stale {
      if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
      }
    }

    puts $report "chain $port clock $clock flops [llength $order] from scan_in\[$port\] to scan_out\[$port\]"
    foreach inst $order {
      puts $report "  [string map {\\ {}} [$inst getName]]"
    }
  }
}
if {[dict size $flops]} {
  error "scan_stitch: no chain for clocks [dict keys $flops]"
}
close $report
global_connect
