# CELL AREA
# The outline is sized for the netlist after the scan swap, with taps, because
# the starting utilization counts both.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $scan_area - $area}]
    incr flops
  }
}

# TAPS
# tapcell puts an endcap at each end of a row and a tap about every 25 um, so the
# tap area depends on the outline: two passes settle it.
set site_width 0.054
set row_height 0.27
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set utilization $::env(OUTLINE_UTILIZATION)
set aspect $::env(OUTLINE_ASPECT_RATIO)
set taps 0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
  set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
  set core_height [expr {round($core_width / $aspect / $row_height) * $row_height}]
  set rows [expr {round($core_height / $row_height)}]
  set taps [expr {$rows * (2 + int($core_width / 25.0))}]
}

# OUTLINE
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline: %d flops, cells %.1f um2 after the scan swap, macros %.1f um2, about %d taps" \
  $flops $cell_area $macro_area $taps]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]
