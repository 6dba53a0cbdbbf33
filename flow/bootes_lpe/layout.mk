# clock tree, routing and the final report time the slow and the fast corner, each
# against the partitions' view of that corner; placement above stays at the slow one
ifneq ($(LAYOUT_STAGE),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/lpe_lane_slow.lib $(PARTITION_VIEWS)/lpe_editor_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/lpe_lane_fast.lib $(PARTITION_VIEWS)/lpe_editor_fast.lib
endif

# clock tree
export PRE_CTS_TCL = $(PROJECT_FLOW)/scripts/top_cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_FLOW)/scripts/top_cts_post.tcl
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 32
export CTS_CLUSTER_DIAMETER = 50
export CTS_MAX_SKEW = 25
export SKIP_CTS_REPAIR_TIMING = 1

# hold margin as in the partitions
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/scripts/global_route_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Over the partitions only M6 and M7 are free, and the channels hold the top's cells
# densely, so global routing takes every layer's whole capacity, as in the lane. The
# platform's cut of a quarter left 20,596 edges over, in the spine and the west band.
export GLOBAL_ROUTE_ADJUSTMENT = 0.0

# GDS: the partitions' own layouts in place of their abstracts
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/lpe_lane.gds $(PARTITION_VIEWS)/lpe_editor.gds
