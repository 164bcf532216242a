set root [file normalize [file join [file dirname [info script]] .. ..]]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set failures 0

proc verdict {item ok detail} {
  global failures
  puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc note {item detail} {
  puts [format "%-4s %-26s %s" info $item $detail]
}

proc within {value low high} {
  return [expr {$value >= $low && $value <= $high}]
}

foreach name {ENGINE_ODB CLUSTER_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)] || ![file size $::env($name)]} {
    error "outline: $name is not set or names no database"
  }
}

# floorplan limits
set partition_width 148.6
set partition_height 192.2
set partition_aspect 1.3
set utilization_low 54.0
set top_width 765.0
set top_height 236.0
set top_aspect 3.0
set channel_limit 12.0
set west_block 95.0
set east_block 30.0
set band 36.0
set north_margin 4.0
set outline_tolerance 0.1
set aspect_tolerance 0.05
set strip_aspect_tolerance 0.3

# The partition is sized at 54 % and the placed design adds scan flops,
# taps, port buffers and repair. The 8 points allowed above it are those of
# the flow's floorplan check.
set utilization_high [expr {$utilization_low + 8}]

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc area {block box} {
  return [expr {[um $block [$box dx]] * [um $block [$box dy]]}]
}

# fillers and decaps fill the rows after routing and are left out, taps stay
proc placed_area {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set used [expr {$used + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  }
  return $used
}

# partition
set cluster_db [odb::dbDatabase_create]
odb::read_db $cluster_db $::env(CLUSTER_ODB)
set cluster [[$cluster_db getChip] getBlock]
if {[$cluster getName] ne "fie_cluster"} {
  error "outline: $::env(CLUSTER_ODB) holds [$cluster getName], not fie_cluster"
}
set die [$cluster getDieArea]
set width [um $cluster [$die dx]]
set height [um $cluster [$die dy]]
set aspect [expr {$height / $width}]
set utilization [expr {100.0 * [placed_area $cluster] / [area $cluster [$cluster getCoreArea]]}]
verdict "partition outline" [expr {abs($width - $partition_width) <= $outline_tolerance &&
  abs($height - $partition_height) <= $outline_tolerance}] \
  [format "%.3f x %.3f um, plan %.1f x %.1f um" $width $height $partition_width $partition_height]
verdict "partition aspect" [expr {abs($aspect - $partition_aspect) <= $aspect_tolerance}] \
  [format "%.3f:1 north-south, plan %.1f:1 within %.2f" $aspect $partition_aspect $aspect_tolerance]
verdict "partition utilization" [within $utilization $utilization_low $utilization_high] \
  [format "%.1f %% of the core (cells and macros, no fillers), bound %.0f to %.0f %%" $utilization $utilization_low $utilization_high]

# top
read_db $::env(ENGINE_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "fie_engine"} {
  error "outline: $::env(ENGINE_ODB) holds [$block getName], not fie_engine"
}
foreach overlay [expr {[info exists ::env(OUTLINE_OVERLAY)] ? $::env(OUTLINE_OVERLAY) : ""}] {
  source $overlay
  note overlay $overlay
}
set die [$block getDieArea]
set die_width [um $block [$die dx]]
set die_height [um $block [$die dy]]
set strip [expr {$die_width / $die_height}]
verdict "top outline" [expr {abs($die_width - $top_width) <= $outline_tolerance &&
  abs($die_height - $top_height) <= $outline_tolerance}] \
  [format "%.3f x %.3f um, plan %.0f x %.0f um" $die_width $die_height $top_width $top_height]
verdict "top aspect" [expr {abs($strip - $top_aspect) <= $strip_aspect_tolerance}] \
  [format "%.3f:1 east-west, plan %.1f:1 within %.1f" $strip $top_aspect $strip_aspect_tolerance]
note "top utilization" [format "%.1f %% of the core, partitions included" \
  [expr {100.0 * [placed_area $block] / [area $block [$block getCoreArea]]}]]

# The strip is derived from the partition outline, so a changed partition
# shows here as a die that no longer matches its blocks and channels.
set derived_width [expr {$west_block + 4 * $width + 3 * $channel_limit + $east_block}]
set derived_height [expr {$band + $height + $north_margin}]
note "strip from partition" [format "%.1f x %.1f um from the placed partition outline" $derived_width $derived_height]

# partitions, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fie_cluster"} {
    if {![regexp {^u_cluster(\d)$} [$inst getName] -> index]} {
      error "outline: unexpected partition instance [$inst getName]"
    }
    lappend partitions [list [um $block [[$inst getBBox] xMin]] $index $inst]
  }
}
set partitions [lsort -real -index 0 $partitions]
set order {}
foreach entry $partitions {
  lappend order u_cluster[lindex $entry 1]
}
verdict "partition order" [expr {$order eq {u_cluster0 u_cluster1 u_cluster2 u_cluster3}}] \
  "[llength $partitions] placed west to east: $order"
if {[llength $partitions] != 4} {
  puts "outline: FAIL, expected four fie_cluster instances"
  exit 1
}

foreach entry $partitions {
  set inst [lindex $entry 2]
  set box [$inst getBBox]
  note [$inst getName] [format "x %.3f to %.3f, y %.3f to %.3f um, %s" [um $block [$box xMin]] \
    [um $block [$box xMax]] [um $block [$box yMin]] [um $block [$box yMax]] [$inst getOrient]]
}

# channels between neighbours and to the die edges
for {set k 1} {$k < 4} {incr k} {
  set west [[lindex $partitions [expr {$k - 1}] 2] getBBox]
  set east [[lindex $partitions $k 2] getBBox]
  set gap [um $block [expr {[$east xMin] - [$west xMax]}]]
  verdict "channel [lindex $order [expr {$k - 1}]]-[lindex $order $k]" \
    [expr {$gap > 0 && $gap <= $channel_limit}] [format "%.3f um, at most %.0f um" $gap $channel_limit]
}
set first [[lindex $partitions 0 2] getBBox]
set last [[lindex $partitions 3 2] getBBox]
set south {}
set north {}
foreach entry $partitions {
  set box [[lindex $entry 2] getBBox]
  lappend south [um $block [expr {[$box yMin] - [$die yMin]}]]
  lappend north [um $block [expr {[$die yMax] - [$box yMax]}]]
}
set gaps [list west [um $block [expr {[$first xMin] - [$die xMin]}]] $west_block \
  east [um $block [expr {[$die xMax] - [$last xMax]}]] $east_block \
  south [tcl::mathfunc::min {*}$south] $band \
  north [tcl::mathfunc::min {*}$north] $north_margin]
foreach {side gap room} $gaps {
  verdict "$side edge" [expr {$gap >= $room}] [format "%.3f um to the die, at least %.0f um" $gap $room]
}
set rows [expr {[tcl::mathfunc::max {*}$south] - [tcl::mathfunc::min {*}$south]}]
verdict "partition row" [expr {$rows == 0}] [format "south edges within %.3f um" $rows]

# clock at the slow corner
# The Liberty view of the partition stands for it at this level. Latency
# is the midpoint of the early and late arrival of the rising edge at each
# clock pin, and skew is the spread of those midpoints.
set view [expr {[info exists ::env(CLUSTER_LIB)] ? $::env(CLUSTER_LIB) : "$root/build/fie_cluster/views/fie_cluster_slow.lib"}]
if {![file size $view]} {
  error "outline: missing partition view $view"
}
set libraries [exec make --no-print-directory -s -f $root/flow/platform.mk -f - print \
  FLOW_HOME=$::env(FLOW_HOME) MACROS=fakeram7_64x256\ fakeregfile_64x64 \
  << "print:\n\t@echo \$(LIB_FILES_SLOW) \$(MACRO_LIBS)\n"]
if {![llength $libraries]} {
  error "outline: no Liberty list from flow/platform.mk"
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [concat $libraries [list $view]] {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(ENGINE_SPEF)] && $::env(ENGINE_SPEF) ne ""} {
  read_spef $::env(ENGINE_SPEF)
  note parasitics $::env(ENGINE_SPEF)
} else {
  estimate_parasitics -placement
  note parasitics "estimated from placement"
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root/flow/sdc/fie_engine.sdc
sta::worst_slack_cmd max

proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> clock]} {
      error "outline: no propagated clock arrival at [get_full_name $pin]"
    }
    lappend times [expr {[$path arrival] * 1e12}]
  }
  return [list $clock [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

set groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [[[$pin instance] cell] name]
  lassign [latency $pin] clock time
  if {$master eq "fie_cluster"} {
    dict lappend groups partition [list [get_full_name $pin] $time]
  } elseif {[regexp {^fake} $master]} {
    dict lappend groups "$clock macros" [list [get_full_name $pin] $time]
  } else {
    dict lappend groups "$clock registers" [list [get_full_name $pin] $time]
  }
}
if {![dict exists $groups "clk registers"] || ![dict exists $groups partition]} {
  error "outline: no clk registers or partition clock pins at the top"
}
dict for {group entries} $groups {
  if {$group eq "partition"} {
    continue
  }
  set times [lmap entry $entries {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  note "latency $group" [format "%d pins, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    [llength $times] $low $high $mean [expr {$high - $low}]]
  if {$group eq "clk registers"} {
    set register_mean $mean
  }
}
foreach entry [lsort -index 0 [dict get $groups partition]] {
  lassign $entry pin time
  note "latency $pin" [format "%.1f ps, %.1f ps before the mean of the top's registers" \
    $time [expr {$register_mean - $time}]]
}

if {$failures} {
  puts "outline: FAIL, $failures items outside the plan"
  exit 1
}
puts "outline: PASS"
