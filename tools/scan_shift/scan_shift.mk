SCAN_SHIFT_DIR      := $(FLOW_ROOT)/build/scan_shift
SCAN_SHIFT          := python3 $(FLOW_ROOT)/tools/scan_shift/scan_shift.py
SCAN_PORT_NETLIST   ?= $(PORT_DIR)/final/mcfe_port.v
SCAN_PORT_TABLE     ?= $(PORT_DIR)/cts/4_1_scan.rpt
SCAN_TOP_NETLIST    ?= $(TOP_DIR)/final/mcfe_top.v
SCAN_TOP_TABLE      ?= $(TOP_DIR)/cts/4_1_scan.rpt

.PHONY: scan-shift-port scan-shift-top scan-shift-fails

# SCAN SHIFT AND CAPTURE, GATE LEVEL
scan-shift-port:
	$(SCAN_SHIFT) --top mcfe_port --netlist $(SCAN_PORT_NETLIST) --table $(SCAN_PORT_TABLE) \
	  --work $(SCAN_SHIFT_DIR)/mcfe_port

scan-shift-top:
	$(SCAN_SHIFT) --top mcfe_top --netlist $(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST) --table $(SCAN_TOP_TABLE) \
	  --partition-table $(SCAN_PORT_TABLE) --work $(SCAN_SHIFT_DIR)/mcfe_top

# A copy of the partition with one chain open, one a flop short, one first
# flop held in shift and one last flop on ring_clk must fail the check on
# exactly those chains.
scan-shift-fails:
	python3 $(FLOW_ROOT)/tests/cases/scan_shift_break_chain.py $(SCAN_PORT_NETLIST) $(SCAN_PORT_TABLE) \
	  $(SCAN_SHIFT_DIR)/break_chain
