set top $::env(LAYOUT_TOP)
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stream [open $::env(LAYOUT_RESULT) w]

proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}

proc layer_names {boxes} {
  set names {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      lappend names [$layer getName]
    }
  }
  return [lsort -unique $names]
}

# the die and its pins
set die [$block getDieArea]
puts $stream "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set die_pins {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  dict set die_pins [$bterm getName] [layer_names $boxes]
}

# the abstract, read as a macro beside the design
read_lef $::env(LAYOUT_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "handoff layout: $::env(LAYOUT_LEF) has no macro $top"
}
puts $stream "lef [microns [$master getWidth]] [microns [$master getHeight]]"
set lef_pins {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  dict set lef_pins [$mterm getName] [layer_names $boxes]
}
puts $stream "pins [dict size $die_pins] [dict size $lef_pins]"

# pins missing, extra or on other layers
set differing 0
dict for {name layers} $die_pins {
  if {![dict exists $lef_pins $name] || [dict get $lef_pins $name] ne $layers} {
    incr differing
    puts $stream "pin_differs $name die {$layers} lef {[expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : "none"}]}"
  }
}
dict for {name layers} $lef_pins {
  if {![dict exists $die_pins $name]} {
    incr differing
    puts $stream "pin_differs $name die {none} lef {$layers}"
  }
}
puts $stream "pins_differing $differing"
set pin_layers {}
dict for {name layers} $lef_pins {
  foreach layer $layers {
    dict incr pin_layers $layer
  }
}
puts $stream "pin_layers [lsort -stride 2 -index 0 $pin_layers]"
puts $stream "obstructions [layer_names [$master getObstructions]]"
puts $stream done
close $stream
