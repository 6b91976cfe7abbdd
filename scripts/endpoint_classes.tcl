# DESIGN AND PARASITICS
# Placement has ideal clocks, and after the tree the clocks are propagated. Without
# CLASS_ODB the script runs inside the global-route stage, on that session's own
# design, constraints and routes (make grt-classes).
if {[info exists ::env(CLASS_ODB)]} {
  foreach lib $::env(CLASS_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CLASS_ODB)
  read_sdc $::env(CLASS_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set stage [file rootname [file tail $::env(CLASS_ODB)]]
  set parasitics $::env(CLASS_PARASITICS)
  set tree_built [expr {![string match {[123]_*} $stage]}]
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {[file exists $parasitics]} {
    read_spef $parasitics
  } elseif {$parasitics eq "global"} {
    # The database keeps no global routes, so they are made again. This second
    # route reads 30 to 50 ps worse at SS than the stage's own session.
    source [file join [file dirname [info script]] .. flow grt_layers.tcl]
    set_routing_layers -signal M2-M7 -clock M5-M7
    pin_access
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  if {$tree_built} {
    source [file join [file dirname [info script]] .. flow timing_setup.tcl]
    read_timing_constraints $::env(CLASS_SDC) "$stage, $parasitics"
  }
} else {
  set stage "global route stage"
  set parasitics global
  set tree_built 1
}
puts "endpoint_classes: $stage, corner $::env(CLASS_CORNER), parasitics $parasitics"

# CLASSES
# A path's class follows from its start and end. The first rule that matches wins.
proc object_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc is_gate {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc is_macro {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc path_class {start end} {
  set from [object_name $start]
  set to [object_name $end]
  if {[string match */SI [get_full_name $end]]} {
    return "scan data inputs"
  }
  if {$from eq "core_rst_n"} {
    return [expr {[is_gate $end] ? "core_rst_n to gate enables" : "core_rst_n to flops"}]
  }
  if {[get_property $start is_port]} {
    return "input ports"
  }
  if {[get_property $end is_port]} {
    return "output ports"
  }
  if {[is_macro $start]} {
    return "macro reads"
  }
  if {[is_macro $end]} {
    return "macro writes"
  }
  if {[is_gate $end]} {
    return "gate enables"
  }
  if {[string match ahb_regs.config_sync.core_* $from]} {
    return "configuration copy"
  }
  if {[string match status.port_* $from] && [string match exception.* $to]} {
    return "exception compare"
  }
  if {[string match status.port_* $from] && [string match status.g_thread* $to]} {
    return "completion decode"
  }
  if {[string match dispatch.* $from] && [string match status.g_thread* $to]} {
    return "dispatch status write"
  }
  if {[string match retire_split.* $from] && [string match retire_split.* $to]} {
    return "retire split loop"
  }
  set from_unit [lindex [split $from .] 0]
  set to_unit [lindex [split $to .] 0]
  return "other $from_unit to $to_unit"
}

proc path_levels {path} {
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr levels
    }
  }
  return $levels
}

# SETUP ENDPOINTS
# The worst path to each endpoint, sorted by slack, at the slow corner only.
if {$::env(CLASS_CORNER) eq "slow"} {
  set count $::env(CLASS_COUNT)
  set paths [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach path $paths {
    lappend rows [list [get_property $path slack] $path]
  }
  set rows [lsort -real -index 0 $rows]

  # Levels are counted only where they are printed: the worst paths and the worst of each class.
  set seen {}
  set rank 0
  set rows [lmap row $rows {
    lassign $row slack path
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [path_class $start $end]
    set levels -1
    if {$rank < $count || ![dict exists $seen $class]} {
      set levels [path_levels $path]
      dict set seen $class 1
    }
    incr rank
    list $slack $levels $class [get_full_name $start] [get_full_name $end]
  }]
  puts "endpoint_classes: [llength $rows] endpoints with a setup check"

  set table [open $::env(CLASS_OUT).tsv w]
  puts $table "slack_ps\tlevels\tclass\tstart\tend"
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    puts $table [join $row \t]
  }
  close $table

  set classes {}
  set rank 0
  foreach row $rows {
    lassign $row slack levels class start end
    if {![dict exists $classes $class]} {
      dict set classes $class [dict create worst $slack levels $levels start $start end $end \
        in_worst 0 max_levels $levels failing 0]
    }
    set row_levels $levels
    dict with classes $class {
      if {$rank < $count} {
        incr in_worst
        set max_levels [expr {max($max_levels, $row_levels)}]
      }
      if {$slack < 0} {
        incr failing
      }
    }
    incr rank
  }
  puts [format "\n%-28s %9s %6s %8s %8s %9s  %s" class worst levels "in $count" failing "max lvl" "worst path"]
  foreach class [lsort [dict keys $classes]] {
    dict with classes $class {
      puts [format "%-28s %9.1f %6d %8d %8d %9d  %s -> %s" $class $worst $levels $in_worst $failing \
        $max_levels $start $end]
    }
  }
}

# CLOCK ARRIVALS
# Mean, earliest and latest clock arrival at each group's clock pins, the setup
# arrivals at SS and the hold ones at FF.
proc arrivals {pins side} {
  set values [lmap pin $pins {get_property $pin arrival_${side}_rise}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if {$tree_built} {
  set side [expr {$::env(CLASS_CORNER) eq "fast" ? "min" : "max"}]
  set registers {}
  set ports {}
  set rows {}
  set gates {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" status.g_thread*] -filter "name == CLK"] {
    lappend gates $pin
  }
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    lappend registers $pin
    if {[string match status.port_* $name]} {
      lappend ports $pin
    } elseif {[string match status.g_thread*.g_row.* $name]} {
      lappend rows $pin
    }
  }
  puts [format "\n%-30s %6s %9s %9s %9s" "clock pins ($side)" count mean earliest latest]
  foreach {label pins} [list "all core_clk registers" $registers "completion registers" $ports \
    "status rows" $rows "status row gates" $gates] {
    puts [format "%-30s %6d %9.1f %9.1f %9.1f" $label {*}[arrivals $pins $side]]
  }
}

# WORST PATH OF EACH CLASS
# Each class's worst path by its own start and end points, so that a class shows
# even where another class's path is worse at the same endpoint.
set ::sequential {}
foreach cell [concat [all_registers -cells] [get_cells -filter "ref_name == fakeregfile_64x64" *]] {
  dict set ::sequential [get_full_name $cell] 1
}

proc registers {patterns} {
  set found {}
  foreach cell [get_cells -quiet $patterns] {
    if {[dict exists $::sequential [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

if {$::env(CLASS_CORNER) eq "slow"} {
  set gates [get_cells -filter "ref_name =~ ICG*" *]
  set gate_enables [get_pins -of_objects $gates -filter "name == ENA"]
  set flops {}
  foreach cell [all_registers -cells] {
    if {![string match ICG* [get_property $cell ref_name]]} {
      lappend flops $cell
    }
  }
  set macros [get_cells -filter "ref_name == fakeregfile_64x64" *]
  set status_rows [registers status.g_thread*]
  set class_ends [list \
    "core_rst_n to flops" [get_ports core_rst_n] $flops \
    "core_rst_n to gate enables" [get_ports core_rst_n] $gate_enables \
    "completion decode" [registers status.port_*] $status_rows \
    "gate enables" [all_registers -clock_pins] $gate_enables \
    "retire split loop" [registers retire_split.*] [registers retire_split.*] \
    "configuration copy" [registers ahb_regs.config_sync.core_*] $flops \
    "dispatch status write" [registers dispatch.*] $status_rows \
    "exception compare" [registers status.port_*] [registers exception.*] \
    "macro reads" $macros $flops \
    "macro writes" $flops $macros \
    "input ports" [get_ports {dispatch_* complete_*}] $flops \
    "output ports" $flops [get_ports {retire_* free_* flush_*}]]

  puts [format "\n%-28s %9s %6s %9s  %s" class slack levels "data ps" "worst path"]
  set worst_paths {}
  foreach {class from to} $class_ends {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      puts [format "%-28s no constrained path" $class]
      continue
    }
    set worst [lindex [lsort -real -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
    set points [get_property $worst points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    puts [format "%-28s %9.1f %6d %9.1f  %s -> %s" $class [get_property $worst slack] [path_levels $worst] $data \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    lappend worst_paths $class [get_property $worst startpoint] [get_property $worst endpoint]
  }

  # The paths are found again, since each search frees the previous one's.
  foreach {class start end} $worst_paths {
    puts "\nclass $class"
    report_checks -path_delay max -from $start -to $end -fields {fanout cap slew} -digits 1
  }
}
