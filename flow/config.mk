# Autunite-IOMMU synthesis

IOMMU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = iommu
export DESIGN_NICKNAME = iommu
export PLATFORM = asap7
export PLATFORM_DIR = $(IOMMU_ROOT)/build/platform/asap7_m7

# Sources
export VERILOG_FILES := $(addprefix $(IOMMU_ROOT)/,$(shell $(IOMMU_ROOT)/flow/rtl_files.py))
export SYNTH_HDL_FRONTEND = slang
ifneq ($(MISS_CONTEXTS),)
export VERILOG_TOP_PARAMS = MISS_CONTEXTS $(MISS_CONTEXTS)
endif

# Constraints
export SDC_FILE ?= $(IOMMU_ROOT)/constraints/iommu_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Libraries and corner
# LVT comes first, so flip-flops, tie cells and buffers are LVT. The clock
# multiplexers and gates are RVT instances in the RTL.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Mapping
# The adder map is left empty so that carry logic is not tied to the slow
# FAx1 and HAxp5 cells, and ABC runs once, after flip-flop mapping, rather
# than also inside synth.
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
