# Endpoint slacks of a routed database at one corner, on one extraction
source [file join [file dirname [info script]] endpoint_slack.tcl]
source $::env(HOLD_FLOW)/flow/timing_setup.tcl
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_db $::env(SLACK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS, THEN CONSTRAINTS
# Sign-off writes its SPEF with its own hierarchy divider.
set handle [open $::env(SLACK_SPEF)]
set divider /
while {[gets $handle line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $handle
sta::set_path_divider $divider
read_spef $::env(SLACK_SPEF)
sta::set_path_divider /
read_timing_constraints $::env(SLACK_SDC) "[file tail $::env(SLACK_ODB)], [file tail $::env(SLACK_SPEF)]"
set_propagated_clock [all_clocks]

# The flow's gate margin is set as setup uncertainty on the gates' clock pins, and
# a pin uncertainty replaces the clock's own for every register behind the gate,
# so those registers lose the 8 ps hold uncertainty. Hold is read both ways: with
# the margin as the global-route repair reads it, and without it as sign-off does.
if {$::env(SLACK_GATE_MARGIN) ne ""} {
  add_clock_gate_margin $::env(SLACK_GATE_MARGIN)
}
report_parasitic_annotation

# ENDPOINTS
set table [open $::env(SLACK_OUT) w]
write_endpoint_slack $table $::env(SLACK_SIDE) "" $::env(SLACK_LIMIT)
close $table
report_worst_slack -$::env(SLACK_SIDE) -digits 2
