PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_ROOT)/build/cavity_feedforward

export DESIGN_NAME = cavity_feedforward
export DESIGN_NICKNAME = cavity_feedforward
export PLATFORM = sky130hd
export NUM_CORES ?= 8

# SOURCES
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(abspath $(PROJECT_ROOT)/$(file)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# MACROS
# The SRAM views are run-time copies: the Liberty without its 0.04 ns pin limit, the LEF with antenna gate areas.
export ADDITIONAL_LEFS = $(BUILD_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(BUILD_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# SYNTHESIS
export DONT_USE_CELLS = $(shell grep -v '^\#' $(PROJECT_ROOT)/flow/dont_use.txt)
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
# The multipliers' carry-save trees alone map to full adders, before flattening; see the script.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_multiplier_adders.tcl
export MULTIPLIER_ADDER_MAP_FILE = $(PLATFORM_DIR)/cells_adders_hd.v
