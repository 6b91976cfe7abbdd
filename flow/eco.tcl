# LIBRARIES AND DESIGN
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/final_layers.tcl
set_propagated_clock [all_clocks]

# The final report's extraction serves both corners, since the kit has one rule file.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set_dont_use $::env(DONT_USE_CELLS)

puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# REPAIR
# Cells are recorded first, so that every net of a new, moved or resized cell is
# routed again afterwards.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list $x $y [[$inst getMaster] getName]]
}

remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
source $::env(FLOW_SCRIPTS)/grt_layers.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# A new or moved cell also changes the pin access of its neighbours, and the router
# stops (DRT-1231) on a neighbour's pin whose old wires block every access point.
# The nets of cells within 1 um of a changed cell are routed again too.
proc add_nets {inst} {
  upvar changed changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
set changed {}
set boxes {}
set margin [ord::microns_to_dbu 1.0]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set now [list $x $y [[$inst getMaster] getName]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
  add_nets $inst
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      add_nets $inst
      incr neighbours
      break
    }
  }
}
puts "eco: [llength $boxes] cells changed, $neighbours cells beside them"
puts "eco: [dict size $changed] nets to route again"
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts "eco: after repair, estimates on the changed nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(ECO_OUT)
