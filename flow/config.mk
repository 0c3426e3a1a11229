# Toulonet-PUD synthesis settings

export DESIGN_NAME = toulonet_pud
export DESIGN_NICKNAME = toulonet_pud
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl

# macros, read as black boxes from the kit's views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*

# mapping
# Map at the slow corner, because ABC sizes for the corner that it reads.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# The mapper aims at the core clock, in ps like the ASAP7 constraints.
export ABC_CLOCK_PERIOD_IN_PS ?= $(shell jq '.clocks[] | select(.port == "clk_core") | .period_ns * 1000' $(PROJECT_DIR)/design.json)
