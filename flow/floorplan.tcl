set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# MACROS
# Two rows of six against the north and south core edges, ending 12 um short of
# the east edge. Each row holds three facing pairs: the west macro of a pair is
# mirrored, so both pin edges face the 6 um channel between them. Read data pins
# sit at the bottom of the LEF, so the south row is also flipped to bring them
# next to the middle band.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 12} {
  utl::error FLW 901 "expected 12 fakeregfile_64x64 macros, found [llength $macros]"
}

set macro_master [[ord::get_db] findMaster fakeregfile_64x64]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set channel 6.048
set pair_gap 1.08
set pair_width [expr {2 * $macro_width + $channel}]
set row_width [expr {3 * $pair_width + 2 * $pair_gap}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
proc on_site {x} {
  upvar core_left core_left site_width site_width
  return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}
set row_left [expr {$core_right - 12.0 - $row_width}]

# place_macro moves a macro up to the next spot whose pins lie on M4 tracks, so
# the north row is put on that grid here, rounded down to stay inside the core.
set track_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set north_y [expr {floor(($core_top - $macro_height) / $track_pitch + 1e-6) * $track_pitch}]
set rows [list \
  [list [lrange $macros 0 5] $north_y MY R0] \
  [list [lrange $macros 6 11] $core_bottom R180 MX]]
foreach row $rows {
  lassign $row names y west_orientation east_orientation
  for {set pair 0} {$pair < 3} {incr pair} {
    set x [expr {$row_left + $pair * ($pair_width + $pair_gap)}]
    place_macro -macro_name [lindex $names [expr {2 * $pair}]] \
      -location [list [on_site $x] $y] -orientation $west_orientation
    place_macro -macro_name [lindex $names [expr {2 * $pair + 1}]] \
      -location [list [on_site [expr {$x + $macro_width + $channel}]] $y] -orientation $east_orientation
  }
}
foreach name $macros {
  [$block findInst $name] setPlacementStatus FIRM
}

# PINS
# Every pin is placed here in the order of the data flow, so the flow's own pin
# placer does not run.
proc place_edge_pins {names layer edge start step} {
  set block [ord::get_db_block]
  set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDefUnits]}]
  set die_height [expr {double([[$block getDieArea] yMax]) / [$block getDefUnits]}]
  set position $start
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position]; set size {0.2 0.024} }
      east { set location [list $die_width $position]; set size {0.2 0.024} }
      north { set location [list $position $die_height]; set size {0.024 0.2} }
      south { set location [list $position 0]; set size {0.024 0.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bits {port width first} {
  set names {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend names "${port}\[$bit\]"
  }
  return $names
}

# West edge, north to south: dispatch, then the eight completion ports
set west [list dispatch_valid {*}[bits dispatch_thread 2 0] dispatch_epoch]
foreach {port width} {dispatch_uop_valid 4 dispatch_dest_valid 4 dispatch_arch_dest 24
  dispatch_new_tag 40 dispatch_old_tag 40 dispatch_branch 4 dispatch_store 4 dispatch_pc 48} {
  lappend west {*}[bits $port $width 0]
}
for {set p 0} {$p < 8} {incr p} {
  lappend west "complete_valid\[$p\]" {*}[bits complete_thread 2 [expr {2 * $p}]] \
    {*}[bits complete_group 6 [expr {6 * $p}]] {*}[bits complete_slot 2 [expr {2 * $p}]] \
    "complete_epoch\[$p\]" "complete_exception\[$p\]" {*}[bits complete_cause 5 [expr {5 * $p}]]
}
set west_step [expr {floor(($core_top - $core_bottom - 4.0) / [llength $west] / 0.048) * 0.048}]
place_edge_pins $west M4 west [expr {$core_top - 2.0}] [expr {-$west_step}]

# East edge, north to south: retire slots in slot order, free slots, flush
set east {}
for {set s 0} {$s < 8} {incr s} {
  lappend east "retire_valid\[$s\]" {*}[bits retire_thread 2 [expr {2 * $s}]] \
    "retire_dest_valid\[$s\]" {*}[bits retire_arch_dest 6 [expr {6 * $s}]] \
    {*}[bits retire_new_tag 10 [expr {10 * $s}]] "retire_branch\[$s\]" "retire_store\[$s\]"
}
lappend east {*}[bits retire_group_done 4 0]
for {set s 0} {$s < 8} {incr s} {
  lappend east "free_valid\[$s\]" {*}[bits free_tag 10 [expr {10 * $s}]]
}
lappend east flush_valid {*}[bits flush_thread 2 0] {*}[bits flush_group 6 0] \
  {*}[bits flush_slot 2 0] {*}[bits flush_cause 5 0] {*}[bits flush_pc 48 0]
set east_step [expr {floor(($core_top - $core_bottom - 4.0) / [llength $east] / 0.048) * 0.048}]
place_edge_pins $east M4 east [expr {$core_top - 2.0}] [expr {-$east_step}]

# North edge, west half: fabric clock and reset, then the AHB port
set north [list fabric_clk fabric_rst_n ahb_hsel {*}[bits ahb_haddr 12 0] {*}[bits ahb_htrans 2 0] \
  ahb_hwrite {*}[bits ahb_hsize 3 0] {*}[bits ahb_hburst 3 0] {*}[bits ahb_hprot 4 0] \
  {*}[bits ahb_hwdata 32 0] ahb_hready {*}[bits ahb_hrdata 32 0] ahb_hreadyout ahb_hresp]
place_edge_pins $north M5 north [expr {$core_left + 4.0}] 0.384

# South edge centre: scan inputs, test controls, core clock and reset, scan outputs
set south [list {*}[bits scan_in 17 0] test_mode scan_enable core_clk core_rst_n {*}[bits scan_out 17 0]]
set south_step 0.384
set south_start [expr {($core_left + $core_right) / 2 - ([llength $south] - 1) / 2.0 * $south_step}]
place_edge_pins $south M5 south $south_start $south_step
