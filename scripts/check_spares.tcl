# Spare field of a placed or final database: every spare gate has each input on a
# tie cell of its own set and no load on its output, every spare flop has D on its
# set's tie and is clocked and stitched, and the two sets nearest the AHB register
# block together hold the gates of the write-to-STATUS error term (L1).
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set misses 0

proc miss {text} {
  puts "MISS $text"
  incr ::misses
}

# Gates of L1: two AND2 and two NAND2 into a NOR2 for the six-input term, then an
# OR2 into the flop that is set by the term and an inverter and NOR2 into the one
# that it clears.
set l1_kinds {and2 2 nand2 2 nor2 2 or2 1 inv_small 1}

# SETS
set sets {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(x[0-9]+y[0-9]+)_(.+)$} [$inst getName] -> label kind]} continue
  dict lappend sets $label [list $kind $inst]
}
if {![dict size $sets]} {
  miss "no spare cells in $::env(SPARE_ODB)"
}

proc set_name {inst} {
  if {[regexp {^spare_(x[0-9]+y[0-9]+)_} [$inst getName] -> label]} {
    return $label
  }
  return ""
}

proc tied_to {iterm label} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  return [expr {[string match TIE* [[$inst getMaster] getName]] && [set_name $inst] eq $label}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set gates 0
set flops 0
set ties 0
dict for {label members} $sets {
  foreach member $members {
    lassign $member kind inst
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match tie* $kind]} {
      incr ties
      set net [output_net $inst]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[set_name [$iterm getInst]] ne $label} {
          miss "$name drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] outside its set"
        }
      }
      if {[llength [$net getBTerms]]} {
        miss "$name drives a port"
      }
    } elseif {[string match flop* $kind]} {
      incr flops
      if {![tied_to [$inst findITerm D] $label]} {
        miss "$name/D is not on a tie cell of set $label"
      }
      foreach pin {CLK SE SI} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
          miss "$name/$pin is not connected"
        }
      }
      set out [output_net $inst]
      if {$out eq "NULL" || [llength [$out getITerms]] + [llength [$out getBTerms]] < 2} {
        miss "$name is not stitched into a scan chain"
      }
    } else {
      incr gates
      if {![$inst isDoNotTouch]} {
        miss "$name is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {![tied_to $iterm $label]} {
            miss "$name/[[$iterm getMTerm] getName] is not on a tie cell of set $label"
          }
        } elseif {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
          if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            miss "$name/[[$iterm getMTerm] getName] drives net [$net getName]"
          }
        }
      }
    }
  }
}

# SETS BESIDE THE AHB REGISTER BLOCK
set count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {![string match ahb_regs.* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
if {$count == 0} {
  miss "no cells of the AHB register block (ahb_regs.*)"
} else {
  set ahb_x [expr {$sum_x / $count}]
  set ahb_y [expr {$sum_y / $count}]
  set distances {}
  dict for {label members} $sets {
    set xs {}
    set ys {}
    foreach member $members {
      lassign [[lindex $member 1] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    lappend distances [list $label [expr {abs($x - $ahb_x) + abs($y - $ahb_y)}]]
  }
  set nearest [lrange [lsort -real -index 1 $distances] 0 1]
  set found {}
  foreach entry $nearest {
    foreach member [dict get $sets [lindex $entry 0]] {
      set kind [regsub {_lvt$} [lindex $member 0] {}]
      dict incr found $kind
    }
  }
  dict for {kind need} $l1_kinds {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have < $need} {
      miss "the sets nearest the AHB register block ([join [lmap entry $nearest {lindex $entry 0}] {, }]) hold $have $kind, L1 needs $need"
    }
  }
  puts [format "check_spares: AHB register block at (%.1f, %.1f) um, nearest sets %s" \
    [ord::dbu_to_microns [expr {int($ahb_x)}]] [ord::dbu_to_microns [expr {int($ahb_y)}]] \
    [join [lmap entry $nearest {format "%s (%.1f um)" [lindex $entry 0] [ord::dbu_to_microns [expr {int([lindex $entry 1])}]]}] {, }]]
}

puts "check_spares: [dict size $sets] sets, $gates gates, $flops flops, $ties ties in $::env(SPARE_ODB)"
if {$misses} {
  puts "check_spares: FAIL, $misses misses"
  exit 1
}
puts "check_spares: PASS"
