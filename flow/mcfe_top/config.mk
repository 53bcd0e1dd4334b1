export PLATFORM    = asap7
export DESIGN_NAME = mcfe_top

# SOURCES
# The partition RTL is read for its ports only: mcfe_port is a black box here.
export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                             $(sort $(wildcard $(PROJECT_ROOT)/rtl/port/*.sv)) \
                             $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES    = mcfe_port
export SDC_FILE            = $(PROJECT_ROOT)/constraints/mcfe_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# MACROS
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
