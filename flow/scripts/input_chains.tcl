# input chains
# A repair buffer on an input port's net can be left far off the way from
# the pin to the loads once the loads have moved: in_data[252] ran from its
# pin at (0, 232) um east to a buffer at (166, 231) um and back to its two
# loads at (54, 106) um, 405 um of wire where the pin is 180 um from its
# loads (top-route-8, clock-tree database; 13 ports over 50 um longer than
# their pin's distance). Each buffer of a chain of single-load buffers from
# an input port, on a chain that runs more than `slack_um` longer than the
# way from the pin to its loads' middle, is put evenly along that way, east
# first and then north or south. The buffers keep their sizes; the caller
# legalizes them. Returns the moved instances.
proc straighten_input_chains {slack_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" \
        || [[$bterm getNet] getSigType] ni {SIGNAL}} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [$bterm getNet]
    set chain {}
    set length 0
    set x $px
    set y $py
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set inst ""
      if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isFixed]} {
          set inst ""
        }
      }
      if {$inst eq ""} {
        break
      }
      lassign [[lindex $loads 0] getAvgXY] ok bx by
      set length [expr {$length + abs($bx - $x) + abs($by - $y)}]
      set x $bx
      set y $by
      lappend chain $inst
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        set loads {}
        break
      }
    }
    if {![llength $chain] || ![llength $loads]} {
      continue
    }
    set sx 0
    set sy 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set length [expr {$length + abs($cx - $x) + abs($cy - $y)}]
    set direct [expr {abs($cx - $px) + abs($cy - $py)}]
    if {$length - $direct <= $slack_um * $dbu} {
      continue
    }
    incr ports
    set count [llength $chain]
    set east [expr {abs($cx - $px)}]
    for {set k 0} {$k < $count} {incr k} {
      set along [expr {$direct * ($k + 1) / double($count + 1)}]
      if {$along <= $east} {
        set nx [expr {$px + ($cx >= $px ? 1 : -1) * $along}]
        set ny $py
      } else {
        set nx $cx
        set ny [expr {$py + ($cy >= $py ? 1 : -1) * ($along - $east)}]
      }
      set inst [lindex $chain $k]
      set master [$inst getMaster]
      $inst setLocation [expr {round($nx - [$master getWidth] / 2)}] \
        [expr {round($ny - [$master getHeight] / 2)}]
      lappend moved $inst
    }
    puts [format "input chains: %s, %d buffers, %.1f um of chain for %.1f um from pin to loads" \
      [$bterm getName] $count [expr {$length / double($dbu)}] [expr {$direct / double($dbu)}]]
  }
  puts "input chains: [llength $moved] buffers of $ports ports moved"
  return $moved
}
