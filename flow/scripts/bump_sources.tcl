# bump sites of the top for the sign-off drop analysis
# The package's micro-bumps sit on a 40 um grid centred on the die, VDD and
# VSS on alternate sites. Each bump feeds the M9 straps of its net under its
# 16 um pad, at points 2 um apart along the whole pad. Writes the [power]
# table to BUMP_TABLE.
read_db $::env(PDN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]
set pitch 40.0
set pad 16.0

set columns [expr {int($width / $pitch) + 1}]
set rows [expr {int($height / $pitch) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2.0}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2.0}]

foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($name) [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      }
    }
  }
  if {![llength $straps($name)]} {
    error "bump_sources: no M9 straps on $name"
  }
  set points($name) {}
}

for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set under {}
    foreach strap $straps($name) {
      if {abs($strap - $x) <= $pad / 2} {
        lappend under $strap
      }
    }
    if {![llength $under]} {
      set nearest [lindex $straps($name) 0]
      foreach strap $straps($name) {
        if {abs($strap - $x) < abs($nearest - $x)} {
          set nearest $strap
        }
      }
      set under [list $nearest]
    }
    foreach strap $under {
      foreach offset {-7.0 -5.0 -3.0 -1.0 1.0 3.0 5.0 7.0} {
        lappend points($name) [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
      }
    }
  }
}

# written to a file: long lines on the console came out interleaved
set stream [open $::env(BUMP_TABLE) w]
puts $stream "\[power\]"
foreach name {VDD VSS} {
  puts $stream "sources.$name = \[[join $points($name) {, }]\]"
}
close $stream
