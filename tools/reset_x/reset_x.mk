.PHONY: reset-x-port reset-x-top reset-x-fails

RESET_X_TOOLS        := $(FLOW_ROOT)/tools/reset_x
RESET_X_DIR          := $(FLOW_ROOT)/build/reset_x
RESET_X_CELLS        := $(RESET_X_DIR)/cells/asap7_cells.v
RESET_X_PORT_NETLIST ?= $(PORT_DIR)/final/mcfe_port.v
RESET_X_TOP_NETLIST  ?= $(TOP_DIR)/final/mcfe_top.v
RESET_X_BAD_SOURCE   ?= $(RESET_X_PORT_NETLIST)
RESET_X_PORT_TIMEOUT ?= 600
RESET_X_TOP_TIMEOUT  ?= 1800
RESET_X_PLUSARGS     ?=

# CELL MODELS
# The models are used only once their own bench has passed on them.
$(RESET_X_CELLS): $(RESET_X_TOOLS)/cell_models.py $(RESET_X_TOOLS)/cells_tb.v
	python3 $(RESET_X_TOOLS)/cell_models.py --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $(@D)/candidate.v
	iverilog -g2012 -s cells_tb -o $(@D)/cells_tb.vvp $(RESET_X_TOOLS)/cells_tb.v $(@D)/candidate.v \
	  $(FLOW_ROOT)/rtl/models/fakeregfile_64x64.sv $(FLOW_ROOT)/rtl/models/fakeregfile_128x64.sv
	vvp -n $(@D)/cells_tb.vvp
	mv $(@D)/candidate.v $@

# FOUR-STATE RESET SIMULATION
reset-x-port: $(RESET_X_CELLS)
	bash $(RESET_X_TOOLS)/reset_x.sh mcfe_port $(RESET_X_DIR)/mcfe_port $(RESET_X_PORT_TIMEOUT) $(RESET_X_CELLS) \
	  $(RESET_X_PORT_NETLIST) -- $(RESET_X_PLUSARGS)

reset-x-top: $(RESET_X_CELLS)
	bash $(RESET_X_TOOLS)/reset_x.sh mcfe_top $(RESET_X_DIR)/mcfe_top $(RESET_X_TOP_TIMEOUT) $(RESET_X_CELLS) \
	  $(RESET_X_TOP_NETLIST) $(RESET_X_PORT_NETLIST) -- $(RESET_X_PLUSARGS)

# A copy of the partition whose port_idle register has lost its reset must
# fail with port_idle unknown, which the original netlist must not show.
reset-x-fails: $(RESET_X_CELLS)
	python3 $(FLOW_ROOT)/tests/cases/reset_x_bad_netlist.py $(RESET_X_BAD_SOURCE) $(RESET_X_CELLS) \
	  $(FLOW_ROOT)/build/tests/reset_x_bad_netlist
