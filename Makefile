LEVEL ?= fie_cluster
NUM_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/platform.mk
include flow/$(LEVEL).mk

BUILD_DIR := build/$(LEVEL)
REPORTS_DIR := $(BUILD_DIR)/reports
LOGS_DIR := $(BUILD_DIR)/logs
STAMPS_DIR := $(BUILD_DIR)/stamps

export LEVEL NUM_THREADS FLOW_HOME BUILD_DIR REPORTS_DIR
export $(PLATFORM_VARS) $(LEVEL_VARS)

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)

.PHONY: all synth floorplan pdn place abstract views check check-stage clean FORCE

all:
	$(MAKE) LEVEL=fie_cluster gds check
	$(MAKE) LEVEL=fie_engine gds

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb

# content stamps
# A stage reruns when the hash of its inputs (files and settings) changes. The
# stamp is rewritten only then, so fresh checkout dates never trigger a rebuild.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(LEVEL): $(@F) inputs changed"; fi
endef

define run_stage
	@mkdir -p $(REPORTS_DIR) $(LOGS_DIR)
	@rm -f $@
	@echo "$(LEVEL): $(1) started $$(date +%T)"
	@start=$$(date +%s) && $(2) 2>&1 | tee $(LOGS_DIR)/$(1).log > /dev/null && \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(LOGS_DIR)/$(1).time
	@echo "$(LEVEL): $(1) done in $$(cut -d' ' -f2- $(LOGS_DIR)/$(1).time)"
	@test -s $@
endef

STAGE_COMMON := flow/platform.mk flow/$(LEVEL).mk

# synthesis
$(STAMPS_DIR)/synth: FORCE
	$(call update_stamp,$(RTL_FILES) flow/yosys/synth.tcl $(STAGE_COMMON),$(PLATFORM_VARS) $(LEVEL_VARS))

$(BUILD_DIR)/1_synth.v: $(STAMPS_DIR)/synth
	$(call run_stage,1_synth,yosys -q -l $(LOGS_DIR)/1_synth.yosys.log -c flow/yosys/synth.tcl)

# hardened partitions, by their abstracts
$(foreach b,$(BLOCKS),build/$(b)/$(b).lef): build/%.lef: FORCE
	$(MAKE) LEVEL=$(notdir $*) abstract

# floorplan, with the scan flop swap
FLOORPLAN_SCRIPTS := $(FLOORPLAN_TCL) flow/scripts/load.tcl flow/scripts/scan_swap.tcl $(SDC_FILE)
BLOCK_LEFS := $(foreach b,$(BLOCKS),build/$(b)/$(b).lef)
export BLOCK_LEFS

$(STAMPS_DIR)/floorplan: $(BUILD_DIR)/1_synth.v $(BLOCK_LEFS) FORCE
	$(call update_stamp,$< $(BLOCK_LEFS) $(FLOORPLAN_SCRIPTS) $(STAGE_COMMON),$(PLATFORM_VARS) $(LEVEL_VARS))

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS_DIR)/floorplan
	$(call run_stage,2_floorplan,$(OPENROAD) $(FLOORPLAN_TCL))

# power grid
# A level's own setting only, never one exported from the level above.
PDN_TCL := $(if $(filter file,$(origin PDN_TCL)),$(PDN_TCL),flow/scripts/pdn.tcl)

$(STAMPS_DIR)/pdn: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call update_stamp,$< $(PDN_TCL) flow/scripts/load.tcl $(STAGE_COMMON),$(PLATFORM_VARS) $(LEVEL_VARS))

$(BUILD_DIR)/3_pdn.odb: $(STAMPS_DIR)/pdn
	$(call run_stage,3_pdn,$(OPENROAD) $(PDN_TCL))

# hardened partitions, by their slow timing views
BLOCK_LIBS := $(foreach b,$(BLOCKS),build/$(b)/views/$(b)_slow.lib)
export BLOCK_LIBS

$(BLOCK_LIBS): build/%_slow.lib: FORCE
	$(MAKE) LEVEL=$(firstword $(subst /, ,$*)) views

# placement, with scan stitching
PORT_REGISTERS := $(if $(filter file,$(origin PORT_REGISTERS)),$(PORT_REGISTERS),)
export PORT_REGISTERS

PLACE_SCRIPTS := flow/scripts/place.tcl flow/scripts/load.tcl flow/scripts/scan_stitch.tcl \
  flow/scripts/report.tcl flow/scripts/save_image.tcl $(SDC_FILE)

$(STAMPS_DIR)/place: $(BUILD_DIR)/3_pdn.odb $(BLOCK_LIBS) FORCE
	$(call update_stamp,$< $(BLOCK_LIBS) $(PLACE_SCRIPTS) $(STAGE_COMMON),$(PLATFORM_VARS) $(LEVEL_VARS))

$(BUILD_DIR)/4_place.odb: $(STAMPS_DIR)/place
	$(call run_stage,4_place,$(OPENROAD) flow/scripts/place.tcl)
	@rm -f $(REPORTS_DIR)/place.png
	@QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -gui flow/scripts/save_image.tcl \
	  > $(LOGS_DIR)/4_place_image.log 2>&1 && test -s $(REPORTS_DIR)/place.png || \
	  { echo "$(LEVEL): layout picture failed, see $(LOGS_DIR)/4_place_image.log"; rm -f $@; exit 1; }

# abstract for the level above, from the routed database
ABSTRACT_ODB ?= $(BUILD_DIR)/6_final.odb

$(STAMPS_DIR)/abstract: $(ABSTRACT_ODB) FORCE
	$(call update_stamp,$< flow/scripts/abstract.tcl,TOP)

$(BUILD_DIR)/$(TOP).lef: $(STAMPS_DIR)/abstract
	$(call run_stage,abstract,ABSTRACT_ODB=$(ABSTRACT_ODB) $(OPENROAD) flow/scripts/abstract.tcl)

abstract: $(BUILD_DIR)/$(TOP).lef

# timing views for the level above, one corner a session
VIEW_CORNERS := slow fast typical
VIEW_LIBS := $(foreach c,$(VIEW_CORNERS),$(BUILD_DIR)/views/$(TOP)_$(c).lib)

$(STAMPS_DIR)/views: $(ABSTRACT_ODB) FORCE
	$(call update_stamp,$< flow/scripts/views.tcl flow/scripts/load.tcl $(SDC_FILE) $(STAGE_COMMON),$(PLATFORM_VARS) $(LEVEL_VARS))

$(VIEW_LIBS): $(BUILD_DIR)/views/$(TOP)_%.lib: $(STAMPS_DIR)/views
	$(call run_stage,views_$*,VIEW_CORNER=$* ABSTRACT_ODB=$(ABSTRACT_ODB) $(OPENROAD) flow/scripts/views.tcl)

views: $(VIEW_LIBS)

# floorplan and scan targets on the placed database
CHECK_ODB ?= $(BUILD_DIR)/4_place.odb

check: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) flow/scripts/check_floorplan.tcl

# constraints, macros and supplies of the placed database
check-stage: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) flow/scripts/check_stage.tcl

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# clock tree, routing, final database and layout
include flow/stages.mk

# checks of every landing, the README's test command
.PHONY: ci
ci:
	bash flow/ci.sh

# both levels to GDS, the sign-off of each and the project's own checks
.PHONY: signoff
signoff:
	bash flow/signoff.sh

# a level's sign-off power in classes (checks/power/classes.py), from its
# sign-off folder; the top's partitions from theirs beside it
POWER_SIGNOFF ?= build/signoff/$(LEVEL)
.PHONY: power-classes
power-classes:
	python3 checks/power/classes.py $(POWER_SIGNOFF) signoff/$(LEVEL).toml \
	  $(if $(BLOCKS),--blocks $(dir $(POWER_SIGNOFF)))

# hand-off views of both levels for the chip team, from a complete build,
# each read back and checked (flow/handoff.sh, flow/handoff_check.sh)
.PHONY: handoff
handoff:
	@rm -f build/handoff/passed
	bash flow/handoff.sh
	bash flow/handoff_check.sh
	@touch build/handoff/passed

# the release bars of both levels, only after a whole make signoff with no
# failure and a make handoff that passed after it (flow/release.sh)
.PHONY: release
release:
	bash flow/release.sh
