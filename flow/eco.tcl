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
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/final_layers.tcl

# The kit has one extraction rule file, so one extraction serves every corner.
# The parasitics come before the constraints: the port budgets count from the
# register nearest the mean clock arrival (at_mean_arrival), which the SDC picks
# when it is read. Read before the SPEF, it picked a register 8 to 12 ps later
# than the mean on the extracted wires, and port hold read 9 ps better here than
# in sign-off.
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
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
