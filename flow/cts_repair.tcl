source [file join [file dirname [info script]] timing_setup.tcl]

# MACRO CLOCK TAP
# Each macro hangs on a branch of its own from a net of the register tree, so that it
# sees the clock at least 100 ps ahead of the register mean at SS and 50 ps at FF.
# Their 50 ps hold time on about 940 inputs needs that.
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
        if {![string match BUF* [[$inst getMaster] getName]] || [string match macro_* [$inst getName]]} continue
        # The tree builder's dummy loads have no output net.
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend next $out
        }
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

# The port's own net is a tap too, with the branch driver beside the port, for the
# macros that are farther from every early net than their lead allows.
proc tree_taps {root} {
  set taps {}
  set arrivals [lmap iterm [$root getITerms] {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
  }]
  lassign [[lindex [$root getBTerms] 0] getFirstPinLocation] found x y
  lappend taps [list $root [tcl::mathfunc::min {*}$arrivals] $x $y]
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    lassign [$driver getAvgXY] found x y
    lappend taps [list $net $arrival $x $y]
  }
  return $taps
}

proc tap_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
  }
  return [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
  }]]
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

# Each macro gets a buffer beside its two clock pins (50 fF), driven by a second
# buffer that sits at the tap. The tap net then carries one buffer input and no long
# wire, so the choice of tap leaves the register tree's delays as they were.
set groups {}
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  dict lappend groups $name [list $iterm $x $y]
}

set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set buffers {}
set count 0
dict for {key group} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
  set buffer [odb::dbInst_create $block $clock_buffer macro_clock_$count]
  set net [odb::dbNet_create $block macro_clock_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach entry $group {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set driver [odb::dbInst_create $block $clock_buffer macro_tap_$count]
  set branch [odb::dbNet_create $block macro_tap_net_$count]
  $branch setSigType CLOCK
  [$driver findITerm Y] connect $branch
  [$buffer findITerm A] connect $branch
  lappend buffers [list $driver $group $x $y $buffer $count]
  incr count
}

# A branch longer than 100 um gets BUFx12 repeaters spaced evenly along it, at
# most 100 um apart. From the clock port to the far row of macros the branches
# run 135 to 162 um, and in run final one of them reached 192 ps of slew at SS at
# the buffer beside the macros, which left them 41 ps ahead at FF on the routed
# wires against 62 ps in this stage's estimate. A second repeater on a 162 um
# branch cost 8 ps of lead at FF in the estimate.
proc repeat_branch {driver buffer index} {
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set net [$input getNet]
  while {[string match macro_repeater_* [[set repeater [[$net getFirstOutput] getInst]] getName]]} {
    set upstream [[$repeater findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
    $input connect $upstream
    set net $upstream
  }

  lassign [[$driver findITerm Y] getAvgXY] found x0 y0
  lassign [$input getAvgXY] found x1 y1
  set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set count [expr {int(ceil($length / 100.0)) - 1}]
  if {$count < 1} {
    return 0
  }
  $input disconnect
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  for {set k 1} {$k <= $count} {incr k} {
    set fraction [expr {double($k) / ($count + 1)}]
    set repeater [odb::dbInst_create $block $master macro_repeater_${index}_$k]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block macro_repeater_net_${index}_$k]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    $repeater setLocation [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {int($y0 + $fraction * ($y1 - $y0))}]
    $repeater setPlacementStatus PLACED
  }
  $input connect $net
  return $count
}

proc repeat_branches {buffers} {
  set total 0
  foreach entry $buffers {
    lassign $entry driver group x y buffer index
    incr total [repeat_branch $driver $buffer $index]
  }
  puts "macro clocks: $total repeaters on long branches"
}

proc hang {driver tap} {
  lassign $tap net arrival x y
  set input [$driver findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $driver setLocation [expr {int($x)}] [expr {int($y)}]
  $driver setPlacementStatus PLACED
}

# The branch (two buffers and the wire between them) takes about 110 ps at SS, so
# the first tap is about 250 ps ahead of the register mean. Later rounds move a
# branch by its shortfall against 120 ps at SS and 70 ps at FF, or back by its
# excess where that is over 50 ps, since an early macro only moves the hold problem
# onto its read data. The fast lead is scaled to the slow corner by the ratio of
# the register means.
set root [[$block findBTerm core_clk] getNet]
set taps [tree_taps $root]
set chosen {}
foreach entry $buffers {
  lassign $entry driver group x y
  set tap [nearest_tap $taps $x $y [expr {$register_slow - 290}] [expr {$register_slow - 210}]]
  if {$tap eq ""} {
    set tap [nearest_tap $taps $x $y -1e9 [expr {$register_slow - 210}]]
  }
  hang $driver $tap
  dict set chosen $driver $tap
}
repeat_branches $buffers
detailed_placement
estimate_parasitics -placement

for {set round 1} {$round <= 6} {incr round} {
  set register_slow [clock_mean $register_pins max]
  set register_fast [clock_mean $register_pins min]
  set scale [expr {$register_slow / $register_fast}]
  set taps [tree_taps $root]
  set moved 0
  foreach entry $buffers {
    lassign $entry driver group x y
    set need [expr {max(120 - [group_lead $group max $register_slow], \
      $scale * (70 - [group_lead $group min $register_fast]))}]
    if {$need <= 0 && $need >= -50} continue
    set current [lindex [dict get $chosen $driver] 0]
    set arrival [tap_arrival $current]
    set target [expr {$arrival - $need - 15}]
    set tap [nearest_tap $taps $x $y [expr {$target - 25}] [expr {$target + 10}]]
    if {$tap eq "" && $need > 0} {
      set tap [nearest_tap $taps $x $y -1e9 [expr {$arrival - 10}]]
    }
    if {$tap eq "" || [lindex $tap 0] eq $current} continue
    hang $driver $tap
    dict set chosen $driver $tap
    incr moved
  }
  puts [format "macro clocks: round %d, register mean %.1f ps at SS, %.1f ps at FF, %d branches moved" \
    $round $register_slow $register_fast $moved]
  if {$moved == 0} break
  repeat_branches $buffers
  detailed_placement
  estimate_parasitics -placement
}

set register_slow [clock_mean $register_pins max]
set register_fast [clock_mean $register_pins min]
set short 0
foreach entry $buffers {
  lassign $entry driver group
  set net [lindex [dict get $chosen $driver] 0]
  set lead_fast [group_lead $group min $register_fast]
  if {$lead_fast < 50} {
    incr short
  }
  set buffer [lindex $entry 4]
  set slew [get_property [get_pins [$buffer getName]/A] slew_max]
  puts [format "macro clocks: %s drives %d pins from %s, %.1f ps ahead at SS, %.1f at FF, %.1f ps of slew at %s" \
    [$driver getName] [llength $group] [$net getName] [group_lead $group max $register_slow] $lead_fast \
    $slew [$buffer getName]]
}
puts "macro clocks: $short macros less than 50 ps ahead at FF"

# STATUS ROW CLOCKS
# The status rows capture the completion decode, and the tree clocks some of their
# leaves up to 60 ps before the completion registers that launch it. Each leaf net
# whose earliest row is more than STATUS_CLOCK_TOLERANCE ps before the completion
# registers' mean gets one more buffer ahead of its loads, up to three rounds. The
# rows' own paths into the retire logic pay for it.
proc status_leaves {} {
  set leaves {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" status.g_thread*.g_row.*] -filter "name == CLK"] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves [$net getName] [get_property $pin arrival_max_rise]
  }
  return $leaves
}

set completion_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" status.port_*] -filter "name == CLK"]
set status_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set status_count 0
for {set round 1} {$round <= 3} {incr round} {
  set completion_mean [clock_mean $completion_pins max]
  set inserted 0
  set worst 0.0
  dict for {name arrivals} [status_leaves] {
    set shortfall [expr {$completion_mean - [tcl::mathfunc::min {*}$arrivals]}]
    set worst [expr {max($worst, $shortfall)}]
    if {$shortfall <= $::env(STATUS_CLOCK_TOLERANCE)} continue
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    insert_buffer -net [get_nets $name] -load_pins $loads -buffer_cell [$status_buffer getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name status_clock_$status_count -net_name status_clock_net_$status_count
    incr status_count
    incr inserted
  }
  foreach net [$block getNets] {
    if {[string match status_clock_net_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts [format "status row clocks: round %d, completion mean %.1f ps at SS, worst row %.1f ps before it, %d buffers" \
    $round $completion_mean $worst $inserted]
  if {$inserted == 0} break
  detailed_placement
  estimate_parasitics -placement
}
set completion_mean [clock_mean $completion_pins max]
set row_arrivals [concat {*}[dict values [status_leaves]]]
puts [format "status row clocks: %d buffers, rows %.1f to %.1f ps against completion mean %.1f ps at SS" \
  $status_count [tcl::mathfunc::min {*}$row_arrivals] [tcl::mathfunc::max {*}$row_arrivals] $completion_mean]

# COMPLETION REGISTERS
# Each drives the group decode of its port across the block. It gets the smallest
# scan flop whose output slew at SS is within 60 ps, ahead of the repairs.
set sizes {}
foreach cell [get_cells -filter "ref_name =~ SDFH*" status.port_*] {
  set name [get_full_name $cell]
  foreach size {SDFHx1 SDFHx2 SDFHx3 SDFHx4} {
    replace_cell $cell ${size}_ASAP7_75t_R
    if {[get_property [get_pins $name/QN] slew_max] <= 60} break
  }
  dict incr sizes $size
}
puts "completion registers: [join [lmap {size count} $sizes {list $count $size}] {, }]"
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS
read_timing_constraints $::env(FLOW_SDC_FILE) "tree stage, placement parasitics"
add_clock_gate_margin 20
allow_scan_flop_sizes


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
