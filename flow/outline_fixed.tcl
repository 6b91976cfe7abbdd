# DERIVED OUTLINE
# The cell and macro areas, and the outline that the netlist alone would give.
source [file join [file dirname [info script]] outline.tcl]

# FIXED OUTLINE
# Both speed grades share the die of release 1.0 and its pins, so the die is an
# input here and the netlist only sets the starting utilization.
lassign $::env(OUTLINE_DIE) die_width die_height
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set rows [expr {round($core_height / $row_height)}]
set taps [expr {$rows * (2 + int($core_width / 25.0))}]
set start_area [expr {$cell_area + $macro_area + $taps * $tap_area}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline: fixed core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]
puts [format "outline: start area %.1f um2, %.1f%% of the fixed core" \
  $start_area [expr {100.0 * $start_area / ($core_width * $core_height)}]]
