include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# Timing is repaired in the tree's own hook, once the constraints are read again.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/situla_rob_flow.sdc
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
# Timing is repaired once, after the tree. On this block the router's own
# repair_design ran for over 18 minutes without a change, so the stage routes and
# reports only.
export SKIP_INCREMENTAL_REPAIR = 1

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_layers.tcl
