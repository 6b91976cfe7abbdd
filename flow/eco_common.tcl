# Shared by the ECO stages on the routed database (eco_clock.tcl, eco_timing.tcl, eco_route.tcl).

# Every cell's location and master, recorded ahead of an edit.
proc eco_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list $x $y [[$inst getMaster] getName]]
  }
  return $cells
}

# After an edit: the nets of every new, moved or resized cell lose their wires, and
# so do the nets of every cell within 1 um of one, since a changed cell also changes
# its neighbours' pin access and the router stops (DRT-1231) on a neighbour's pin
# whose old wires block every access point. Extra nets (new ones without a cell
# change, for instance) can be named too.
# A detailed route splits each wire at the edges of its workers and joins the
# pieces again afterwards, except where the edge lies over a pin of the same net.
# Such a wire keeps a cut end on the pin, on a gcell line, with the access points
# of the pin beyond it. An incremental route that puts a worker edge on that line
# again stops on the pin (DRT-1231), so these nets are routed again as well.
proc eco_split_nets {block} {
  lassign [[$block getGCellGrid] getGridPatternX 0] x_origin x_count x_step
  lassign [[$block getGCellGrid] getGridPatternY 0] y_origin y_count y_step
  set decoder [odb::dbWireDecoder]
  set split {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lappend pins {*}[$iterm getGeometries]
    }
    if {[llength $pins] == 0} continue
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode != $odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint_ext] x y extension
      if {$extension != 0} continue
      if {($x - $x_origin) % $x_step != 0 && ($y - $y_origin) % $y_step != 0} continue
      set layer [[$decoder getLayer] getName]
      foreach pin $pins {
        lassign $pin pin_layer box
        if {[$pin_layer getName] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] \
          && [$box yMin] <= $y && $y <= [$box yMax]} {
          dict set split [$net getName] $net
          break
        }
      }
    }
  }
  return $split
}

proc eco_unroute {block before {extra {}}} {
  set changed [eco_split_nets $block]
  puts "eco: [dict size $changed] nets with a cut end on one of their pins"
  foreach net $extra {
    dict set changed [$net getName] $net
  }
  set boxes {}
  set margin [ord::microns_to_dbu 1.0]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set now [list $x $y [[$inst getMaster] getName]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
    eco_add_nets changed $inst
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
        eco_add_nets changed $inst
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
}

proc eco_add_nets {var inst} {
  upvar $var changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}

# Routing settings of the flow's global route, for the incremental route.
proc eco_start_route {} {
  remove_fillers
  set_global_routing_layer_adjustment M2-M7 0.25
  source $::env(FLOW_SCRIPTS)/grt_layers.tcl
  set_routing_layers -signal M2-M7 -clock M5-M7
  global_route -start_incremental
}

proc eco_finish_route {name} {
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_REPORTS)/${name}_route_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# Lead of each macro clock buffer's macros over the mean clock arrival of the core_clk
# registers, in ps, at the corner loaded; the mean of late and early arrivals, as in
# scripts/clock_report.tcl. Returns a dict from buffer name to its least lead.
proc eco_macro_leads {block} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]}]
    incr count
  }
  set mean [expr {$total / (2.0 * $count)}]
  set leads {}
  foreach inst [$block getInsts] {
    if {![string match macro_clock_* [$inst getName]]} continue
    set lead ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set ahead [expr {$mean - ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      if {$lead eq "" || $ahead < $lead} {
        set lead $ahead
      }
    }
    dict set leads [$inst getName] $lead
  }
  return $leads
}
