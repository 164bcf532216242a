TOP := fie_engine
RTL_FILES := rtl/fie_pkg.sv rtl/fie_engine.sv rtl/fie_ingest.sv rtl/fie_feature_buffer.sv \
  rtl/fie_sequencer.sv rtl/fie_bcast_station.sv rtl/fie_leaf_station.sv rtl/fie_accumulator.sv \
  rtl/fie_score_out.sv rtl/fie_ring.sv rtl/fie_sync.sv rtl/fie_clock_gate.sv \
  rtl/fie_sram_64x256.sv rtl/fie_rf_64x64.sv

# the partition is hardened on its own and placed as a macro, its units are
# parsed but not elaborated
BLACKBOXES := fie_cluster
BLOCKS := fie_cluster
RTL_FILES += rtl/fie_cluster.sv rtl/fie_bcast_in.sv rtl/fie_lane.sv rtl/fie_index_mem.sv \
  rtl/fie_leaf_tree.sv rtl/fie_rf_128x64.sv
PARSE_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
MACROS := fakeram7_64x256 fakeregfile_64x64
SDC_FILE := flow/sdc/fie_engine.sdc

# synthesis
CLOCK_PERIOD := 1000
ABC_DELAY := 700

# floorplan
FLOORPLAN_TCL := flow/scripts/floorplan_top.tcl
DIE_WIDTH := 765
DIE_HEIGHT := 236
BAND_HEIGHT := 36
PARTITION_WEST := 95
PARTITION_EAST := 735
CHANNEL := 12
# rows beyond the feature buffers' fan-out channel: over this width (um),
# so many rows of every period are blocked
FANOUT_THIN := 10
FANOUT_BLOCKED := 2
FANOUT_PERIOD := 5
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# power grid
PDN_TCL := flow/scripts/pdn_top.tcl

# clock tree
CTS_TCL := flow/scripts/cts_top.tcl

# routing
ROUTE_TCL := flow/scripts/route_top.tcl
# the final stage reports slew and capacitance violations and leaves them
# to the ECO stage, since a repair there reroutes the whole top
FINISH_REPAIR := 0

# scan chains as clock:first_port-last_port
SCAN_CHAINS := clk:16-19 ring_clk:20

# placement
PLACE_DENSITY := 0.60
# output ports whose register is held beside the pin in global placement
PORT_REGISTERS := in_ready

# registers kept apart by synthesis, and flop counts that prove it
KEEP_APART := u_s1_*.cmd_valid u_s1_*.feat_valid u_s1_*.op u_s1_*.depth u_s1_*.slot u_s1_*.sample \
  u_s1_*.load_en u_s1_*.load_lane u_s1_*.load_word u_ingest.accumulator_busy u_accumulator.busy
KEEP_COUNTS := u_s1_?.cmd_valid_reg=4 u_s1_?.feat_valid_reg=4 bcast_op*_reg=8 \
  u_ingest.accumulator_busy_reg=1 accumulator_busy_reg=1

LEVEL_VARS := TOP KEEP_APART KEEP_COUNTS RTL_FILES BLACKBOXES BLOCKS PARSE_LIBS MACROS SDC_FILE CLOCK_PERIOD ABC_DELAY FLOORPLAN_TCL \
  DIE_WIDTH DIE_HEIGHT BAND_HEIGHT PARTITION_WEST PARTITION_EAST CHANNEL FANOUT_THIN FANOUT_BLOCKED FANOUT_PERIOD MIN_ROUTING_LAYER MAX_ROUTING_LAYER PDN_TCL CTS_TCL ROUTE_TCL SCAN_CHAINS PLACE_DENSITY PORT_REGISTERS FINISH_REPAIR
