# ----------------------------------------------------------------------------
# config.mk
# ORFS synthesis settings for pewaukee_rtwt
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME       = pewaukee_rtwt
export DESIGN_NICKNAME   = pewaukee_rtwt
export PLATFORM          = asap7

RTL_FILE_LIST           ?= $(PROJECT_ROOT)/rtl/files.f
RTL_FILE_ROOT           ?= $(PROJECT_ROOT)
export VERILOG_FILES     = $(addprefix $(RTL_FILE_ROOT)/,$(shell sed -e 's://.*::' -e 's:#.*::' -e '/^[+-]/d' $(RTL_FILE_LIST)))
export SYNTH_HDL_FRONTEND = slang

# The flow SDC only gives ABC its period here. The back-end stages read
# their SDC themselves.
export SDC_FILE              = $(PROJECT_ROOT)/flow/sdc/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT. SLVT is offered for
# critical paths and is counted against its 35% share after placement.
export ASAP7_USE_VT      = LVT RVT SLVT
export CORNER            = WC

FAKERAM_DIR              = $(FLOW_HOME)/platforms/asap7
SRAM_MACROS              = fakeram7_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS   = $(foreach m,$(SRAM_MACROS),$(FAKERAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS   = $(foreach m,$(SRAM_MACROS),$(FAKERAM_DIR)/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock FAx1/HAxp5 adder map and ABC's own pass inside synth leave the
# 800 MHz adders about 160 ps short. ORFS still runs its mapping ABC pass.
export ADDER_MAP_FILE   :=
export SYNTH_ARGS        = -noabc
export SYNTH_MEMORY_MAX_BITS = 65536

export NUM_CORES         = 8
