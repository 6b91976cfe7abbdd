# SELF-CONTAINED SDC VIEWS
# The committed SDC files take their port budgets from at_mean_arrival, which the
# sign-off tools' sdc.tcl defines: it picks the register whose clock arrival lies
# nearest the mean of all registers, once the tree is built and the parasitics are
# read, and sets every clock propagated. A chip integrator's tools may not have that
# file. This session works on the netlist and SPEF views at one corner.
#
# RESOLVE_STEP=resolve reads the committed SDC (RESOLVE_SDC) after the SPEF, takes the
# reference register that at_mean_arrival chose for each clock from write_sdc, and
# writes RESOLVE_OUT: the committed text with the source line replaced by
# set_propagated_clock and each at_mean_arrival replaced by its literal words.
#
# RESOLVE_STEP=check reads such a file (RESOLVE_SDC) with nothing else sourced. Any
# message while reading, a source line or an at_mean_arrival left in it is a miss.
#
# Both steps write the setup and hold slack of every port and the design's worst
# setup and hold slack to RESOLVE_SLACK, which scripts/compare_sdc_slack.py compares.

foreach lib $::env(RESOLVE_LIBS) {
  read_liberty $lib
}
sta::redirect_string_begin
read_verilog $::env(RESOLVE_NETLIST)
link_design situla_rob
set messages [sta::redirect_string_end]
if {[regexp -line {^Warning.*} $messages line]} {
  puts "resolve_sdc: $::env(RESOLVE_NETLIST) does not link: $line"
  exit 1
}
read_spef $::env(RESOLVE_SPEF)

set step $::env(RESOLVE_STEP)
set sdc $::env(RESOLVE_SDC)
set handle [open $sdc]
set text [read $handle]
close $handle
set misses 0

if {$step eq "resolve"} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set written $::env(RESOLVE_OUT).written
  write_sdc $written
  set handle [open $written]
  set constraints [string map [list "\\\n" ""] [read $handle]]
  close $handle
  file delete $written

  # One reference register for each clock, as write_sdc gives it.
  set references {}
  foreach line [split $constraints "\n"] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
      $line -> direction clock pin]} {
      dict lappend references $clock $pin
    }
  }
  set words {}
  foreach clock [regexp -all -inline {\[at_mean_arrival (\S+)\]} $text] {
    if {[string match {\[*} $clock]} continue
    if {![dict exists $references $clock]} {
      puts "resolve_sdc: at_mean_arrival $clock gave no reference pin in write_sdc"
      exit 1
    }
    set pins [lsort -unique [dict get $references $clock]]
    if {[llength $pins] != 1} {
      puts "resolve_sdc: $clock has [llength $pins] reference pins: $pins"
      exit 1
    }
    set pin [lindex $pins 0]
    dict set words $clock "\[list -clock $clock -reference_pin \[get_pins \{$pin\}\]\]"
    puts "resolve_sdc: $::env(RESOLVE_CORNER) $clock reference $pin"
  }
  if {[dict size $words] == 0} {
    puts "resolve_sdc: no at_mean_arrival in $sdc"
    exit 1
  }

  # The header replaces the source line. The clocks become propagated where the first
  # reference is taken, as at_mean_arrival makes them there.
  set lines {}
  set sourced 0
  set propagated 0
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^source\s} $line]} {
      lappend lines "# Written by scripts/resolve_sdc.tcl from [file tail $sdc] for the $::env(RESOLVE_CORNER) corner,"
      lappend lines "# on the netlist and SPEF views, to be read without the sign-off tools' sdc.tcl."
      lappend lines "# Each port budget counts from the clock pin of the register that the committed"
      lappend lines "# file's reference chose at this corner: the one nearest the mean arrival of the"
      lappend lines "# clock's registers."
      incr sourced
      continue
    }
    set resolved $line
    foreach {clock replacement} $words {
      set resolved [string map [list "\[at_mean_arrival $clock\]" $replacement] $resolved]
    }
    if {$resolved ne $line && !$propagated} {
      lappend lines "set_propagated_clock \[all_clocks\] ;# the routed clock trees, as in the committed file"
      set propagated 1
    }
    lappend lines $resolved
  }
  if {$sourced != 1} {
    puts "resolve_sdc: $sdc has $sourced source lines, not 1"
    exit 1
  }
  set handle [open $::env(RESOLVE_OUT) w]
  puts $handle [join $lines "\n"]
  close $handle
} elseif {$step eq "check"} {
  foreach line [split $text "\n"] {
    if {[regexp {^\s*#} $line]} continue
    foreach pattern {{^\s*source\s} {\[at_mean_arrival\s} {\[mean_clock_arrival\s}} {
      if {[regexp -- $pattern $line]} {
        puts "MISS $sdc still needs sdc.tcl: $line"
        incr misses
      }
    }
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} error]
  set messages [sta::redirect_string_end]
  foreach line [split $messages "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      puts "MISS $line"
      incr misses
    }
  }
  if {$failed} {
    puts "MISS $error"
    incr misses
  }
} else {
  puts "resolve_sdc: RESOLVE_STEP is $step, not resolve or check"
  exit 1
}

# SLACK
# An input that drives nothing ends no path, and the slack that OpenSTA gives its
# port depends on the order of the session's updates, so it is written as untimed.
set out [open $::env(RESOLVE_SLACK) w]
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
  set row [list $port]
  set net [get_nets -quiet $port]
  set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
  set unloaded [expr {[get_property [get_ports $port] direction] eq "input" && [llength $loads] == 0}]
  foreach property {slack_max slack_min} {
    set slack [get_property [get_ports $port] $property]
    lappend row [expr {abs($slack) > 1e20 || $unloaded ? "-" : [format %.3f $slack]}]
  }
  puts $out [join $row "\t"]
}
puts $out [join [list "(design)" [format %.3f [worst_slack -max]] [format %.3f [worst_slack -min]]] "\t"]
close $out
puts "resolve_sdc: $step [file tail $sdc] at $::env(RESOLVE_CORNER), [llength [get_ports *]] ports, $misses misses"
if {$misses > 0} {
  exit 1
}
