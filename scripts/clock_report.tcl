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

# CASE VALUES AT CLOCK GATES
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1: the condition of the cell's
# fall-only arc is then true, which disables its unconditional arc. A port case value that reaches gate
# pins through buffers is therefore moved onto the port's other loads, and the open gates are timed
# through their unconditional arc, as in func mode. A gate held at 1 in any other way stays unreadable,
# and its registers fail below.
proc buffer_tree_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }
  return $loads
}

proc held_gate_pins {block} {
  set held {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach name {ENA SE} {
      if {[sta::pin_sim_logic_value [get_pins "[$inst getName]/$name"]] eq "1"} {
        lappend held [$inst findITerm $name]
      }
    }
  }
  return $held
}

proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set ports {}
foreach iterm [held_gate_pins $block] {
  set port [source_port $iterm]
  if {$port ne ""} {
    dict set ports $port 1
  }
}
set case_lines {}
foreach port [dict keys $ports] {
  set moved {}
  set opened 0
  foreach iterm [buffer_tree_loads [[$block findBTerm $port] getNet]] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {ENA SE}} {
      incr opened
    } else {
      lappend moved [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  unset_case_analysis [get_ports $port]
  if {[llength $moved]} {
    set_case_analysis 1 $moved
  }
  lappend case_lines "case value 1 of $port moved to its [llength $moved] other loads, off $opened clock gate pins"
}
foreach iterm [held_gate_pins $block] {
  lappend case_lines "gate [[$iterm getInst] getName] is held at 1 on [[$iterm getMTerm] getName] and passes no rising edge"
}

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
foreach line $case_lines {
  puts $out $line
}
set reached {}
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
  foreach row $registers {
    set name [lindex $row 1]
    dict set reached [string range $name 0 [string last / $name]-1] 1
  }
  set timed [lmap row $registers {expr {[lindex $row 3] eq "" ? [continue] : $row}}]
  puts $out "\n$clock_name: [llength $registers] register clock pins, [expr {[llength $registers] - [llength $timed]}] with no clock arrival"
  set untimed {}
  foreach row $registers {
    if {[lindex $row 3] eq "" || [lindex $row 4] eq ""} {
      dict lappend untimed [lindex $row 5] [lindex $row 1]
    }
  }
  dict for {gate pins} $untimed {
    set branch [expr {$gate eq "" ? "on ungated branches" : "behind $gate"}]
    puts $out "  FAIL [llength $pins] register clock pins $branch with no clock arrival, first [lindex $pins 0]"
    incr failures
  }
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

# REGISTERS ON NO CLOCK
set lost {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {![dict exists $reached [$inst getName]]} {
    lappend lost [$inst getName]
  }
}
puts $out "\n[expr {[dict size $reached] + [llength $lost]}] registers in the design, [llength $lost] on no clock tree"
if {[llength $lost]} {
  puts $out "  FAIL [llength $lost] registers are reached by no clock, first [lindex $lost 0]"
  incr failures
}

puts $out [expr {$failures ? "\nFAIL $failures" : "\nPASS"}]
close $out
if {$failures} {
  exit 1
}
