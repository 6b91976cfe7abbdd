foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}

# A cell that no library defines becomes an empty box with only a warning.
sta::redirect_string_begin
read_verilog $::env(SDC_NETLIST)
link_design situla_rob
set messages [sta::redirect_string_end]
if {[regexp -line {^Warning.*} $messages line]} {
  puts "sdc_view: $::env(SDC_NETLIST) does not link: $line"
  exit 1
}
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1

# Every message that reading the constraints gives is a fault of the view, since a
# name that matches nothing leaves its constraint out without stopping the read.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC_VIEW)} error]
set messages [sta::redirect_string_end]

set misses 0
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

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set inputs [llength [all_inputs]]
if {[llength $clocks] == 0} {
  puts "MISS no clock defined by $::env(SDC_VIEW)"
  incr misses
}
puts "sdc_view: [file tail $::env(SDC_VIEW)] on [file tail $::env(SDC_NETLIST)], clocks [join $clocks {, }], $misses faults"
if {$misses > 0} {
  exit 1
}
