# Spare sets on a grid over the standard-cell rows, made after global placement
# and legalized with the rest by detailed placement. Gates keep their inputs on a
# tie cell of their set and their outputs open, under dont_touch, so that a later
# change can be made in metal and vias alone. Flops are clocked and stitched like
# any other, since the tree builder and the stitcher stop on a dont_touch flop.
set block [ord::get_db_block]
set db [ord::get_db]

# SET CONTENTS
# Functions and sizes follow the design's own cell use. The kit has no mux.
set spare_gates {
  inv_small INVx1 inv_large INVx4 buf_small BUFx2 buf_large BUFx4f
  nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
  aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 xor2 XOR2x2
}
set spare_lvt_gates {inv_small INVx1 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1}
set spare_flops 2
set spare_pitch 18.0
set spare_halo 3.0

# FLOP MASTER
set flop_use {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict incr flop_use $master
  }
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_use] 0]
puts "spare cells: flop master $flop_master"

# GRID
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $spare_pitch]
set columns [expr {int(([$core xMax] - [$core xMin]) / $pitch)}]
set lines [expr {int(([$core yMax] - [$core yMin]) / $pitch)}]
set x0 [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($lines - 1) * $pitch) / 2}]
set west_edge [expr {([$core xMin] + [$core xMax]) / 2}]

set keepouts {}
set halo [ord::microns_to_dbu $spare_halo]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc spare_master {name flavor} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$flavor]
  if {$master eq "NULL"} {
    utl::error FLW 910 "spare cells: no master ${name}_ASAP7_75t_$flavor"
  }
  return $master
}

# Rows that a set occupies: three rows starting at the row nearest the grid point
proc spare_rows {y} {
  set rows [lsort -integer -index 0 [lmap row [[ord::get_db_block] getRows] {
    list [lindex [$row getOrigin] 1] $row
  }]]
  set best 0
  for {set k 0} {$k < [llength $rows]} {incr k} {
    if {abs([lindex $rows $k 0] - $y) < abs([lindex $rows $best 0] - $y)} {
      set best $k
    }
  }
  set first [expr {min($best, [llength $rows] - 3)}]
  return [lmap entry [lrange $rows $first [expr {$first + 2}]] {lindex $entry 1}]
}

# Clock net of the nearest flop that is clocked straight from a clock port
proc nearest_clock {x y} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $net
      set nearest $distance
    }
  }
  return $best
}

# The grid point, or the nearest point within half a pitch whose set footprint
# clears every macro halo
proc free_point {x y keepouts reach} {
  set half_width [ord::microns_to_dbu 3.0]
  set half_height [ord::microns_to_dbu 1.5]
  set step [ord::microns_to_dbu 1.0]
  set candidates {}
  for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
    for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $step} {
      lappend candidates [list [expr {abs($dx) + abs($dy)}] [expr {$x + $dx}] [expr {$y + $dy}]]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance px py
    set clear [expr {$px - $half_width > [$core xMin] && $px + $half_width < [$core xMax] && \
      $py - $half_height > [$core yMin] && $py + $half_height < [$core yMax]}]
    foreach box $keepouts {
      lassign $box x_min y_min x_max y_max
      if {$px + $half_width > $x_min && $px - $half_width < $x_max && \
          $py + $half_height > $y_min && $py - $half_height < $y_max} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list $px $py]
    }
  }
  return ""
}

# SETS
set fixed {}
set scan_enable [[$block findBTerm scan_enable] getNet]
set sets 0
set cells 0
set area 0.0
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [expr {int($x0 + $column * $pitch)}]
    set y [expr {int($y0 + $line * $pitch)}]
    set place [free_point $x $y $keepouts [expr {$pitch / 2}]]
    if {$place eq ""} continue
    lassign $place x y

    set label x${column}y${line}
    set members {}
    set tie [odb::dbInst_create $block [spare_master TIELOx1 R] spare_${label}_tie]
    set tie_net [odb::dbNet_create $block spare_${label}_tie_net]
    [$tie findITerm L] connect $tie_net
    lappend members $tie
    foreach {kind name} $spare_gates {
      lappend members [odb::dbInst_create $block [spare_master $name R] spare_${label}_$kind]
    }
    set lvt_members {}
    if {$x < $west_edge} {
      set lvt_tie [odb::dbInst_create $block [spare_master TIELOx1 R] spare_${label}_tie_lvt]
      set lvt_net [odb::dbNet_create $block spare_${label}_tie_lvt_net]
      [$lvt_tie findITerm L] connect $lvt_net
      lappend members $lvt_tie
      foreach {kind name} $spare_lvt_gates {
        set gate [odb::dbInst_create $block [spare_master $name L] spare_${label}_${kind}_lvt]
        lappend members $gate
        lappend lvt_members $gate
      }
    }

    # Gate inputs on the set's ties, outputs open
    foreach inst $members {
      lappend fixed $inst
      if {[string match TIELO* [[$inst getMaster] getName]]} continue
      set net [expr {$inst in $lvt_members ? $lvt_net : $tie_net}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
    }

    # Flops: D tied, SE on scan enable, clock from the nearest flop's clock net
    set clock [nearest_clock $x $y]
    for {set k 1} {$k <= $spare_flops} {incr k} {
      set flop [odb::dbInst_create $block [$db findMaster $flop_master] spare_${label}_flop$k]
      [$flop findITerm D] connect $tie_net
      [$flop findITerm SE] connect $scan_enable
      [$flop findITerm CLK] connect $clock
      lappend members $flop
    }
    lappend fixed $tie_net
    if {[llength $lvt_members]} {
      lappend fixed $lvt_net
    }

    # Packed on three rows around the grid point
    set rows [spare_rows $y]
    set width 0
    foreach inst $members {
      incr width [[$inst getMaster] getWidth]
    }
    set row_width [expr {$width / 3 + [ord::microns_to_dbu 1.5]}]
    set row 0
    set start [expr {$x - $row_width / 2}]
    set cursor $start
    foreach inst $members {
      set master [$inst getMaster]
      if {$cursor + [$master getWidth] > $start + $row_width && $row < 2} {
        incr row
        set cursor $start
      }
      set site [[lindex $rows $row] getSpacing]
      set place_x [expr {$cursor - ($cursor - [$core xMin]) % $site}]
      $inst setOrient [[lindex $rows $row] getOrient]
      $inst setLocation $place_x [lindex [[lindex $rows $row] getOrigin] 1]
      $inst setPlacementStatus PLACED
      incr cursor [$master getWidth]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr cells
    }
    incr sets
    puts [format "spare cells: set %s at (%.1f, %.1f) um, %d cells, clock %s" $label \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $members] [$clock getName]]
  }
}

# DONT TOUCH
# Supplies are connected first, since global_connect skips a dont_touch cell.
global_connect
foreach object $fixed {
  $object setDoNotTouch 1
}
puts [format "spare cells: %d sets, %d cells, %.1f um2" $sets $cells $area]
