# buffer detours
# Legalization and repair can leave a buffer far outside the box of the pins
# that it joins, so that its nets run out and back: on top-route-8's routed
# database, in_data[251] ran from its pin at (0, 232) um east to a buffer at
# (162, 231) um and back to its loads at (54, 103) um (-42.7 ps at SS), and
# u_ingest.read_pointer_reg reached the write data of u_feature_buffer's
# bank 1 through buffers at y = 1.4, 85.6 and 225.2 um for a load at
# y = 131.8 um (-57.1 ps at SS), the worst setup path of its sign-off.
#
# straighten_buffers moves each single-input buffer or inverter that stands
# more than `slack_um` outside the box of its driver pin and its load pins
# to the nearest point of that box, a few rounds over, so that a chain of
# such buffers settles along the way from its first driver to its loads.
# Clock nets, fixed cells and the clock tree's cells are left alone. The
# caller legalizes the moved cells. Returns the moved instances.

namespace eval ::detours {}

# the pins' middle points of a net: {driver loads}, driver {} when none
proc ::detours::net_points {net skip_inst} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip_inst} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      continue
    }
    set box [[lindex $bpins 0] getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $point
    } else {
      lappend loads $point
    }
  }
  return [list $driver $loads]
}

# {inst distance target_x target_y} for each buffer outside its box
proc ::detours::far_buffers {slack_um} {
  set block [ord::get_db_block]
  set limit [expr {$slack_um * [$block getDbUnitsPerMicron]}]
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]] || [$inst isFixed] \
        || [$inst getPlacementStatus] eq "UNPLACED" || [$inst isDoNotTouch] \
        || [regexp {^(clk|delaybuf|cts)} [$inst getName]]} {
      continue
    }
    set in ""
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set in [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      }
    }
    if {$in eq "" || $out eq "" || $in eq "NULL" || $out eq "NULL" \
        || [$in getSigType] ne "SIGNAL" || [$out getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [lindex [::detours::net_points $in $inst] 0]
    set loads [lindex [::detours::net_points $out $inst] 1]
    if {![llength $driver] || ![llength $loads]} {
      continue
    }
    set points [concat [list $driver] $loads]
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set tx [expr {min(max($cx, $x0), $x1)}]
    set ty [expr {min(max($cy, $y0), $y1)}]
    set distance [expr {abs($tx - $cx) + abs($ty - $cy)}]
    if {$distance > $limit} {
      lappend found [list $inst $distance $tx $ty]
    }
  }
  return $found
}

# a buffer or inverter that the pass may move, with its input and output nets
proc ::detours::movable {inst} {
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|HB)} [$master getName]] || [$inst isFixed] \
      || [$inst getPlacementStatus] eq "UNPLACED" || [$inst isDoNotTouch] \
      || [regexp {^(clk|delaybuf|cts)} [$inst getName]]} {
    return {}
  }
  set in ""
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out [$iterm getNet]
    }
  }
  if {$in eq "" || $out eq "" || $in eq "NULL" || $out eq "NULL" \
      || [$in getSigType] ne "SIGNAL" || [$out getSigType] ne "SIGNAL"} {
    return {}
  }
  return [list $in $out]
}

# chains of single-load buffers
# Each buffer of a chain can sit inside its own pins' box while the chain
# runs out and back: on the closure build in_data[249] ran from its pin at
# (0, 229) um east through buffers at x = 102, 271 and 197 um and back to
# its loads at (56, 106) um (-174.7 ps at SS after repair on global routes).
# Every buffer of a chain more than `slack_um` outside the box of the
# chain's first driver and last loads goes to the nearest point of that box.
proc ::detours::far_chains {slack_um} {
  set block [ord::get_db_block]
  set limit [expr {$slack_um * [$block getDbUnitsPerMicron]}]
  set found {}
  foreach inst [$block getInsts] {
    set nets [::detours::movable $inst]
    if {![llength $nets]} {
      continue
    }
    lassign $nets in out
    set head_driver [$in getFirstOutput]
    if {$head_driver ne "NULL" && [llength [::detours::movable [$head_driver getInst]]]} {
      continue
    }
    set chain [list $inst]
    set last $out
    while {[llength $chain] < 100} {
      set loads {}
      foreach iterm [$last getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || [llength [$last getBTerms]]} {
        break
      }
      set next [::detours::movable [lindex $loads 0]]
      if {![llength $next]} {
        break
      }
      lappend chain [lindex $loads 0]
      set last [lindex $next 1]
    }
    if {[llength $chain] < 2} {
      continue
    }
    set driver [lindex [::detours::net_points $in $inst] 0]
    set loads [lindex [::detours::net_points $last [lindex $chain end]] 1]
    if {![llength $driver] || ![llength $loads]} {
      continue
    }
    set points [concat [list $driver] $loads]
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach member $chain {
      set box [$member getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set tx [expr {min(max($cx, $x0), $x1)}]
      set ty [expr {min(max($cy, $y0), $y1)}]
      set distance [expr {abs($tx - $cx) + abs($ty - $cy)}]
      if {$distance > $limit} {
        lappend found [list $member $distance $tx $ty]
      }
    }
  }
  return $found
}

proc straighten_buffers {slack_um {rounds 6}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved [dict create]
  set far [::detours::far_chains $slack_um]
  set worst 0
  foreach entry $far {
    lassign $entry inst distance tx ty
    set master [$inst getMaster]
    $inst setLocation [expr {round($tx - [$master getWidth] / 2)}] \
      [expr {round($ty - [$master getHeight] / 2)}]
    dict set moved $inst 1
    set worst [expr {max($worst, $distance)}]
  }
  puts [format "detours: %d buffers of chains over %.0f um outside their chain's box, worst %.1f um" \
    [llength $far] $slack_um [expr {$worst / double($dbu)}]]
  for {set round 1} {$round <= $rounds} {incr round} {
    set far [::detours::far_buffers $slack_um]
    if {![llength $far]} {
      break
    }
    set worst 0
    foreach entry $far {
      lassign $entry inst distance tx ty
      set master [$inst getMaster]
      $inst setLocation [expr {round($tx - [$master getWidth] / 2)}] \
        [expr {round($ty - [$master getHeight] / 2)}]
      dict set moved $inst 1
      set worst [expr {max($worst, $distance)}]
    }
    puts [format "detours: round %d, %d buffers over %.0f um outside their pins' box, worst %.1f um" \
      $round [llength $far] $slack_um [expr {$worst / double($dbu)}]]
  }
  puts "detours: [dict size $moved] buffers moved"
  return [dict keys $moved]
}

# a one-line count of the buffers still outside their box, for the log
proc report_detours {slack_um label} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set far [::detours::far_buffers $slack_um]
  set worst 0
  set name ""
  foreach entry $far {
    if {[lindex $entry 1] > $worst} {
      set worst [lindex $entry 1]
      set name [[lindex $entry 0] getName]
    }
  }
  puts [format "detours %s: %d buffers over %.0f um outside their pins' box, worst %.1f um (%s)" \
    $label [llength $far] $slack_um [expr {$worst / double($dbu)}] $name]
  return [llength $far]
}
