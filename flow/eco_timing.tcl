# TIMING ECO AT ONE CORNER
# Sign-off times each corner in a session of its own, with the port reference
# register chosen on that corner's arrivals. The ECO does the same: one session a
# corner (fast, typical, then slow), each repairing on the extraction of the
# routed database and handing its placed edits to the next. Nets that an earlier
# session added have no extraction here and are timed on placement estimates.
# flow/eco_route.tcl then routes every change.
source $::env(FLOW_SCRIPTS)/eco_common.tcl
source $::env(FLOW_SCRIPTS)/timing_setup.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(ECO_CORNER)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/final_layers.tcl
set block [ord::get_db_block]
if {[info exists ::env(ECO_SNAPSHOT)] && $::env(ECO_SNAPSHOT) ne ""} {
  set snapshot [open $::env(ECO_SNAPSHOT) w]
  puts $snapshot [eco_snapshot $block]
  close $snapshot
}

read_spef $::env(ECO_SPEF)
read_timing_constraints $::env(ECO_SDC) "ECO at $corner, extracted parasitics"
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
allow_scan_flop_sizes

proc eco_report {label} {
  global corner
  puts "eco: $corner, $label"
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
}
eco_report "before repair"

# REPAIR
# Setup is repaired at SS only, where it binds. Hold is repaired at every corner.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
# Slew and capacitance bind at SS too: in run rebuild one NAND2x1 drove seven
# loads with 349 ps of slew against the 320 ps limit on the routed wires.
if {$corner eq "slow"} {
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized cells
# move and the routing around them stays as it was.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [$inst getMaster]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_report "after repair, placement estimates on the changed nets"

write_db $::env(ECO_OUT)
