read_lef $::env(LEF_TECH)
foreach lef $::env(LEF_CELLS) {
  read_lef $lef
}
read_lef $::env(LEF_VIEW)
read_verilog $::env(LEF_HARNESS)
link_design situla_rob_harness

set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS $text"
}

set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set master [[ord::get_db] findMaster situla_rob]
set inst [[ord::get_db_block] findInst u_block]
if {$master eq "NULL" || $inst eq "NULL" || [[$inst getMaster] getName] ne "situla_rob"} {
  puts "lef_view: no instance of situla_rob in the harness after reading $::env(LEF_VIEW)"
  exit 1
}

# PLANNED PINS
set handle [open $::env(LEF_ORDER)]
set planned {}
foreach line [split [string trim [read $handle]] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "die"} {
    lassign $fields - die_width die_height
  } elseif {[llength $fields] == 8} {
    lappend planned $fields
  } else {
    puts "lef_view: unread line in $::env(LEF_ORDER): $line"
    exit 1
  }
}
close $handle
if {![info exists die_width] || [llength $planned] == 0} {
  puts "lef_view: no die or no pins in $::env(LEF_ORDER)"
  exit 1
}

# SIZE
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if {$width != $die_width || $height != $die_height} {
  miss "size $width x $height um, the die is $die_width x $die_height um"
}

# SIGNAL PINS
# Each pin is one shape on its planned layer, touching its edge, at the centre that
# the routed database gives it and within half a track of where the floorplan script
# put it. Along each edge the pins must come in the script's order.
set expected_names {}
set along {}
foreach pin $planned {
  lassign $pin edge index name layer x y placed_x placed_y
  lappend expected_names $name
  dict lappend order $edge $name
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    miss "$name: no such pin in the abstract"
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] != 1} {
    miss "$name: [llength $boxes] shapes, planned one"
    continue
  }
  set box [lindex $boxes 0]
  set shape_layer [[$box getTechLayer] getName]
  set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set half_pitch [expr {[[$tech findLayer $layer] getPitch] / 2.0 / $dbu}]
  switch $edge {
    west { set on_edge [expr {[$box xMin] == 0}]; set position $centre_y; set target $y; set placed $placed_y }
    east { set on_edge [expr {[$box xMax] == [$master getWidth]}]; set position $centre_y; set target $y; set placed $placed_y }
    north { set on_edge [expr {[$box yMax] == [$master getHeight]}]; set position $centre_x; set target $x; set placed $placed_x }
    south { set on_edge [expr {[$box yMin] == 0}]; set position $centre_x; set target $x; set placed $placed_x }
  }
  if {$shape_layer ne $layer} {
    miss "$name: on $shape_layer, planned on $layer"
  }
  if {!$on_edge} {
    miss "$name: at $centre_x $centre_y um, not on the $edge edge"
  }
  if {abs($position - $placed) > 0.0015 || abs($position - $target) > $half_pitch} {
    miss "$name: $edge edge at [format %.3f $position] um, placed at $placed and planned at $target um"
  }
  dict lappend along $edge [list $position $name]
}
dict for {edge names} $order {
  if {![dict exists $along $edge]} continue
  set sorted [lsort -real -index 0 [dict get $along $edge]]
  if {$edge in {west east}} {
    set sorted [lreverse $sorted]
  }
  set found [lmap entry $sorted {lindex $entry 1}]
  set present {}
  foreach name $names {
    if {$name in $found} {
      lappend present $name
    }
  }
  set names $present
  for {set i 0} {$i < [llength $names]} {incr i} {
    if {[lindex $found $i] ne [lindex $names $i]} {
      miss "order $edge: place [expr {$i + 1}] holds [lindex $found $i], the floorplan puts [lindex $names $i] there"
    }
  }
}

# SUPPLY PINS
set signal_count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    set layers {}
    set straps 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        incr straps
      }
    }
    set layers [lsort -unique $layers]
    if {$layers ne $::env(LEF_SUPPLY_LAYER)} {
      miss "$name ($type): shapes on [join $layers {, }], planned on $::env(LEF_SUPPLY_LAYER) only"
    }
    dict set supplies $type "$name, $straps shapes on [join $layers {, }]"
  } else {
    incr signal_count
    if {$name ni $expected_names} {
      miss "$name: a signal pin that the floorplan script does not place"
    }
  }
}
foreach type {POWER GROUND} {
  if {![info exists supplies] || ![dict exists $supplies $type]} {
    miss "no $type pin"
  }
}

# OBSTRUCTIONS
# Every layer that carries shapes in the GDS must be blocked wherever it has them,
# shown here on the bounding box of the layer's shapes.
proc covers {boxes area} {
  lassign $area left bottom right top
  set xs [list $left $right]
  set ys [list $bottom $top]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 > $left && $x0 < $right} { lappend xs $x0 }
    if {$x1 > $left && $x1 < $right} { lappend xs $x1 }
    if {$y0 > $bottom && $y0 < $top} { lappend ys $y0 }
    if {$y1 > $bottom && $y1 < $top} { lappend ys $y1 }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set inside 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return [list $cx $cy]
      }
    }
  }
  return {}
}

set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set handle [open $::env(LEF_LAYERS)]
set extents {}
foreach line [split [string trim [read $handle]] "\n"] {
  set fields [split $line "\t"]
  dict set extents [lindex $fields 0] [lrange $fields 1 end]
}
close $handle
set blocked {}
foreach layer $::env(LEF_OBS_LAYERS) {
  if {![dict exists $extents $layer]} {
    puts "lef_view: no extent of $layer in $::env(LEF_LAYERS)"
    exit 1
  }
  set area [dict get $extents $layer]
  if {$area eq "-"} {
    puts "lef_view: $layer has no shapes in the GDS"
    continue
  }
  if {![dict exists $obstructions $layer]} {
    miss "$layer: no obstruction, the GDS has shapes from [join $area { }] um"
    continue
  }
  set gap [covers [dict get $obstructions $layer] $area]
  if {[llength $gap] > 0} {
    miss "$layer: the obstruction leaves [format {%.3f %.3f} {*}$gap] um open, the GDS has shapes from [join $area { }] um"
  } else {
    lappend blocked $layer
  }
}

puts "lef_view: $width x $height um, [llength $planned] planned pins and $signal_count signal pins in the abstract"
foreach type {POWER GROUND} {
  if {[info exists supplies] && [dict exists $supplies $type]} {
    puts "lef_view: $type [dict get $supplies $type]"
  }
}
puts "lef_view: obstructions cover the GDS shapes on [join $blocked {, }]"
if {$misses > 0} {
  puts "lef_view: $misses faults in $::env(LEF_VIEW)"
  exit 1
}
puts "lef_view: PASS $::env(LEF_VIEW)"
