# The global-route stage's own repair, then its endpoint slacks on its own routes
source $::env(HOLD_FLOW)/flow/grt_repair.tcl
source [file join [file dirname [info script]] endpoint_slack.tcl]

# ENDPOINTS
# The session holds both corners as scenes (CORNERS = slow fast): hold is read
# at fast and setup at slow.
set limit $::env(HOLD_LIMIT)
set table [open $::env(HOLD_OUT) w]
write_endpoint_slack $table min fast $limit
write_endpoint_slack $table max slow $limit
close $table
