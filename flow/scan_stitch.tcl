# Chains are stitched by location after global placement: the core_clk flops
# are cut into vertical stripes of equal count, one chain a stripe, and the
# fabric_clk flops form one more chain. Each chain runs north along the west half
# of its stripe and back south along the east half, so both ends lie near the
# scan pins on the south edge. SDFH has only QN, so every chain inverts.
set block [ord::get_db_block]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock root of a register, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

# Domain of a port: the fabric domain has its reset and the AHB port
proc port_domain {name} {
  if {[string match fabric_* $name] || [string match ahb_* $name]} {
    return fabric_clk
  }
  return core_clk
}

# A register whose data cone, within a few gates, starts at a register or port
# of the other clock is the first stage of a synchronizer (or holds data that
# one qualifies), and no chain may end on one.
proc first_stage {inst domain} {
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [port_domain [$bterm getName]] ne $domain} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match SDFH* [[$driver getMaster] getName]]} {
          if {[clock_root $driver] ne $domain} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Serpentine order of one stripe: north along the west half, south along the east half
proc stripe_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach flop [concat $west $east] { lappend order [lindex $flop 0] }
  return $order
}

proc stitch {chain index domain} {
  set block [ord::get_db_block]
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $chain $i] $domain]} break
  }
  if {$i < 0} {
    utl::error FLW 903 "scan chain $index holds only synchronizer first stages"
  }
  set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous $scan_in
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out connect $previous
  drop_driverless_tree $old
}

# The tie that held a scan output low, and any buffer on it, lose their last load
proc drop_driverless_tree {net} {
  if {[llength [$net getBTerms]]} { return }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { drop_driverless_tree $input }
  }
  odb::dbNet_destroy $net
}

# DOMAINS
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [location $inst] x y
  switch [clock_root $inst] {
    core_clk { lappend core_flops [list $inst $x $y] }
    fabric_clk { lappend fabric_flops [list $inst $x $y] }
    default { utl::error FLW 902 "scan flop [$inst getName] has no clock port at its root" }
  }
}

# STITCH
set chains $::env(SCAN_CHAINS_CORE)
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
for {set k 0} {$k < $chains} {incr k} {
  set first [expr {$k * $count / $chains}]
  set last [expr {($k + 1) * $count / $chains - 1}]
  stitch [stripe_order [lrange $core_flops $first $last]] $k core_clk
}
stitch [stripe_order $fabric_flops] $chains fabric_clk
puts "scan_stitch: [llength $core_flops] core_clk flops in $chains chains,\
  [llength $fabric_flops] fabric_clk flops in one chain"
