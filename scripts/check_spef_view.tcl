foreach lib $::env(SPEF_LIBS) {
  read_liberty $lib
}

# A cell that no library defines becomes an empty box with only a warning.
sta::redirect_string_begin
read_verilog $::env(SPEF_NETLIST)
link_design situla_rob
set messages [sta::redirect_string_end]
if {[regexp -line {^Warning.*} $messages line]} {
  puts "spef_view: $::env(SPEF_NETLIST) does not link: $line"
  exit 1
}
read_spef $::env(SPEF_VIEW)

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# UNANNOTATED DRIVERS
# A driver whose net reaches no load has no wire to extract: an unused input port,
# a spare macro output or a tree's dummy load. Any other unannotated driver is a
# net that the SPEF misses.
set misses 0
set unloaded {}
set counts {}
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    dict set counts [expr {$partial eq "" ? "unannotated" : "partial"}] $count
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {![info exists section]} {
    puts "spef_view: unread line before the first count: $line"
    exit 1
  }
  if {$section eq "partial"} {
    puts "MISS $name: partially annotated"
    incr misses
    continue
  }
  if {[llength [get_pins -quiet $name]] > 0} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } else {
    puts "spef_view: unannotated driver $name is neither a pin nor a port"
    exit 1
  }
  set loads 0
  if {[llength $net] > 0 && $net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads > 0} {
    puts "MISS [get_name $net]: driven by $name, $loads loads, no parasitics"
    incr misses
  } else {
    regsub -all {\d+} [regsub {^.*/} $name ""] N kind
    dict incr unloaded [expr {[string match */* $name] ? "output pin $kind" : "port"}]
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
  puts "spef_view: no annotation counts in the report"
  exit 1
}

puts "spef_view: [file tail $::env(SPEF_VIEW)] on [file tail $::env(SPEF_NETLIST)],\
  [dict get $counts unannotated] unannotated and [dict get $counts partial] partially annotated drivers"
dict for {kind count} $unloaded {
  puts "spef_view: $count unannotated without a load ($kind)"
}
if {$misses > 0} {
  puts "spef_view: $misses nets without parasitics"
  exit 1
}
