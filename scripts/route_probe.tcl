set work $::env(PROBE_WORK)
set input $::env(PROBE_INPUT)

if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  foreach lef $::env(PROBE_LEFS) {
    read_lef $lef
  }
  read_def $input
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Held wiring is written one shape a line: a segment as its layer and box, a via
# as its name and origin.
proc write_shapes {channel net} {
  set name [$net getName]
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          puts $channel "$name [$via getName] [join [$box getViaXY]]"
        } else {
          puts $channel "$name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    return
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        puts $channel "$name [$via getName] [join [$shape getViaXY]]"
      } else {
        puts $channel "$name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}

# Center-line length of a routed net in database units
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set length 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $item]} {
      set point [$item cget -point]
      if {[[$item cget -shape] isSegment]} {
        incr length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
      }
      set x [$point getX]
      set y [$point getY]
    }
  }
  return $length
}

if {$::env(PROBE_STEP) eq "select"} {
  # AREA AROUND THE REGISTER BLOCK
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match "ahb_regs.*" [$inst getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "route_probe: no cell named ahb_regs.* in $input"
  }
  set box [[lindex $registers 0] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach inst $registers {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set margin [expr {round($::env(PROBE_MARGIN) * $dbu)}]
  set x0 [expr {$x0 - $margin}]
  set y0 [expr {$y0 - $margin}]
  set x1 [expr {$x1 + $margin}]
  set y1 [expr {$y1 + $margin}]
  puts [format "route_probe: %d ahb_regs cells, area %.3f %.3f %.3f %.3f um" [llength $registers] \
    [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]

  # REGISTER BLOCK NETS
  # A net is routed again when it has a pin on the block and all its pins lie
  # inside the area.
  set chosen {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $chosen [$net getName]]} continue
      set span [$net getTermBBox]
      if {[$span xMin] >= $x0 && [$span yMin] >= $y0 && [$span xMax] <= $x1 && [$span yMax] <= $y1} {
        dict set chosen [$net getName] $net
      }
    }
  }
  set register_nets [dict size $chosen]

  # SPARE CELL NETS
  set spares 0
  foreach inst [$block getInsts] {
    if {![string match "spare_*" [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} continue
    incr spares
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set chosen [$net getName] $net
      }
    }
  }
  puts "route_probe: [dict size $chosen] nets chosen, $register_nets of the register block,\
    [expr {[dict size $chosen] - $register_nets}] more of $spares spare cells"

  set length 0
  set channel [open $work/chosen.txt w]
  dict for {name net} $chosen {
    puts $channel $name
    incr length [wire_length $net]
  }
  close $channel
  puts [format "route_probe: chosen wire before %.1f um" [expr {$length / $dbu}]]

  # HELD WIRING
  set channel [open $work/held_before.txt w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $chosen [$net getName]]} continue
    write_shapes $channel $net
  }
  close $channel

  if {[file extension $input] eq ".odb"} {
    write_def $work/input.def
  }
  exit
}

# LAYERS
set_global_routing_layer_adjustment M2-M7 0.25
source [file join [file dirname [info script]] .. flow grt_layers.tcl]
set_routing_layers -signal M2-M7 -clock M5-M7

# ROUTING
set start [clock milliseconds]
global_route -verbose
set middle [clock milliseconds]
if {[catch {detailed_route -droute_end_iter 64 -verbose 1 -output_drc $work/route_drc.rpt} message]} {
  puts "route_probe: detailed_route stopped: $message"
  exit 1
}
set end [clock milliseconds]
puts [format "route_probe: global route %.1f s, detailed route %.1f s" \
  [expr {($middle - $start) / 1000.0}] [expr {($end - $middle) / 1000.0}]]
puts "route_probe: markers [detailed_route_num_drvs]"

# ROUTED NETS
set channel [open $work/chosen.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
set length 0
set open_nets 0
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open_nets
      puts "route_probe: no wire on $name"
    }
    continue
  }
  incr length [wire_length $net]
}
puts [format "route_probe: chosen wire after %.1f um, %d nets without wire" [expr {$length / $dbu}] $open_nets]

# HELD WIRING
set channel [open $work/held_after.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    write_shapes $channel $net
  }
}
close $channel
