# Filter partition, hardened once and placed four times
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PART_FLOW := $(PROJECT)/flow/steq_part
PLATFORM_ASAP7 := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = steq_part
export DESIGN_NICKNAME = steq_part
export PLATFORM = asap7

# Sources
RTL_DIR ?= $(PROJECT)/rtl
export VERILOG_FILES = $(wildcard $(RTL_DIR)/*.v)
export VERILOG_INCLUDE_DIRS = $(RTL_DIR)
export SDC_FOLDER = $(PROJECT)/flow/sdc
export SDC_FILE = $(SDC_FOLDER)/steq_part_flow.sdc

# Memories
PART_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(PART_MACROS),$(PLATFORM_ASAP7)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(PART_MACROS),$(PLATFORM_ASAP7)/lib/NLDM/$(m).lib)

# Synthesis
# The slow corner maps the logic, and LVT comes first so that flops and clock
# buffers are LVT. SLVT is held to 35% of the cells by the specification.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
# Booth multipliers and carry-save trees for sums of several terms: the
# platform's mapping leaves the lane's and rotators' products eight to ten
# cells deeper, and ABC then relaxes every other path to that depth.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -booth -arith_tree
export SYNTH_HIERARCHICAL = 0
export POST_SYNTH_TCL = $(PROJECT)/flow/scan_flops.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(PART_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(PART_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macros.tcl
export PDN_TCL = $(PART_FLOW)/pdn.tcl
export PLACE_UTILIZATION = 56
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
# Scan chains are stitched by location right after global placement
export PRE_RESIZE_TCL = $(PROJECT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/supplies.tcl
