export PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

export DESIGN_NAME = aflao_rast
export PLATFORM = ihp-sg13g2

# sources and constraints
export VERILOG_FILES = $(shell python3 $(FLOW_DIR)/aflao_rast/sources.py $(PROJECT_ROOT))
export SYNTH_HDL_FRONTEND = slang
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/aflao_rast.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 9000

# partition abstract, one Liberty view per corner
# flow/flow.mk passes the folder of the views it wrote; the ECO variant is the hand-off.
PARTITION_DIR ?= $(PROJECT_ROOT)/build/rast_channel/results/ihp-sg13g2/rast_channel/eco
export ADDITIONAL_LEFS = $(PARTITION_DIR)/rast_channel.lef
export ADDITIONAL_SLOW_LIBS = $(PARTITION_DIR)/rast_channel_slow.lib
export ADDITIONAL_TYP_LIBS = $(PARTITION_DIR)/rast_channel_typ.lib
export ADDITIONAL_FAST_LIBS = $(PARTITION_DIR)/rast_channel_fast.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(PARTITION_DIR)/6_final.gds
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
# the standard cells' Liberty at each corner (the PDK's revision 0.1.4)
include $(FLOW_DIR)/common/liberty.mk

# synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1

# floorplan
export TOP_SPINE = 275
export TOP_CHANNEL = 45.36
export TOP_MARGINS = 40 40 50 50
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/aflao_rast/outline.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/common/make_tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/aflao_rast/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PRE_TAPCELL_TCL = $(FLOW_DIR)/aflao_rast/keepouts.tcl
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/common/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/aflao_rast/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/spare_cells.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/aflao_rast/pins.tcl
export IO_PLACER_H = Metal3 Metal5
export SCAN_MAX_LENGTH = 500

# clock tree, routing and finishing
# Kept in a file of their own, so that a change there reruns the flow from the tree.
include $(FLOW_DIR)/aflao_rast/backend.mk
