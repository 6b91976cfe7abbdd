foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set ::sequential {}
foreach cell [concat [all_registers -cells] [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *]] {
  dict set ::sequential [get_full_name $cell] 1
}

proc registers {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[dict exists $::sequential [get_full_name $cell]]} {
        lappend found $cell
      }
    }
  }
  return $found
}

proc endpoints {kind patterns} {
  switch $kind {
    in { return [get_ports -quiet $patterns] }
    out { return [get_ports -quiet $patterns] }
    default { return [registers $patterns] }
  }
}

# Worst path of a stage: slack, logic levels, data delay and its ends
proc stage {name from_kind from to_kind to} {
  set from_objects [endpoints $from_kind $from]
  set to_objects [endpoints $to_kind $to]
  if {![llength $from_objects] || ![llength $to_objects]} {
    puts [format "%-34s no path: %d starts, %d ends" $name [llength $from_objects] [llength $to_objects]]
    return
  }
  set ends [find_timing_paths -from $from_objects -to $to_objects -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    puts [format "%-34s no constrained path" $name]
    return
  }
  set end [lindex $ends 0]
  foreach candidate $ends {
    if {[get_property $candidate slack] < [get_property $end slack]} {
      set end $candidate
    }
  }
  set points [get_property $end points]
  set levels 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr levels
    }
  }
  set start_arrival [get_property [lindex $points 0] arrival]
  set end_arrival [get_property [lindex $points end] arrival]
  puts [format "%-34s slack %7.1f  levels %2d  data %6.1f ps  %s -> %s" $name [get_property $end slack] \
    $levels [expr {$end_arrival - $start_arrival}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# PIPELINE STAGES
puts "\nWorst path of each stage"
stage "C0 -> C1 completion write" reg {status.port_*} reg {status.g_thread* exception.fault_*}
stage "C0 -> C1 exception compare" reg {status.port_* exception.head_copy*} reg {exception.fault_*}
stage "C1 -> C2 head window" reg {status.g_thread* exception.*} reg {retire_split.window_* retire_split.head_may_retire*}
stage "C2 -> C3 retire split loop" reg {retire_split.*} reg {retire_split.alloc_* retire_split.turn* retire_split.head_* retire_split.flush_pending* retire_split.pending_*}
stage "C3 -> C4 retire registers" reg {retire_split.alloc_* retire_split.pending_*} reg {retire.*}
stage "payload buffer -> C4" reg {g_payload*buffer*} reg {retire.*}
stage "macro read -> payload buffer" reg {g_payload*macro*} reg {g_payload*buffer*}
stage "dispatch -> macro write" reg {dispatch.*} reg {g_payload*write_* g_payload*macro*}
stage "west inputs -> registers" in {dispatch_* complete_*} reg {*}
stage "core reset -> registers" in {core_rst_n} reg {*}
stage "registers -> east outputs" reg {*} out {retire_* free_* flush_*}
stage "AHB inputs -> registers" in {ahb_h* fabric_rst_n} reg {ahb_regs.*}
stage "AHB registers -> outputs" reg {ahb_regs.*} out {ahb_hrdata* ahb_hreadyout ahb_hresp}
stage "configuration crossing" reg {ahb_regs.holding_* ahb_regs.request* ahb_regs.acknowledge*} reg {ahb_regs.config_sync.* ahb_regs.acknowledge*}
stage "configuration copy -> registers" reg {ahb_regs.config_sync.core_*} reg {*}
stage "core registers -> registers" reg {dispatch.* status.* exception.* g_payload* retire_split.* retire.*} reg {*}

# WORST PATHS
puts "\nWorst paths overall"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
foreach {from to} {
  status.port_* status.g_thread*
  status.port_* exception.fault_*
  retire_split.* retire_split.g_candidate*
  retire_split.* retire_split.turn*
} {
  report_checks -path_delay max -from [registers $from] -to [registers $to] -fields {fanout cap slew} -digits 1
}
