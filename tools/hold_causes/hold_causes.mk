.PHONY: hold-causes hold-causes-fails

HOLD_CAUSES_TOOLS := $(FLOW_ROOT)/tools/hold_causes
HOLD_CAUSES_LEVEL ?= mcfe_top
HOLD_CAUSES_BUILD ?= $(if $(filter mcfe_port,$(HOLD_CAUSES_LEVEL)),$(PORT_DIR),$(TOP_DIR))
HOLD_CAUSES_DIR   ?= $(FLOW_ROOT)/build/hold_causes

# hold_causes DATABASE EARLIER_DATABASE REPORT
# The databases are read without timing views, so a session of the top takes
# well under 1 GB.
define hold_causes
	mkdir -p $(dir $(3)) && env HOLD_DB=$(1) HOLD_BEFORE=$(2) HOLD_REPORT=$(3) \
	  openroad -exit -no_init -no_splash -threads 1 $(HOLD_CAUSES_TOOLS)/hold_causes.tcl
endef

# HOLD BUFFERS OF EACH REPAIR STAGE
# Each stage's buffers are those its input database lacks.
hold-causes:
	$(call hold_causes,$(HOLD_CAUSES_BUILD)/cts/$(HOLD_CAUSES_LEVEL).odb,$(HOLD_CAUSES_BUILD)/cts/4_1_scan.odb,$(HOLD_CAUSES_DIR)/$(HOLD_CAUSES_LEVEL)/tree.txt)
	$(call hold_causes,$(HOLD_CAUSES_BUILD)/route/5_1_global_route.odb,$(HOLD_CAUSES_BUILD)/cts/$(HOLD_CAUSES_LEVEL).odb,$(HOLD_CAUSES_DIR)/$(HOLD_CAUSES_LEVEL)/global_route.txt)
	$(call hold_causes,$(HOLD_CAUSES_BUILD)/eco/5_5_eco.odb,$(HOLD_CAUSES_BUILD)/route/$(HOLD_CAUSES_LEVEL).odb,$(HOLD_CAUSES_DIR)/$(HOLD_CAUSES_LEVEL)/eco.txt)

# A copy of the tree's database with one hold buffer's output left open must
# fail, as must a database that is not there.
hold-causes-fails:
	mkdir -p $(HOLD_CAUSES_DIR)/cases
	env GOOD_DB=$(HOLD_CAUSES_BUILD)/cts/$(HOLD_CAUSES_LEVEL).odb BAD_DB=$(HOLD_CAUSES_DIR)/cases/open_buffer.odb \
	  openroad -exit -no_init -no_splash -threads 1 $(FLOW_ROOT)/tests/cases/hold_causes_open_buffer.tcl
	if $(call hold_causes,$(HOLD_CAUSES_DIR)/cases/open_buffer.odb,$(HOLD_CAUSES_BUILD)/cts/4_1_scan.odb,$(HOLD_CAUSES_DIR)/cases/open_buffer.txt) \
	  > $(HOLD_CAUSES_DIR)/cases/open_buffer.log 2>&1; then \
	  echo "hold causes passed with a hold buffer driving nothing"; exit 1; fi
	grep -q '^Error: .* hold buffers in .*open_buffer.odb reach an endpoint of no known cause' $(HOLD_CAUSES_DIR)/cases/open_buffer.log
	if $(call hold_causes,$(HOLD_CAUSES_DIR)/cases/none.odb,,$(HOLD_CAUSES_DIR)/cases/none.txt) \
	  > $(HOLD_CAUSES_DIR)/cases/none.log 2>&1; then \
	  echo "hold causes passed without a database"; exit 1; fi
	grep -q "^Error: .*missing database '.*none.odb'" $(HOLD_CAUSES_DIR)/cases/none.log
	@echo "hold causes failed on both bad inputs, as they must"
