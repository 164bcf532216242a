# buses and their stations in order
# A station's selector is one of the kinds handled by select below. The
# wires of a bus are the nets into the stations listed under in, on the pins
# given, and out of the stations listed under out.
set buses {
  {ingest stream} {
    stations {
      {west pins} {ports {in_(valid|data\[\d+\]|kind|tag\[\d+\]|last)}}
      {entry registers} {cells {u_ingest\.(entry_data\[\d+\]|entry_tag\[\d+\]|g_entry\[\d\]\.(kind|last)|arrival_valid)_reg}}
    }
    in {{entry registers} D}
  }
  in_ready {
    stations {
      {ingest register} {cells {in_ready_reg}}
      {west pin} {ports {in_ready}}
    }
    in {{west pin} {}}
  }
  {feature write} {
    stations {
      {entry registers} {cells {u_ingest\.entry_data\[\d+\]_reg}}
      {feature buffers} {cells {u_feature_buffer\.u_bank\d_(low|high)\.u_macro}}
    }
    in {{feature buffers} {wd_in\[\d+\]|we_in}}
  }
  {feature read} {
    stations {
      {feature address register} {cells {u_feature_buffer\.address_(bank|sample\[\d\]|valid)_reg}}
      {feature buffers} {cells {u_feature_buffer\.u_bank\d_(low|high)\.u_macro}}
      S0 {cells {trunk_feat(\[\d+\]|_valid)_reg}}
    }
    in {{feature buffers} {addr_in\[\d\]|ce_in} S0 D}
    out {{feature buffers}}
  }
  {model load data} {
    stations {
      {sequencer load-data register} {cells {load_data\[\d+\]_reg}}
      {second load-data register} {cells {u_feature_buffer\.load_data\[\d+\]_reg}}
      S0 {cells {trunk_feat\[\d+\]_reg}}
    }
    in {{second load-data register} D}
    out {{second load-data register}}
  }
  {broadcast trunk} {
    stations {
      {issue register} {cells {u_sequencer\.issue_(valid|op\[\d\]|depth\[\d\]|slot\[\d\]|sample\[\d\]|load_en\[\d\]|load_lane\[\d\]|load_word\[\d\])_reg}}
      {stage 1} {cells {cmd_(valid|op\[\d\]|depth\[\d\]|slot\[\d\]|sample\[\d\]|load_en\[\d\]|load_lane\[\d\]|load_word\[\d\])_reg}}
      {S0 command} {cells {trunk_(cmd_valid|op\[\d\]|depth\[\d\]|slot\[\d\]|sample\[\d\]|load_lane\[\d\]|load_word\[\d\])_reg}}
      {S0 features} {cells {trunk_feat(\[\d+\]|_valid)_reg}}
      {S1 command of u_cluster0} {drivers {u_cluster0/bcast_(?!feat\[).*}}
      {S1 features of u_cluster0} {drivers {u_cluster0/bcast_feat\[\d+\]}}
      {S1 command of u_cluster1} {drivers {u_cluster1/bcast_(?!feat\[).*}}
      {S1 features of u_cluster1} {drivers {u_cluster1/bcast_feat\[\d+\]}}
      {S1 command of u_cluster2} {drivers {u_cluster2/bcast_(?!feat\[).*}}
      {S1 features of u_cluster2} {drivers {u_cluster2/bcast_feat\[\d+\]}}
      {S1 command of u_cluster3} {drivers {u_cluster3/bcast_(?!feat\[).*}}
      {S1 features of u_cluster3} {drivers {u_cluster3/bcast_feat\[\d+\]}}
    }
    in {
      {stage 1} D {S0 command} D
      {S1 command of u_cluster0} D {S1 features of u_cluster0} D {S1 command of u_cluster1} D {S1 features of u_cluster1} D
      {S1 command of u_cluster2} D {S1 features of u_cluster2} D {S1 command of u_cluster3} D {S1 features of u_cluster3} D
    }
  }
  {partition inputs} {
    stations {
      {S1 of u_cluster0} {drivers {u_cluster0/bcast_.*}}
      {pins of u_cluster0} {pins {u_cluster0/bcast_.*}}
      {input registers of u_cluster0} {inside {u_cluster0/INPUTS}}
      {S1 of u_cluster1} {drivers {u_cluster1/bcast_.*}}
      {pins of u_cluster1} {pins {u_cluster1/bcast_.*}}
      {input registers of u_cluster1} {inside {u_cluster1/INPUTS}}
      {S1 of u_cluster2} {drivers {u_cluster2/bcast_.*}}
      {pins of u_cluster2} {pins {u_cluster2/bcast_.*}}
      {input registers of u_cluster2} {inside {u_cluster2/INPUTS}}
      {S1 of u_cluster3} {drivers {u_cluster3/bcast_.*}}
      {pins of u_cluster3} {pins {u_cluster3/bcast_.*}}
      {input registers of u_cluster3} {inside {u_cluster3/INPUTS}}
    }
    in {{pins of u_cluster0} {} {pins of u_cluster1} {} {pins of u_cluster2} {} {pins of u_cluster3} {}}
  }
  {leaf return} {
    stations {
      {sum registers of u_cluster0} {inside {u_cluster0/leaf_(sum\[\d+\]|valid)_reg}}
      {pins of u_cluster0} {pins {u_cluster0/leaf_.*}}
      {station 1 of u_cluster0} {loads {u_cluster0/leaf_.*}}
      {station 2 of u_cluster0} {next {station 1 of u_cluster0}}
      {station 3 of u_cluster0} {next {station 2 of u_cluster0}}
      {sum registers of u_cluster1} {inside {u_cluster1/leaf_(sum\[\d+\]|valid)_reg}}
      {pins of u_cluster1} {pins {u_cluster1/leaf_.*}}
      {station 1 of u_cluster1} {loads {u_cluster1/leaf_.*}}
      {station 2 of u_cluster1} {next {station 1 of u_cluster1}}
      {station 3 of u_cluster1} {next {station 2 of u_cluster1}}
      {sum registers of u_cluster2} {inside {u_cluster2/leaf_(sum\[\d+\]|valid)_reg}}
      {pins of u_cluster2} {pins {u_cluster2/leaf_.*}}
      {station 1 of u_cluster2} {loads {u_cluster2/leaf_.*}}
      {station 2 of u_cluster2} {next {station 1 of u_cluster2}}
      {station 3 of u_cluster2} {next {station 2 of u_cluster2}}
      {sum registers of u_cluster3} {inside {u_cluster3/leaf_(sum\[\d+\]|valid)_reg}}
      {pins of u_cluster3} {pins {u_cluster3/leaf_.*}}
      {station 1 of u_cluster3} {loads {u_cluster3/leaf_.*}}
      {station 2 of u_cluster3} {next {station 1 of u_cluster3}}
      {station 3 of u_cluster3} {next {station 2 of u_cluster3}}
      {accumulator input of u_cluster0} {next {station 3 of u_cluster0}}
      {accumulator input of u_cluster1} {next {station 3 of u_cluster1}}
      {accumulator input of u_cluster2} {next {station 3 of u_cluster2}}
      {accumulator input of u_cluster3} {next {station 3 of u_cluster3}}
    }
    in {
      {station 1 of u_cluster0} D {station 2 of u_cluster0} D {station 3 of u_cluster0} D
      {station 1 of u_cluster1} D {station 2 of u_cluster1} D {station 3 of u_cluster1} D
      {station 1 of u_cluster2} D {station 2 of u_cluster2} D {station 3 of u_cluster2} D
      {station 1 of u_cluster3} D {station 2 of u_cluster3} D {station 3 of u_cluster3} D
      {accumulator input of u_cluster0} D {accumulator input of u_cluster1} D
      {accumulator input of u_cluster2} D {accumulator input of u_cluster3} D
    }
  }
  {tag write} {
    stations {
      {ingest head} {cells {u_ingest\.(entry_tag\[\d+\]|read_pointer)_reg|tag_sample\[\d\]_reg}}
      {accumulator tag register} {cells {u_accumulator\.(tag_write_q|tag_bank_q|tag_sample_q\[\d\]|tag_value_q\[\d+\])_reg}}
      {score memory} {cells {u_accumulator\.u_scores\.u_macro}}
    }
    in {{accumulator tag register} D}
  }
  {accumulator busy} {
    stations {
      {accumulator busy terms} {cells {u_accumulator\.(item_count\[\d\]|sum_valid|sum_item\[\d\])_reg}}
      {ingest copy of busy} {cells {u_ingest\.accumulator_busy_reg}}
    }
    in {{ingest copy of busy} D}
  }
  {batch base and count} {
    stations {
      {sequencer leaf registers} {cells {leaf_(base\[\d+\]|bank|count\[\d\])_reg}}
      {accumulator score add} {cells {u_accumulator\.sum_score\[\d+\]_reg}}
      {score output read registers} {cells {u_score_out\.(read_bank|read_count\[\d\])_reg}}
    }
    out {{sequencer leaf registers}}
  }
  {batch done} {
    stations {
      {score output} {cells {(batch_done|batch_done_bank|scores_read)_reg}}
      {sequencer, ingest and ring} {cells {u_sequencer\.scores_pending_reg|u_ingest\.bank_busy\[\d\]_reg|u_ring\.(batch_done_toggle|done_pending\[\d\])_reg}}
    }
    out {{score output}}
  }
  {configuration shadow} {
    stations {
      {ring shadow} {cells {shadow_(enable|base\[\d+\])_reg}}
      {sequencer batch base} {cells {u_sequencer\.batch_base\[\d+\]_reg}}
    }
    out {{ring shadow}}
  }
  {error flags} {
    stations {
      {ingest error register} {cells {error_set\[\d\]_reg}}
      {ring error register} {cells {u_ring\.g_error\[\d\]\.u_error_sync\.d_reg}}
    }
    out {{ingest error register}}
  }
  {score stream} {
    stations {
      {score output registers} {cells {(score_valid|score_value\[\d+\]|score_tag\[\d+\])_reg}}
      {east pins} {ports {score_.*}}
    }
    in {{east pins} {}}
    out {{east pins}}
  }
  {ring and resets} {
    stations {
      {south pins} {ports {ring_(in|out|shift|update|clk|rst_n)|rst_n}}
      {ring registers and synchronizers} {cells {u_ring\..*_reg|ring_out_reg|(u_reset_sync|u_ring_reset_sync|u_ring_reset_to_clk|u_reset_to_ring)\.meta_reg}}
    }
    in {{south pins} {}}
    out {{south pins}}
  }
  {partition reset} {
    stations {
      {reset register} {cells {cluster_reset_n_reg}}
      {partition pins} {pins {u_cluster\d/rst_n}}
    }
    in {{partition pins} {}}
  }
  {scan chains} {
    stations {
      {scan-in pins} {ports {scan_in\[\d+\]}}
      {partition scan pins} {pins {u_cluster\d/scan_(in|out)\[\d+\]}}
      {scan-out pins} {ports {scan_out\[\d+\]}}
    }
    in {{partition scan pins} {scan_in\[\d+\]} {scan-out pins} {}}
    out {{scan-in pins} {partition scan pins}}
  }
  scan_en {
    stations {
      {south pin} {ports {scan_en}}
    }
    out {{south pin}}
  }
}

# the partition's input registers, one for each bcast_ pin, INPUTS above
set partition_inputs {(cmd_valid_q|op_q\[\d\]|depth_q\[\d\]|slot_q\[\d\]|sample_q\[\d\]|load_en_q|load_lane_q\[\d\]|g_lane\[0\]\.u_lane\.load_word\[\d\]|feat_valid_q|feat_q\[\d+\])_reg}

read_db $::env(BUS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ {}} $name
}

proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    return block
  }
  if {[$master getType] ne "CORE"} {
    return other
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    return repeater
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} {
    return register
  }
  return logic
}

# cells by name
set cells {}
set partitions {}
foreach inst [$block getInsts] {
  set type [kind $inst]
  if {$type eq "other"} {
    continue
  }
  lappend cells [plain [$inst getName]] $inst
  if {[[$inst getMaster] getName] eq "fie_cluster"} {
    dict set partitions [$inst getName] $inst
  }
}
if {[dict size $partitions] != 4} {
  error "bus_layers: [dict size $partitions] partitions in $::env(BUS_ODB), not 4"
}

# partition registers, from the partition's own database
set inside {}
if {[info exists ::env(CLUSTER_ODB)]} {
  set cluster_db [odb::dbDatabase_create]
  odb::read_db $cluster_db $::env(CLUSTER_ODB)
  set cluster_block [[$cluster_db getChip] getBlock]
  set die [$cluster_block getDieArea]
  set local {}
  foreach inst [$cluster_block getInsts] {
    if {[kind $inst] eq "register"} {
      set box [$inst getBBox]
      lappend local [plain [$inst getName]] \
        [list [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}] [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]]
    }
  }
  dict for {copy partition} $partitions {
    set origin [[$partition getBBox] xMin]
    set base [[$partition getBBox] yMin]
    if {[$partition getOrient] ne "R0"} {
      error "bus_layers: $copy is [$partition getOrient], only R0 is mapped"
    }
    foreach {name point} $local {
      lappend inside $copy/$name [list [expr {[lindex $point 0] + $origin}] [expr {[lindex $point 1] + $base}]]
    }
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}}
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [signal [$iterm getNet]]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# nets back to the driving registers, macros, ports or partition pins
proc trace_back {net depth} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set type [kind $inst]
    if {$type eq "repeater" || ($type eq "logic" && $depth > 0)} {
      if {$type eq "logic"} {
        incr depth -1
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [signal [$input getNet]]} {
          lappend found {*}[trace_back [$input getNet] $depth]
        }
      }
    }
  }
  return $found
}

# nets on from a net through repeaters and up to depth levels of logic, and
# the registers whose D it reaches
proc trace_on {net depth nets_name registers_name} {
  upvar $nets_name nets $registers_name registers
  lappend nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch [kind $inst] {
      repeater {
        foreach next [output_nets $inst] {
          trace_on $next $depth nets registers
        }
      }
      logic {
        if {$depth > 0} {
          foreach next [output_nets $inst] {
            trace_on $next [expr {$depth - 1}] nets registers
          }
        }
      }
      register {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend registers $inst
        }
      }
    }
  }
}

# partition pins as {name iterm}
proc partition_pins {pattern} {
  set found {}
  dict for {copy partition} $::partitions {
    foreach iterm [$partition getITerms] {
      set name $copy/[[$iterm getMTerm] getName]
      if {[regexp "^($pattern)\$" $name]} {
        lappend found $name $iterm
      }
    }
  }
  return $found
}

# station members as {name point object}
# cells and ports match the top's names, pins match u_clusterN/PIN, and
# inside matches u_clusterN/CELL among the partition's registers. drivers
# are the top's registers behind those partition pins, loads the top's
# registers after them, and next the top's registers after the outputs of
# an earlier station. The object is empty for a register inside a partition.
proc select {selector stations} {
  lassign $selector type pattern
  set found {}
  switch $type {
    cells {
      foreach {name inst} $::cells {
        if {[regexp "^($pattern)\$" $name]} {
          lappend found [list $name [centre [$inst getBBox]] $inst]
        }
      }
    }
    ports {
      foreach bterm [$::block getBTerms] {
        if {[regexp "^($pattern)\$" [$bterm getName]]} {
          lappend found [list [$bterm getName] [centre [$bterm getBBox]] $bterm]
        }
      }
    }
    pins {
      foreach {name iterm} [partition_pins $pattern] {
        lappend found [list $name [centre [$iterm getBBox]] $iterm]
      }
    }
    inside {
      if {![info exists ::env(CLUSTER_ODB)]} {
        error "bus_layers: CLUSTER_ODB is not set, and a station lies inside the partitions"
      }
      set pattern [string map [list INPUTS $::partition_inputs] $pattern]
      foreach {name point} $::inside {
        if {[regexp "^($pattern)\$" $name]} {
          lappend found [list $name $point {}]
        }
      }
    }
    drivers {
      set registers {}
      foreach {name iterm} [partition_pins $pattern] {
        foreach net [trace_back [$iterm getNet] 0] {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [kind [$driver getInst]] eq "register"} {
              dict set registers [$driver getInst] 1
            }
          }
        }
      }
      foreach inst [dict keys $registers] {
        lappend found [list [plain [$inst getName]] [centre [$inst getBBox]] $inst]
      }
    }
    loads - next {
      set starts {}
      if {$type eq "loads"} {
        foreach {name iterm} [partition_pins $pattern] {
          lappend starts [$iterm getNet]
        }
      } else {
        foreach member [dict get $stations $pattern] {
          lappend starts {*}[output_nets [lindex $member 2]]
        }
      }
      set registers {}
      foreach net $starts {
        set nets {}
        set reached {}
        trace_on $net 1 nets reached
        foreach inst $reached {
          dict set registers $inst 1
        }
      }
      # a register that holds its value feeds itself through its enable mux
      if {$type eq "next"} {
        foreach member [dict get $stations $pattern] {
          dict unset registers [lindex $member 2]
        }
      }
      foreach inst [dict keys $registers] {
        lappend found [list [plain [$inst getName]] [centre [$inst getBBox]] $inst]
      }
    }
    default {
      error "bus_layers: unknown station selector $type"
    }
  }
  return $found
}

# nets into a station's members, on the pins that match
proc nets_in {members pattern} {
  set nets {}
  foreach member $members {
    set object [lindex $member 2]
    if {$object eq ""} {
      continue
    }
    if {[string match *dbBTerm* $object]} {
      set starts [list [$object getNet]]
    } elseif {[string match *dbITerm* $object]} {
      set starts {}
      if {$pattern eq "" || [regexp "^($pattern)\$" [[$object getMTerm] getName]]} {
        set starts [list [$object getNet]]
      }
    } else {
      set starts {}
      foreach iterm [$object getITerms] {
        if {[$iterm isInputSignal] && [regexp "^($pattern)\$" [[$iterm getMTerm] getName]]} {
          lappend starts [$iterm getNet]
        }
      }
    }
    foreach net $starts {
      if {[signal $net]} {
        lappend nets {*}[trace_back $net 1]
      }
    }
  }
  return $nets
}

proc nets_out {members} {
  set nets {}
  foreach member $members {
    set object [lindex $member 2]
    if {[string match *dbBTerm* $object] || [string match *dbITerm* $object]} {
      set starts [list [$object getNet]]
    } else {
      set starts [output_nets $object]
    }
    foreach net $starts {
      if {[signal $net]} {
        set registers {}
        trace_on $net 0 nets registers
      }
    }
  }
  return $nets
}

# the partitions' routing obstructions, less a strip along their south
# edges where the top's wires reach the pins
# The obstructions stop 1.08 um short of the partition's east and west
# edges, and the top routes in those strips, so the outline would count
# wires that are not over the partition.
set keep_out {}
set pin_reach [expr {2 * $dbu}]
dict for {copy partition} $partitions {
  set origin [$partition getBBox]
  set blocked {}
  foreach obstruction [[$partition getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getType] ne "ROUTING"} {
      continue
    }
    if {![llength $blocked]} {
      set blocked [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    }
    lassign $blocked x0 y0 x1 y1
    set blocked [list [expr {min($x0, [$obstruction xMin])}] [expr {min($y0, [$obstruction yMin])}] \
      [expr {max($x1, [$obstruction xMax])}] [expr {max($y1, [$obstruction yMax])}]]
  }
  if {![llength $blocked]} {
    error "bus_layers: the partition's abstract has no routing obstruction"
  }
  lassign $blocked x0 y0 x1 y1
  lappend keep_out [list [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + max($y0, $pin_reach)}] \
    [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}]]
}

proc inside_length {x0 y0 x1 y1 horizontal} {
  set total 0
  foreach box $::keep_out {
    lassign $box bx0 by0 bx1 by1
    if {$horizontal} {
      set y [expr {($y0 + $y1) / 2}]
      if {$y > $by0 && $y < $by1} {
        set total [expr {$total + max(0, min($x1, $bx1) - max($x0, $bx0))}]
      }
    } else {
      set x [expr {($x0 + $x1) / 2}]
      if {$x > $bx0 && $x < $bx1} {
        set total [expr {$total + max(0, min($y1, $by1) - max($y0, $by0))}]
      }
    }
  }
  return $total
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}

# wire length by layer of a set of nets, and the part over the partitions
proc wire_length {nets} {
  set lengths {}
  set over {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $::paths begin $wire
    while {[$::paths getNextPath $::path]} {
      while {[$::paths getNextShape $::piece]} {
        set shape [$::piece cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set width [expr {[$shape xMax] - [$shape xMin]}]
        set height [expr {[$shape yMax] - [$shape yMin]}]
        set length [expr {abs($width - $height)}]
        dict incr lengths [[$shape getTechLayer] getName] $length
        dict incr over [[$shape getTechLayer] getName] \
          [inside_length [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [expr {$width > $height}]]
      }
    }
  }
  list $lengths $over
}

proc um {value} {
  format %.1f [expr {double($value) / $::dbu}]
}

proc by_layer {lengths} {
  set total 0
  set line ""
  foreach layer $::layers {
    if {[dict exists $lengths $layer] && [dict get $lengths $layer] > 0} {
      append line [format "  %s %s" $layer [um [dict get $lengths $layer]]]
      incr total [dict get $lengths $layer]
    }
  }
  list [um $total] $line
}

# each bus
foreach {bus spec} $buses {
  puts "bus $bus"
  set stations {}
  foreach {label selector} [dict get $spec stations] {
    set members [select $selector $stations]
    if {![llength $members]} {
      error "bus_layers: $bus, station $label: nothing matches $selector"
    }
    dict set stations $label $members
    set xs [lmap member $members {lindex $member 1 0}]
    set ys [lmap member $members {lindex $member 1 1}]
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}$xs] / double($count)}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double($count)}]
    puts [format "  station %-32s %5d  x %6s to %6s  y %6s to %6s  centroid %6s %6s" $label $count \
      [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] \
      [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]] [um $x] [um $y]]
  }

  set nets {}
  if {[dict exists $spec in]} {
    foreach {label pattern} [dict get $spec in] {
      foreach net [nets_in [dict get $stations $label] $pattern] {
        dict set nets $net 1
      }
    }
  }
  if {[dict exists $spec out]} {
    foreach label [dict get $spec out] {
      foreach net [nets_out [dict get $stations $label]] {
        dict set nets $net 1
      }
    }
  }
  if {![dict size $nets]} {
    error "bus_layers: $bus has no routed net"
  }
  lassign [wire_length [dict keys $nets]] lengths over
  lassign [by_layer $lengths] total line
  puts [format "  wires %d nets, %s um:%s" [dict size $nets] $total $line]
  lassign [by_layer $over] total line
  puts [format "  over the partitions %s um:%s" $total $line]
}

# every signal net of the top over the partitions
set all {}
foreach net [$block getNets] {
  if {[signal $net]} {
    lappend all $net
  }
}
lassign [wire_length $all] lengths over
lassign [by_layer $over] total line
puts [format "top signal wire over the partitions: %s um:%s" $total $line]
lassign [by_layer $lengths] total line
puts [format "top signal wire in all: %s um:%s" $total $line]
