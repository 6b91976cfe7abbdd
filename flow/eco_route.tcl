# ROUTING OF THE TIMING ECO
# The nets of every cell that the corner sessions (flow/eco_timing.tcl) added,
# resized or moved, and of their neighbours, lose their wires and are routed
# again. With no change the database is written as it was read.
source $::env(FLOW_SCRIPTS)/eco_common.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set snapshot [open $::env(ECO_SNAPSHOT)]
set before [read $snapshot]
close $snapshot

set changed 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list $x $y [[$inst getMaster] getName]]} {
    incr changed
  }
}
puts "eco: $changed cells added, resized or moved by the corner sessions"

# A full global route gives guides to every net. Incremental routing is left out,
# since it records only the changes that are made after it starts, and those were
# made in the earlier sessions.
if {$changed > 0} {
  set_global_routing_layer_adjustment M2-M7 0.25
  source $::env(FLOW_SCRIPTS)/grt_layers.tcl
  set_routing_layers -signal M2-M7 -clock M5-M7
  global_route
  eco_unroute $block $before
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
write_db $::env(ECO_OUT)
