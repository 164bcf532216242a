# times in ps, loads in fF
# mode is func or shift, from the sign-off session or the flow
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "fie_cluster.sdc: unknown mode $mode"
}

# main clock
set period [dict get {func 1000 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the node stores and index memories have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# scan enable
# scan_en is a static test input: held 0 in func and 1 in shift, so its
# own paths are never timed and the scan flops' capture mux is resolved.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# drive and load
# Every input is driven by a register output in the top's band, about the
# strength of BUFx4. Every output sees a station register and a short rise
# from the band, about 5 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast and reset
# Each input comes from one S1 station right below the pin window. The
# 350 ps cover the station's clock to output and the short rise from the
# band, the rest of the cycle is the partition's own.
# The broadcast inputs' minimum of 10 ps hands 10 ps of their hold window
# to the engine. With a minimum of 0 (release 1.0) the partition alone
# held these inputs 31 to 60 ps above the minimum at FF once extracted,
# and flat timing read 25 to 50 ps across the boundary, so the partition's
# hold buffers there covered far more than the path needed. The timing
# views carry the partition's hold requirement at each pin into the
# engine, whose hold repair adds delay in the band wherever a station's
# path falls short of it, and flat timing checks the sum. Reset, and every
# input in shift, keep 0.
set inputs [get_ports {bcast_* rst_n}]
set_input_delay {*}$outside -max 350 $inputs
set_input_delay {*}$outside -min 0 $inputs
if {$mode eq "func"} {
  set_input_delay {*}$outside -min 10 [get_ports bcast_*]
}

# leaf sum
# leaf_valid and leaf_sum leave their output registers for the first leaf
# station in the band, which gets the same 350 ps.
set outputs [get_ports {leaf_valid leaf_sum*}]
set_output_delay {*}$outside -max 350 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan chains
# In shift the chains run at 10 ns. The ports keep the broadcast budget in
# both modes because they meet the same stations in the band.
set_input_delay {*}$outside -max 350 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 350 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
