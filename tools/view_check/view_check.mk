.PHONY: view-check view-check-fails

VIEW_CHECK_TOOLS     := $(FLOW_ROOT)/tools/view_check
VIEW_CHECK_DIR       ?= $(FLOW_ROOT)/build/view_check
VIEW_CHECK_VIEWS     ?= $(PORT_DIR)/views
VIEW_CHECK_DB        ?= $(PORT_DIR)/final/mcfe_port.odb
VIEW_CHECK_SPEF      ?= $(PORT_DIR)/views/mcfe_port.spef
VIEW_CHECK_CORNERS   ?= SS FF
VIEW_CHECK_TOLERANCE ?= 2.0
VIEW_CHECK_THREADS   ?= 4

# view_check VIEWS WORK
define view_check
	python3 $(VIEW_CHECK_TOOLS)/view_check.py --views $(1) --work $(2) --database $(VIEW_CHECK_DB) \
	  --spef $(VIEW_CHECK_SPEF) --top-sdc $(TOP_SDC) --corners $(VIEW_CHECK_CORNERS) \
	  --tolerance $(VIEW_CHECK_TOLERANCE) --threads $(VIEW_CHECK_THREADS)
endef

# PARTITION VIEWS AGAINST THE PARTITION
# Each corner's view, read as the top reads it and with the top's derates,
# against the partition's own derated timing: setup and late output arcs at
# SS, hold and early output arcs at FF.
view-check:
	$(call view_check,$(VIEW_CHECK_VIEWS),$(VIEW_CHECK_DIR)/views)

# Views written straight by write_timing_model must fail, on the setup of
# axi_rready at SS and on hold at FF.
view-check-fails:
	mkdir -p $(VIEW_CHECK_DIR)/cases/raw_views
	for corner in $(VIEW_CHECK_CORNERS); do \
	  env PROJECT_ROOT=$(FLOW_ROOT) LEVEL=mcfe_port INPUT_DB=$(VIEW_CHECK_DB) SIGNOFF_MODE=func CORNER=$$corner \
	    CASE_SPEF=$(VIEW_CHECK_SPEF) CASE_OUT=$(VIEW_CHECK_DIR)/cases/raw_views \
	    openroad -exit -no_init -threads $(VIEW_CHECK_THREADS) $(FLOW_ROOT)/tests/cases/view_check_raw_views.tcl \
	    > $(VIEW_CHECK_DIR)/cases/raw_views_$$corner.log 2>&1 || exit 1; \
	done
	if $(call view_check,$(VIEW_CHECK_DIR)/cases/raw_views,$(VIEW_CHECK_DIR)/cases/raw_check); then \
	  echo "view check passed on the raw views"; exit 1; fi
	grep -q '^SS: FAIL: setup axi_rready fall clk: ' $(VIEW_CHECK_DIR)/cases/raw_check/summary.txt
	grep -q '^FF: FAIL: hold ' $(VIEW_CHECK_DIR)/cases/raw_check/summary.txt
	@echo "view check failed on the raw views, as it must"
