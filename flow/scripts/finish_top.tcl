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
# flow/scripts/flat_mean.tcl counts the partitions' registers into the mean
# clock arrival that the SDC's port budgets count from, as sign-off does.
source flow/scripts/flat_mean.tcl
source $::env(FINISH_BASE)
