TOP := fie_cluster
RTL_FILES := rtl/fie_pkg.sv rtl/fie_cluster.sv rtl/fie_bcast_in.sv rtl/fie_lane.sv \
  rtl/fie_index_mem.sv rtl/fie_leaf_tree.sv rtl/fie_sram_64x256.sv rtl/fie_rf_128x64.sv \
  rtl/fie_clock_gate.sv
BLACKBOXES :=
BLOCKS :=
PARSE_LIBS :=
MACROS := fakeram7_64x256 fakeregfile_128x64
SDC_FILE := flow/sdc/fie_cluster.sdc

# synthesis
# Logic and flops map to the regular threshold flavour: the partition's
# paths keep over 200 ps of setup slack at SS with the low one (release
# 1.0), and the regular flavour draws less internal and leakage power.
# Repair still swaps to faster flavours where a path needs it.
SYNTH_VTS := RVT
CLOCK_PERIOD := 1000
# register to register logic, leaving clock to output, setup, uncertainty and wire
ABC_DELAY := 700

# floorplan
FLOORPLAN_TCL := flow/scripts/floorplan.tcl
CORE_UTILIZATION := 54
ASPECT_RATIO := 1.3
PIN_WINDOW := 85
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6

# scan chains as clock:first_port-last_port
SCAN_CHAINS := clk:0-3

# placement
PLACE_DENSITY := 0.60

LEVEL_VARS := TOP RTL_FILES BLACKBOXES BLOCKS PARSE_LIBS MACROS SDC_FILE CLOCK_PERIOD ABC_DELAY FLOORPLAN_TCL \
  CORE_UTILIZATION ASPECT_RATIO PIN_WINDOW MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS \
  PLACE_DENSITY
