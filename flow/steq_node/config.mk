# Node top, the always-on domain
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
NODE_FLOW := $(PROJECT)/flow/steq_node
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

# Memories and the partition
# The error store has two 256x64; the partition's sources, which synthesis
# reads too, name the other two kinds. The partition's views come from its
# placed database (make part-views).
NODE_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
PART_VIEWS ?= $(PROJECT)/build/node/views
export ADDITIONAL_LEFS = $(foreach m,$(NODE_MACROS),$(PLATFORM_ASAP7)/lef/$(m).lef) \
  $(PART_VIEWS)/steq_part.lef
export ADDITIONAL_LIBS = $(foreach m,$(NODE_MACROS),$(PLATFORM_ASAP7)/lib/NLDM/$(m).lib)

# Synthesis
# The partitions are hardened apart and stay black boxes here. Their Liberty
# view joins every later stage, so that a new view needs no new netlist.
export SYNTH_BLACKBOXES = steq_part
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export POST_SYNTH_TCL = $(PROJECT)/flow/scan_flops.tcl
ifeq ($(filter do-yosys%,$(MAKECMDGOALS)),)
export ADDITIONAL_LIBS += $(PART_VIEWS)/steq_part.lib
endif

# Floorplan
export PRE_FLOORPLAN_TCL = $(NODE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(NODE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(NODE_FLOW)/macros.tcl
export PDN_TCL = $(NODE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(NODE_FLOW)/supplies_join.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/supplies.tcl
