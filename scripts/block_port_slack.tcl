foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_db $::env(PORT_ODB)

# The SPEF goes in before the SDC, because at_mean_arrival picks the port reference
# register from the arrivals that it sees when the SDC is read.
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
set corner $::env(PORT_CORNER)
set written $::env(PORT_OUT)/block_$corner.sdc
write_sdc $written

# EXCLUDED BOUNDS
# Each port and clock of PORT_EXCLUDED names a bound that ignores clock latency. Its
# slack is written apart, and it is set false for the port slack below.
set handle [open $written]
set constraints [string map [list "\\\n" ""] [read $handle]]
close $handle
set excluded [open $::env(PORT_OUT)/block_excluded_$corner.tsv w]
foreach {port clock} $::env(PORT_EXCLUDED) {
  set bound [regexp -inline -line "^set_max_delay -ignore_clock_latency\\s+-from \\\[get_ports \\{$port\\}\\\]\\s+-to \\\[get_clocks \\{$clock\\}\\\] (\\S+)$" $constraints]
  set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max]
  if {[llength $bound] == 0 || [llength $paths] == 0} {
    puts "block_port_slack: no set_max_delay -ignore_clock_latency from $port to $clock in $::env(PORT_SDC)"
    exit 1
  }
  puts $excluded [join [list $port $clock [lindex $bound 1] [format %.2f [get_property [lindex $paths 0] slack]]] "\t"]
  set_false_path -setup -from [get_ports $port] -to [get_clocks $clock]
}
close $excluded

# PORT SLACK
# An input that drives nothing gets no arc in a timing model, and its slack here is
# only its own arrival, so it is written as untimed.
set out [open $::env(PORT_OUT)/block_$corner.tsv w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  set row [list [get_full_name $port] $direction]
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set loads [expr {$net eq "NULL" ? {} : [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]}]
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {abs($slack) > 1e20 || ($direction eq "input" && [llength $loads] == 0)} {
      lappend row "-"
    } else {
      lappend row [format %.2f $slack]
    }
  }
  puts $out [join $row "\t"]
}
close $out

# BUDGETS FOR THE HARNESS
# Each port budget counts from the clock arrival at a reference register. The harness
# has no such register, so its delays are the budget plus that arrival: the late
# arrival for -max and the early one for -min, as this session applies them. The
# derates are copied from the committed SDC as they stand, on cell and net delays
# only, because write_sdc writes them without a delay type.
set budgets [open $::env(PORT_OUT)/budgets_$corner.sdc w]
set shifted 0
set handle [open $written]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(set_timing_derate|current_design)} $line]} {
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
    $line -> command value middle reference rest]} {
    set side [expr {[string match "*-max*" $middle] ? "max" : "min"}]
    set arrival [get_property [get_pins $reference] arrival_${side}_rise]
    if {$command eq "set_input_delay"} {
      set value [expr {$value + $arrival}]
    } else {
      set value [expr {$value - $arrival}]
    }
    set line [format "%s %.3f %s %s" $command $value $middle $rest]
    incr shifted
  }
  puts $budgets $line
}
close $handle
set handle [open $::env(PORT_SDC)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_timing_derate} $line]} {
    puts $budgets $line
  }
}
close $handle
close $budgets
puts "block_port_slack: $corner, [llength [get_ports *]] ports, $shifted port delays moved to the reference arrival"
if {$shifted == 0} {
  puts "block_port_slack: no port delay with a reference pin in $written"
  exit 1
}
