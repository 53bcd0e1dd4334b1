.PHONY: figures-port figures-top figures-fails figures-fails-top

FIGURES_TOOLS   := $(FLOW_ROOT)/tools/design_figures
FIGURES_DIR     ?= $(FLOW_ROOT)/build/design_figures
FIGURES_PORT_DB ?= $(FLOW_ROOT)/build/mcfe_port/final/mcfe_port.odb
FIGURES_TOP_DB  ?= $(FLOW_ROOT)/build/mcfe_top/final/mcfe_top.odb
FIGURES_VIEWS   ?= $(FLOW_ROOT)/build/mcfe_port/views

# The corners run at once, with two threads each. Wires other than extracted
# (placement) give figures but never a pass. The top adds TT, where its
# partitions' clock pins are judged.
FIGURES_CORNERS     ?= SS FF
FIGURES_TOP_CORNERS ?= $(FIGURES_CORNERS) TT
FIGURES_THREADS     ?= 2
FIGURES_WIRES       ?= extracted

# design_figures LEVEL DATABASE OUT CORNERS
define design_figures
	env PROJECT_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) PORT_VIEWS_DIR=$(FIGURES_VIEWS) \
	  FIGURES_CORNERS="$(4)" FIGURES_THREADS=$(FIGURES_THREADS) FIGURES_WIRES=$(FIGURES_WIRES) \
	  bash $(FIGURES_TOOLS)/design_figures.sh $(1) $(2) $(3)
endef

figures-port:
	$(call design_figures,mcfe_port,$(FIGURES_PORT_DB),$(FIGURES_DIR)/mcfe_port,$(FIGURES_CORNERS))

figures-top:
	$(call design_figures,mcfe_top,$(FIGURES_TOP_DB),$(FIGURES_DIR)/mcfe_top,$(FIGURES_TOP_CORNERS))

# A copy of the partition with three standard cells in ten swapped to their
# SLVT twin must fail on the SLVT share.
figures-fails:
	mkdir -p $(FIGURES_DIR)/cases
	env GOOD_DB=$(FIGURES_PORT_DB) BAD_DB=$(FIGURES_DIR)/cases/slvt_swap.odb \
	  openroad -no_init -no_splash -threads 1 -exit $(FLOW_ROOT)/tests/cases/design_figures_slvt_swap.tcl
	if $(call design_figures,mcfe_port,$(FIGURES_DIR)/cases/slvt_swap.odb,$(FIGURES_DIR)/cases/slvt_swap,$(FIGURES_CORNERS)); then \
	  echo "design figures passed with SLVT on three cells in ten"; exit 1; fi
	grep -q '^SS: FAIL: SLVT share' $(FIGURES_DIR)/cases/slvt_swap/summary.txt
	@echo "design figures failed on the SLVT share, as they must"

# A copy of the top whose partitions' ring_clk pins are driven by INVxp33
# must fail on the partition clock pins at TT, the only corner run.
figures-fails-top:
	mkdir -p $(FIGURES_DIR)/cases
	env GOOD_DB=$(FIGURES_TOP_DB) BAD_DB=$(FIGURES_DIR)/cases/weak_ring_clock.odb \
	  openroad -no_init -no_splash -threads 1 -exit $(FLOW_ROOT)/tests/cases/design_figures_weak_ring_clock.tcl
	if $(call design_figures,mcfe_top,$(FIGURES_DIR)/cases/weak_ring_clock.odb,$(FIGURES_DIR)/cases/weak_ring_clock,TT); then \
	  echo "design figures passed with INVxp33 on the ring_clk pins"; exit 1; fi
	grep -q '^TT: FAIL: .*partition clock pins over 60 ps' $(FIGURES_DIR)/cases/weak_ring_clock/summary.txt
	@echo "design figures failed on the partitions' clock pins, as they must"
