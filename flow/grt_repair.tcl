# TIMING REPAIR ON GLOBAL ROUTES
# The stage's own repair_design ran for 18 minutes without a change, so only timing
# is repaired here. Global-route parasitics read within 1 ps of the extracted ones
# on this block (-31.6 against -32.3 ps), so the repair aims at what routing gives.
estimate_parasitics -global_routing
source [file join [file dirname [info script]] timing_setup.tcl]
read_timing_constraints $::env(FLOW_SDC_FILE) "global route stage, global-route parasitics"
add_clock_gate_margin 20
allow_scan_flop_sizes
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
# Hold at FF reads up to 5.3 ps (850 MHz) and 6.1 ps (950 MHz) less on the
# routed wires than here for 99% of the endpoints below 30 ps in runs release
# and release-1.1, so an 18 ps margin leaves the routed design at 12 ps or more
# on all but a few endpoints, which the ECO mends (runs/base-1.2.rst).
repair_timing -hold -hold_margin 18 -verbose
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
