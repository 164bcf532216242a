# the one message in the kit's suppression list, which plain sta cannot source
suppress_msg 1212
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}

# clocks and port timing as the view was made
# write_timing_model sets port delays and loads aside and times each input
# from an arrival of 0 at an ideal port, so both sides here are timed that
# way: clocks without uncertainty, inputs and outputs at 0 against clk, and
# a load of 5 fF at the sampled outputs.
create_clock -name clk -period 1000 [get_ports clk]
if {[llength [get_ports -quiet ring_clk]]} {
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set inputs [get_ports $::env(CHECK_INPUTS)]
set outputs [get_ports $::env(CHECK_OUTPUTS)]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
set_load 5 $outputs

# derates of the level's constraints
# The netlist takes every set_timing_derate line. The view is one cell to
# the level above, which derates its delay arcs by the global -cell_delay
# and -net_delay lines only, so the view takes just those.
set scope $::env(CHECK_DERATES)
if {$scope ni {all global}} {
  error "handoff_check.tcl: CHECK_DERATES is $scope, not all or global"
}
set stream [open $::env(CHECK_SDC)]
set constraints [read $stream]
close $stream
set derates {}
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_timing_derate\s} $line]} {
    continue
  }
  set words [lrange [regexp -all -inline {\S+} $line] 1 end]
  set global [expr {"-cell_delay" in $words || "-net_delay" in $words}]
  foreach word $words {
    if {![string match -* $word] && ![string is double -strict $word]} {
      set global 0
    }
  }
  if {$scope eq "all" || $global} {
    lappend derates $line
  }
}
if {[llength $derates] == 0} {
  error "handoff_check.tcl: no set_timing_derate lines in $::env(CHECK_SDC) for CHECK_DERATES=$scope"
}
foreach line $derates {
  eval $line
}

set stream [open $::env(CHECK_RESULT) w]
foreach {kind ports} [list input $inputs output $outputs] {
  foreach port $ports {
    puts $stream [format "%s %s %.4f %.4f" $kind [get_full_name $port] \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
}
puts $stream done
close $stream
