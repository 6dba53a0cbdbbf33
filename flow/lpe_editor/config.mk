export DESIGN_NAME = lpe_editor
export DESIGN_NICKNAME = lpe_editor
export PLATFORM = asap7
export PROJECT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# floorplan: 1252 sites by 696 rows, a row and a strap pitch clear of the pins
export DIE_AREA = 0 0 69.768 190.08
export CORE_AREA = 1.08 1.08 68.688 189.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/scripts/post_floorplan.tcl
export PIN_PLACEMENT_TCL = $(PROJECT_FLOW)/lpe_editor/pins.tcl
export TAPCELL_TCL = $(PROJECT_FLOW)/scripts/tapcell.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT_FLOW)/lpe_editor/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/scripts/post_global_place.tcl
export SCAN_CHAINS = {scan_in[0] scan_out[0] core_clk} {scan_in[1] scan_out[1] core_clk}
export SCAN_SPLIT_AXIS = y

# The clock tree and the later stages time the slow and the fast corner.
# Placement above keeps to the slow one.
ifneq ($(LAYOUT_STAGE),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
endif

# clock tree
export PRE_CTS_TCL = $(PROJECT_FLOW)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_FLOW)/scripts/cts_post.tcl
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 32
export CTS_CLUSTER_DIAMETER = 50
export CTS_MAX_SKEW = 25
# The tall outline gave 59.1 ps of clock slew at SS, against 60 ps at typical,
# on the long wires between the tree's levels.
export CTS_BUF_DISTANCE = 40
export SKIP_CTS_REPAIR_TIMING = 1

# Flat timing at the top read the same hold inside the partitions as each
# partition alone (lane 5.7 ps both ways at FF), and sign-off read the lane
# 0.4 ps below the flow's figure, so a small margin covers that difference.
export HOLD_SLACK_MARGIN = 2
