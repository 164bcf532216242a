# times in ps, loads in fF
# mode is func or shift, from the sign-off session or the flow
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "fie_engine.sdc: unknown mode $mode"
}

# clocks
set period [dict get {func 1000 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the feature buffers and the accumulator have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# scan enable
# scan_en is a static test input: held 0 in func and 1 in shift, so its
# own paths are never timed and the scan flops' capture mux is resolved.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# drive and load
# The host interface, the result DMA and the ring neighbours drive through
# about a BUFx4 and see about 5 fF of input and short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ingest, west edge
set_input_delay {*}$outside -max 650 [get_ports {in_valid in_data* in_kind in_tag* in_last}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data* in_kind in_tag* in_last}]
set_output_delay {*}$outside -max 650 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# score stream, east edge
set_input_delay {*}$outside -max 450 [get_ports score_ready]
set_input_delay {*}$outside -min 0 [get_ports score_ready]
set_output_delay {*}$outside -max 450 [get_ports {score_valid score_value* score_tag*}]
set_output_delay {*}$outside -min 0 [get_ports {score_valid score_value* score_tag*}]

# configuration ring, south edge, half the ring period
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in ring_shift ring_update}]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]

# scan chains
# Chains 0 to 19 run on clk (16 of them through the partitions) and chain
# 20 on ring_clk. The clk chains' ports get the partition's port budget of
# 350 ps in either mode. The scan flops' SI setup checks stay timed in func,
# where half the period left the first flop of a chain 25 ps short.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend clk_scan_in scan_in\[$chain\]
  lappend clk_scan_out scan_out\[$chain\]
}
set_input_delay {*}$outside -max 350 [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max 350 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[20]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[20]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[20]}]

# asynchronous resets
# rst_n and ring_rst_n are asynchronous and each enters a two-flop
# synchronizer in both domains. The bound keeps the wire to the first stage
# within one clk period, and hold is meaningless for an asynchronous input.
# the zero input delays only name each reset's own domain.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set reset_meta [get_cells {u_reset_sync.meta_reg u_reset_to_ring.meta_reg}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $reset_meta
set_false_path -hold -from [get_ports rst_n] -to $reset_meta

# the same bound and reason hold for the ring reset into both domains
set ring_reset_meta [get_cells {u_ring_reset_sync.meta_reg u_ring_reset_to_clk.meta_reg}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_meta
# no hold check on the asynchronous ring reset either
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_meta

# update toggle into clk
# The toggle is captured by a two-flop synchronizer. The bound keeps its
# wire within one clk period so that the synchronizer keeps its full
# resolution time, and hold between unrelated clocks is meaningless.
set update_meta [get_cells u_ring.u_update_sync.meta_reg]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $update_meta
set_false_path -hold -from [get_clocks ring_clk] -to $update_meta

# configuration into the shadow
# The shadow copies the ring's configuration at the fifth clk edge counted
# from the first that captures the update toggle (two synchronizer
# stages, two delay stages, copy). That edge can come just after the
# ring edge, so the copy comes at least four clk cycles after the
# configuration changed, and the ring cannot update again for ten. A bound
# of two clk periods leaves two cycles of margin.
set shadow [get_cells {shadow_enable_reg shadow_base*_reg}]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks ring_clk] -to $shadow
set_false_path -hold -from [get_clocks ring_clk] -to $shadow

# batch-done toggle and error flags into ring_clk
# Each bit enters its own two-flop synchronizer in the ring domain. The
# bound is one clk period, the faster clock's, and hold between unrelated
# clocks is meaningless.
set ring_meta [get_cells {u_ring.u_batch_done_sync.meta_reg u_ring.g_error*.u_error_sync.meta_reg}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $ring_meta
set_false_path -hold -from [get_clocks clk] -to $ring_meta
