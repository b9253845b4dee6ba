# Chip synthesis in OpenROAD-flow-scripts, for das_demod or das_demod_f3

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export LEVEL ?= das_demod
export DESIGN_NAME = $(LEVEL)
export DESIGN_NICKNAME = $(LEVEL)
export PLATFORM = ihp-sg13g2

# The three-frequency level is the same RTL with its own top and build folder
ifeq ($(LEVEL),das_demod)
  export WORK_HOME = $(PROJECT_DIR)/build/flow
else ifeq ($(LEVEL),das_demod_f3)
  export WORK_HOME = $(PROJECT_DIR)/build/das_demod_f3/flow
  export VERILOG_DEFINES += -DDAS_DEMOD_F3
else
  $(error LEVEL must be das_demod or das_demod_f3, not $(LEVEL))
endif
export FLOW_VARIANT ?= base
export NUM_CORES ?= 8

# RTL
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))

# Functional constraints, through a file that finds them from any folder
export SDC_FILE = $(PROJECT_DIR)/flow/synth.sdc
export ABC_CLOCK_PERIOD_IN_PS ?= 10000

# Pad ring views come with FOOTPRINT_TCL in the platform's config
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pad_ring.tcl

# SRAM views, every corner
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# Map against the slow corner, where setup closes
ifeq ($(SYNTH_CORNER),slow)
  export LIB_FILES = $(SLOW_LIB_FILES)
endif

# Keep pad cells out of mapping, or ABC takes input pads for buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# Area script: the speed script gave slower logic on this kit
export ABC_AREA ?= 1
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1

# Per-unit counting run keeps every module
ifeq ($(FLOW_VARIANT),units)
  export SYNTH_HIERARCHICAL = 1
endif
