read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(LAYOUT_BOXES) w]

proc box {out class rect dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $class [expr {double([$rect xMin]) / $dbu}] \
    [expr {double([$rect yMin]) / $dbu}] [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
}

box $out core [$block getCoreArea] $dbu
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match spare_* [$inst getName]]} {
    # Drawn 0.5 um larger, so that a set shows at the picture's scale
    set box [$inst getBBox]
    set grow [expr {$dbu / 2}]
    puts $out [format "spare %.3f %.3f %.3f %.3f" [expr {double([$box xMin] - $grow) / $dbu}] \
      [expr {double([$box yMin] - $grow) / $dbu}] [expr {double([$box xMax] + $grow) / $dbu}] \
      [expr {double([$box yMax] + $grow) / $dbu}]]
    continue
  } elseif {[$master isBlock]} {
    set class macro
  } elseif {[string match TAPCELL* $name]} {
    set class tap
  } elseif {[string match ICG* $name]} {
    set class gate
  } elseif {[$master isSequential]} {
    set class flop
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set class buffer
  } else {
    set class logic
  }
  box $out $class [$inst getBBox] $dbu
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    box $out pin [$pin getBBox] $dbu
  }
}
close $out
