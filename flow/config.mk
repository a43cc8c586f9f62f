# ORFS synthesis of daly_dmc on the SLVT-free ASAP7 kit

PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = daly_dmc
export PLATFORM = asap7

# design
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# macros, taken from the restricted kit
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# library
# LVT comes first so that flops and clock buffers are LVT. RVT stays
# available for leakage recovery off the critical paths.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# synthesis
# The stock adder map (FAx1, HAxp5) gives slow carry chains at SS, so
# adders are left to ABC, and the generic ABC pass inside synth is skipped.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_MEMORY_MAX_BITS = 8192
export SKIP_REPORT_METRICS = 1
