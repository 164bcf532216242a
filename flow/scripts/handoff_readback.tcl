# the one message in the kit's suppression list, which plain sta cannot source
suppress_msg 1212
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
read_spef $::env(READBACK_SPEF)

# the constraints alone, with every message they raise
sta::redirect_string_begin
set failed [catch {read_sdc $::env(READBACK_SDC)} message]
set messages [sta::redirect_string_end]
if {$failed} {
  append messages "Error: $message\n"
}
set stream [open $::env(READBACK_MESSAGES) w]
puts -nonewline $stream $messages
close $stream

set stream [open $::env(READBACK_SLACK) w]
puts $stream [format "%s %.4f %.4f" $::env(READBACK_CORNER) [worst_slack -max] [worst_slack -min]]
close $stream
