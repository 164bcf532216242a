set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set block_views [string map [list _slow.lib _$corner.lib] $::env(BLOCK_LIBS)]
foreach lib [concat $::env(LIB_FILES_[string toupper $corner]) $::env(MACRO_LIBS) $block_views] {
  read_liberty $lib
}

# parasitics before constraints
# The SDC names the register nearest the mean clock arrival when it is
# read, so the wires must be known by then. Read as sign-off reads it, one
# corner a session, the register may differ from corner to corner.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# units first
# write_sdc leaves them out, and a reader whose first library counts in ns
# would take every figure as 1000 times too large.
set sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $sdc.partial
set stream [open $sdc.partial]
set constraints [read $stream]
close $stream
set stream [open $sdc w]
puts $stream "set_units -time ps -capacitance fF"
puts -nonewline $stream $constraints
close $stream
file delete $sdc.partial

set stream [open $::env(HANDOFF_SLACK) w]
puts $stream [format "%s %.4f %.4f" $corner [worst_slack -max] [worst_slack -min]]
close $stream
