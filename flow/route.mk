include $(dir $(lastword $(MAKEFILE_LIST)))layout.mk

# GLOBAL ROUTE
# The kit has no antenna rules and no diode cell, and antenna repair after global
# routing ran for over five minutes without a result.
export SKIP_ANTENNA_REPAIR = 1
# The tree was built against clock wires on M5, so the router keeps them there.
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
