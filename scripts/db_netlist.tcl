read_db $::env(NETLIST_ODB)

# Cells without a signal pin (fill, decap, taps) are left out, as in the flow's own
# netlist of the final database.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "db_netlist: [llength [[ord::get_db_block] getInsts]] instances in [file tail $::env(NETLIST_ODB)],\
  [llength $physical] masters without a signal pin left out"
