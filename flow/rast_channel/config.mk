export PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

export DESIGN_NAME = rast_channel
export PLATFORM = ihp-sg13g2

# sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/rast_channel.json))
export SYNTH_HDL_FRONTEND = slang
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/rast_channel.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 9000

# bank macros
SRAM_NAME = RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
# the kit characterizes the SRAM's fast corner at -55 C, the cells' at -40 C
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
# the standard cells' Liberty at each corner (the PDK's revision 0.1.4)
include $(FLOW_DIR)/common/liberty.mk

# synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1

# floorplan
export PARTITION_UTILIZATION = 52
export PARTITION_ASPECT_RATIO = 1.5
export PARTITION_MARGIN = 7.68 7.56
# The outline was fixed at RTL freeze and stands as a goal on die_area_um2. Sized again from
# the release 1.2 cells it came out 1.44 um wider, and the top 2.88 um wider, over its goal.
export PARTITION_DIE = 2072.64 1391.04
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/rast_channel/outline.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/common/make_tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rast_channel/macros.tcl
export MACRO_PLACE_HALO = 3.78 3.78
export PRE_TAPCELL_TCL = $(FLOW_DIR)/rast_channel/keepouts.tcl
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/common/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/rast_channel/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/spare_cells.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/rast_channel/pins.tcl
export SCAN_MAX_LENGTH = 500

# clock tree, routing and finishing
# Kept in a file of their own, so that a change there reruns the flow from the tree.
include $(FLOW_DIR)/rast_channel/backend.mk
