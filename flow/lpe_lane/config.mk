export DESIGN_NAME = lpe_lane
export DESIGN_NICKNAME = lpe_lane
export PLATFORM = asap7
export PROJECT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# synthesis
export SDC_FILE ?= $(PROJECT_FLOW)/../constraints/lpe_lane/lpe_lane.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan: 3530 sites by 378 rows, a row and a strap pitch clear of the pins
export DIE_AREA = 0 0 192.78 104.22
export CORE_AREA = 1.08 1.08 191.7 103.14
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/scripts/post_floorplan.tcl
export PIN_PLACEMENT_TCL = $(PROJECT_FLOW)/lpe_lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/lpe_lane/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(PROJECT_FLOW)/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_FLOW)/lpe_lane/pdn.tcl
export POST_PDN_TCL = $(PROJECT_FLOW)/lpe_lane/post_pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/scripts/post_global_place.tcl
export SCAN_CHAINS = {scan_in[0] scan_out[0] core_clk} {scan_in[1] scan_out[1] core_clk}
export SKIP_REPORT_METRICS = 0

# The clock tree and the later stages time the slow and the fast corner.
# Placement above keeps to the slow one.
ifneq ($(LAYOUT_STAGE),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
endif

# clock tree
export PRE_CTS_TCL = $(PROJECT_FLOW)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_FLOW)/scripts/cts_post.tcl
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 32
export CTS_CLUSTER_DIAMETER = 50
export CTS_MAX_SKEW = 25
# a gated branch's long wire gave 60.7 ps of clock slew at SS, against 60 ps at typical
export CTS_BUF_DISTANCE = 40
export SKIP_CTS_REPAIR_TIMING = 1

# Flat timing at the top read the same hold inside the partitions as each
# partition alone (lane 5.7 ps both ways at FF), and sign-off read the lane
# 0.4 ps below the flow's figure, so a small margin covers that difference.
export HOLD_SLACK_MARGIN = 2

# routing
# The SRAM channels are full at the stock 25% cut of every layer's capacity,
# which placement keeps. Global routing takes the whole capacity, and detailed
# routing has closed it without violations.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/scripts/global_route_pre.tcl
export GLOBAL_ROUTE_ADJUSTMENT = 0.0

# The shared write bus of the 128-bit banks detours round their ends, so its
# buffers are sized with a fifth of the slew limit in hand after the tree.
ifneq ($(LAYOUT_STAGE),)
export SLEW_MARGIN = 20
endif
