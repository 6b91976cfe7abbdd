# Shared by the sessions that repair or report timing after the tree: the tree and
# global-route hooks, the final report and the ECO.

# CONSTRAINTS AFTER THE PARASITICS
# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), which the SDC picks when it is read. Read before the
# parasitics that the session times with, it picked a register 8 to 12 ps off
# the mean of the routed wires, so the SDC is read again after them and the
# choice is logged.
proc read_timing_constraints {sdc stage} {
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  foreach clock {core_clk fabric_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set reference [lindex [at_mean_arrival $clock] 3]
    if {$reference eq "" || ![dict exists $pins $reference]} {
      error "$stage: no port reference register for $clock"
    }
    set times [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] $name]
    dict for {corner mean} $means {
      puts [format "port reference: %s, %s, %s, %.1f ps from the register mean at %s (mean %.1f ps)" \
        $stage $clock [get_full_name $reference] [expr {([dict get $times $corner] - $mean) * 1e12}] \
        $corner [expr {$mean * 1e12}]]
    }
  }
}

# SCAN FLOP SIZES
# The flow keeps every SDF cell out of synthesis, and the scan swap gives each
# flop an SDFHx1, so the repairs could not size a scan flop. A completion-port
# register drove 17 fF with 273 ps of slew from SDFHx1 in run final.
proc allow_scan_flop_sizes {} {
  unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_* */SDFHx3_ASAP7_75t_* */SDFHx4_ASAP7_75t_*}]
}

# CLOCK GATE MARGIN
# A clock gate sees its clock about 140 ps before the registers that it gates,
# and its enable comes through the completion-port decode, which read 15 ps
# slower on the routed wires than at global route in run final. The repairs
# ahead of detailed routing give these checks extra setup uncertainty. A pin's
# uncertainty replaces the clock's for every register behind the gate as well,
# so those registers are repaired with the same extra setup margin, and the hold
# uncertainty is set on the pin again.
proc add_clock_gate_margin {extra} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set pins [get_pins -of_objects $gates -filter "name == CLK"]
  set_clock_uncertainty -setup [expr {35 + $extra}] $pins
  set_clock_uncertainty -hold 8 $pins
  puts "clock gate margin: $extra ps more setup uncertainty at [llength $pins] clock gates"
}
