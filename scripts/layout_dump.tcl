if {[string match *.odb $::env(LAYOUT_IN)]} {
  read_db $::env(LAYOUT_IN)
} else {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_IN)
}
set block [ord::get_db_block]
set ::dbu [expr {double([$block getDefUnits])}]
set out [open $::env(LAYOUT_DUMP) w]

proc um {value} {
  return [format %.4f [expr {$value / $::dbu}]]
}

proc rect {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

puts $out "die [rect [$block getDieArea]]"
puts $out "core [rect [$block getCoreArea]]"
foreach row [$block getRows] {
  set site [$row getSite]
  puts $out "row [rect [$row getBBox]] [um [$site getWidth]] [um [$site getHeight]]"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "inst [$inst getName] [$master getName] [$master getType] [rect [$inst getBBox]]\
    [$inst getOrient] [$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    puts $out "pin [$inst getName] [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType]\
      [[$iterm getMTerm] getSigType] [$net getName]"
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "port [$bterm getName] [$bterm getIoType] [$bterm getSigType] $net_name\
        [[$box getTechLayer] getName] [rect $box]"
    }
  }
  if {![llength [$bterm getBPins]]} {
    puts $out "port [$bterm getName] [$bterm getIoType] [$bterm getSigType] $net_name - 0 0 0 0"
  }
}

foreach net [$block getNets] {
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set layers [[$box getTechLayer] getName] 1 }
    }
  }
  if {[dict size $layers]} {
    puts $out "wire [$net getName] [$net getSigType] [dict keys $layers]"
  }
}
close $out
