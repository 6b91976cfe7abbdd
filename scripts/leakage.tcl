foreach lib $::env(LEAKAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(LEAKAGE_ODB)
read_sdc $::env(LEAKAGE_SDC)

# TOTALS
# Leakage does not depend on activity, so the default activity leaves it exact.
# The macro's only view is typical.
report_power -digits 6

# LEAKAGE BY THRESHOLD VOLTAGE
set flavours {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    set flavour "taps and fill"
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
    set flavour [dict get {R RVT L LVT SL SLVT} $tag]
  } else {
    set flavour macro
  }
  dict lappend flavours $flavour $inst
}

puts [format "\n%-14s %8s %14s" flavour cells "leakage (uW)"]
set scene [sta::cmd_scene]
set all 0.0
dict for {flavour insts} $flavours {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [lindex [sta::instance_power $inst $scene] 2]}]
  }
  set all [expr {$all + $total}]
  puts [format "%-14s %8d %14.3f" $flavour [llength $insts] [expr {$total * 1e6}]]
}
puts [format "%-14s %8s %14.3f" total "" [expr {$all * 1e6}]]
