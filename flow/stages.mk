.PHONY: cts route finish gds image

cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/5_route.odb
finish: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# every corner's view of the partitions
BLOCK_VIEWS := $(BLOCK_LIBS) $(BLOCK_LIBS:_slow.lib=_fast.lib) $(BLOCK_LIBS:_slow.lib=_typical.lib)

# clock tree, with timing repair at the slow and fast corners
# A level's own script only, never one exported from the level above. The
# top reads the partitions' insertion delays from their clock reports.
CTS_TCL := $(if $(filter file,$(origin CTS_TCL)),$(CTS_TCL),flow/scripts/cts.tcl)
# A level with partitions counts their registers into the mean clock arrival
# that its port budgets count from.
CTS_SCRIPTS := $(CTS_TCL) $(if $(filter flow/scripts/cts_top.tcl,$(CTS_TCL)),flow/scripts/port_skew.tcl) flow/scripts/load.tcl flow/scripts/report.tcl $(SDC_FILE)
BLOCK_CLOCKS := $(foreach b,$(BLOCKS),build/$(b)/reports/final_clock.rpt)

$(STAMPS_DIR)/cts: $(BUILD_DIR)/4_place.odb $(BLOCK_LIBS) FORCE
	$(call update_stamp,$< $(BLOCK_VIEWS) $(BLOCK_CLOCKS) $(CTS_SCRIPTS) $(STAGE_COMMON),$(PLATFORM_VARS) $(LEVEL_VARS))

$(BUILD_DIR)/5_cts.odb: $(STAMPS_DIR)/cts
	$(call run_stage,5_cts,$(OPENROAD) $(CTS_TCL))

# global route with repair, fill, detailed route
ROUTE_TCL := $(if $(filter file,$(origin ROUTE_TCL)),$(ROUTE_TCL),flow/scripts/route.tcl)
ROUTE_SCRIPTS := $(ROUTE_TCL) $(if $(filter flow/scripts/route_top.tcl,$(ROUTE_TCL)),flow/scripts/detours.tcl) flow/scripts/load.tcl flow/scripts/report.tcl $(SDC_FILE)

$(STAMPS_DIR)/route: $(BUILD_DIR)/5_cts.odb FORCE
	$(call update_stamp,$< $(BLOCK_VIEWS) $(ROUTE_SCRIPTS) $(STAGE_COMMON),$(PLATFORM_VARS) $(LEVEL_VARS))

$(BUILD_DIR)/5_route.odb: $(STAMPS_DIR)/route
	$(call run_stage,5_route,$(OPENROAD) $(ROUTE_TCL))

# ECO on the routed database
# A level whose final stage repairs nothing (FINISH_REPAIR = 0, the top) has
# an ECO stage between routing and the final stage, and its final stage
# reads the ECO's database. It repairs hold and the clock sinks on the
# routing stage's extracted wires and routes the whole level again
# (flow/scripts/eco.tcl). ECO=0 leaves it out.
# A level's own setting only, never one exported from the level above.
FINISH_REPAIR := $(if $(filter file,$(origin FINISH_REPAIR)),$(FINISH_REPAIR),1)
export FINISH_REPAIR
ECO_LEVEL := $(if $(filter 0,$(ECO)),,$(filter 0,$(FINISH_REPAIR)))
ECO_SCRIPTS := flow/scripts/eco.tcl flow/scripts/port_skew.tcl flow/scripts/hold_reference.tcl flow/scripts/load.tcl flow/scripts/report.tcl $(SDC_FILE)
.PHONY: eco
eco: $(BUILD_DIR)/5_eco.odb

$(STAMPS_DIR)/eco: $(BUILD_DIR)/5_route.odb FORCE
	$(call update_stamp,$< $(BLOCK_VIEWS) $(ECO_SCRIPTS) $(STAGE_COMMON),$(PLATFORM_VARS) $(LEVEL_VARS))

$(BUILD_DIR)/5_eco.odb: $(STAMPS_DIR)/eco
	$(call run_stage,5_eco,$(OPENROAD) flow/scripts/eco.tcl)

# final checks, database, DEF and netlist
# A level with partitions (the top) fills the rows under its placement
# blockages first (flow/scripts/finish_top.tcl).
FINISH_INPUT := $(if $(ECO_LEVEL),5_eco,5_route)
FINISH_BASE := $(if $(ECO_LEVEL),flow/scripts/finish_eco.tcl,flow/scripts/finish.tcl)
export FINISH_BASE
FINISH_TCL := $(if $(BLOCKS),flow/scripts/finish_top.tcl,$(FINISH_BASE))
FINISH_SCRIPTS := $(FINISH_TCL) $(if $(BLOCKS),$(FINISH_BASE) flow/scripts/vt_swap.tcl flow/scripts/hold_reference.tcl \
  flow/scripts/port_skew.tcl) \
  $(if $(ECO_LEVEL),flow/scripts/finish.tcl) flow/scripts/load.tcl flow/scripts/report.tcl $(SDC_FILE)

$(STAMPS_DIR)/finish: $(BUILD_DIR)/$(FINISH_INPUT).odb FORCE
	$(call update_stamp,$< $(BLOCK_VIEWS) $(FINISH_SCRIPTS) $(STAGE_COMMON),$(PLATFORM_VARS) $(LEVEL_VARS))

$(BUILD_DIR)/6_final.odb: $(STAMPS_DIR)/finish
	$(call run_stage,6_finish,$(OPENROAD) $(FINISH_TCL))

$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb

# layout, merged with the cells' and the partitions' GDS
BLOCK_GDS := $(foreach b,$(BLOCKS),build/$(b)/6_final.gds)

$(BLOCK_GDS): build/%/6_final.gds: FORCE
	$(MAKE) LEVEL=$* gds

$(STAMPS_DIR)/gds: $(BUILD_DIR)/6_final.def $(BLOCK_GDS) FORCE
	$(call update_stamp,$< $(BLOCK_GDS) flow/scripts/gds.py $(STAGE_COMMON),$(PLATFORM_VARS) $(LEVEL_VARS))

$(BUILD_DIR)/6_final.gds: $(STAMPS_DIR)/gds
	$(call run_stage,6_gds,klayout -zz -r flow/scripts/gds.py)

# picture of the routed layout
image: $(REPORTS_DIR)/final.png

$(REPORTS_DIR)/final.png: $(BUILD_DIR)/6_final.odb flow/scripts/save_final_image.tcl
	@rm -f $@
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -gui flow/scripts/save_final_image.tcl \
	  > $(LOGS_DIR)/6_final_image.log 2>&1 && test -s $@

# the flow's own reckoning of the final database (its extraction, every
# corner in one session, as in the final stage) beside sign-off's figures of
# the same build, per mode and corner (flow/scripts/flow_figures.tcl,
# flow/flow_vs_signoff.py); needs the level's sign-off run in
# build/signoff/$(LEVEL)
FIGURES_SIGNOFF ?= build/signoff/$(LEVEL)
.PHONY: figures
figures:
	@test -s $(BUILD_DIR)/6_final.odb -a -s $(BUILD_DIR)/6_final.spef || \
	  { echo "$(LEVEL): figures need 6_final.odb and 6_final.spef"; exit 1; }
	@mkdir -p $(REPORTS_DIR) $(LOGS_DIR)
	for mode in func shift; do \
	  MODE=$$mode SIGNOFF_MODE=$$mode FIGURES_ODB=$(BUILD_DIR)/6_final.odb \
	  FIGURES_SPEF=$(BUILD_DIR)/6_final.spef FIGURES_FILE=$(REPORTS_DIR)/figures_$$mode.tsv \
	  $(OPENROAD) flow/scripts/flow_figures.tcl > $(LOGS_DIR)/figures_$$mode.log 2>&1 || \
	  { echo "$(LEVEL): flow figures ($$mode) failed, see $(LOGS_DIR)/figures_$$mode.log"; exit 1; }; \
	done
	python3 flow/flow_vs_signoff.py --signoff $(FIGURES_SIGNOFF) --build "$(FIGURES_BUILD)" \
	  $(REPORTS_DIR)/figures_func.tsv $(REPORTS_DIR)/figures_shift.tsv > $(REPORTS_DIR)/flow_vs_signoff.rst
	@cat $(REPORTS_DIR)/flow_vs_signoff.rst
