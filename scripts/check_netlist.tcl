set design $::env(CHECK_DESIGN)
if {[string match *.odb $design]} {
  read_db $design
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_verilog $design
  link_design situla_rob
}
set block [ord::get_db_block]
write_verilog $::env(CHECK_NETLIST)
puts "check_netlist: [llength [$block getInsts]] instances"

if {![info exists ::env(CHECK_DOMAINS)]} {
  exit 0
}

# Clock port of a register, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return none
}

# SCAN FLOPS BY CLOCK
set counts [dict create core_clk 0 fabric_clk 0]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr counts [clock_root $inst]
  }
}
set out [open $::env(CHECK_DOMAINS) w]
dict for {clock count} $counts {
  puts $out "$clock $count"
}
close $out
