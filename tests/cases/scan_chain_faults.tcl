read_db $::env(SCAN_CASE_IN)
set block [ord::get_db_block]

# Scan flops of a chain, from scan_out back to scan_in
proc chain_flops {index} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  for {set step 0} {$step < 10000} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $flops
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      lappend flops $driver
      set net [[$driver findITerm SI] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  utl::error FLW 990 "scan chain $index does not end"
}

# BROKEN LINK ON CHAIN 2
set flop [lindex [chain_flops 2] 100]
[$flop findITerm SI] disconnect
puts "scan_chain_faults: SI of [$flop getName] on chain 2 left open"

# SWAPPED LINKS ON CHAIN 9
# The flops between the two become a ring, and the chain is that much shorter.
set flops [chain_flops 9]
set near [[lindex $flops 50] findITerm SI]
set far [[lindex $flops 150] findITerm SI]
set near_net [$near getNet]
set far_net [$far getNet]
$near disconnect
$far disconnect
$near connect $far_net
$far connect $near_net
puts "scan_chain_faults: SI of [[lindex $flops 50] getName] and [[lindex $flops 150] getName] swapped on chain 9"

write_db $::env(SCAN_CASE_OUT)
