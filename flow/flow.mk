FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD   := $(FLOW_ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
FLOW_STAGE   := $(FLOW_ROOT)/flow/stage.sh
FLOW_THREADS := 8
FLOW_TOOLS   := $(shell yosys -V) $(shell openroad -version)
OPENROAD_RUN := openroad -exit -no_init -threads

# The partition's detailed route runs alone on the machine, since the top
# waits for its views, and takes 14 threads: at 8 it took 158 minutes in
# run 22, two thirds of the partition's layout. Its result is pinned to that
# count as every other stage's is to 8.
DETAIL_ROUTE_THREADS_mcfe_port := 14
DETAIL_ROUTE_THREADS_mcfe_top  := $(FLOW_THREADS)
export FLOW_HOME

# The queue depth sizes the partition. A depth other than the planned 64
# builds in a folder of its own.
CQ_DEPTH ?= 32
PORT_DIR := $(FLOW_BUILD)/mcfe_port$(if $(filter-out 32,$(CQ_DEPTH)),/cq$(CQ_DEPTH))
TOP_DIR  := $(FLOW_BUILD)/mcfe_top

PORT_RTL   := $(sort $(wildcard $(FLOW_ROOT)/rtl/common/*.sv $(FLOW_ROOT)/rtl/port/*.sv))
TOP_RTL    := $(PORT_RTL) $(sort $(wildcard $(FLOW_ROOT)/rtl/top/*.sv))
PORT_SDC   := $(FLOW_ROOT)/constraints/mcfe_port.sdc
TOP_SDC    := $(FLOW_ROOT)/constraints/mcfe_top.sdc
PORT_VIEWS := $(addprefix $(PORT_DIR)/views/mcfe_port,.lef _slow.lib _fast.lib _typical.lib)

.PHONY: synth-port floorplan-port place-port abstract-port
.PHONY: synth-top floorplan-top place-top place
.PHONY: check-floorplan check-floorplan-top check-floorplan-fails

# openroad_stage LEVEL STAGE_DIR STEM SCRIPT INPUT EXTRA_INPUTS OUTPUTS MODE CORNER [THREADS]
define openroad_stage
	$(FLOW_STAGE) $(2)/$(3).sha256 \
	  -i $(FLOW_ROOT)/flow/$(4) $(FLOW_ROOT)/flow/open.tcl $(FLOW_ROOT)/flow/$(1)/settings.tcl $(5) $(6) \
	  -k "$(FLOW_TOOLS)" "threads $(or $(10),$(FLOW_THREADS))" \
	  -o $(7) \
	  -- env PROJECT_ROOT=$(FLOW_ROOT) LEVEL=$(1) STAGE_DIR=$(2) PORT_VIEWS_DIR=$(PORT_DIR)/views \
	     INPUT_DB=$(5) OUTPUT_DB=$(2)/$(3).odb OUTPUT_REPORT=$(2)/$(3).rpt \
	     SIGNOFF_MODE=$(8) CORNER=$(9) \
	     $(OPENROAD_RUN) $(or $(10),$(FLOW_THREADS)) $(FLOW_ROOT)/flow/$(4)
endef

define newline


endef

# PARTITION
synth-port:
	$(FLOW_STAGE) $(PORT_DIR)/synth/synth.sha256 \
	  -i $(PORT_RTL) $(FLOW_ROOT)/flow/mcfe_port/config.mk $(FLOW_ROOT)/flow/synth.sh \
	  -k "$(FLOW_TOOLS)" "CQ_DEPTH=$(CQ_DEPTH)" \
	  -o $(PORT_DIR)/synth/mcfe_port.v \
	  -- $(FLOW_ROOT)/flow/synth.sh mcfe_port $(PORT_DIR)/synth CQ_DEPTH=$(CQ_DEPTH)

floorplan-port: synth-port
	$(call openroad_stage,mcfe_port,$(PORT_DIR)/floorplan,2_1_floorplan,mcfe_port/floorplan.tcl,$(PORT_DIR)/synth/mcfe_port.v,,$(PORT_DIR)/floorplan/2_1_floorplan.odb,func,SS)
	$(call openroad_stage,mcfe_port,$(PORT_DIR)/floorplan,2_2_macros,mcfe_port/macro_place.tcl,$(PORT_DIR)/floorplan/2_1_floorplan.odb,,$(PORT_DIR)/floorplan/2_2_macros.odb,func,SS)
	$(call openroad_stage,mcfe_port,$(PORT_DIR)/floorplan,2_3_pins,mcfe_port/pin_place.tcl,$(PORT_DIR)/floorplan/2_2_macros.odb,,$(PORT_DIR)/floorplan/2_3_pins.odb,func,SS)
	$(call openroad_stage,mcfe_port,$(PORT_DIR)/floorplan,2_4_grid,mcfe_port/power_grid.tcl,$(PORT_DIR)/floorplan/2_3_pins.odb,,$(PORT_DIR)/floorplan/2_4_grid.odb,func,SS)
	$(call openroad_stage,mcfe_port,$(PORT_DIR)/floorplan,2_5_taps,taps.tcl,$(PORT_DIR)/floorplan/2_4_grid.odb,,$(PORT_DIR)/floorplan/2_5_taps.odb,func,SS)

place-port: floorplan-port
	$(call openroad_stage,mcfe_port,$(PORT_DIR)/place,3_1_scan,scan_swap.tcl,$(PORT_DIR)/floorplan/2_5_taps.odb,,$(PORT_DIR)/place/3_1_scan.odb $(PORT_DIR)/place/scan_chains.txt,func,SS)
	$(call openroad_stage,mcfe_port,$(PORT_DIR)/place,mcfe_port,global_place.tcl,$(PORT_DIR)/place/3_1_scan.odb,$(PORT_SDC),$(PORT_DIR)/place/mcfe_port.odb,func,SS)
	$(call openroad_stage,mcfe_port,$(PORT_DIR)/place,3_3_supplies,check_supplies.tcl,$(PORT_DIR)/place/mcfe_port.odb,,$(PORT_DIR)/place/3_3_supplies.rpt,func,SS)
	$(foreach mode,func mbist shift,\
	  $(call openroad_stage,mcfe_port,$(PORT_DIR)/place,3_4_timing_$(mode),timing_report.tcl,$(PORT_DIR)/place/mcfe_port.odb,$(PORT_SDC),$(PORT_DIR)/place/3_4_timing_$(mode).rpt,$(mode),SS)$(newline))

# Early views of the placed partition, for the top's checks before the
# partition is routed. Each timing view is written in a session of its own
# corner.
abstract-port: place-port
	$(call openroad_stage,mcfe_port,$(PORT_DIR)/place_views,slow,abstract.tcl,$(PORT_DIR)/place/mcfe_port.odb,$(PORT_SDC) $(FLOW_ROOT)/flow/view_ocv.tcl $(FLOW_ROOT)/flow/view_derate.py,$(PORT_DIR)/place_views/mcfe_port.lef $(PORT_DIR)/place_views/mcfe_port_slow.lib,func,SS)
	$(call openroad_stage,mcfe_port,$(PORT_DIR)/place_views,fast,abstract.tcl,$(PORT_DIR)/place/mcfe_port.odb,$(PORT_SDC) $(FLOW_ROOT)/flow/view_ocv.tcl $(FLOW_ROOT)/flow/view_derate.py,$(PORT_DIR)/place_views/mcfe_port_fast.lib,func,FF)
	$(call openroad_stage,mcfe_port,$(PORT_DIR)/place_views,typical,abstract.tcl,$(PORT_DIR)/place/mcfe_port.odb,$(PORT_SDC) $(FLOW_ROOT)/flow/view_ocv.tcl $(FLOW_ROOT)/flow/view_derate.py,$(PORT_DIR)/place_views/mcfe_port_typical.lib,func,TT)

# TOP
synth-top:
	$(FLOW_STAGE) $(TOP_DIR)/synth/synth.sha256 \
	  -i $(TOP_RTL) $(FLOW_ROOT)/flow/mcfe_top/config.mk $(FLOW_ROOT)/flow/synth.sh \
	  -k "$(FLOW_TOOLS)" \
	  -o $(TOP_DIR)/synth/mcfe_top.v \
	  -- $(FLOW_ROOT)/flow/synth.sh mcfe_top $(TOP_DIR)/synth

# The floorplan stages read only the partition's outline and pins, so its
# timing views are left out of their inputs.
floorplan-top: synth-top views-port
	$(call openroad_stage,mcfe_top,$(TOP_DIR)/floorplan,2_1_floorplan,mcfe_top/floorplan.tcl,$(TOP_DIR)/synth/mcfe_top.v,$(PORT_DIR)/views/mcfe_port.lef,$(TOP_DIR)/floorplan/2_1_floorplan.odb,func,SS)
	$(call openroad_stage,mcfe_top,$(TOP_DIR)/floorplan,2_2_macros,mcfe_top/macro_place.tcl,$(TOP_DIR)/floorplan/2_1_floorplan.odb,$(PORT_DIR)/views/mcfe_port.lef,$(TOP_DIR)/floorplan/2_2_macros.odb,func,SS)
	$(call openroad_stage,mcfe_top,$(TOP_DIR)/floorplan,2_3_pins,mcfe_top/pin_place.tcl,$(TOP_DIR)/floorplan/2_2_macros.odb,$(PORT_DIR)/views/mcfe_port.lef,$(TOP_DIR)/floorplan/2_3_pins.odb,func,SS)
	$(call openroad_stage,mcfe_top,$(TOP_DIR)/floorplan,2_4_grid,mcfe_top/power_grid.tcl,$(TOP_DIR)/floorplan/2_3_pins.odb,$(PORT_DIR)/views/mcfe_port.lef,$(TOP_DIR)/floorplan/2_4_grid.odb,func,SS)
	$(call openroad_stage,mcfe_top,$(TOP_DIR)/floorplan,2_5_taps,taps.tcl,$(TOP_DIR)/floorplan/2_4_grid.odb,$(PORT_DIR)/views/mcfe_port.lef,$(TOP_DIR)/floorplan/2_5_taps.odb,func,SS)

place-top: floorplan-top
	$(call openroad_stage,mcfe_top,$(TOP_DIR)/place,3_1_scan,scan_swap.tcl,$(TOP_DIR)/floorplan/2_5_taps.odb,$(PORT_VIEWS),$(TOP_DIR)/place/3_1_scan.odb $(TOP_DIR)/place/scan_chains.txt,func,SS)
	$(call openroad_stage,mcfe_top,$(TOP_DIR)/place,mcfe_top,global_place.tcl,$(TOP_DIR)/place/3_1_scan.odb,$(TOP_SDC) $(PORT_VIEWS) $(FLOW_ROOT)/flow/mcfe_top/place_plan.tcl,$(TOP_DIR)/place/mcfe_top.odb,func,SS)
	$(call openroad_stage,mcfe_top,$(TOP_DIR)/place,3_3_supplies,check_supplies.tcl,$(TOP_DIR)/place/mcfe_top.odb,$(PORT_VIEWS),$(TOP_DIR)/place/3_3_supplies.rpt,func,SS)
	$(foreach mode,func mbist shift,\
	  $(call openroad_stage,mcfe_top,$(TOP_DIR)/place,3_4_timing_$(mode),timing_report.tcl,$(TOP_DIR)/place/mcfe_top.odb,$(TOP_SDC) $(PORT_VIEWS),$(TOP_DIR)/place/3_4_timing_$(mode).rpt,$(mode),SS)$(newline))

place: place-port place-top

# FLOORPLAN AND SCAN PLAN CHECK
check-floorplan: place-port
	python3 $(FLOW_ROOT)/flow/check_floorplan.py mcfe_port $(PORT_DIR)/place/mcfe_port.odb

check-floorplan-top: place-top
	python3 $(FLOW_ROOT)/flow/check_floorplan.py mcfe_top $(TOP_DIR)/place/mcfe_top.odb

# A copy of the placed partition with one write buffer macro mirrored, its
# pins facing the AXI side, must fail the check.
check-floorplan-fails: place-port
	python3 $(FLOW_ROOT)/tests/cases/floorplan_bad_macro.py $(PORT_DIR)/place/mcfe_port.odb $(FLOW_BUILD)/tests/floorplan_bad_macro
