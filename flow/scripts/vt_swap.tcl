# setup repair by threshold voltage on extracted wires (top only)
# Global routes read the top's signal wires lighter than the extraction
# does: on top-route-9 the route stage's repair left 0.0 ps of setup at SS
# on global routes, and the extracted routes read -56.6 ps on
# u_ingest.read_pointer_reg into u_feature_buffer.u_bank1_low's write data
# (wire capacitance about 20% higher extracted: 13.7 fF against 11.0 fF on
# net11173, 25.9 against 21.1 on net15414; scratch comparison on its final
# database). A cell of the ASAP7 library has the same outline and pins in
# each of its threshold flavours (L, R, SL), so a swap needs neither
# placement nor routing. vt_swap_setup swaps the cells of every path that
# misses `target_ps` of setup at the slow corner to their next faster
# flavour (R to L, L to SL), a round at a time, and takes back any swap that
# leaves a hold check at the fast corner below `hold_floor_ps` that was
# above it before. One flavour a round, because a path of hold buffers (R)
# taken straight to SL lost its hold and was taken back whole, round after
# round: on top-closure-3 in_data[82] into u_ingest.entry_data[82]_reg
# stayed at -6.8 ps at SS. Returns the number of cells swapped.

namespace eval ::vt_swap {}

proc ::vt_swap::flavour_of {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# the database's instance of a timing cell
# The database keeps a name's brackets escaped (entry_data\[459\]_reg) and
# the timer does not, so a lookup by the timer's name finds no register of a
# bus: up to top-reset-1 the swaps passed over every such cell unseen.
proc ::vt_swap::db_inst {cell} {
  return [sta::sta_to_db_inst $cell]
}

proc ::vt_swap::faster {flavour} {
  return [dict get {R L L SL SL {}} $flavour]
}

# repair buffers on clock nets carry no clock-tree name
proc ::vt_swap::drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc ::vt_swap::hold_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
}

proc ::vt_swap::setup_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

proc vt_swap_setup {target_ps hold_floor_ps {rounds 8}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set wns [::vt_swap::setup_wns]
    if {$wns >= $target_ps} {
      break
    }
    set hold_before [::vt_swap::hold_wns]
    set candidates {}
    # find_timing_paths takes its slack bound in the SDC's unit (ps), and
    # converts it itself
    set slack_max $target_ps
    foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
        -endpoint_path_count 1 -slack_max $slack_max] {
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port] || ![$pin is_driver]} {
          continue
        }
        set name [get_name [$pin instance]]
        if {[regexp {^(clk|delaybuf|clkdly|clkrep|clksplit)} $name]} {
          continue
        }
        set inst [::vt_swap::db_inst [$pin instance]]
        if {$inst eq "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] || [::vt_swap::drives_clock $inst]} {
          continue
        }
        set parts [::vt_swap::flavour_of [[$inst getMaster] getName]]
        if {![llength $parts] || [lindex $parts 1] eq "SL"} {
          continue
        }
        set master [$db findMaster [lindex $parts 0][::vt_swap::faster [lindex $parts 1]]]
        if {$master eq "NULL"} {
          continue
        }
        dict set candidates $name [list $inst [$inst getMaster] $master]
      }
    }
    if {![dict size $candidates]} {
      puts "vt swap: round $round, no cell left to swap"
      break
    }
    dict for {name entry} $candidates {
      lassign $entry inst old new
      $inst swapMaster $new
    }
    # take back swaps on hold paths that fall below the floor
    set hold_after [::vt_swap::hold_wns]
    set taken_back 0
    if {$hold_after < $hold_floor_ps && $hold_after < $hold_before} {
      foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 500 \
          -endpoint_path_count 1 -slack_max $hold_floor_ps] {
        foreach pin [[$end path] pins] {
          if {[$pin is_top_level_port]} {
            continue
          }
          set name [get_name [$pin instance]]
          if {[dict exists $candidates $name]} {
            lassign [dict get $candidates $name] inst old new
            if {[[$inst getMaster] getName] ne [$old getName]} {
              $inst swapMaster $old
              incr taken_back
            }
          }
        }
      }
    }
    dict for {name entry} $candidates {
      lassign $entry inst old new
      if {[[$inst getMaster] getName] eq [$new getName]} {
        dict set swapped $name 1
      }
    }
    puts [format "vt swap: round %d, %d cells one flavour faster, %d taken back for hold; setup wns %.1f ps at SS, hold wns %.1f ps at FF" \
      $round [dict size $candidates] $taken_back [::vt_swap::setup_wns] [::vt_swap::hold_wns]]
  }
  puts "vt swap: [dict size $swapped] cells swapped to a faster flavour"
  return [dict size $swapped]
}

# slew by threshold voltage (top only)
# The top keeps its routed wires in the final stage, so a pin over the slew
# limit on the ECO stage's extraction is mended by taking its net's driver
# to a faster flavour, one flavour a round: on top-closure-3
# bcast_feat[256]_reg/D read 340.5 ps at SS (limit 320). Returns the number
# of pins still over the limit.
proc vt_swap_slew {{rounds 2}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set count [sta::max_slew_violation_count]
    if {!$count} {
      break
    }
    with_output_to_variable text {report_check_types -max_slew -violators}
    set drivers {}
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_name $cell] [::vt_swap::db_inst $cell]
      }
    }
    set swapped 0
    dict for {name inst} $drivers {
      if {$inst eq "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set parts [::vt_swap::flavour_of [[$inst getMaster] getName]]
      if {![llength $parts] || [lindex $parts 1] eq "SL"} {
        continue
      }
      set master [$db findMaster [lindex $parts 0][::vt_swap::faster [lindex $parts 1]]]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr swapped
      }
    }
    puts [format "vt swap: slew round %d, %d pins over the limit, %d drivers one flavour faster, %d over after; setup wns %.1f ps at SS, hold wns %.1f ps at FF" \
      $round $count $swapped [sta::max_slew_violation_count] [::vt_swap::setup_wns] [::vt_swap::hold_wns]]
    if {!$swapped} {
      break
    }
  }
  return [sta::max_slew_violation_count]
}

# early port registers by threshold voltage on their clock path (top only)
# The ECO stage moves port registers off the mean to other leaves, and its
# whole route then moves their arrivals again. On top-reset-1 six
# u_ingest.entry_data registers ended up to 64.5 ps before the mean at SS
# (limit 50), each alone or nearly so on a leaf, below a repair buffer of
# the routing stage (wire16428, SL) that also clocks
# u_feature_buffer.u_bank1_low 2.2 ps too early for its write enable.
# vt_swap_clock_skew walks up the clock path of every port register more
# than `limit_ps` before the mean at some corner, and takes each buffer one
# flavour slower (SL to L, L to R) while every port register below it stands
# more than `room_ps` before the mean at every corner, one flavour a round.
# A round is taken back whole if it leaves setup at SS or hold at FF below
# the targets that were met before it, or a port register later after the
# mean than both `limit_ps` and the latest before it. Returns the number of
# swaps kept.
proc ::vt_swap::slower {flavour} {
  return [dict get {SL L L R R {}} $flavour]
}

proc ::vt_swap::port_offsets {registers} {
  lassign [::clock_arrival::measure clk] name pins means
  set offsets {}
  foreach register $registers {
    set times [::port_skew::arrival $register/CLK]
    if {![llength $times]} {
      continue
    }
    set early 0.0
    set late 0.0
    dict for {corner time} $times {
      set off [expr {([dict get $means $corner] - $time) * 1e12}]
      set early [expr {max($early, $off)}]
      set late [expr {max($late, -$off)}]
    }
    dict set offsets $register [list $early $late]
  }
  return $offsets
}

# the port registers below a clock buffer
proc ::vt_swap::registers_below {inst registers} {
  set found {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[regexp {^BUF} [[$sink getMaster] getName]]} {
        lappend nets [[$sink findITerm Y] getNet]
      } elseif {[dict exists $registers [$sink getName]]} {
        lappend found [$sink getName]
      }
    }
  }
  return $found
}

proc vt_swap_clock_skew {limit_ps room_ps setup_target_ps hold_floor_ps {rounds 3}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set registers [::port_skew::port_registers]
  set kept 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set offsets [::vt_swap::port_offsets $registers]
    set over {}
    dict for {register offset} $offsets {
      if {[lindex $offset 0] > $limit_ps} {
        lappend over $register
      }
    }
    if {![llength $over]} {
      break
    }
    set setup_before [::vt_swap::setup_wns]
    set hold_before [::vt_swap::hold_wns]
    set late_before 0.0
    dict for {register offset} $offsets {
      set late_before [expr {max($late_before, [lindex $offset 1])}]
    }
    set swaps {}
    foreach register $over {
      set net [[[$block findInst $register] findITerm CLK] getNet]
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        set parts [::vt_swap::flavour_of [[$inst getMaster] getName]]
        if {![regexp {^BUF} [[$inst getMaster] getName]] || ![llength $parts]} {
          break
        }
        set below [::vt_swap::registers_below $inst $offsets]
        set roomy 1
        foreach other $below {
          if {[lindex [dict get $offsets $other] 0] <= $room_ps} {
            set roomy 0
            break
          }
        }
        if {!$roomy} {
          break
        }
        set slower [::vt_swap::slower [lindex $parts 1]]
        if {$slower ne "" && ![dict exists $swaps [$inst getName]]} {
          set master [$db findMaster [lindex $parts 0]$slower]
          if {$master ne "NULL"} {
            dict set swaps [$inst getName] [list $inst [$inst getMaster] $master]
          }
        }
        set net [[$inst findITerm A] getNet]
      }
    }
    if {![dict size $swaps]} {
      puts "vt swap clock: round $round, [llength $over] port registers over $limit_ps ps early, no buffer to slow"
      break
    }
    dict for {name entry} $swaps {
      lassign $entry inst old new
      $inst swapMaster $new
    }
    set setup_after [::vt_swap::setup_wns]
    set hold_after [::vt_swap::hold_wns]
    set late 0.0
    dict for {register offset} [::vt_swap::port_offsets $registers] {
      set late [expr {max($late, [lindex $offset 1])}]
    }
    if {($setup_after < $setup_target_ps && $setup_after < $setup_before)
        || ($hold_after < $hold_floor_ps && $hold_after < $hold_before) || $late > max($limit_ps, $late_before)} {
      dict for {name entry} $swaps {
        lassign $entry inst old new
        $inst swapMaster $old
      }
      puts [format "vt swap clock: round %d, %d buffers taken back (setup %.1f ps at SS, hold %.1f ps at FF, latest port register %.1f ps)" \
        $round [dict size $swaps] $setup_after $hold_after $late]
      break
    }
    incr kept [dict size $swaps]
    puts [format "vt swap clock: round %d, %d port registers over %.0f ps early, %d buffers one flavour slower (%s); setup wns %.1f ps at SS, hold wns %.1f ps at FF" \
      $round [llength $over] $limit_ps [dict size $swaps] [join [dict keys $swaps] " "] $setup_after $hold_after]
  }
  set worst 0.0
  dict for {register offset} [::vt_swap::port_offsets $registers] {
    set worst [expr {max($worst, [lindex $offset 0], [lindex $offset 1])}]
  }
  puts [format "vt swap clock: %d swaps kept, worst port register %.1f ps off the mean" $kept $worst]
  return $kept
}

# hold by threshold voltage (top only)
# The ECO stage repairs hold at FF with 10 ps to spare on the routing
# stage's wires and then routes the whole top again, which moves clock
# arrivals by several ps. On top-reset-2 the new route left
# u_ingest.entry_data[459]_reg into u_ingest.entry_data[229]_reg/SI (a scan
# shift path of one flop's output, 54 ps of clock skew between the two) at
# -1.2 ps at FF, where the ECO stage's own timing had read +10.0 ps, and
# the clock swaps below were then taken back whole for that miss.
# vt_swap_hold walks each hold endpoint under `floor_ps` at the fast corner
# (at most `endpoints` of them, worst first), and takes the drivers of its
# path one flavour slower (SL to L, L to R), the one nearest the endpoint
# first, since it has the fewest other paths through it. A swap that leaves
# setup at SS below `setup_target_ps` and below what it was before is taken
# back at once, and an endpoint is left once it reaches the floor. Cells of
# the clock tree and drivers of clock nets are left alone. Returns the
# number of swaps kept.
proc vt_swap_hold {floor_ps setup_target_ps {endpoints 50}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set kept 0
  set tried {}
  set hold_before [::vt_swap::hold_wns]
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count $endpoints \
    -endpoint_path_count 1 -slack_max $floor_ps]
  set pins {}
  foreach end $ends {
    lappend pins [[$end path] pin]
  }
  set left 0
  foreach pin $pins {
    set drivers {}
    foreach end [find_timing_paths -path_delay min -corner fast -to $pin -group_path_count 1] {
      foreach path_pin [[$end path] pins] {
        if {![$path_pin is_top_level_port] && [$path_pin is_driver]} {
          set drivers [linsert $drivers 0 [$path_pin instance]]
        }
      }
    }
    foreach cell $drivers {
      set name [get_name $cell]
      set slack [::vt_swap::hold_at $pin]
      if {$slack >= $floor_ps} {
        break
      }
      if {[regexp {^(clk|delaybuf|clkdly|clkrep|clksplit)} $name] || [dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set inst [::vt_swap::db_inst $cell]
      if {$inst eq "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] || [::vt_swap::drives_clock $inst]} {
        continue
      }
      set parts [::vt_swap::flavour_of [[$inst getMaster] getName]]
      if {![llength $parts] || [lindex $parts 1] eq "R"} {
        continue
      }
      set master [$db findMaster [lindex $parts 0][::vt_swap::slower [lindex $parts 1]]]
      if {$master eq "NULL"} {
        continue
      }
      set old [$inst getMaster]
      set setup_before [::vt_swap::setup_wns]
      $inst swapMaster $master
      set setup_after [::vt_swap::setup_wns]
      if {$setup_after < $setup_target_ps && $setup_after < $setup_before} {
        $inst swapMaster $old
        continue
      }
      incr kept
    }
    set slack [::vt_swap::hold_at $pin]
    if {$slack < $floor_ps} {
      incr left
      puts [format "vt swap hold: %s stays at %.1f ps at FF" [get_full_name $pin] $slack]
    }
  }
  puts [format "vt swap hold: %d endpoints under %.1f ps at FF, %d cells one flavour slower, %d endpoints still under; hold wns %.1f ps at FF (%.1f before), setup wns %.1f ps at SS" \
    [llength $pins] $floor_ps $kept $left [::vt_swap::hold_wns] $hold_before [::vt_swap::setup_wns]]
  return $kept
}

# worst hold slack at the fast corner of one endpoint pin, in ps
proc ::vt_swap::hold_at {pin} {
  set ends [find_timing_paths -path_delay min -corner fast -to $pin -group_path_count 1]
  if {![llength $ends]} {
    error "vt swap hold: no hold path to [get_full_name $pin]"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
