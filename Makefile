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
all: place-lane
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
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/floorplan_lane.tcl $(LANE_PR))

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
