# Exploration of the top's power grid, not part of the flow or of any check.
# Rebuilds the grid of flow/scripts/pdn_top.tcl on a routed top database
# (signal wires are left where they are, so shorts are possible and not
# looked at), writes it to IRX_GRID_ODB, and with IRX_SOURCES (the [power]
# table of flow/scripts/bump_sources.tcl) and IRX_POWER (a per-instance power
# table: instance, cell, ..., total watts) estimates the static drop of
# IRX_NET. The partitions draw 72.24 mW each (their own sign-off). Sheet and
# cut resistances are the kit's extraction values. Figures are estimates.
#
#   IRX_ODB=build/fie_engine/6_final.odb IRX_GRID_ODB=/tmp/grid.odb \
#   openroad -exit flow/explore/ir_grid_estimate.tcl          (grid)
#   IRX_GRID_ODB=/tmp/grid.odb IRX_SOURCES=/tmp/power.toml IRX_POWER=power.tsv \
#   IRX_NET=VDD IRX_OUT=/tmp/vdd.csv openroad -exit flow/explore/ir_grid_estimate.tcl
if {![info exists ::env(IRX_SOURCES)]} {
  read_db $::env(IRX_ODB)
  set stream [open [expr {[info exists ::env(IRX_PDN)] ? $::env(IRX_PDN) : "flow/scripts/pdn_top.tcl"}]]
  set text [read $stream]
  close $stream
  set kept {}
  foreach line [split $text \n] {
    if {[regexp {^(source flow/scripts/load.tcl|load_stage|write_stage)} $line]} {
      continue
    }
    if {[regexp {^pdngen} $line]} {
      lappend kept "pdngen -ripup"
    }
    lappend kept $line
  }
  eval [join $kept \n]
  write_db $::env(IRX_GRID_ODB)
  exit
}
read_db $::env(IRX_GRID_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
set stream [open $::env(IRX_POWER)]
gets $stream
set watts {}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $stream
set loaded 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq "fie_cluster"} {
    psm::set_inst_power $inst [sta::cmd_scene] 0.07224
    incr loaded
  } elseif {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr loaded
  }
}
puts "irx: $loaded instances loaded"
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
set name $::env(IRX_NET)
set net [$block findNet $name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
# M9 strap widths by their centres
set widths {}
foreach swire [$net getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
      dict set widths [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {[$sbox xMax] - [$sbox xMin]}]
    }
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set stream [open $::env(IRX_SOURCES)]
set text [read $stream]
close $stream
if {![regexp "sources.$name = \\\[(.*?)\\\]\\s*\n" $text -> list]} {
  error "irx: no sources.$name in $::env(IRX_SOURCES)"
}
set count 0
foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
  set cx [expr {int(round($x * 1000))}]
  set cy [expr {int(round($y * 1000))}]
  set half 1000
  foreach {c w} $widths {
    if {abs($c - $cx) <= 2} {
      set half [expr {$w / 2}]
    }
  }
  odb::dbBox_create $pin [$tech findLayer M9] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  incr count
}
$pin setPlacementStatus FIRM
puts "irx: $count source squares for $name"
analyze_power_grid -net $name -voltage_file $::env(IRX_OUT)
