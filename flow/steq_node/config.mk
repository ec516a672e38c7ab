# Node top, the always-on domain
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PLATFORM_ASAP7 := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = steq_node
export DESIGN_NICKNAME = steq_node
export PLATFORM = asap7

# Sources
RTL_DIR ?= $(PROJECT)/rtl
export VERILOG_FILES = $(wildcard $(RTL_DIR)/*.v)
export VERILOG_INCLUDE_DIRS = $(RTL_DIR)
export SDC_FOLDER = $(PROJECT)/flow/sdc
export SDC_FILE = $(SDC_FOLDER)/steq_node_flow.sdc

# Memories
# The error store has two 256x64; the partition's sources, which synthesis
# reads too, name the other two kinds.
NODE_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(NODE_MACROS),$(PLATFORM_ASAP7)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(NODE_MACROS),$(PLATFORM_ASAP7)/lib/NLDM/$(m).lib)

# Synthesis
# The partitions are hardened apart and stay black boxes here.
export SYNTH_BLACKBOXES = steq_part
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export POST_SYNTH_TCL = $(PROJECT)/flow/scan_flops.tcl
