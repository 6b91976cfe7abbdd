include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# Timing is repaired in the tree's own hook, once the constraints are read again.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
# With its own clustering (up to 20 registers within 50 um), the tree builder ended
# each branch of a three-level H-tree in a star: one buffer drove up to 20 leaf
# buffers up to 58 um away, with 118 ps of clock slew at SS. Clusters of up to 8
# registers within 15 um give 149 leaves and a fourth level; on the same placement
# the branch ends then drive at most 10 leaves within 42 um, the worst register
# clock slew is 48 ps, and the mean insertion delay is unchanged (386 against 384
# ps at SS, placement parasitics; runs/clock-tree.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
	-sink_clustering_size 8 -sink_clustering_max_diameter 15
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/situla_rob_flow.sdc
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export STATUS_CLOCK_TOLERANCE = 10

# GLOBAL ROUTE
# Timing is repaired once, after the tree. On this block the router's own
# repair_design ran for over 18 minutes without a change, so the stage routes and
# reports only.
export SKIP_INCREMENTAL_REPAIR = 1

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
