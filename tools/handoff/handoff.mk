.PHONY: handoff handoff-views handoff-check handoff-check-fails

HANDOFF_TOOLS   := $(FLOW_ROOT)/tools/handoff
HANDOFF_DIR     ?= $(FLOW_BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_PORT    := $(HANDOFF_DIR)/mcfe_port
HANDOFF_TOP     := $(HANDOFF_DIR)/mcfe_top
HANDOFF_THREADS ?= 4
HANDOFF_RUN     := openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_BUDGETS := /opt/signoff/sdc.tcl
TOP_ABSTRACT    := $(HANDOFF_WORK)/mcfe_top/abstract

# TOP ABSTRACT
# The top's Liberty and SPEF come from the flow's own abstract script, one
# corner a session, with the partition's views loaded as for the top.
# handoff_abstract CORNER ROLE OUTPUTS
define handoff_abstract
	$(FLOW_STAGE) $(TOP_ABSTRACT)/$(2).sha256 \
	  -i $(FLOW_ROOT)/flow/abstract.tcl $(FLOW_ROOT)/flow/view_ocv.tcl $(FLOW_ROOT)/flow/view_derate.py $(FLOW_ROOT)/flow/open.tcl $(TOP_DIR)/final/mcfe_top.odb \
	     $(TOP_SDC) $(HANDOFF_BUDGETS) $(PORT_VIEWS) \
	  -k "$(FLOW_TOOLS)" "threads $(HANDOFF_THREADS)" \
	  -o $(3) \
	  -- env PROJECT_ROOT=$(FLOW_ROOT) LEVEL=mcfe_top STAGE_DIR=$(TOP_ABSTRACT) PORT_VIEWS_DIR=$(PORT_DIR)/views \
	     INPUT_DB=$(TOP_DIR)/final/mcfe_top.odb SIGNOFF_MODE=func CORNER=$(1) \
	     $(HANDOFF_RUN) $(FLOW_ROOT)/flow/abstract.tcl
endef

# SDC
# Our SDC of each mode, read against the hand-off's own netlist and SPEF and
# written out flat, with the port budgets as numbers.
# handoff_sdc LEVEL MODE EXTRA_INPUTS
define handoff_sdc
	$(FLOW_STAGE) $(HANDOFF_WORK)/$(1)/sdc_$(2).sha256 \
	  -i $(HANDOFF_TOOLS)/write_sdc.tcl $(FLOW_ROOT)/flow/open.tcl $(FLOW_ROOT)/constraints/$(1).sdc \
	     $(HANDOFF_BUDGETS) $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).spef $(3) \
	  -k "$(FLOW_TOOLS)" "threads $(HANDOFF_THREADS)" \
	  -o $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
	  -- env PROJECT_ROOT=$(FLOW_ROOT) LEVEL=$(1) PORT_VIEWS_DIR=$(HANDOFF_PORT) INPUT_DB=$(HANDOFF_DIR)/$(1)/$(1).v \
	     HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
	     SIGNOFF_MODE=$(2) CORNER=SS \
	     $(HANDOFF_RUN) $(HANDOFF_TOOLS)/write_sdc.tcl
endef

# MANIFEST ROWS
# file in the hand-off, its source, the stamp of the stage that wrote the source
HANDOFF_ROWS := \
  mcfe_port/mcfe_port.gds $(PORT_DIR)/final/mcfe_port.gds $(PORT_DIR)/final/stream.sha256 \
  mcfe_port/mcfe_port.lef $(PORT_DIR)/views/mcfe_port.lef $(PORT_DIR)/views/slow.sha256 \
  mcfe_port/mcfe_port_slow.lib $(PORT_DIR)/views/mcfe_port_slow.lib $(PORT_DIR)/views/slow.sha256 \
  mcfe_port/mcfe_port_typical.lib $(PORT_DIR)/views/mcfe_port_typical.lib $(PORT_DIR)/views/typical.sha256 \
  mcfe_port/mcfe_port_fast.lib $(PORT_DIR)/views/mcfe_port_fast.lib $(PORT_DIR)/views/fast.sha256 \
  mcfe_port/mcfe_port.v $(PORT_DIR)/final/mcfe_port.v $(PORT_DIR)/final/mcfe_port.sha256 \
  mcfe_port/mcfe_port.spef $(PORT_DIR)/views/mcfe_port.spef $(PORT_DIR)/views/slow.sha256 \
  $(foreach mode,$(TIMING_MODES),mcfe_port/mcfe_port_$(mode).sdc $(PORT_SDC) $(HANDOFF_WORK)/mcfe_port/sdc_$(mode).sha256) \
  mcfe_top/mcfe_top.gds $(TOP_DIR)/final/mcfe_top.gds $(TOP_DIR)/final/stream.sha256 \
  mcfe_top/mcfe_top.lef $(TOP_ABSTRACT)/mcfe_top.lef $(HANDOFF_WORK)/mcfe_top/lef.sha256 \
  mcfe_top/mcfe_top_slow.lib $(TOP_ABSTRACT)/mcfe_top_slow.lib $(TOP_ABSTRACT)/slow.sha256 \
  mcfe_top/mcfe_top_typical.lib $(TOP_ABSTRACT)/mcfe_top_typical.lib $(TOP_ABSTRACT)/typical.sha256 \
  mcfe_top/mcfe_top_fast.lib $(TOP_ABSTRACT)/mcfe_top_fast.lib $(TOP_ABSTRACT)/fast.sha256 \
  mcfe_top/mcfe_top.v $(TOP_DIR)/final/mcfe_top.v $(TOP_DIR)/final/mcfe_top.sha256 \
  mcfe_top/mcfe_top.spef $(TOP_ABSTRACT)/mcfe_top.spef $(TOP_ABSTRACT)/slow.sha256 \
  $(foreach mode,$(TIMING_MODES),mcfe_top/mcfe_top_$(mode).sdc $(TOP_SDC) $(HANDOFF_WORK)/mcfe_top/sdc_$(mode).sha256)

# HAND-OFF VIEWS
# The extractions of the three corners must agree but for their date, so
# each level hands off one SPEF.
# handoff_views NOTE
define handoff_views
	mkdir -p $(HANDOFF_PORT) $(HANDOFF_TOP) $(HANDOFF_WORK)
	diff -q -I '^\*DATE ' $(PORT_DIR)/views/mcfe_port.spef $(PORT_DIR)/views/mcfe_port_typical.spef
	diff -q -I '^\*DATE ' $(PORT_DIR)/views/mcfe_port.spef $(PORT_DIR)/views/mcfe_port_fast.spef
	cp $(PORT_STREAM) $(PORT_DIR)/final/mcfe_port.v $(PORT_VIEWS) $(PORT_DIR)/views/mcfe_port.spef $(HANDOFF_PORT)/
	$(foreach mode,$(TIMING_MODES),$(call handoff_sdc,mcfe_port,$(mode),)$(newline))
	$(call handoff_abstract,SS,slow,$(TOP_ABSTRACT)/mcfe_top.lef $(TOP_ABSTRACT)/mcfe_top_slow.lib $(TOP_ABSTRACT)/mcfe_top.spef)
	$(call handoff_abstract,TT,typical,$(TOP_ABSTRACT)/mcfe_top_typical.lib $(TOP_ABSTRACT)/mcfe_top_typical.spef)
	$(call handoff_abstract,FF,fast,$(TOP_ABSTRACT)/mcfe_top_fast.lib $(TOP_ABSTRACT)/mcfe_top_fast.spef)
	diff -q -I '^\*DATE ' $(TOP_ABSTRACT)/mcfe_top.spef $(TOP_ABSTRACT)/mcfe_top_typical.spef
	diff -q -I '^\*DATE ' $(TOP_ABSTRACT)/mcfe_top.spef $(TOP_ABSTRACT)/mcfe_top_fast.spef
	$(FLOW_STAGE) $(HANDOFF_WORK)/mcfe_top/lef.sha256 \
	  -i $(HANDOFF_TOOLS)/top_lef.tcl $(TOP_DIR)/final/mcfe_top.odb $(TOP_ABSTRACT)/mcfe_top.lef \
	  -k "$(FLOW_TOOLS)" \
	  -o $(HANDOFF_TOP)/mcfe_top.lef \
	  -- env INPUT_DB=$(TOP_DIR)/final/mcfe_top.odb ABSTRACT_LEF=$(TOP_ABSTRACT)/mcfe_top.lef \
	     HANDOFF_LEF=$(HANDOFF_TOP)/mcfe_top.lef $(HANDOFF_RUN) $(HANDOFF_TOOLS)/top_lef.tcl
	cp $(TOP_STREAM) $(TOP_DIR)/final/mcfe_top.v $(TOP_ABSTRACT)/mcfe_top.spef \
	  $(addprefix $(TOP_ABSTRACT)/mcfe_top_,slow.lib typical.lib fast.lib) $(HANDOFF_TOP)/
	$(foreach mode,$(TIMING_MODES),$(call handoff_sdc,mcfe_top,$(mode),$(addprefix $(HANDOFF_PORT)/mcfe_port,.lef _slow.lib))$(newline))
	python3 $(HANDOFF_TOOLS)/manifest.py write $(HANDOFF_DIR)/manifest.txt $(HANDOFF_ROWS) --root $(FLOW_ROOT) \
	  --note "$(1)" \
	  --note "The GDS is the final stream with filler cells. The register files have no layout in the kit, so their cells are empty." \
	  --note "The partition's LEF is its view LEF. The top's is its abstract with the M8 straps added to the M9 supply pins and no obstruction above M7." \
	  --note "The Liberty views come from flow/abstract.tcl, one corner a session. The register files have typical views only." \
	  --note "Each level has one SPEF, since the kit has one set of extraction rules and the three corners extract alike." \
	  --note "Each SDC is write_sdc of constraints/LEVEL.sdc with SIGNOFF_MODE set, on the hand-off's netlist and SPEF at SS."
	@cat $(HANDOFF_DIR)/manifest.txt
endef

# Nothing here runs in CI, as the top's sessions take minutes each and read
# the final layouts. handoff-views takes the layouts as they are in build/,
# without asking the flow whether they are up to date.
handoff: final-port views-port final-top
	$(call handoff_views,Written by make handoff with every flow stage up to date.)

handoff-views:
	$(call handoff_views,Written by make handoff-views. The flow stages were not checked against this commit.)

# READ-BACK
handoff-check:
	bash $(HANDOFF_TOOLS)/readback.sh $(HANDOFF_DIR) $(HANDOFF_WORK)/readback mcfe_port mcfe_top

# A copy of the partition's views with the slow Liberty cut in half and a
# GDS whose outline is 1 um narrower must fail on exactly those two.
HANDOFF_BAD := $(FLOW_BUILD)/tests/handoff_bad_views

handoff-check-fails:
	$(PYTHON_EXE) $(FLOW_ROOT)/tests/cases/handoff_bad_views.py $(HANDOFF_PORT) $(HANDOFF_BAD)
	if bash $(HANDOFF_TOOLS)/readback.sh $(HANDOFF_BAD) $(HANDOFF_BAD)/readback mcfe_port > $(HANDOFF_BAD)/readback.txt; then \
	  cat $(HANDOFF_BAD)/readback.txt; echo "read-back passed a truncated Liberty and a narrow GDS"; exit 1; fi
	cat $(HANDOFF_BAD)/readback.txt
	grep -q '^FAIL: mcfe_port_slow.lib: ' $(HANDOFF_BAD)/readback.txt
	grep -q '^FAIL: mcfe_port.gds: outline layer 235/0 .* differs from the LEF' $(HANDOFF_BAD)/readback.txt
	grep -q '^handoff check: FAIL (2)$$' $(HANDOFF_BAD)/readback.txt
	@echo "read-back failed on the truncated Liberty and the narrow GDS, as it must"
