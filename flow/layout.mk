# Porrima settings after placement

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# constraints read again once the tree is built
export LAYOUT_SDC = $(DESIGN_DIR)/../constraints/porrima_flow.sdc
export OFFSET_TABLE = $(DESIGN_DIR)/../signoff/offsets.csv

# detailed placement and repair after global placement
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# clock tree
# The tree builder's own timing repair is skipped because port delays follow the built tree, so the constraints are read again and repaired in the post hook.
export PRE_CTS_TCL = $(DESIGN_DIR)/cts.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
export CTS_LEAF_BUFFERS = BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ARGS = -root_buf $(CTS_ROOT_BUFFER) -tree_buf $(CTS_ROOT_BUFFER) -buf_list "$(CTS_LEAF_BUFFERS)" \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 $(CTS_TOOL_ARGS) -apply_ndr none
# the tool's own tree options come from the tool settings, and the tree is never built without them
ifeq ($(origin CTS_TOOL_ARGS),undefined)
$(error CTS_TOOL_ARGS is not set: the tool settings give the tree builder's own options)
endif

# routing: trunks on M5 to M7, leaves with the signals
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export OR_SEED = 7

# run
export NUM_CORES = 6

# settings of the 900 MHz grade
ifeq ($(LEVEL),porrima_900)
include $(dir $(lastword $(MAKEFILE_LIST)))porrima_900.mk
endif
