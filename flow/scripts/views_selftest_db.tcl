source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES_SLOW) {
  read_liberty $lib
}
read_verilog $::env(SELFTEST_NETLIST)
link_design $::env(TOP)

# tracks for the routing layers of views.tcl
# The cells stay unplaced, so estimate_parasitics there finds no wire and
# the block is timed flat without parasitics.
initialize_floorplan -site $::env(SITE) -die_area {0 0 10.8 10.8} -core_area {1.08 1.08 9.72 9.72}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
write_db $::env(ABSTRACT_ODB)
