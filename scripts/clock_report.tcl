foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set failures 0

# SLEW LIMITS
# The limits are read back from the constraints as written, so that a limit set on
# the design and one set on a clock path both count.
set sdc_copy [file join [file dirname $::env(CLOCK_OUT)] clock_limits.sdc]
write_sdc $sdc_copy
set design_limit ""
set clock_limits {}
set handle [open $sdc_copy]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_max_transition\s+(-clock_path\s+)?([0-9.]+)\s+(.*)$} $line -> clock_path value target]} {
    if {[string match {*current_design*} $target] || $target eq ""} {
      set design_limit $value
    } elseif {$clock_path ne "" && [regexp {get_clocks\s+\{?([^\]\}]+)\}?\]} $target -> names]} {
      foreach name $names {
        dict set clock_limits $name $value
      }
    }
  }
}
close $handle

# CLOCK NETWORK
proc property_or_empty {pin name} {
  if {[catch {get_property $pin $name} value] || $value eq "" || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc pin_row {class iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins $name]
  return [list $class $name [property_or_empty $pin slew_max] [property_or_empty $pin arrival_max_rise] \
    [property_or_empty $pin arrival_min_rise]]
}

set out [open $::env(CLOCK_OUT) w]
puts $out "mode $::env(CLOCK_MODE), corner $::env(CLOCK_CORNER), [file tail $::env(CLOCK_ODB)]"
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set limit $design_limit
  if {[dict exists $clock_limits $clock_name]} {
    set limit [dict get $clock_limits $clock_name]
  }
  set rows {}
  set gate_outputs {}
  set nets {}
  foreach source [get_property $clock sources] {
    lappend nets [[$block findBTerm [get_property $source full_name]] getNet]
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
          lappend rows [pin_row macro $iterm]
        } elseif {[string match ICG* $master]} {
          lappend rows [pin_row gate $iterm]
          set output [$inst findITerm GCLK]
          lappend rows [pin_row gate $output]
          lappend next [$output getNet]
          dict set gate_outputs [[$output getNet] getName] [$inst getName]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend rows [pin_row buffer $iterm]
          set output [$inst findITerm Y]
          lappend rows [pin_row buffer $output]
          lappend next [$output getNet]
          if {[dict exists $gate_outputs [$net getName]] && [$output getNet] ne "NULL"} {
            dict set gate_outputs [[$output getNet] getName] [dict get $gate_outputs [$net getName]]
          }
        } elseif {[[$inst getMaster] isSequential]} {
          set row [pin_row register $iterm]
          set gate [expr {[dict exists $gate_outputs [$net getName]] ? [dict get $gate_outputs [$net getName]] : ""}]
          lappend rows [linsert $row end $gate]
        } else {
          lappend rows [pin_row other $iterm]
        }
      }
    }
    set nets $next
  }

  set registers [lsearch -all -inline -index 0 $rows register]
  if {![llength $registers]} {
    puts $out "$clock_name: FAIL no register clock pin found"
    incr failures
    continue
  }
  set timed [lmap row $registers {expr {[lindex $row 3] eq "" ? [continue] : $row}}]
  puts $out "\n$clock_name: [llength $registers] register clock pins, [expr {[llength $registers] - [llength $timed]}] with no clock arrival"
  if {[llength $timed]} {
    set late [lmap row $timed {lindex $row 3}]
    set early [lmap row $timed {lindex $row 4}]
    set mean [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $timed])}]
    puts $out [format "  insertion delay at registers: min %.1f, mean %.1f, max %.1f ps" \
      [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
    puts $out [format "  skew at registers (latest late less earliest early): %.1f ps" \
      [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
    # Finding R12: each macro clock pin at least CLOCK_MACRO_LEAD ps ahead of the
    # register mean, where the caller sets it (at FF).
    set lead_limit [expr {[info exists ::env(CLOCK_MACRO_LEAD)] ? $::env(CLOCK_MACRO_LEAD) : ""}]
    foreach row [lsearch -all -inline -index 0 $rows macro] {
      if {[lindex $row 3] eq ""} {
        puts $out "  FAIL macro [lindex $row 1] has no clock arrival"
        incr failures
        continue
      }
      set lead [expr {$mean - ([lindex $row 3] + [lindex $row 4]) / 2.0}]
      puts $out [format "  macro %s: %.1f ps ahead of the register mean" [lindex $row 1] $lead]
      if {$lead_limit ne "" && $lead < $lead_limit} {
        puts $out [format "  FAIL lead %.1f ps, less than %s ps, at %s" $lead $lead_limit [lindex $row 1]]
        incr failures
      }
    }
    if {$lead_limit ne "" && [llength [lsearch -all -index 0 $rows macro]]} {
      puts $out "  macro lead limit: $lead_limit ps"
    }
    set gated {}
    foreach row $timed {
      dict lappend gated [lindex $row 5] [expr {([lindex $row 3] + [lindex $row 4]) / 2.0}]
    }
    set worst ""
    dict for {gate values} $gated {
      if {$gate eq ""} continue
      set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
      if {$worst eq "" || abs($offset) > abs([lindex $worst 1])} {
        set worst [list $gate $offset]
      }
    }
    if {$worst ne ""} {
      puts $out [format "  gated branches: %d gates, the farthest from the mean is %s at %+.1f ps" \
        [expr {[dict size $gated] - [dict exists $gated ""]}] {*}$worst]
    }
  }

  puts $out [format "  clock slew limit: %s" [expr {$limit eq "" ? "none in the constraints" : "$limit ps"}]]
  foreach class {buffer gate macro register other} {
    set members [lsearch -all -inline -index 0 $rows $class]
    set slewed [lmap row $members {expr {[lindex $row 2] eq "" ? [continue] : $row}}]
    if {![llength $slewed]} continue
    set worst [lindex [lsort -real -decreasing -index 2 $slewed] 0]
    puts $out [format "  %-8s %6d pins, worst slew %.1f ps at %s" $class [llength $members] [lindex $worst 2] [lindex $worst 1]]
  }
  if {$limit ne ""} {
    foreach row $rows {
      if {[lindex $row 2] ne "" && [lindex $row 2] > $limit} {
        puts $out [format "  FAIL slew %.1f ps over %s ps at %s" [lindex $row 2] $limit [lindex $row 1]]
        incr failures
      }
    }
  }
}
puts $out [expr {$failures ? "\nFAIL $failures" : "\nPASS"}]
close $out
if {$failures} {
  exit 1
}
