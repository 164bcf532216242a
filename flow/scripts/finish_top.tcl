# final stage of a level with partitions (the top)
# The fan-out channel beside the feature buffers is a hard placement
# blockage, so the routing stage's fill leaves the rows under it empty, and
# the final stage wants every row filled. Once the level is routed, its
# placement blockages are removed and the empty sites get FILLER and
# FILLERxp5 cells, which hold no metal but their rails, so no routed wire is
# touched. The rest is the level's final stage ($FINISH_BASE).
rename read_db finish_top_read_db
proc read_db {args} {
  finish_top_read_db {*}$args
  set block [ord::get_db_block]
  set removed 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq "NULL"} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  set before [llength [$block getInsts]]
  set fillers {}
  foreach flavour $::env(VT_TAGS) {
    foreach cell {FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement -prefix FILLER_CHANNEL_ $fillers
  puts "finish: $removed placement blockages removed, [expr {[llength [$block getInsts]] - $before}] fillers under them"
}
# setup repair by threshold flavour (flow/scripts/vt_swap.tcl)
# Once the final stage has read the routing stage's extraction at every
# corner, the cells of paths that miss 10 ps of setup at SS go to a faster
# flavour, which needs neither placement nor routing, and swaps that would
# take a hold check at FF below 5 ps are taken back. Pins over the slew
# limit then get a faster driver the same way (vt_swap_slew). On top-route-9's final
# database 295 cells so took setup at SS from -56.6 ps to +0.5 ps (scratch
# run), hold at FF unchanged. The clk input ports' hold counts from
# sign-off's fast-corner reference first (flow/scripts/hold_reference.tcl):
# with a floor of 0 and without it, the swaps after the ECO stage took
# in_data[213]'s hold buffers to SL, and sign-off read its hold at FF at
# -1.1 ps where this stage read +1.9 ps (top-eco-6).
# Hold checks at FF under 5 ps then get slower drivers (vt_swap_hold),
# before and after the clock swaps, which may take hold down to 0 ps for
# the next hold round to lift: on top-reset-2 the ECO stage's route left
# -1.2 ps on a scan shift path, and the clock swaps were taken back whole
# for it, leaving a port register 62.8 ps off the mean (limit 50). The
# same final stage on that database, scratch run: hold +6.3 ps at FF,
# setup +11.0 ps at SS, port registers within 40.9 ps.
source flow/scripts/port_skew.tcl
source flow/scripts/vt_swap.tcl
source flow/scripts/hold_reference.tcl
set ::finish_top_spefs 0
rename read_spef finish_top_read_spef
proc read_spef {args} {
  finish_top_read_spef {*}$args
  incr ::finish_top_spefs
  if {$::finish_top_spefs == 3} {
    # The base stage reads the SDC before the wires, so its output budgets
    # counted from a register chosen on unloaded wires, up to 8 ps before
    # sign-off's at FF (top-eco-6). Read again, every budget counts from
    # the register that sign-off chooses on extracted wires.
    read_sdc $::env(SDC_FILE)
    add_hold_reference_margin 1.0
    vt_swap_setup 10 5
    vt_swap_hold 5 5
    vt_swap_clock_skew 42 20 0 0
    vt_swap_setup 10 5
    vt_swap_hold 5 5
    vt_swap_slew
  }
}
source $::env(FINISH_BASE)
