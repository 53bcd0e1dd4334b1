.PHONY: figures-port figures-top figures-fails

FIGURES_TOOLS   := $(FLOW_ROOT)/tools/design_figures
FIGURES_DIR     ?= $(FLOW_ROOT)/build/design_figures
FIGURES_PORT_DB ?= $(FLOW_ROOT)/build/mcfe_port/final/mcfe_port.odb
FIGURES_TOP_DB  ?= $(FLOW_ROOT)/build/mcfe_top/final/mcfe_top.odb
FIGURES_VIEWS   ?= $(FLOW_ROOT)/build/mcfe_port/views

# The corners run at once, with two threads each. Wires other than extracted
# (placement) give figures but never a pass.
FIGURES_CORNERS ?= SS FF
FIGURES_THREADS ?= 2
FIGURES_WIRES   ?= extracted

# design_figures LEVEL DATABASE OUT
define design_figures
	env PROJECT_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) PORT_VIEWS_DIR=$(FIGURES_VIEWS) \
	  FIGURES_CORNERS="$(FIGURES_CORNERS)" FIGURES_THREADS=$(FIGURES_THREADS) FIGURES_WIRES=$(FIGURES_WIRES) \
	  bash $(FIGURES_TOOLS)/design_figures.sh $(1) $(2) $(3)
endef

figures-port:
	$(call design_figures,mcfe_port,$(FIGURES_PORT_DB),$(FIGURES_DIR)/mcfe_port)

figures-top:
	$(call design_figures,mcfe_top,$(FIGURES_TOP_DB),$(FIGURES_DIR)/mcfe_top)

# A copy of the partition with three standard cells in ten swapped to their
# SLVT twin must fail on the SLVT share.
figures-fails:
	mkdir -p $(FIGURES_DIR)/cases
	env GOOD_DB=$(FIGURES_PORT_DB) BAD_DB=$(FIGURES_DIR)/cases/slvt_swap.odb \
	  openroad -no_init -no_splash -threads 1 -exit $(FLOW_ROOT)/tests/cases/design_figures_slvt_swap.tcl
	if $(call design_figures,mcfe_port,$(FIGURES_DIR)/cases/slvt_swap.odb,$(FIGURES_DIR)/cases/slvt_swap); then \
	  echo "design figures passed with SLVT on three cells in ten"; exit 1; fi
	grep -q '^SS: FAIL: SLVT share' $(FIGURES_DIR)/cases/slvt_swap/summary.txt
	@echo "design figures failed on the SLVT share, as they must"
