foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[file exists $::env(STAGE_PARASITICS)]} {
  read_spef $::env(STAGE_PARASITICS)
} elseif {$::env(STAGE_PARASITICS) eq "global"} {
  # The database keeps no global routes, so they are made again as the flow made them.
  set_global_routing_layer_adjustment M2-M7 0.25
  source [file join [file dirname [info script]] .. flow grt_layers.tcl]
  set_routing_layers -signal M2-M7 -clock M5-M7
  global_route
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# After the tree the constraints are read again, once the parasitics are known.
if {![string match {[123]_*} [file tail $::env(STAGE_ODB)]]} {
  source [file join [file dirname [info script]] .. flow timing_setup.tcl]
  read_timing_constraints $::env(STAGE_FLOW_SDC) \
    "stage [file tail $::env(STAGE_ODB)], $::env(STAGE_PARASITICS)"
  add_clock_gate_margin 0
}

# SUMMARY
puts "stage [file tail $::env(STAGE_ODB)], corner $::env(STAGE_CORNER), parasitics $::env(STAGE_PARASITICS)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr cells
  }
}
puts "cells $cells (taps and fill aside)"

# WORST PATHS
report_checks -path_delay max -group_path_count 400 -format end -slack_max 0
report_checks -path_delay min -group_path_count 400 -format end -slack_max 0
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew fanout} -digits 1
report_checks -path_delay min -fields {slew fanout} -digits 1
