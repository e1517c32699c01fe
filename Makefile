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
# Lane back end
# ==================================================================

LANE_TREE := $(LANE_PR) flow/tree_checkpoint.tcl
LANE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
             $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
LANE_GDS  := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

KLAYOUT    ?= klayout
PYTHON_EXE ?= python3

.PHONY: scan-lane cts-lane repair-lane global-route-lane detail-route-lane finish-lane gds-lane \
        scan-test-lane scan-fault-lane

scan-lane:         $(LANE)/4_2_scan.odb
cts-lane:          $(LANE)/5_1_cts.odb
repair-lane:       $(LANE)/5_2_repair.odb
global-route-lane: $(LANE)/6_1_global_route.odb
detail-route-lane: $(LANE)/6_2_detail_route.odb
finish-lane:       $(LANE)/6_final.odb
gds-lane:          $(LANE)/6_final.gds

# Stamps
$(LANE)/stamps/4_2_scan: $(LANE)/stamps/4_place FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/scan_stitch.tcl $(LANE_PR))

$(LANE)/stamps/5_1_cts: $(LANE)/stamps/4_2_scan FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/cts_lane.tcl $(LANE_PR))

$(LANE)/stamps/5_2_repair: $(LANE)/stamps/5_1_cts FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/repair.tcl $(LANE_TREE))

$(LANE)/stamps/6_1_global_route: $(LANE)/stamps/5_2_repair FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/global_route.tcl $(LANE_TREE))

$(LANE)/stamps/6_2_detail_route: $(LANE)/stamps/6_1_global_route FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/detail_route.tcl $(LANE_TREE))

$(LANE)/stamps/6_final: $(LANE)/stamps/6_2_detail_route FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/finish.tcl $(LANE_TREE))

# Stages
$(LANE)/4_2_scan.odb: $(LANE)/stamps/4_2_scan $(LANE)/4_place.odb
	$(call openroad_stage,lane,flow/scan_stitch.tcl,$(LANE)/logs/4_2_scan.log)

$(LANE)/5_1_cts.odb: $(LANE)/stamps/5_1_cts $(LANE)/4_2_scan.odb
	$(call openroad_stage,lane,flow/cts_lane.tcl,$(LANE)/logs/5_1_cts.log)

$(LANE)/5_2_repair.odb: $(LANE)/stamps/5_2_repair $(LANE)/5_1_cts.odb
	$(call openroad_stage,lane,flow/repair.tcl,$(LANE)/logs/5_2_repair.log)

$(LANE)/6_1_global_route.odb: $(LANE)/stamps/6_1_global_route $(LANE)/5_2_repair.odb
	$(call openroad_stage,lane,flow/global_route.tcl,$(LANE)/logs/6_1_global_route.log)

$(LANE)/6_2_detail_route.odb: $(LANE)/stamps/6_2_detail_route $(LANE)/6_1_global_route.odb
	$(call openroad_stage,lane,flow/detail_route.tcl,$(LANE)/logs/6_2_detail_route.log)

$(LANE)/6_final.odb: $(LANE)/stamps/6_final $(LANE)/6_2_detail_route.odb
	$(call openroad_stage,lane,flow/finish.tcl,$(LANE)/logs/6_final.log)

# KLayout reads the LEFs from the DEF's folder, so the paths of this
# copy of the platform's technology count from there. A path that
# does not resolve costs the GDS its vias with only a warning, so any
# warning fails the stream but the one on the DEF's units, which are
# converted exactly to the layout's 0.25 nm grid.
$(LANE)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LANE_LEFS) --reference-dir $(LANE)

$(LANE)/6_final.gds: $(LANE)/6_final.odb $(LANE)/klayout.lyt
	$(KLAYOUT) -zz -rd design_name=lane -rd in_def=$(LANE)/6_final.def -rd in_files="$(LANE_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(LANE)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LANE)/logs/6_gds.log 2>&1 || { tail -n 30 $(LANE)/logs/6_gds.log; exit 1; }
	! grep -iE 'warn|error' $(LANE)/logs/6_gds.log | grep -v 'DEF UNITS does not match reader DBU'

# Shift test of the stitched netlist, and the same test on a copy with
# one flop's SI rewired, which must fail
scan-test-lane: $(LANE)/6_final.odb
	scripts/scan_shift.py --netlist $(LANE)/6_final.v

scan-fault-lane: $(LANE)/6_final.odb
	scripts/scan_shift.py --netlist $(LANE)/6_final.v --fault build/scan/lane_fault.v
	! scripts/scan_shift.py --netlist build/scan/lane_fault.v

# ==================================================================
# Lane views for the top
# ==================================================================

# The top is placed against these views. They come from the placed
# lane until the lane is routed, and then from its final database
# with its extracted parasitics.
LANE_VIEWS       := $(LANE)/views
LANE_FINAL       := $(LANE)/6_final.odb
LANE_VIEW_SOURCE ?= $(if $(wildcard $(LANE_FINAL)),$(LANE_FINAL),$(LANE)/4_place.odb)
LANE_VIEW_FILES  := $(LANE_VIEWS)/lane.lef $(LANE_VIEWS)/lane_ss.lib $(LANE_VIEWS)/lane_ff.lib

ifeq ($(LANE_VIEW_SOURCE),$(LANE_FINAL))
LANE_MODEL_SCRIPT := flow/views.tcl
LANE_ROUTED_VIEWS := $(LANE_VIEWS)/lane.v $(LANE_VIEWS)/lane_ss.spef $(LANE_VIEWS)/lane_ff.spef
else
LANE_MODEL_SCRIPT := flow/timing_model_lane.tcl
LANE_ROUTED_VIEWS :=
endif

.PHONY: views-lane
views-lane: $(LANE_VIEW_FILES) $(LANE_ROUTED_VIEWS)

$(LANE)/stamps/7_views: $(LANE_VIEW_SOURCE) FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE) $(LANE_VIEW_SOURCE),$< flow/abstract.tcl $(LANE_MODEL_SCRIPT) $(LANE_PR))

$(LANE_VIEWS)/lane.lef: $(LANE)/stamps/7_views
	@mkdir -p $(LANE)/logs
	VIEW_SOURCE=$(LANE_VIEW_SOURCE) $(call openroad_stage,lane,flow/abstract.tcl,$(LANE)/logs/7_views_lef.log)

# Each corner has a session of its own
$(LANE_VIEWS)/lane_%.lib: $(LANE)/stamps/7_views
	@mkdir -p $(LANE)/logs
	VIEW_SOURCE=$(LANE_VIEW_SOURCE) VIEW_SPEF=$(LANE)/6_final.spef CORNER=$* \
	  $(call openroad_stage,lane,$(LANE_MODEL_SCRIPT),$(LANE)/logs/7_views_$*.log)

# The kit has one set of extraction rules, so both corners share one SPEF
$(LANE_VIEWS)/lane_%.spef: $(LANE)/stamps/7_views
	@mkdir -p $(LANE_VIEWS)
	cp $(LANE)/6_final.spef $@

$(LANE_VIEWS)/lane.v: $(LANE)/stamps/7_views
	@mkdir -p $(LANE_VIEWS)
	cp $(LANE)/6_final.v $@

# ==================================================================
# Top level
# ==================================================================

TOP      := build/craterellus
TOP_RTL  := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_BASE := flow/platform.tcl flow/top_settings.tcl
TOP_PR   := $(TOP_BASE) flow/common.tcl flow/report.tcl flow/craterellus_flow.sdc constraints/craterellus_func.sdc $(LANE_VIEW_FILES)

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
# Top back end
# ==================================================================

TOP_TREE     := $(TOP_PR) flow/tree_checkpoint.tcl

# The top finishes from the repair stage on its extracted layout, which
# swaps cells of the failing paths to their SLVT twins and changes no
# wire: on run K12's layout it took setup from -169.5 ps to -46.8 ps.
# TOP_FINISH_FROM=6_2_detail_route finishes straight from the route.
TOP_FINISH_FROM ?= 6_3_eco
LANE_LATENCY := $(TOP)/reports/lane_latency.txt

.PHONY: scan-top cts-top repair-top shift-hold-top first-route-top global-route-top detail-route-top marker-route-top eco-top eco-sizing-top finish-top gds-top route-top \
        clock-report clock-report-fault

scan-top:         $(TOP)/4_2_scan.odb
cts-top:          $(TOP)/5_1_cts.odb
repair-top:       $(TOP)/5_2_repair.odb
shift-hold-top:   $(TOP)/5_3_shift_hold.odb
first-route-top:  $(TOP)/6_0_global_route.odb
global-route-top: $(TOP)/6_1_global_route.odb
detail-route-top: $(TOP)/6_2_detail_route.odb
marker-route-top: $(TOP)/6_2_markers.odb
eco-top:          $(TOP)/6_3_eco.odb
eco-sizing-top:   $(TOP)/6_4_eco.odb
finish-top:       $(TOP)/6_final.odb
gds-top:          $(TOP)/6_final.gds
route-top:        gds-top

# Stamps
$(TOP)/stamps/4_2_scan: $(TOP)/stamps/4_place FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/scan_stitch_top.tcl $(TOP_PR))

$(TOP)/stamps/5_1_cts: $(TOP)/stamps/4_2_scan $(LANE_LATENCY) FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/cts_top.tcl flow/clock_latency.tcl $(LANE_LATENCY) $(TOP_PR))

# Stages
$(TOP)/4_2_scan.odb: $(TOP)/stamps/4_2_scan $(TOP)/4_place.odb
	$(call openroad_stage,top,flow/scan_stitch_top.tcl,$(TOP)/logs/4_2_scan.log)

$(TOP)/5_1_cts.odb: $(TOP)/stamps/5_1_cts $(TOP)/4_2_scan.odb
	LANE_LATENCY_FILE=$(LANE_LATENCY) $(call openroad_stage,top,flow/cts_top.tcl,$(TOP)/logs/5_1_cts.log)

$(TOP)/5_2_repair.odb: $(TOP)/stamps/5_2_repair $(TOP)/5_1_cts.odb
	$(call openroad_stage,top,flow/repair.tcl,$(TOP)/logs/5_2_repair.log)

$(TOP)/5_3_shift_hold.odb: $(TOP)/stamps/5_3_shift_hold $(TOP)/5_2_repair.odb
	$(call openroad_stage,top,flow/shift_hold_top.tcl,$(TOP)/logs/5_3_shift_hold.log)

$(TOP)/6_0_global_route.odb: $(TOP)/stamps/6_0_global_route $(TOP)/5_3_shift_hold.odb
	$(call openroad_stage,top,flow/global_route_first_top.tcl,$(TOP)/logs/6_0_global_route.log)

$(TOP)/6_1_global_route.odb: $(TOP)/stamps/6_1_global_route $(TOP)/6_0_global_route.odb
	$(call openroad_stage,top,flow/global_route_top.tcl,$(TOP)/logs/6_1_global_route.log)

$(TOP)/6_2_detail_route.odb: $(TOP)/stamps/6_2_detail_route $(TOP)/6_1_global_route.odb
	$(call openroad_stage,top,flow/detail_route_top.tcl,$(TOP)/logs/6_2_detail_route.log)

$(TOP)/6_2_markers.odb: $(TOP)/stamps/6_2_markers $(TOP)/6_2_detail_route.odb
	$(call openroad_stage,top,flow/marker_route_top.tcl,$(TOP)/logs/6_2_markers.log)

$(TOP)/6_3_eco.odb: $(TOP)/stamps/6_3_eco $(TOP)/6_2_markers.odb
	$(call openroad_stage,top,flow/eco_top.tcl,$(TOP)/logs/6_3_eco.log)

$(TOP)/6_final.odb: $(TOP)/stamps/6_final $(TOP)/$(TOP_FINISH_FROM).odb
	FINISH_FROM=$(TOP_FINISH_FROM) $(call openroad_stage,top,flow/finish.tcl,$(TOP)/logs/6_final.log)

# The repair, route and finish scripts are shared with the lane
$(TOP)/stamps/5_2_repair: $(TOP)/stamps/5_1_cts FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/repair.tcl $(TOP_TREE))

$(TOP)/stamps/5_3_shift_hold: $(TOP)/stamps/5_2_repair FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/shift_hold_top.tcl constraints/craterellus_shift.sdc $(TOP_TREE))

$(TOP)/stamps/6_0_global_route: $(TOP)/stamps/5_3_shift_hold FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/global_route_first_top.tcl flow/global_route_common.tcl $(TOP_TREE))

$(TOP)/stamps/6_1_global_route: $(TOP)/stamps/6_0_global_route FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/global_route_top.tcl flow/global_route_common.tcl flow/trunk_route.tcl flow/top_layer_rc.tcl $(TOP_TREE))

$(TOP)/stamps/6_2_detail_route: $(TOP)/stamps/6_1_global_route FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/detail_route_top.tcl $(TOP_TREE))

$(TOP)/stamps/6_2_markers: $(TOP)/stamps/6_2_detail_route FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/marker_route_top.tcl flow/eco_route_top.tcl flow/wire_geometry.tcl $(TOP_TREE))

$(TOP)/stamps/6_3_eco: $(TOP)/stamps/6_2_markers FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/eco_top.tcl $(TOP_TREE))

# Repair after routing that sizes cells and adds buffers, and routes
# the changed nets only. It is not yet part of the chain, because its
# route has not yet ended without markers and open pins (runs K15c to
# K15e); TOP_FINISH_FROM=6_4_eco finishes from it.
$(TOP)/stamps/6_4_eco: $(TOP)/stamps/6_2_detail_route FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/eco_sizing_top.tcl flow/extract_top.tcl flow/eco_repair_top.tcl \
	  flow/eco_route_top.tcl flow/eco_check_top.tcl flow/wire_geometry.tcl $(TOP_TREE))

$(TOP)/6_4_eco.odb: $(TOP)/stamps/6_4_eco $(TOP)/6_2_detail_route.odb
	$(call openroad_stage,top,flow/eco_sizing_top.tcl,$(TOP)/logs/6_4_eco.log)

$(TOP)/stamps/6_final: $(TOP)/stamps/$(TOP_FINISH_FROM) FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE) FINISH_FROM=$(TOP_FINISH_FROM),$< flow/finish.tcl $(TOP_TREE))

# The top's GDS takes the lane's own, and the macros have none
TOP_LEFS := $(LANE_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
            $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(LANE_VIEWS)/lane.lef

$(TOP)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP)

# KLayout joins the pieces of a DEF path whose first or last segment is
# shorter than the wire's half width (ten M2 paths of run K15), which
# keeps the drawn shape; the sign-off's DRC and LVS read the result
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TOP)/klayout.lyt $(LANE)/6_final.gds
	GDS_ALLOW_EMPTY='fakeregfile_.*' $(KLAYOUT) -zz -rd design_name=craterellus -rd in_def=$(TOP)/6_final.def \
	  -rd in_files="$(LANE_GDS) $(LANE)/6_final.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/6_gds.log 2>&1 || { tail -n 30 $(TOP)/logs/6_gds.log; exit 1; }
	! grep -iE 'warn|error' $(TOP)/logs/6_gds.log | grep -v 'fakeregfile_' | grep -v 'DEF UNITS does not match reader DBU' \
	  | grep -v 'Joining path (or parts of it) because of short-edged begin or end segments'

# ==================================================================
# Hand-off views
# ==================================================================

# Each level hands off its GDS, abstract, Liberty at SS, TT and FF
# (one session a corner), netlist, SPEF and the SDC of both modes
# The typical corner serves the sign-off's own timing of the top only,
# so it stays out of the views that the top is built against
LANE_HANDOFF := $(LANE_VIEWS)/lane.gds $(LANE_VIEWS)/lane_tt.lib $(LANE_VIEWS)/lane_func.sdc $(LANE_VIEWS)/lane_shift.sdc
TOP_VIEWS    := $(TOP)/views
PORT_DIR     := $(TOP)/reports/port_arrival
TOP_HANDOFF  := $(foreach file,craterellus.lef craterellus_ss.lib craterellus_tt.lib craterellus_ff.lib craterellus.v \
                craterellus.spef craterellus.gds craterellus_func.sdc craterellus_shift.sdc,$(TOP_VIEWS)/$(file))

.PHONY: views-top handoff-lane handoff
views-top: $(TOP_HANDOFF)
handoff-lane: $(LANE_HANDOFF)
handoff: views-lane handoff-lane views-top

# The kit's macro views carry power tables of their own, which the
# sign-off's power and drop runs would count on top of the
# specification's figure per macro, so they read a copy without them
MACRO_LIBS := $(foreach name,fakeregfile_128x64 fakeregfile_64x64,build/macros/$(name).lib)

.PHONY: macro-libs
macro-libs: $(MACRO_LIBS)

build/macros/%.lib: scripts/macro_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	python3 $< $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

$(LANE_VIEWS)/lane.gds: $(LANE)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(LANE_VIEWS)/lane_%.sdc: constraints/lane_%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

$(TOP)/stamps/7_views: $(TOP)/6_final.odb FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE),$< flow/abstract.tcl flow/views.tcl $(TOP_PR))

$(TOP_VIEWS)/craterellus.lef: $(TOP)/stamps/7_views
	VIEW_SOURCE=$(TOP)/6_final.odb $(call openroad_stage,top,flow/abstract.tcl,$(TOP)/logs/7_views_lef.log)

# The model's arcs hold the insertion, and the mean clock arrival at
# the port registers and its spread are added as bus attributes
$(TOP_VIEWS)/craterellus_%.lib: $(TOP)/stamps/7_views $(PORT_DIR)/port_arrival_%.txt scripts/liberty_arrival.py
	@mkdir -p $(TOP_VIEWS)
	VIEW_SOURCE=$(TOP)/6_final.odb VIEW_SPEF=$(TOP)/6_final.spef CORNER=$* \
	  $(call openroad_stage,top,flow/views.tcl,$(TOP)/logs/7_views_$*.log)
	python3 scripts/liberty_arrival.py --liberty $@ --arrival $(PORT_DIR)/port_arrival_$*.txt \
	  --corner $* --out $@.arrival
	mv $@.arrival $@

# A report of another corner must stop the annotation
.PHONY: liberty-arrival-fault
liberty-arrival-fault: $(TOP_VIEWS)/craterellus_ss.lib $(PORT_DIR)/port_arrival_ss.txt
	! python3 scripts/liberty_arrival.py --liberty $< --arrival $(PORT_DIR)/port_arrival_ss.txt \
	  --corner ff --out $(TOP_VIEWS)/fault_ff.lib
	test ! -e $(TOP_VIEWS)/fault_ff.lib

$(TOP_VIEWS)/craterellus.v: $(TOP)/6_final.odb
	@mkdir -p $(TOP_VIEWS)
	cp $(TOP)/6_final.v $@

$(TOP_VIEWS)/craterellus.spef: $(TOP)/6_final.odb
	@mkdir -p $(TOP_VIEWS)
	cp $(TOP)/6_final.spef $@

$(TOP_VIEWS)/craterellus.gds: $(TOP)/6_final.gds
	@mkdir -p $(TOP_VIEWS)
	cp $< $@

$(TOP_VIEWS)/craterellus_%.sdc: constraints/craterellus_%.sdc
	@mkdir -p $(TOP_VIEWS)
	cp $< $@

# ==================================================================
# Clock report
# ==================================================================

# Insertion, skew and gate enable slack at SS, TT and FF in both
# modes, from the latest top database with a tree, or the stage named
# on the command line. The routed database is read with its extracted
# parasitics.
CLOCK_STAGE   ?= $(notdir $(basename $(lastword $(wildcard $(TOP)/5_1_cts.odb $(TOP)/5_2_repair.odb $(TOP)/6_final.odb))))
CLOCK_SPEF    := $(if $(filter 6_final,$(CLOCK_STAGE)),$(TOP)/6_final.spef)
CLOCK_DIR     := $(TOP)/reports/clock/$(CLOCK_STAGE)
CLOCK_CORNERS := ss tt ff
CLOCK_MODES   := func shift
CLOCK_VIEWS   := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(corner)_$(mode)))

CLOCK_RESULTS  := $(foreach view,$(CLOCK_VIEWS) ss_func_trunk,$(CLOCK_DIR)/$(view).tcl)
LANE_LATENCIES := $(foreach view,$(CLOCK_VIEWS),$(TOP)/reports/lane_latency_$(view).txt)

# One OpenSTA session per corner and mode, because with several
# corners loaded the fast view can take the slow delays. The session
# named ss_func_trunk reads the trunk and H-tree with their
# capacitance doubled.
$(CLOCK_DIR)/%.tcl: $(TOP)/$(CLOCK_STAGE).odb $(CLOCK_SPEF) flow/clock_report.tcl flow/clock_latency.tcl \
    $(TOP_BASE) constraints/craterellus_func.sdc constraints/craterellus_shift.sdc \
    $(foreach corner,$(CLOCK_CORNERS),$(LANE_VIEWS)/lane_$(corner).lib)
	@mkdir -p $(CLOCK_DIR)
	CLOCK_STEP=measure CLOCK_DB=$(TOP)/$(CLOCK_STAGE).odb CLOCK_SPEF=$(CLOCK_SPEF) \
	  CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) \
	  TRUNK_SPEF=$(if $(filter trunk,$(word 3,$(subst _, ,$*))),$(CLOCK_DIR)/trunk.spef) CLOCK_RESULT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/clock_report.tcl > $(CLOCK_DIR)/$*.log 2>&1 || \
	  { rm -f $@; tail -n 30 $(CLOCK_DIR)/$*.log; exit 1; }

# $(call clock_report,LATENCY_DIR,REPORT)
define clock_report
{ rm -f $(2); CLOCK_STEP=report CLOCK_RESULT_DIR=$(CLOCK_DIR) LANE_LATENCY_DIR=$(1) CLOCK_REPORT=$(2) \
  $(OPENROAD) -no_init -no_splash -exit flow/clock_report.tcl > $(basename $(2)).log 2>&1; }
endef

clock-report: $(CLOCK_RESULTS) $(LANE_LATENCIES)
	$(call clock_report,$(TOP)/reports,$(TOP)/reports/clock_report.txt) || \
	  { cat $(TOP)/reports/clock_report.txt || tail -n 30 $(TOP)/reports/clock_report.log; exit 1; }
	cat $(TOP)/reports/clock_report.txt

# The same report with every clk_acc latency table 150 ps longer, which
# must fail on skew at SS in each lane
CLOCK_FAULT := $(TOP)/reports/clock_fault

clock-report-fault: $(CLOCK_RESULTS) $(LANE_LATENCIES)
	@mkdir -p $(CLOCK_FAULT)
	for table in $(LANE_LATENCIES); do \
	  awk '/^clk_acc/ {$$3 += 150; $$4 += 150; $$5 += 150} {print}' $$table > $(CLOCK_FAULT)/$$(basename $$table); \
	done
	! $(call clock_report,$(CLOCK_FAULT),$(CLOCK_FAULT)/clock_report.txt)
	grep '^FAIL' $(CLOCK_FAULT)/clock_report.txt
	test $$(grep -c '^FAIL ss func u_lane_[0-7] skew ' $(CLOCK_FAULT)/clock_report.txt) -eq 8

# Clock arrival at the adc_data launch registers inside the lanes and
# at the top's ddc_data output bank, at SS, TT and FF. The lane and the
# top each take a session of their own at every corner.
PORT_LANES   := $(foreach corner,ss tt ff,$(PORT_DIR)/lane_$(corner).tcl)
PORT_REPORTS := $(foreach corner,ss tt ff,$(PORT_DIR)/port_arrival_$(corner).txt)

.PHONY: port-arrival
port-arrival: $(PORT_LANES) $(PORT_REPORTS)
	cat $(PORT_REPORTS)

$(PORT_DIR)/lane_%.tcl: $(LANE)/6_final.odb scripts/port_arrival.tcl constraints/lane_func.sdc
	@mkdir -p $(PORT_DIR)
	PORT_STEP=lane CORNER=$* PORT_DB=$< PORT_SPEF=$(LANE)/6_final.spef PORT_RESULT=$@ \
	  $(call openroad_stage,lane,scripts/port_arrival.tcl,$(PORT_DIR)/lane_$*.log)

$(PORT_DIR)/port_arrival_%.txt: $(TOP)/6_final.odb $(PORT_DIR)/lane_%.tcl constraints/craterellus_func.sdc
	PORT_STEP=top CORNER=$* PORT_DB=$< PORT_SPEF=$(TOP)/6_final.spef PORT_LANE=$(PORT_DIR)/lane_$*.tcl PORT_RESULT=$@ \
	  $(call openroad_stage,top,scripts/port_arrival.tcl,$(PORT_DIR)/top_$*.log)

# The lane's own clock latency behind its pins at each corner and mode,
# from its routed database once it exists and from its repaired tree
# until then. The kit has one set of extraction rules, so every corner
# reads the one SPEF of the routed lane.
ifeq ($(LANE_VIEW_SOURCE),$(LANE_FINAL))
LANE_CLOCK_DB   := $(LANE_FINAL)
LANE_CLOCK_SPEF := $(LANE)/6_final.spef
else
LANE_CLOCK_DB   := $(LANE)/5_2_repair.odb
LANE_CLOCK_SPEF :=
endif

LANE_LATENCY_STAMPS := $(foreach view,$(CLOCK_VIEWS),$(TOP)/stamps/lane_latency_$(view))
.SECONDARY: $(LANE_LATENCY_STAMPS)

$(TOP)/stamps/lane_latency_%: FORCE
	+@$(call stamp,$@,$(OPENROAD_RELEASE) $*,$(LANE_CLOCK_DB) $(LANE_CLOCK_SPEF) flow/lane_latency.tcl \
	  flow/clock_latency.tcl $(LANE_BASE) constraints/lane_$(word 2,$(subst _, ,$*)).sdc)

$(TOP)/reports/lane_latency_%.txt: $(TOP)/stamps/lane_latency_%
	@mkdir -p $(TOP)/reports $(TOP)/logs
	LANE_CLOCK_DB=$(LANE_CLOCK_DB) LANE_CLOCK_SPEF=$(LANE_CLOCK_SPEF) LANE_LATENCY_FILE=$@ \
	  CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) \
	  $(call openroad_stage,lane,flow/lane_latency.tcl,$(TOP)/logs/lane_latency_$*.log)

# Clock tree synthesis balances to the table at SS in functional mode
$(LANE_LATENCY): $(TOP)/reports/lane_latency_ss_func.txt
	cp $< $@

# ==================================================================
# Checks across the hierarchy and on routed databases
# ==================================================================

# The same test of the top's 18 chains through both final netlists,
# and of a copy with one top flop's SI rewired, which must fail on a
# chain and not on a crash or a time-out
.PHONY: scan-test-top scan-fault-top

scan-test-top: $(TOP)/6_final.odb $(LANE)/6_final.odb
	scripts/scan_shift.py --level top --netlist $(TOP)/6_final.v --lane-netlist $(LANE)/6_final.v

scan-fault-top: $(TOP)/6_final.odb $(LANE)/6_final.odb
	scripts/scan_shift.py --level top --netlist $(TOP)/6_final.v --fault build/scan/craterellus_fault.v
	! scripts/scan_shift.py --level top --netlist build/scan/craterellus_fault.v --work build/scan/top-fault \
	  | tee build/scan/craterellus_fault.log
	grep -Eq '^SCAN chain 1[67]: [0-9]+ flops, [0-9]+ shifts checked, [1-9][0-9]* errors$$' build/scan/craterellus_fault.log

# Flat timing of the top with every lane in both modes at SS and FF,
# from both final netlists and their SPEFs
STA          ?= sta
FLAT_REPORTS := $(TOP)/reports/flat_timing

.PHONY: flat-timing flat-timing-fault check-routed-lane check-routed-top \
        check-routed-lane-fault check-routed-top-fault check-eco-open-top-fault

flat-timing: $(TOP)/6_final.odb $(LANE)/6_final.odb
	FLAT_REPORT_DIR=$(FLAT_REPORTS) STA=$(STA) bash scripts/flat_timing.sh

# The same check with 150 ps more on one lane's clk_acc, which must fail
# on hold inside that lane, and with a lane SPEF cut short, which must
# fail on the unannotated nets
flat-timing-fault: $(TOP)/6_final.odb $(LANE)/6_final.odb
	@mkdir -p $(FLAT_REPORTS)/late $(FLAT_REPORTS)/cut
	! MODE=func CORNER=ss LATE_CLOCK_PIN=u_lane_3/clk_acc FLAT_REPORT_DIR=$(FLAT_REPORTS)/late \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_REPORTS)/late/func_ss.log 2>&1
	grep '^u_lane_3/.*VIOLATED' $(FLAT_REPORTS)/late/func_ss.hold_endpoints.rpt
	awk '/^\*D_NET/ {nets++} nets < 5000' $(LANE)/6_final.spef > $(FLAT_REPORTS)/cut/lane_cut.spef
	! MODE=func CORNER=ss LANE_SPEF=$(FLAT_REPORTS)/cut/lane_cut.spef FLAT_REPORT_DIR=$(FLAT_REPORTS)/cut \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_REPORTS)/cut/func_ss.log 2>&1
	grep '^FAIL u_lane_0 has .* without parasitics' $(FLAT_REPORTS)/cut/func_ss.log

# SLVT share and signal layers of a routed level, and the same with an
# SLVT share or a wire layer made to break them
# $(call check_routed,LEVEL,DATABASE,REPORT)
define check_routed
@mkdir -p $(dir $(3))
LEVEL=$(1) CHECK_DB=$(2) $(OPENROAD) -no_init -no_splash -exit scripts/check_routed.tcl 2>&1 | tee $(3)
endef

# $(call check_routed_fault,LEVEL,DATABASE,FAULT,CHECK,REPORT)
define check_routed_fault
@mkdir -p $(dir $(5))
! LEVEL=$(1) CHECK_DB=$(2) CHECK_FAULT=$(3) $(OPENROAD) -no_init -no_splash -exit scripts/check_routed.tcl > $(5) 2>&1
grep '^FAIL  $(4)' $(5)
endef

check-routed-lane: $(LANE)/6_final.odb
	$(call check_routed,lane,$<,$(LANE)/reports/check_routed.txt)

check-routed-top: $(TOP)/6_final.odb
	$(call check_routed,top,$<,$(TOP)/reports/check_routed.txt)

check-routed-lane-fault: $(LANE)/6_final.odb
	$(call check_routed_fault,lane,$<,slvt,slvt share,$(LANE)/reports/check_routed_slvt.txt)
	$(call check_routed_fault,lane,$<,layer,signal layers,$(LANE)/reports/check_routed_layer.txt)

check-routed-top-fault: $(TOP)/6_final.odb
	$(call check_routed_fault,top,$<,slvt,slvt share,$(TOP)/reports/check_routed_slvt.txt)
	$(call check_routed_fault,top,$<,layer,signal layers,$(TOP)/reports/check_routed_layer.txt)

# The sizing stage's open-pin check with one net's wire removed, which
# must fail on that net's pins
check-eco-open-top-fault: $(TOP)/6_4_eco.odb
	! LEVEL=top ECO_CHECK_DB=$< ECO_CHECK_FAULT=open ECO_CHECK_REPORT=$(TOP)/reports/check_eco_open_fault \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco_check_top.tcl > $(TOP)/reports/check_eco_open_fault.log 2>&1
	grep '^open_pins  *[1-9]' $(TOP)/reports/check_eco_open_fault.summary

# Global-route estimate against the extraction of the routed top on
# the worst setup paths at SS, net by net. The route before the
# threshold swap is read with its extraction, so that both carry the
# netlist of the global route. The inputs are not prerequisites, so
# that the check starts no stage of the flow, and a missing one fails
# it. The fault run reads the global route as the routed database,
# which has no wires and must fail.
CORR_DB       ?= $(if $(filter 6_3_eco,$(TOP_FINISH_FROM)),$(TOP)/6_2_markers.odb,$(TOP)/6_final.odb)
CORR_SPEF     ?= $(if $(filter 6_3_eco,$(TOP_FINISH_FROM)),$(TOP)/6_3_eco_input.spef,$(TOP)/6_final.spef)
CORR_LAYER_RC ?=
CORR_REPORTS  := $(TOP)/reports/correlation

# $(call correlation,DATABASE,REPORT)
define correlation
LEVEL=top CORR_DB=$(1) CORR_SPEF=$(CORR_SPEF) CORR_LAYER_RC=$(CORR_LAYER_RC) CORR_REPORT=$(2) \
  $(OPENROAD) -no_init -no_splash -exit scripts/correlation.tcl > $(2).log 2>&1
endef

.PHONY: correlation correlation-fault

correlation:
	@mkdir -p $(CORR_REPORTS)
	$(call correlation,$(CORR_DB),$(CORR_REPORTS)/correlation) || { tail -n 30 $(CORR_REPORTS)/correlation.log; exit 1; }
	sed '/^All nets$$/,$$d' $(CORR_REPORTS)/correlation.txt

correlation-fault:
	@mkdir -p $(CORR_REPORTS)
	! $(call correlation,$(TOP)/6_1_global_route.odb,$(CORR_REPORTS)/fault)
	grep 'has no routed signal wires' $(CORR_REPORTS)/fault.log

# Layer values of the top's routed estimate, fitted on every signal net
# of a routed top to its extraction. The result is committed as
# flow/top_layer_rc.tcl, so the fit runs only when asked for, on the
# route named. The fault run gives the global route as the routed
# database, which has no wires and must fail.
FIT_GLOBAL_DB ?= $(TOP)/6_1_global_route.odb
FIT_SEGMENTS  ?= $(TOP)/6_1_global_route.segments
FIT_ROUTED_DB ?= $(CORR_DB)
FIT_SPEF      ?= $(CORR_SPEF)
FIT_SOURCE    ?= the route in $(TOP)
FIT_OUT       ?= $(TOP)/reports/fit/top_layer_rc.tcl

# $(call layer_rc_fit,ROUTED_DATABASE,OUTPUT)
define layer_rc_fit
LEVEL=top FIT_GLOBAL_DB=$(FIT_GLOBAL_DB) FIT_SEGMENTS=$(FIT_SEGMENTS) FIT_ROUTED_DB=$(1) FIT_SPEF=$(FIT_SPEF) \
  FIT_SOURCE="$(FIT_SOURCE)" FIT_OUT=$(2) $(OPENROAD) -no_init -no_splash -exit scripts/layer_rc_fit.tcl > $(2).log 2>&1
endef

.PHONY: layer-rc-fit layer-rc-fit-fault

layer-rc-fit:
	@mkdir -p $(dir $(FIT_OUT))
	$(call layer_rc_fit,$(FIT_ROUTED_DB),$(FIT_OUT)) || { tail -n 30 $(FIT_OUT).log; exit 1; }
	grep '^fit:' $(FIT_OUT).log

layer-rc-fit-fault:
	@mkdir -p $(dir $(FIT_OUT))
	! $(call layer_rc_fit,$(FIT_GLOBAL_DB),$(dir $(FIT_OUT))fault.tcl)
	grep 'has no routed signal wires' $(dir $(FIT_OUT))fault.tcl.log

# ==================================================================
# Floorplan checks and CI
# ==================================================================

# Each check reads the placed database of its level, or the stage
# named on the command line
LANE_CHECK_STAGE ?= 4_place
TOP_CHECK_STAGE  ?= 4_place

.PHONY: check-floorplan-lane check-floorplan-top check-floorplan-lane-fault \
        check-floorplan-top-fault ci-flow

# $(call check_floorplan,LEVEL,DATABASE,REPORT[,1 for a final database])
define check_floorplan
@mkdir -p $(dir $(3))
LEVEL=$(1) CHECK_DB=$(2) CHECK_FINAL=$(4) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(3)
endef

# $(call check_floorplan_fault,LEVEL,DATABASE,FAULT,CHECK,REPORT)
define check_floorplan_fault
@mkdir -p $(dir $(5))
! LEVEL=$(1) CHECK_DB=$(2) CHECK_FAULT=$(3) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(5) 2>&1
grep '^FAIL  $(4)  ' $(5)
endef

check-floorplan-lane: $(LANE)/$(LANE_CHECK_STAGE).odb
	$(call check_floorplan,lane,$<,$(LANE)/reports/check_floorplan.txt)

check-floorplan-top: $(TOP)/$(TOP_CHECK_STAGE).odb
	$(call check_floorplan,top,$<,$(TOP)/reports/check_floorplan.txt)

# The same checks with the cell area counted twice, which must fail
# utilization, and with the top's die 20% taller, which must fail its
# aspect and area
check-floorplan-lane-fault: $(LANE)/$(LANE_CHECK_STAGE).odb
	$(call check_floorplan_fault,lane,$<,utilization,utilization,$(LANE)/reports/check_floorplan_utilization.txt)

check-floorplan-top-fault: $(TOP)/$(TOP_CHECK_STAGE).odb
	$(call check_floorplan_fault,top,$<,utilization,utilization,$(TOP)/reports/check_floorplan_utilization.txt)
	$(call check_floorplan_fault,top,$<,outline,die aspect,$(TOP)/reports/check_floorplan_outline.txt)
	grep '^FAIL  die area  ' $(TOP)/reports/check_floorplan_outline.txt

# The same targets on the final databases, fill left out
.PHONY: check-final-lane check-final-top

check-final-lane: $(LANE)/6_final.odb
	$(call check_floorplan,lane,$<,$(LANE)/reports/check_final.txt,1)

check-final-top: $(TOP)/6_final.odb
	$(call check_floorplan,top,$<,$(TOP)/reports/check_final.txt,1)

# The lane through global placement, held to its floorplan targets
ci-flow:
	$(MAKE) check-floorplan-lane LANE_CHECK_STAGE=4_1_global_place

include ci.mk
