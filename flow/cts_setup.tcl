# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M5 and
# M6, and M5 has about 19.
set_wire_rc -clock -layer M5

# SCAN ENABLE TREE
# The functional constraints hold scan_enable by case analysis, so placement left
# it unbuffered: one net with about 5,900 loads. It gets a tree by location, leaves
# of at most 16 loads, then levels of at most 8, up to the port.
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_loads [lrange $sorted $half end] $size]]
}

proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $loads
}

set scan_enable [get_nets [[[[ord::get_db_block] findBTerm scan_enable] getNet] getName]]
set level 1
set size 16
set cell BUFx4f_ASAP7_75t_R
while {[llength [set loads [net_loads $scan_enable]]] > 8} {
  set count 0
  foreach group [split_loads $loads $size] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    insert_buffer -net $scan_enable -load_pins [lmap load $group {lindex $load 0}] -buffer_cell $cell \
      -location [list $x $y] -buffer_name scan_enable_${level}_$count -net_name scan_enable_${level}_$count
    incr count
  }
  puts "scan enable tree: level $level, $count buffers for [llength $loads] loads"
  incr level
  set size 8
  set cell BUFx8_ASAP7_75t_R
}

# The port drives one buffer beside it, since its own driver cannot reach the last
# eight buffers across the die (508 ps of slew at SS).
set port [[ord::get_db_block] findBTerm scan_enable]
lassign [$port getFirstPinLocation] found x y
insert_buffer -net $scan_enable -buffer_cell BUFx8_ASAP7_75t_R \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
  -buffer_name scan_enable_$level -net_name scan_enable_$level
puts "scan enable tree: level $level, 1 buffer at the port"

# SCAN PORT BUFFERS
# The flow buffered the ports before the chains were stitched, so a chain's own
# ports meet its first or last flop directly.
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set net [$bterm getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} continue
  lassign [$bterm getFirstPinLocation] found x y
  set label [string map {[ _ ] {}} $name]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_buffer_$label -net_name port_buffer_$label
  puts "scan ports: buffer on $name"
}

# MACRO CLOCKS
# The tree builder would give the macros a tree of their own, balanced to the
# registers. Their clock pins are taken off core_clk here and hung on an early tap
# of the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] $name]
    $iterm disconnect
  }
}
puts "macro clocks: [llength $::macro_clock_pins] pins taken off the tree"
