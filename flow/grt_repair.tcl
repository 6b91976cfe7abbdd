# TIMING REPAIR ON GLOBAL ROUTES
# The stage's own repair_design ran for 18 minutes without a change, so only timing
# is repaired here. Global-route parasitics read within 1 ps of the extracted ones
# on this block (-31.6 against -32.3 ps), so the repair aims at what routing gives.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
