.PHONY: flat-timing flat-timing-port flat-timing-fails

FLAT_TIMING_TOOLS := $(FLOW_ROOT)/tools/flat_timing
FLAT_TIMING_DIR   ?= $(FLOW_ROOT)/build/flat_timing
FLAT_SIGNOFF_DIR  ?= $(FLOW_ROOT)/build/signoff

# INPUTS
# The word CORNER in a parasitics path stands for the session's corner (SS or
# FF). A path without it serves both corners. An empty FLAT_TOP_SPEF reads no
# parasitics for the top, whose nets then count as unannotated.
FLAT_PORT_NETLIST ?= $(FLAT_SIGNOFF_DIR)/mcfe_port/layout/final.v
FLAT_PORT_SPEF    ?= $(FLAT_SIGNOFF_DIR)/mcfe_port/parasitics/CORNER.spef
FLAT_TOP_NETLIST  ?= $(FLAT_SIGNOFF_DIR)/mcfe_top/layout/final.v
FLAT_TOP_SPEF     ?= $(FLAT_SIGNOFF_DIR)/mcfe_top/parasitics/CORNER.spef
FLAT_MACRO_LIBS   ?= $(FLOW_ROOT)/build/lib

# SESSIONS
# A session of the whole top holds about 12 GB, so one runs at a time.
FLAT_MODES   ?= func shift mbist
FLAT_CORNERS ?= SS FF
FLAT_JOBS    ?= 1
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 3600

# flat_timing DESIGN OUT SDC MODES CORNERS PORT_SPEF
define flat_timing
	env PROJECT_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLAT_DESIGN=$(1) FLAT_OUT=$(2) FLAT_SDC=$(3) \
	  FLAT_MODES="$(4)" FLAT_CORNERS="$(5)" FLAT_JOBS=$(FLAT_JOBS) FLAT_THREADS=$(FLAT_THREADS) \
	  FLAT_TIMEOUT=$(FLAT_TIMEOUT) FLAT_MACRO_LIB_DIR=$(FLAT_MACRO_LIBS) \
	  FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) FLAT_PORT_SPEF=$(6) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  bash $(FLAT_TIMING_TOOLS)/flat_timing.sh
endef

flat-timing: lib
	$(call flat_timing,mcfe_top,$(FLAT_TIMING_DIR)/mcfe_top,$(FLOW_ROOT)/constraints/mcfe_top.sdc,$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_PORT_SPEF))

flat-timing-port: lib
	$(call flat_timing,mcfe_port,$(FLAT_TIMING_DIR)/mcfe_port,$(FLOW_ROOT)/constraints/mcfe_port.sdc,$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_PORT_SPEF))

# The partition alone must fail twice: with clk cut to 400 ps, on setup, and
# with its parasitics missing, on that file.
flat-timing-fails: lib
	if $(call flat_timing,mcfe_port,$(FLAT_TIMING_DIR)/cases/short_clock,$(FLOW_ROOT)/tests/cases/flat_timing_short_clock.sdc,func,SS,$(FLAT_PORT_SPEF)); then \
	  echo "flat timing passed with a 400 ps clock"; exit 1; fi
	grep -q '^SUMMARY mcfe_port func SS .*FAIL(setup' $(FLAT_TIMING_DIR)/cases/short_clock/func_SS.log
	if $(call flat_timing,mcfe_port,$(FLAT_TIMING_DIR)/cases/missing_spef,$(FLOW_ROOT)/constraints/mcfe_port.sdc,func,SS,$(FLAT_TIMING_DIR)/cases/missing_spef/none.spef); then \
	  echo "flat timing passed without parasitics"; exit 1; fi
	grep -q "^Error: missing input file '.*none.spef'" $(FLAT_TIMING_DIR)/cases/missing_spef/func_SS.log
	@echo "flat timing failed on both bad inputs, as it must"
