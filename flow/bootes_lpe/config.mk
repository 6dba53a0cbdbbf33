export DESIGN_NAME = bootes_lpe
export DESIGN_NICKNAME = bootes_lpe
export PLATFORM = asap7
export PROJECT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# placed partitions, as hard macros with their slow-corner timing; a session of one
# other corner (CORNER=BC or TC) reads their views of that corner
PARTITION_VIEWS ?= $(PROJECT_FLOW)/../build/views
PARTITION_CORNER = $(if $(filter BC,$(CORNER)),fast,$(if $(filter TC,$(CORNER)),typical,slow))
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/lpe_lane.lef $(PARTITION_VIEWS)/lpe_editor.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/lpe_lane_$(PARTITION_CORNER).lib $(PARTITION_VIEWS)/lpe_editor_$(PARTITION_CORNER).lib

# floorplan: 9182 sites by 914 rows
# The row sum (west band 16, two lanes of 192.78, two channels of 10, the editor's
# 69.768 and the east band 6) is 497.33 um, and twice the stack height (two lanes of
# 104.22, a 24 um spine and two 3.78 um margins) 480 um, so the row sets the width.
export DIE_AREA = 0 0 498 249
export CORE_AREA = 1.08 1.08 496.908 247.86
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/bootes_lpe/floorplan.tcl
export KEEPOUT = 463 0 498 35
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(PROJECT_FLOW)/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_FLOW)/bootes_lpe/pdn.tcl

# placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/bootes_lpe/west_band.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_FLOW)/bootes_lpe/place_repair.tcl
export SCAN_CHAINS = {scan_in[10] scan_out[10] core_clk} {scan_in[11] scan_out[11] ring_clk}

# clock tree, routing and GDS
include $(PROJECT_FLOW)/bootes_lpe/layout.mk
