# port registers' clock skew on global routes (top only)
# Sign-off holds each port register's clock arrival within 50 ps of the
# registers' mean at every corner. The clock-tree stage balances on
# placement estimates, and on top-route-8 the routed east end came about
# 30 ps later at FF than those estimates gave: score_value[16]_reg was
# 54.1 ps after the mean at FF, one of 39 port registers over the limit,
# while it had been about 24 ps after it on the tree stage's figures. On
# global routes, where the clock nets have their layers, each port register
# more than `limit_ps` off the mean at some corner moves to the clock net
# whose buffer stands within `reach_um` of it, behind the same clock gate
# (or none), whose existing sinks' mean arrival puts it nearest the mean at
# its worst corner.
# Returns the number of registers moved.

namespace eval ::port_skew {}

# the first driver above a net that is no buffer: the gate or port at the root
proc ::port_skew::root {net} {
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

# {corner seconds} at a clock input pin, midway between early and late
proc ::port_skew::arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times clk]} {
    return {}
  }
  return [dict get $times clk]
}

# the worst distance from the means over the corners, in seconds
proc ::port_skew::worst {times means} {
  set worst 0.0
  dict for {corner time} $times {
    set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
  }
  return $worst
}

# port registers as sign-off counts them: every register on a path from a
# data input or to a data output (scan ports and clocks aside), through any
# depth of logic. Counting only the in_ and score_ data ports, up to 8
# gates away, left out u_score_out.score_bank_reg, which score_ready
# reaches (top-route-12).
proc ::port_skew::is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc ::port_skew::port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [string match scan_* $name] || $name in {clk ring_clk}
        || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend backward $net
    }
  }
  set seen {}
  while {[llength $forward]} {
    set next {}
    foreach net $forward {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[::port_skew::is_register $inst]} {
          dict set found [$inst getName] 1
        } elseif {![[$inst getMaster] isBlock] && ![dict exists $seen [$inst getName]]} {
          dict set seen [$inst getName] 1
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "SIGNAL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set forward $next
  }
  set seen {}
  while {[llength $backward]} {
    set next {}
    foreach net $backward {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[::port_skew::is_register $inst]} {
        dict set found [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock] && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] eq "SIGNAL"} {
            lappend next [$in getNet]
          }
        }
      }
    }
    set backward $next
  }
  return [dict keys $found]
}

proc fix_port_skew {limit_ps reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_ps * 1e-12}]
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} {
    error "port skew: clk has no propagated arrivals"
  }
  set registers [::port_skew::port_registers]
  if {![llength $registers]} {
    error "port skew: no port registers found"
  }
  # the clock nets, each with its root and its sinks' points and arrivals
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict set nets [$net getName] $net
  }
  set sink_cache {}
  set moved 0
  set over 0
  foreach register $registers {
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set times [::port_skew::arrival $register/CLK]
    if {![llength $times]} {
      continue
    }
    set now [::port_skew::worst $times $means]
    if {$now <= $limit} {
      continue
    }
    incr over
    set own [$clock_pin getNet]
    set root [::port_skew::root $own]
    lassign [$clock_pin getAvgXY] ok x y
    # the register's own leaf stage: its arrival against its net's driver input
    set best ""
    set best_worst $now
    dict for {net_name net} $nets {
      if {$net eq $own} {
        continue
      }
      # the leaf's buffer, not its nearest sink, within reach: the moved
      # register's wire runs from the buffer
      set sums {}
      set count 0
      lassign [[$net getFirstOutput] getAvgXY] ok bx by
      if {abs($bx - $x) + abs($by - $y) > $reach_um * $dbu || [::port_skew::root $net] ne $root} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $sink_cache $pin_name]} {
          dict set sink_cache $pin_name [::port_skew::arrival $pin_name]
        }
        dict for {corner time} [dict get $sink_cache $pin_name] {
          if {![dict exists $sums $corner]} {
            dict set sums $corner 0.0
          }
          dict set sums $corner [expr {[dict get $sums $corner] + $time}]
        }
        incr count
      }
      if {!$count} {
        continue
      }
      set estimate [dict map {corner total} $sums {expr {$total / $count}}]
      # a register on a net of buffers comes one register stage later than
      # its buffers' inputs; only nets whose sinks are registers are taken
      set registers_only 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
          set registers_only 0
        }
      }
      if {!$registers_only} {
        continue
      }
      set candidate [::port_skew::worst $estimate $means]
      if {$candidate < $best_worst} {
        set best $net
        set best_worst $candidate
      }
    }
    if {$best ne "" && $best_worst < $now - 5e-12} {
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
      puts [format "port skew: %s from %s to %s, worst %.1f ps off the mean, about %.1f ps after" \
        $register [$own getName] [$best getName] [expr {$now * 1e12}] [expr {$best_worst * 1e12}]]
    } else {
      puts [format "port skew: %s stays on %s, %.1f ps off the mean" $register [$own getName] [expr {$now * 1e12}]]
    }
  }
  puts [format "port skew: %d port registers, %d over %.0f ps off the mean, %d moved" \
    [llength $registers] $over $limit_ps $moved]
  return $moved
}
