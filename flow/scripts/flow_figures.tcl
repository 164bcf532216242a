# inputs
foreach name {PLATFORM_DIR LIB_FILES_SLOW LIB_FILES_FAST LIB_FILES_TYPICAL MACRO_LIBS BLOCKS BLOCK_LIBS
    SDC_FILE MODE FIGURES_ODB FIGURES_SPEF FIGURES_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow figures: $name is not set"
  }
}
foreach name {FIGURES_ODB FIGURES_SPEF SDC_FILE} {
  if {![file readable $::env($name)]} {
    error "flow figures: cannot read $::env($name)"
  }
}

# mode as sign-off passes it
# The SDC picks its mode from SIGNOFF_MODE, which sign-off sets beside MODE.
set mode $::env(MODE)
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne $mode} {
  error "flow figures: MODE $mode and SIGNOFF_MODE $::env(SIGNOFF_MODE) differ"
}
set ::env(SIGNOFF_MODE) $mode

# every corner in one session, as in the final stage
set corners {slow fast typical}
read_db $::env(FIGURES_ODB)
define_corners {*}$corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $corners {
  foreach lib [concat $::env(LIB_FILES_[string toupper $corner]) $::env(MACRO_LIBS) \
      [string map [list _slow.lib _$corner.lib] $::env(BLOCK_LIBS)]] {
    read_liberty -corner $corner $lib
  }
}

# constraints around the wires, in the final stage's order
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(FIGURES_SPEF)
}
read_sdc $::env(SDC_FILE)
source flow/scripts/hold_reference.tcl
set reference_difference [add_hold_reference_margin 1.0]

# figures file, a line each
set stream [open $::env(FIGURES_FILE).partial w]
proc record {figure corner value {where ""}} {
  puts $::stream [join [list $figure $::mode $corner [format %.3f $value] [string map {\\ {}} $where]] \t]
}
record hold_reference_difference_ps fast $reference_difference

# slack
foreach corner $corners {
  set scene [sta::find_scene $corner]
  record setup_wns_ps $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  record setup_tns_ps $corner [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
  record hold_wns_ps $corner [expr {[sta::worst_slack_scene $scene min] * 1e12}]
}

# clock sink slew at typical
# eco.tcl runs the whole ECO stage when sourced, so only its clock_sinks
# proc is read from it.
set eco [open flow/scripts/eco.tcl]
set command ""
foreach line [split [read $eco] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*proc clock_sinks } $command]} {
    eval $command
  }
  set command ""
}
close $eco
if {[info procs clock_sinks] eq ""} {
  error "flow figures: no clock_sinks proc in flow/scripts/eco.tcl"
}
set sinks [clock_sinks]
if {![llength $sinks]} {
  error "flow figures: no clock sinks"
}
lassign [lindex $sinks 0] slew pin
record clock_slew_ps typical $slew $pin

# port registers against the mean clock arrival
source flow/scripts/port_skew.tcl
lassign [::clock_arrival::measure clk] clock_name clock_pins means
set registers [::port_skew::port_registers]
if {![llength $registers]} {
  error "flow figures: no port registers found"
}
set worst {}
set timed 0
foreach register $registers {
  set times [::port_skew::arrival $register/CLK]
  if {![llength $times]} {
    continue
  }
  incr timed
  dict for {corner time} $times {
    set off [expr {abs($time - [dict get $means $corner]) * 1e12}]
    if {![dict exists $worst $corner] || $off > [lindex [dict get $worst $corner] 0]} {
      dict set worst $corner [list $off $register/CLK]
    }
  }
}
puts "flow figures: $timed of [llength $registers] port registers on clk"
foreach corner $corners {
  if {![dict exists $worst $corner]} {
    error "flow figures: no port register arrival at $corner"
  }
  record port_skew_ps $corner {*}[dict get $worst $corner]
  record clock_mean_ps $corner [expr {[dict get $means $corner] * 1e12}]
}

# registers the port budgets count from
# add_hold_reference_margin sets its -min delays with -add_delay on the same
# clock edge, and OpenSTA keeps one reference pin per port and edge, so the
# -max budgets of those inputs move to its register too.
set sdc [file rootname $::env(FIGURES_FILE)].sdc
write_sdc $sdc
set constraints [open $sdc]
set text [read $constraints]
close $constraints
foreach {figure command port} {
  input_reference_arrival_ps set_input_delay in_data[0]
  output_reference_arrival_ps set_output_delay in_ready
} {
  set ending " \[get_ports \{$port\}\]"
  set reference ""
  foreach line [split $text \n] {
    if {[string match "$command *-max *" $line]
        && [string range $line end-[expr {[string length $ending] - 1}] end] eq $ending
        && [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} {
      break
    }
  }
  if {$reference eq ""} {
    error "flow figures: no -max reference pin for $port in $sdc"
  }
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $reference] vertices] 0] rise 1]
  foreach corner $corners {
    if {![dict exists $arrivals clk $corner]} {
      error "flow figures: no clk arrival at $reference at $corner"
    }
    record $figure $corner [expr {[dict get $arrivals clk $corner] * 1e12}] $reference
  }
}

close $stream
file rename -force $::env(FIGURES_FILE).partial $::env(FIGURES_FILE)
puts [exec cat $::env(FIGURES_FILE)]
