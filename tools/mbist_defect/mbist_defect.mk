.PHONY: mbist-defect mbist-defect-fails

MBIST_DEFECT_TOOLS := $(FLOW_ROOT)/tools/mbist_defect
MBIST_DEFECT_DIR   ?= $(FLOW_ROOT)/build/mbist_defect

# MBIST WITH DEFECTIVE MACROS
# The march at the ports of mcfe_top, once for each stuck-at cell of
# tools/mbist_defect/runs.txt, must report the fail and that macro's flag.
mbist-defect:
	bash $(MBIST_DEFECT_TOOLS)/mbist_defect.sh $(MBIST_DEFECT_DIR)/rtl

# With the collar's compare of its buffer macros taken out, the runs on those
# five macros must fail.
mbist-defect-fails:
	bash $(MBIST_DEFECT_TOOLS)/mbist_defect.sh --bad $(FLOW_ROOT)/tests/cases/mbist_collar_no_compare.py \
	  $(MBIST_DEFECT_DIR)/collar_no_compare
