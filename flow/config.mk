# ------------------------------------------------------------------------------
# config.mk     ORFS synthesis settings for timc
# ------------------------------------------------------------------------------

TIMC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ==============================================================================
# Design
# ==============================================================================

export PLATFORM               = asap7
export DESIGN_NAME            = timc
export DESIGN_NICKNAME        = timc

export VERILOG_FILES         ?= $(sort $(wildcard $(TIMC_ROOT)/rtl/*.sv))
export SDC_FILE               = $(TIMC_ROOT)/constraints/timc_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# ==============================================================================
# SRAMs
# ==============================================================================

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ==============================================================================
# Synthesis
# ==============================================================================

# Synthesis maps at the slow corner, where setup is judged.
export CORNER                 = WC

# LVT comes first, so flops and clock buffers are LVT. SLVT is left to the
# speed-critical gates that ABC picks.
export ASAP7_USE_VT           = LVT SLVT

# The stock full and half adder cells are slow on the multiplier trees, so
# Yosys builds adders from plain gates and ABC maps them for delay.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
