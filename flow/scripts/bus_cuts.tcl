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

foreach cut $cuts {
  set count($cut) 0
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
        lappend spans [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  foreach cut $cuts {
    foreach span $spans {
      if {[lindex $span 0] < $cut && [lindex $span 1] > $cut} {
        incr count($cut)
        break
      }
    }
  }
}
foreach cut $cuts {
  puts [format "cut at x = %7.2f um: %4d signal nets in the band" [expr {double($cut) / $dbu}] $count($cut)]
}
