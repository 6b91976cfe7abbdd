# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which only exists now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# MACRO CLOCK TAP
# Each macro hangs on a buffer of its own, driven from a nearby net of the register
# tree, so that it sees the clock at least 100 ps ahead of the register mean at SS and
# 50 ps at FF. Their 50 ps hold time on about 940 inputs needs that. The port's own
# net is left out, because its wire to the east macros gave 220 ps of slew.
proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      lappend found $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set nets $next
  }
  return $found
}

proc clock_mean {pins side} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_${side}_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![string match ICG* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
    lappend register_pins $pin
  }
}
set register_slow [clock_mean $register_pins max]
set register_fast [clock_mean $register_pins min]
puts [format "macro clocks: register mean %.1f ps at SS, %.1f ps at FF (early)" $register_slow $register_fast]

set taps {}
foreach net [tree_nets [[$block findBTerm core_clk] getNet]] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
  if {$arrival > $register_slow - 160} continue
  lassign [$driver getAvgXY] found x y
  lappend taps [list $net $arrival $x $y]
}

# Each macro gets a buffer for its two clock pins (50 fF).
set groups {}
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  dict lappend groups $name [list $iterm $x $y]
}

proc nearest_tap {taps x y earliest latest} {
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {$arrival > $latest || $arrival < $earliest} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $tap
      set nearest $distance
    }
  }
  return $best
}

proc group_lead {group side mean} {
  set lead ""
  foreach entry $group {
    set pin [get_pins [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]]
    set ahead [expr {$mean - [get_property $pin arrival_${side}_rise]}]
    if {$lead eq "" || $ahead < $lead} {
      set lead $ahead
    }
  }
  return $lead
}

set buffers {}
set count 0
dict for {key group} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
  set name macro_clock_$count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach entry $group {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffers [list $buffer $group $x $y [expr {$register_slow - 160}]]
  incr count
}

# The branch delay is known only once a tap is chosen, so each buffer moves to an
# earlier tap by its shortfall, at most four times. The fast corner's lead is
# scaled to the slow one by the ratio of the register means.
set scale [expr {$register_slow / $register_fast}]
for {set round 0} {$round < 6} {incr round} {
  set moved 0
  set next {}
  foreach entry $buffers {
    lassign $entry buffer group x y latest
    if {$round > 0} {
      set shortfall [expr {max(100 - [group_lead $group max $register_slow], \
        $scale * (50 - [group_lead $group min $register_fast]))}]
      if {$shortfall > 0 && $round < 5} {
        set latest [expr {[lindex [dict get $chosen $buffer] 1] - $shortfall - 5}]
      } else {
        lappend next $entry
        continue
      }
    }
    set tap [nearest_tap $taps $x $y [expr {$latest - 80}] $latest]
    if {$tap eq ""} {
      set tap [nearest_tap $taps $x $y -1e9 $latest]
    }
    if {$tap eq ""} {
      lappend next $entry
      continue
    }
    dict set chosen $buffer $tap
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $tap 0]
    lappend next [list $buffer $group $x $y $latest]
    incr moved
  }
  set buffers $next
  if {$round == 0} {
    detailed_placement
  }
  estimate_parasitics -placement
  if {$moved == 0} break
}
foreach entry $buffers {
  lassign $entry buffer group
  lassign [dict get $chosen $buffer] net arrival
  puts [format "macro clocks: %s drives %d pins from %s (%.1f ps), %.1f ps ahead at SS, %.1f at FF" \
    [$buffer getName] [llength $group] [$net getName] $arrival \
    [group_lead $group max $register_slow] [group_lead $group min $register_fast]]
}

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# MACRO HOLD BUFFERS
set hold_buffers 0
set all_hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr all_hold_buffers
  }
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      incr hold_buffers
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
  }
}
puts "hold buffers: $hold_buffers on macro inputs, $all_hold_buffers in all"

estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_tns -max -digits 1
report_tns -min -digits 1
