# Korat-SHR synthesis settings

export DESIGN_NAME     = korat_shr
export DESIGN_NICKNAME = korat_shr
export PLATFORM        = asap7

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE       = $(PROJECT_DIR)/flow/korat_shr_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Slow corner, as the block is closed at SS
export CORNER = WC

# Map arithmetic without the stock full-adder cells and without the generic ABC pass,
# because the stock adder map leaves one-stage 8 x 8 products short of the period on this kit
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# LVT first gives the flops and clock buffers, and keeps SLVT under 25% of instances
export ASAP7_USE_VT = LVT RVT SLVT

# SRAM macros
MACROS = fakeram7_2048x39 fakeram7_256x34 fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
