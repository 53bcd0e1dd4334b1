export PLATFORM    = asap7
export DESIGN_NAME = mcfe_port

# SOURCES
export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                             $(sort $(wildcard $(PROJECT_ROOT)/rtl/port/*.sv))
export VERILOG_TOP_PARAMS  = CQ_DEPTH $(CQ_DEPTH)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/mcfe_port.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# MACROS
# The fakeregfiles are black boxes with the kit's views; their Liberty is typical only.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
export CORNER                  = WC
# LVT first gives the flops and clock buffers; SLVT waits for timing repair
# after the tree, where a path needs it.
export ASAP7_USE_VT            = LVT RVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export SYNTH_REPEATABLE_BUILD  = 1
