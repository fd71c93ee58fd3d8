# Bewick-CRE synthesis settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = bewick_cre
export DESIGN_NICKNAME = bewick_cre
export PLATFORM = asap7

# Sources
# Read with slang, because the RTL is SystemVerilog with a package, which goes first.
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_DIR)/cre_pkg.sv \
                       $(filter-out $(RTL_DIR)/cre_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
# Load the functional constraints, which the flow keeps beside the netlist.
export SDC_FILE = $(PROJECT_ROOT)/constraints/bewick_cre_func.sdc

# Corner
# Map at SS, where the block must close, rather than at the platform's fast default.
export CORNER = WC

# Clock for ABC
# Name the core clock outright, because the SDC holds two clocks.
export ABC_CLOCK_PERIOD_IN_PS = 833

# Threshold voltages
# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is allowed up to 28% of cells.
export ASAP7_USE_VT = LVT SLVT

# Mapping
# Leave the adders to ABC, because the FAx1 and HAxp5 cells of the stock map are slow at SS.
export ADDER_MAP_FILE =
# Skip the generic ABC pass, so the one Liberty-aware pass maps the logic for delay.
export SYNTH_ARGS = -noabc
# Keep the stock speed script; the area script is the fallback if the cell count runs high.
export ABC_AREA = 0
# Flatten, because the block is one placed level and is signed off flat.
export SYNTH_HIERARCHICAL = 0

# Macros
# The ten SRAMs use the platform's abstracts and their typical-only Liberty views.
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_NAMES = fakeregfile_64x64 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_LEF_DIR)/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_LIB_DIR)/$(name).lib)
# Allow the register file's empty GDS cell in the merge, as it ships without a layout.
export GDS_ALLOW_EMPTY = fakeram.* fakeregfile.*
