read_db $::env(PIN_ODB)

# The floorplan script is sourced on the routed database with place_pin and
# place_macro recording their arguments instead, so that the order and positions
# come from the committed script and the die from the design that it placed.
set ::planned {}
rename place_pin {}
proc place_pin {args} {
  set name [lindex $args [expr {[lsearch -exact $args -pin_name] + 1}]]
  set layer [lindex $args [expr {[lsearch -exact $args -layer] + 1}]]
  set location [lindex $args [expr {[lsearch -exact $args -location] + 1}]]
  lappend ::planned [list $name $layer {*}$location]
}
rename place_macro {}
proc place_macro {args} {}

source $::env(PIN_FLOORPLAN)

# PLANNED AND PLACED PINS
# place_pin puts each pin on the nearest track, so the placed centre is also kept.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set out [open $::env(PIN_OUT) w]
puts $out [format "die\t%.3f\t%.3f" $die_width $die_height]
set count [dict create west 0 east 0 north 0 south 0]
foreach pin $::planned {
  lassign $pin name layer x y
  if {abs($x) < 1e-6} {
    set edge west
  } elseif {abs($x - $die_width) < 1e-6} {
    set edge east
  } elseif {abs($y - $die_height) < 1e-6} {
    set edge north
  } elseif {abs($y) < 1e-6} {
    set edge south
  } else {
    puts "pin_order: $name at $x $y is on no edge of the die"
    exit 1
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "pin_order: the database has no pin $name"
    exit 1
  }
  set box [$bterm getBBox]
  set placed_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set placed_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict incr count $edge
  puts $out [format "%s\t%d\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $edge [dict get $count $edge] $name $layer $x $y \
    $placed_x $placed_y]
}
close $out
puts "pin_order: [llength $::planned] pins ([join [lmap {edge number} $count {list $edge $number}] {, }])\
  on a die of [format %.3f $die_width] x [format %.3f $die_height] um"
if {[llength $::planned] == 0} {
  exit 1
}
