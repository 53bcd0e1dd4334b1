.PHONY: cts-port route-port final-port views-port eco-port
.PHONY: cts-top route-top route-check-top eco-top final-top

TIMING_MODES := func mbist shift
PORT_STREAM  := $(PORT_DIR)/final/mcfe_port.gds
TOP_STREAM   := $(TOP_DIR)/final/mcfe_top.gds

# clocked_timing LEVEL STAGE_DIR PREFIX INPUT EXTRA_INPUTS
# One report per mode and corner, each in a session of its own.
define clocked_timing
	$(foreach mode,$(TIMING_MODES),$(foreach corner,SS FF,\
	  $(call openroad_stage,$(1),$(2),$(3)_$(mode)_$(corner),clocked_timing.tcl,$(4),$(5),$(2)/$(3)_$(mode)_$(corner).rpt,$(mode),$(corner))$(newline)))
endef

# scan_and_tree LEVEL DIR SDC EXTRA_INPUTS
define scan_and_tree
	$(call openroad_stage,$(1),$(2)/cts,4_1_scan,scan_stitch.tcl,$(2)/place/$(1).odb,$(2)/place/scan_chains.txt $(3) $(4),$(2)/cts/4_1_scan.odb $(2)/cts/4_1_scan.rpt,func,SS)
	$(call openroad_stage,$(1),$(2)/cts,$(1),clock_tree.tcl,$(2)/cts/4_1_scan.odb,$(3) $(FLOW_ROOT)/flow/repair.tcl $(FLOW_ROOT)/flow/scan_buffers.tcl $(4),$(2)/cts/$(1).odb $(2)/cts/$(1).rpt,func,SS)
	$(call clocked_timing,$(1),$(2)/cts,4_3_timing,$(2)/cts/$(1).odb,$(3) $(4))
endef

# global_and_detail LEVEL DIR SDC EXTRA_INPUTS
define global_and_detail
	$(call openroad_stage,$(1),$(2)/route,5_1_global_route,global_route.tcl,$(2)/cts/$(1).odb,$(3) $(FLOW_ROOT)/flow/repair.tcl $(4),$(2)/route/5_1_global_route.odb $(2)/route/5_1_global_route.rpt,func,SS)
	$(call openroad_stage,$(1),$(2)/route,$(1),detail_route.tcl,$(2)/route/5_1_global_route.odb,$(4),$(2)/route/$(1).odb $(2)/route/$(1).rpt,func,SS,$(DETAIL_ROUTE_THREADS_$(1)))
	$(call clocked_timing,$(1),$(2)/route,5_3_timing,$(2)/route/$(1).odb,$(3) $(4))
endef

# fill_and_stream LEVEL DIR EXTRA_INPUTS STREAM_ARGUMENTS STREAM_INPUTS ROUTED_DB
define fill_and_stream
	$(call openroad_stage,$(1),$(2)/final,$(1),finish.tcl,$(6),$(3),$(2)/final/$(1).odb $(2)/final/$(1).def $(2)/final/$(1).v,func,SS)
	$(FLOW_STAGE) $(2)/final/stream.sha256 \
	  -i $(FLOW_ROOT)/flow/stream.sh $(2)/final/$(1).def $(5) \
	  -k "$(shell klayout -v)" \
	  -o $(2)/final/$(1).gds \
	  -- $(FLOW_ROOT)/flow/stream.sh $(1) $(2)/final/$(1).def $(2)/final/$(1).gds $(4)
endef

# PARTITION
cts-port: place-port
	$(call scan_and_tree,mcfe_port,$(PORT_DIR),$(PORT_SDC),)

route-port: cts-port
	$(call global_and_detail,mcfe_port,$(PORT_DIR),$(PORT_SDC),)

# ECO
# Drivers of nets over 300 ps of slew, and cells on failing setup paths, are
# swapped to LVT in place on the routed database, which keeps every wire.
# Hold misses left after that get buffers, placed and routed on their own.
eco-port: route-port
	$(call openroad_stage,mcfe_port,$(PORT_DIR)/eco,5_5_eco,eco.tcl,$(PORT_DIR)/route/mcfe_port.odb,$(PORT_SDC) $(PORT_DIR)/route/5_3_timing_func_SS.spef $(FLOW_ROOT)/flow/eco_hold.tcl,$(PORT_DIR)/eco/5_5_eco.odb,func,SS)
	$(call eco_limits,mcfe_port,$(PORT_DIR),$(PORT_SDC))

# ECO LIMITS
# The ECO's result, extracted, against sign-off's transition, capacitance,
# setup and hold at each corner. A miss stops the flow here.
# eco_limits LEVEL DIR EXTRA_INPUTS
define eco_limits
	$(foreach corner,SS FF,\
	  $(call openroad_stage,$(1),$(2)/eco,5_6_limits_$(corner),eco_limits.tcl,$(2)/eco/5_5_eco.odb,$(3),$(2)/eco/5_6_limits_$(corner).rpt,func,$(corner))$(newline))
endef

final-port: eco-port
	$(call fill_and_stream,mcfe_port,$(PORT_DIR),,,,$(PORT_DIR)/eco/5_5_eco.odb)

# The top's views of the routed partition, each corner in a session of its
# own, with the extracted netlist's SPEF beside them.
views-port: final-port
	$(call openroad_stage,mcfe_port,$(PORT_DIR)/views,slow,abstract.tcl,$(PORT_DIR)/final/mcfe_port.odb,$(PORT_SDC) $(FLOW_ROOT)/flow/view_ocv.tcl $(FLOW_ROOT)/flow/view_derate.py,$(PORT_DIR)/views/mcfe_port.lef $(PORT_DIR)/views/mcfe_port_slow.lib $(PORT_DIR)/views/mcfe_port.spef,func,SS)
	$(call openroad_stage,mcfe_port,$(PORT_DIR)/views,fast,abstract.tcl,$(PORT_DIR)/final/mcfe_port.odb,$(PORT_SDC) $(FLOW_ROOT)/flow/view_ocv.tcl $(FLOW_ROOT)/flow/view_derate.py,$(PORT_DIR)/views/mcfe_port_fast.lib,func,FF)
	$(call openroad_stage,mcfe_port,$(PORT_DIR)/views,typical,abstract.tcl,$(PORT_DIR)/final/mcfe_port.odb,$(PORT_SDC) $(FLOW_ROOT)/flow/view_ocv.tcl $(FLOW_ROOT)/flow/view_derate.py,$(PORT_DIR)/views/mcfe_port_typical.lib,func,TT)

# TOP
cts-top: place-top
	$(call scan_and_tree,mcfe_top,$(TOP_DIR),$(TOP_SDC),$(PORT_VIEWS) $(FLOW_ROOT)/flow/mcfe_top/clock_plan.tcl $(FLOW_ROOT)/flow/mcfe_top/repeaters.tcl $(FLOW_ROOT)/flow/mcfe_top/scan_restitch.tcl)

route-top: cts-top
	$(call global_and_detail,mcfe_top,$(TOP_DIR),$(TOP_SDC),$(PORT_VIEWS) $(FLOW_ROOT)/flow/mcfe_top/routing.tcl)

# The router's checker over the routed top, whose markers' nets the ECO
# routes again, and over the ECO's result, for the record. Run inside the
# ECO's session after its detailed route, the checker took that session to
# 31 GB, and the machine stopped it.
route-check-top: route-top
	$(call openroad_stage,mcfe_top,$(TOP_DIR)/route,5_4_check,route_check.tcl,$(TOP_DIR)/route/mcfe_top.odb,,$(TOP_DIR)/route/5_4_check.rpt,func,SS)

eco-top: route-check-top
	$(call openroad_stage,mcfe_top,$(TOP_DIR)/eco,5_5_eco,eco.tcl,$(TOP_DIR)/route/mcfe_top.odb,$(TOP_SDC) $(PORT_VIEWS) $(TOP_DIR)/route/5_3_timing_func_SS.spef $(FLOW_ROOT)/flow/eco_hold.tcl $(TOP_DIR)/route/5_4_check.rpt,$(TOP_DIR)/eco/5_5_eco.odb,func,SS)
	$(call openroad_stage,mcfe_top,$(TOP_DIR)/eco,5_5_check,route_check.tcl,$(TOP_DIR)/eco/5_5_eco.odb,,$(TOP_DIR)/eco/5_5_check.rpt,func,SS)
	$(call eco_limits,mcfe_top,$(TOP_DIR),$(TOP_SDC) $(PORT_VIEWS))

final-top: eco-top
	$(call fill_and_stream,mcfe_top,$(TOP_DIR),$(PORT_VIEWS),$(PORT_DIR)/views/mcfe_port.lef -- $(PORT_STREAM),$(PORT_DIR)/views/mcfe_port.lef $(PORT_STREAM),$(TOP_DIR)/eco/5_5_eco.odb)

# A heavy load on one scan-enable leaf of the partition's ECO result must
# fail the limits check.
.PHONY: eco-limits-fails
eco-limits-fails:
	mkdir -p $(FLOW_BUILD)/tests/eco_limits
	! env PROJECT_ROOT=$(FLOW_ROOT) LEVEL=mcfe_port STAGE_DIR=$(FLOW_BUILD)/tests/eco_limits \
	  INPUT_DB=$(PORT_DIR)/eco/5_5_eco.odb OUTPUT_REPORT=$(FLOW_BUILD)/tests/eco_limits/limits.rpt \
	  SIGNOFF_MODE=func CORNER=SS ECO_LIMITS_CASE=$(FLOW_ROOT)/tests/cases/eco_limits_heavy_load.tcl \
	  $(OPENROAD_RUN) $(FLOW_THREADS) $(FLOW_ROOT)/flow/eco_limits.tcl
	grep -q "LIMITS transition: [1-9]" $(FLOW_BUILD)/tests/eco_limits/limits.rpt
