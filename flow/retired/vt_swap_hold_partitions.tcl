# hold at the partitions' inputs by threshold voltage (top only)
# Not part of the flow. The final stage called it as
# `vt_swap_hold_partitions 14 10` after vt_swap_setup, with
# flow/scripts/vt_swap.tcl sourced, up to commit 7c3629c (release 1.0 and
# its power work). The gap it covered was the OCV that the views' check
# arcs then left out; the derated views close it.
# Flat timing reads hold into a partition about 9 ps worse than the top's
# timing with the partition's Liberty view: on top-eco-6,
# bcast_feat[1798]_reg into u_cluster0/feat_q[262]_reg read -0.05 ps flat
# at FF, and +9.1 ps at u_cluster0/bcast_feat[262] with the view.
# vt_swap_hold_partitions swaps the top's cells on every path into a
# partition's input whose hold at the fast corner is under `floor_ps` from
# their L or SL flavour to R, the slowest, and takes back any swap on a path
# that then misses `setup_target_ps` of setup at the slow corner, unless
# setup there was already below it. Returns the number of cells swapped.
proc vt_swap_hold_partitions {floor_ps setup_target_ps} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set setup_before [::vt_swap::setup_wns]
  set candidates {}
  set endpoints 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match fie_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack >= $floor_ps} {
        continue
      }
      incr endpoints
      foreach end [find_timing_paths -path_delay min -corner fast -to $pin -group_path_count 1] {
        foreach path_pin [[$end path] pins] {
          if {[$path_pin is_top_level_port] || ![$path_pin is_driver]} {
            continue
          }
          set name [get_name [$path_pin instance]]
          if {[regexp {^(clk|delaybuf|clkdly|clkrep|clksplit)} $name]} {
            continue
          }
          set cell [$block findInst $name]
          if {$cell eq "NULL" || [$cell isFixed] || [[$cell getMaster] isBlock]} {
            continue
          }
          set parts [::vt_swap::flavour_of [[$cell getMaster] getName]]
          if {![llength $parts] || [lindex $parts 1] eq "R"} {
            continue
          }
          set master [$db findMaster [lindex $parts 0]R]
          if {$master ne "NULL"} {
            dict set candidates $name [list $cell [$cell getMaster] $master]
          }
        }
      }
    }
  }
  dict for {name entry} $candidates {
    lassign $entry cell old new
    $cell swapMaster $new
  }
  set taken_back 0
  set setup_after [::vt_swap::setup_wns]
  if {$setup_after < $setup_target_ps && $setup_after < $setup_before} {
    foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
        -endpoint_path_count 1 -slack_max $setup_target_ps] {
      foreach path_pin [[$end path] pins] {
        if {[$path_pin is_top_level_port]} {
          continue
        }
        set name [get_name [$path_pin instance]]
        if {[dict exists $candidates $name]} {
          lassign [dict get $candidates $name] cell old new
          if {[[$cell getMaster] getName] ne [$old getName]} {
            $cell swapMaster $old
            incr taken_back
          }
        }
      }
    }
  }
  set swapped [expr {[dict size $candidates] - $taken_back}]
  puts [format "vt swap: %d partition inputs under %.1f ps of hold at FF, %d cells to R, %d taken back for setup; setup wns %.1f ps at SS, hold wns %.1f ps at FF" \
    $endpoints $floor_ps [dict size $candidates] $taken_back [::vt_swap::setup_wns] [::vt_swap::hold_wns]]
  return $swapped
}
