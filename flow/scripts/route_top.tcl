source flow/scripts/load.tcl
source flow/scripts/report.tcl

# slow and fast corners
read_db $build/5_cts.odb
define_corners slow fast
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner {slow fast} {
  foreach lib [concat $::env(LIB_FILES_[string toupper $corner]) $::env(MACRO_LIBS) \
      [string map [list _slow.lib _$corner.lib] $::env(BLOCK_LIBS)]] {
    read_liberty -corner $corner $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_PLACE)

# legalization with a wider reach
# Buffers that repair puts at the ingest's pins stand behind the feature
# buffers' column, more than the default reach from the nearest row.
proc legalize {} {
  straighten_buffers 20
  if {[catch {detailed_placement} message]} {
    puts "legalize: $message, again with a reach of 100 um"
    detailed_placement -max_displacement {100 100}
  }
  report_detours 20 "after legalization"
}

# buffer detours
# Buffers left far outside the box of the pins they join (flow/scripts/
# detours.tcl) are brought back before global routing and after each
# repair: top-route-8's worst setup paths ran through such buffers.
# On top-route-8's clock-tree database 289 buffers stood over 20 um outside
# their box, worst 118.1 um; after one round and legalization, 6 stood
# 20 to 24.8 um outside and none over 50 um (scratch run).
source flow/scripts/detours.tcl
report_detours 20 "after the tree"
legalize

# global route
# With the west fence reaching 30 um under u_cluster0, global routing of the
# clock-tree database ends without overflow (it had 306 overflows after 10
# rounds when the fenced cells piled against the fence's east edge).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
tee -quiet -file $reports/route_global.rpt \
  "global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt -verbose"

# constraints on global routes
# The SDC's port budgets count from the register nearest the mean clock
# arrival, chosen when the SDC is read, so it is read once the global routes
# give the clock nets their wires: read on the clock-tree database before any
# wire was estimated, the chosen register arrived 29 ps after the mean at SS
# (top-route-6's clock-tree database).
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# hold margin at the input ports (flow only)
# Hold from the in_ ports read about 20 ps worse in sign-off than on global
# routes: top-route-9 had +7.7 ps at FF on global routes after repair, and
# its sign-off -13.1 ps at FF on in_tag[5] into u_ingest.entry_tag[5]_reg.
# About 11 ps of that came from the flow's reference register, which then
# sat that much later than sign-off's; the budgets now count from sign-off's
# own. For the repairs on global routes the in_ ports get a second minimum
# input delay of -11 ps against the same reference pin, so that hold repair
# leaves them 11 ps more. With 22 ps the in_ paths into u_ingest.entry_data
# carried up to six hold buffers, and ended with +2.8 ps of setup at SS and
# +2.4 ps of hold at FF between them (top-closure-3, final stage on its ECO
# database). OpenSTA keeps both delays and cannot take one back, so the
# routing stage's own hold figures below include this margin on the in_
# paths; the final stage and sign-off read the SDC as written.
set input_ports [get_ports {in_valid in_data* in_kind in_tag* in_last}]
set_input_delay {*}[at_mean_arrival clk] -min -11 -add_delay $input_ports
puts "route: a minimum input delay of -11 ps added at [llength $input_ports] in_ ports for repair"

# repair on global routes
# scan_en is released for repair, as after the tree. Hold gets 15 ps here,
# because extraction reads hold a few ps below its global-route figure.
# Slew and capacitance keep a margin of 45%: extraction read up to 351 ps on
# nets that global routes had within the 320 ps limit (partition, second
# layout), 110 nets of the routed top still broke the limit after a margin
# of 15% (top-route-3), and 11 after one of 30% (top-route-9, worst 375.6 ps
# at SS; the extracted wires there carry about 20% more capacitance than the
# global routes' estimate); repair after detailed routing costs another
# route.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -slew_margin 45 -cap_margin 45
global_route -start_incremental
legalize
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 15
global_route -start_incremental
legalize
global_route -end_incremental
global_connect
estimate_parasitics -global_routing

# second setup round
# The last incremental global route can undo setup repair: top-route-6 had
# reached +1.4 ps at SS before hold repair, and read -106.6 ps after it, when
# legalizing the hold buffers in the west column had moved cells up to
# 26.9 um. Setup is repaired once more on the new routes, and the worst
# paths before and after go to the report.
tee -quiet -file $reports/route_global_timing.rpt \
  "report_checks -path_delay max -group_path_count 5 -format end -scenes slow"
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
  global_route -start_incremental
  legalize
  global_route -end_incremental
  global_connect
  estimate_parasitics -global_routing
}

# slew after timing repair
# Setup repair takes buffers out of long nets when that gains slack, and
# those nets then broke the slew limit: on top-route-8 setup repair at global
# route removed 26 buffers, and the routed top had 14 slews over 320 ps at
# SS, worst 612.3 ps at bcast_feat[291]_reg/D on a BUFx3 driving 264 um of
# the band. Setup repair now keeps the buffers, and slew and capacitance are
# repaired once more, with the same margin, after the last timing repair.
repair_design -slew_margin 45 -cap_margin 45
global_route -start_incremental
legalize
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
tee -quiet -append -file $reports/route_global_timing.rpt \
  "report_checks -path_delay max -group_path_count 5 -format end -scenes slow"
tee -quiet -append -file $reports/route_global_timing.rpt \
  "report_checks -path_delay min -group_path_count 5 -format end -scenes fast"
tee -quiet -file $reports/route_global_electrical.rpt "report_check_types -max_slew -max_capacitance -violators"
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "route: %s after repair on global routes, setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
    $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# antennas
# The kit's technology LEF has no antenna rules, so the check finds nothing
# here. Repair uses jumpers, because the cell libraries hold no diode.
if {[check_antennas -report_file $reports/route_antennas_global.rpt]} {
  repair_antennas -jumper_only -iterations 3
}

# fill
# Filler and decap cells go in before detailed routing, so that the router
# sees the decaps' M1 and no later cell can come near a finished wire. Every
# flavour is listed, because a gap is filled to match its neighbours' implant.
set fillers {}
foreach flavour $::env(VT_TAGS) {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# detailed route
# The router stops after 18 passes, to leave time for sign-off: after 12,
# 28 markers were left, down from 48 a pass earlier (top-route-3).
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter 18 -drc_report_iter_step 4 -verbose 1
# Markers left after the router's passes do not stop the top's flow, so that
# the layout reaches sign-off, whose routing check reports each of them.
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  puts "route: $violations violations left, see $reports/route_drc.rpt"
}
check_antennas -report_file $reports/route_antennas.rpt
if {![design_is_routed -verbose]} {
  error "route: unrouted nets"
}
write_stage $build/5_route.odb

# timing on extracted parasitics
# The database is written first, because extraction drops the router's
# patches. One extraction serves both corners, since the kit has one set of
# rules, and each corner reads it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}

proc report_corners {file} {
  set stream [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-5s setup wns %7.1f ps  tns %9.1f ps  hold wns %7.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  close $stream
}
report_corners $reports/route_corners_scan.rpt
tee -quiet -file $reports/route_electrical.rpt "report_check_types -max_slew -max_capacitance -violators"
set_case_analysis 0 [get_ports scan_en]
report_corners $reports/route_corners.rpt
report_stage route

set stream [open $reports/route_summary.rpt w]
puts $stream "router violations $violations"
close $stream
tee -quiet -append -file $reports/route_summary.rpt {report_wire_length -detailed_route -summary}
foreach corner {slow fast} {
  tee -quiet -append -file $reports/route_summary.rpt "report_clock_skew -scenes $corner -digits 1"
}
puts [exec cat $reports/route_corners.rpt $reports/route_corners_scan.rpt $reports/route_summary.rpt]
