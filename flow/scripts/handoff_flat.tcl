# the one message in the kit's suppression list, which plain sta cannot source
suppress_msg 1212
foreach lib [lsort -unique $::env(FLAT_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(FLAT_NETLIST)
link_design fie_engine

# A copy left a black box would hold no cells and still link.
set stream [open $::env(FLAT_RESULT) w]
puts $stream "top [llength [get_cells *]]"
foreach instance [get_cells -quiet u_cluster*] {
  set cells [expr {[get_property $instance is_hierarchical] ? [llength [get_cells [get_full_name $instance]/*]] : 0}]
  puts $stream "copy [get_full_name $instance] $cells [get_property $instance ref_name]"
}
puts $stream done
close $stream
