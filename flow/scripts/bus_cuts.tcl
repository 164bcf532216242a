# signal nets that cross each vertical cut of the band in the routed top
# A net counts at a cut when one of its routed wire segments below the band's
# top edge spans the cut's x. Cuts stand at the partitions' channels and
# edges.
read_db $::env(BUS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {36 * $dbu}]

set cuts {}
foreach inst [$block getInsts] {
  if {[string match fie_cluster [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend cuts [$box xMin] [$box xMax] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set cuts [lsort -integer -unique $cuts]
if {![llength $cuts]} {
  error "bus_cuts: no partition in $::env(BUS_ODB)"
}

# horizontal routing layers and their tracks across the band
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    continue
  }
  set rows {}
  foreach y [$grid getGridY] {
    if {$y >= 0 && $y < $band} {
      lappend rows $y
    }
  }
  dict set layers [$layer getName] $rows
}
if {![dict size $layers]} {
  error "bus_cuts: no horizontal track grid in $::env(BUS_ODB)"
}

foreach cut $cuts {
  set count($cut) 0
  foreach name [dict keys $layers] {
    set crossing($cut,$name) 0
    set strapped($cut,$name) {}
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set spans {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia] && [$shape yMax] <= $band} {
        lappend spans [list [$shape xMin] [$shape xMax] [[$shape getTechLayer] getName]]
      }
    }
  }
  foreach cut $cuts {
    set seen {}
    foreach span $spans {
      lassign $span x0 x1 name
      if {$x0 < $cut && $x1 > $cut} {
        dict set seen $name 1
      }
    }
    if {[dict size $seen]} {
      incr count($cut)
    }
    foreach name [dict keys $seen] {
      if {[dict exists $layers $name]} {
        incr crossing($cut,$name)
      }
    }
  }
}

# tracks under the supply straps and rails at each cut
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {![dict exists $layers $name] || [$box yMin] >= $band} {
        continue
      }
      foreach cut $cuts {
        if {[$box xMin] > $cut || [$box xMax] < $cut} {
          continue
        }
        foreach y [dict get $layers $name] {
          if {$y >= [$box yMin] && $y <= [$box yMax]} {
            lappend strapped($cut,$name) $y
          }
        }
      }
    }
  }
}

# only the layers that carry signal wire across some cut
set used {}
foreach name [dict keys $layers] {
  foreach cut $cuts {
    if {$crossing($cut,$name)} {
      lappend used $name
      break
    }
  }
}

set heading [format "%-9s %5s" "cut x um" nets]
foreach name $used {
  append heading [format "  %-17s" "$name nets/free"]
}
append heading [format "  %5s  %5s  %s" tracks free "nets/free"]
puts "signal nets across the band (y 0 to [expr {$band / $dbu}] um) and its tracks on [join $used {, }]"
puts $heading
foreach cut $cuts {
  set line [format "%9.2f %5d" [expr {double($cut) / $dbu}] $count($cut)]
  set tracks 0
  set free 0
  foreach name $used {
    set all [llength [dict get $layers $name]]
    set open [expr {$all - [llength [lsort -unique $strapped($cut,$name)]]}]
    incr tracks $all
    incr free $open
    append line [format "  %-17s" "$crossing($cut,$name)/$open"]
  }
  append line [format "  %5d  %5d  %4.0f%%" $tracks $free [expr {100.0 * $count($cut) / $free}]]
  puts $line
}
