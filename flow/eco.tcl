# TIMING ECO ON THE ROUTED DATABASE
# Setup and hold repair with the extraction of the macro clock stage
# (eco_clock.tcl), at the three corners that sign-off times, then routing of the
# nets of every changed cell and its neighbours, and fill.
source $::env(FLOW_SCRIPTS)/eco_common.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/final_layers.tcl
set_propagated_clock [all_clocks]

# The kit has one extraction rule file, so one extraction serves every corner.
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)

proc eco_report {} {
  foreach corner {slow typ fast} {
    puts "eco: corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
}

puts "eco: before repair"
eco_report

# REPAIR
# Sign-off times each corner alone and sets the port budgets from each corner's own
# mean clock arrival, while this session loads all three: on one scan-input port
# path its hold read 6 ps below this session's. ECO_HOLD_MARGIN covers that.
set block [ord::get_db_block]
set before [eco_snapshot $block]
eco_start_route
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
eco_unroute $block $before
eco_finish_route eco

puts "eco: after repair, estimates on the changed nets"
eco_report

write_db $::env(ECO_OUT)
