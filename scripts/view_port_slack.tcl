foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_liberty -max $::env(PORT_VIEW)
read_liberty -min $::env(PORT_VIEW_EARLY)
read_verilog $::env(PORT_HARNESS)
link_design situla_rob_harness
read_sdc $::env(PORT_BUDGETS)
set_propagated_clock [all_clocks]
set corner $::env(PORT_CORNER)

# EXCLUDED BOUNDS
set excluded [open $::env(PORT_OUT)/view_excluded_$corner.tsv w]
foreach {port clock} $::env(PORT_EXCLUDED) {
  set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max]
  if {[llength $paths] == 0} {
    puts "view_port_slack: no path from $port to $clock"
    exit 1
  }
  puts $excluded [join [list $port $clock [format %.2f [get_property [lindex $paths 0] slack]]] "\t"]
  set_false_path -setup -from [get_ports $port] -to [get_clocks $clock]
}
close $excluded

# PORT SLACK
set out [open $::env(PORT_OUT)/view_$corner.tsv w]
foreach port [get_ports *] {
  set row [list [get_full_name $port] [get_property $port direction]]
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    lappend row [expr {abs($slack) > 1e20 ? "-" : [format %.2f $slack]}]
  }
  puts $out [join $row "\t"]
}
close $out
puts "view_port_slack: $corner, [llength [get_ports *]] ports of [file tail $::env(PORT_VIEW)]\
  and [file tail $::env(PORT_VIEW_EARLY)]"
