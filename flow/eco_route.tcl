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

# BLOCKED PINS
# A detailed route can stop on a pin without an access point (DRT-1231), whose
# access is blocked by the old wires of nets that pass over its cell. The make
# target then runs this session again from the same database, with those cells
# listed in ECO_BLOCKED, and every signal net that spans one of them is routed
# again too.
set blocked_nets {}
if {[info exists ::env(ECO_BLOCKED)] && [file exists $::env(ECO_BLOCKED)]} {
  set margin [ord::microns_to_dbu 1.0]
  set boxes {}
  set names [open $::env(ECO_BLOCKED)]
  foreach name [split [string trim [read $names]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no cell $name in the database"
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  close $names
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set span [$net getTermBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$span xMax] >= $x0 && [$span xMin] <= $x1 && [$span yMax] >= $y0 && [$span yMin] <= $y1} {
        lappend blocked_nets $net
        break
      }
    }
  }
  puts "eco: [llength $boxes] cells with a blocked pin, [llength $blocked_nets] nets over them"
}

# A full global route gives guides to every net. Incremental routing is left out,
# since it records only the changes that are made after it starts, and those were
# made in the earlier sessions.
if {$changed > 0} {
  set_global_routing_layer_adjustment M2-M7 0.25
  source $::env(FLOW_SCRIPTS)/grt_layers.tcl
  set_routing_layers -signal M2-M7 -clock M5-M7
  global_route
  eco_unroute $block $before $blocked_nets
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
write_db $::env(ECO_OUT)
