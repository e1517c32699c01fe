# ------------------------------------------------------------------
# Makefile
# Implementation flow of Craterellus-TIC
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow

YOSYS    ?= yosys
OPENROAD ?= openroad
STAMP    := scripts/stamp.sh

# Tool releases take part in the hash of the stages they run
YOSYS_RELEASE    := $(shell $(YOSYS) -V)
OPENROAD_RELEASE := $(shell $(OPENROAD) -version)

.PHONY: all FORCE
all: place-lane place-top
FORCE:

# ==================================================================
# Stage runners
# ==================================================================

# $(call yosys_stage,LEVEL,SCRIPT,LOG)
define yosys_stage
LEVEL=$(1) $(YOSYS) -q -l $(3) -c $(2) > /dev/null || { tail -n 30 $(3); exit 1; }
endef

# $(call openroad_stage,LEVEL,SCRIPT,LOG)
# A stage also fails when a constraint or query matched nothing.
define openroad_stage
LEVEL=$(1) $(OPENROAD) -no_init -no_splash -exit $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$$' $(3)
endef

# $(call stamp,STAMP,RELEASE,FILES)
define stamp
STAMP_TEXT="$(2)" $(STAMP) $(1) $(3)
endef

# ==================================================================
# Lane partition
# ==================================================================

LANE      := build/lane
LANE_RTL  := rtl/lane/lane_farrow_pkg.sv $(filter-out %/lane_farrow_pkg.sv,$(sort $(wildcard rtl/lane/*.sv)))
LANE_BASE := flow/platform.tcl flow/lane_settings.tcl
LANE_PR   := $(LANE_BASE) flow/common.tcl flow/report.tcl constraints/lane_func.sdc

.PHONY: synth-lane floorplan-lane pdn-lane global-place-lane place-lane ci-lane clean-lane

synth-lane:        $(LANE)/1_synth.v
floorplan-lane:    $(LANE)/2_floorplan.odb
pdn-lane:          $(LANE)/3_pdn.odb
global-place-lane: $(LANE)/4_1_global_place.odb
place-lane:        $(LANE)/4_place.odb
ci-lane:           global-place-lane

clean-lane:
	rm -rf $(LANE)

# Stamps
$(LANE)/stamps/1_synth: FORCE
	+@$(call stamp,$@,$(YOSYS_RELEASE),flow/synth.tcl $(LANE_BASE) $(LANE_RTL))

$(LANE)/stamps/2_floorplan: $(LANE)/stamps/1_synth FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/floorplan_lane.tcl flow/pins.tcl $(LANE_PR))

$(LANE)/stamps/3_pdn: $(LANE)/stamps/2_floorplan FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/pdn_lane.tcl $(LANE_PR))

$(LANE)/stamps/4_1_global_place: $(LANE)/stamps/3_pdn FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/global_place.tcl flow/scan_swap.tcl $(LANE_PR))

$(LANE)/stamps/4_place: $(LANE)/stamps/4_1_global_place FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/detail_place.tcl $(LANE_PR))

# Stages
$(LANE)/1_synth.v: $(LANE)/stamps/1_synth
	@mkdir -p $(LANE)/logs
	RTL_FILES="$(LANE_RTL)" $(call yosys_stage,lane,flow/synth.tcl,$(LANE)/logs/1_synth.log)

$(LANE)/2_floorplan.odb: $(LANE)/stamps/2_floorplan $(LANE)/1_synth.v
	$(call openroad_stage,lane,flow/floorplan_lane.tcl,$(LANE)/logs/2_floorplan.log)

$(LANE)/3_pdn.odb: $(LANE)/stamps/3_pdn $(LANE)/2_floorplan.odb
	$(call openroad_stage,lane,flow/pdn_lane.tcl,$(LANE)/logs/3_pdn.log)

$(LANE)/4_1_global_place.odb: $(LANE)/stamps/4_1_global_place $(LANE)/3_pdn.odb
	$(call openroad_stage,lane,flow/global_place.tcl,$(LANE)/logs/4_1_global_place.log)

$(LANE)/4_place.odb: $(LANE)/stamps/4_place $(LANE)/4_1_global_place.odb
	$(call openroad_stage,lane,flow/detail_place.tcl,$(LANE)/logs/4_place.log)

# ==================================================================
# Lane views for the top
# ==================================================================

# The top is placed against these views. They come from the placed
# lane until the lane is routed, and then from its final database.
LANE_VIEWS       := $(LANE)/views
LANE_VIEW_SOURCE ?= $(LANE)/4_place.odb
LANE_VIEW_FILES  := $(LANE_VIEWS)/lane.lef $(LANE_VIEWS)/lane_ss.lib $(LANE_VIEWS)/lane_ff.lib

.PHONY: views-lane
views-lane: $(LANE_VIEW_FILES)

$(LANE)/stamps/5_views: $(LANE_VIEW_SOURCE) FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE) $(LANE_VIEW_SOURCE),$< flow/abstract_lane.tcl flow/timing_model_lane.tcl $(LANE_PR))

$(LANE_VIEWS)/lane.lef: $(LANE)/stamps/5_views
	@mkdir -p $(LANE)/logs
	VIEW_SOURCE=$(LANE_VIEW_SOURCE) $(call openroad_stage,lane,flow/abstract_lane.tcl,$(LANE)/logs/5_views_lef.log)

# Each corner has a session of its own
$(LANE_VIEWS)/lane_%.lib: $(LANE)/stamps/5_views
	@mkdir -p $(LANE)/logs
	VIEW_SOURCE=$(LANE_VIEW_SOURCE) CORNER=$* $(call openroad_stage,lane,flow/timing_model_lane.tcl,$(LANE)/logs/5_views_$*.log)

# ==================================================================
# Top level
# ==================================================================

TOP      := build/craterellus
TOP_RTL  := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_BASE := flow/platform.tcl flow/top_settings.tcl
TOP_PR   := $(TOP_BASE) flow/common.tcl flow/report.tcl constraints/craterellus_func.sdc $(LANE_VIEW_FILES)

.PHONY: synth-top floorplan-top pdn-top global-place-top place-top clean-top

synth-top:        $(TOP)/1_synth.v
floorplan-top:    $(TOP)/2_floorplan.odb
pdn-top:          $(TOP)/3_pdn.odb
global-place-top: $(TOP)/4_1_global_place.odb
place-top:        $(TOP)/4_place.odb

clean-top:
	rm -rf $(TOP)

# Stamps
$(TOP)/stamps/1_synth: $(LANE_VIEWS)/lane_ss.lib FORCE
	+@$(call stamp,$@,$(YOSYS_RELEASE),flow/synth.tcl $(TOP_BASE) $(TOP_RTL) $(LANE_VIEWS)/lane_ss.lib)

$(TOP)/stamps/2_floorplan: $(TOP)/stamps/1_synth $(LANE_VIEW_FILES) FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/floorplan_top.tcl flow/pins.tcl $(TOP_PR))

$(TOP)/stamps/3_pdn: $(TOP)/stamps/2_floorplan FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/pdn_top.tcl $(TOP_PR))

$(TOP)/stamps/4_1_global_place: $(TOP)/stamps/3_pdn FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/global_place.tcl flow/scan_swap.tcl $(TOP_PR))

$(TOP)/stamps/4_place: $(TOP)/stamps/4_1_global_place FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/detail_place.tcl $(TOP_PR))

# Stages
$(TOP)/1_synth.v: $(TOP)/stamps/1_synth
	@mkdir -p $(TOP)/logs
	RTL_FILES="$(TOP_RTL)" $(call yosys_stage,top,flow/synth.tcl,$(TOP)/logs/1_synth.log)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/2_floorplan $(TOP)/1_synth.v
	$(call openroad_stage,top,flow/floorplan_top.tcl,$(TOP)/logs/2_floorplan.log)

$(TOP)/3_pdn.odb: $(TOP)/stamps/3_pdn $(TOP)/2_floorplan.odb
	$(call openroad_stage,top,flow/pdn_top.tcl,$(TOP)/logs/3_pdn.log)

$(TOP)/4_1_global_place.odb: $(TOP)/stamps/4_1_global_place $(TOP)/3_pdn.odb
	$(call openroad_stage,top,flow/global_place.tcl,$(TOP)/logs/4_1_global_place.log)

$(TOP)/4_place.odb: $(TOP)/stamps/4_place $(TOP)/4_1_global_place.odb
	$(call openroad_stage,top,flow/detail_place.tcl,$(TOP)/logs/4_place.log)

# ==================================================================
# Floorplan checks and CI
# ==================================================================

# Each check reads the placed database of its level, or the stage
# named on the command line
LANE_CHECK_STAGE ?= 4_place
TOP_CHECK_STAGE  ?= 4_place

.PHONY: check-floorplan-lane check-floorplan-top ci-flow

# $(call check_floorplan,LEVEL,DATABASE,REPORT)
define check_floorplan
@mkdir -p $(dir $(3))
LEVEL=$(1) CHECK_DB=$(2) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(3)
endef

check-floorplan-lane: $(LANE)/$(LANE_CHECK_STAGE).odb
	$(call check_floorplan,lane,$<,$(LANE)/reports/check_floorplan.txt)

check-floorplan-top: $(TOP)/$(TOP_CHECK_STAGE).odb
	$(call check_floorplan,top,$<,$(TOP)/reports/check_floorplan.txt)

# The lane through global placement, held to its floorplan targets
ci-flow:
	$(MAKE) check-floorplan-lane LANE_CHECK_STAGE=4_1_global_place

include ci.mk
