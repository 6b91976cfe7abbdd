# Bad case for the clock report's macro lead check (finding R12): the tree stage's
# database with the first macro clock buffer moved from its early branch onto the
# net of a register leaf buffer, so that its macro sees the clock after the
# register mean. scripts/clock_report.tcl must fail it at FF.
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set leaf ""
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} {
    set leaf $net
    break
  }
}
if {$leaf eq ""} {
  puts "no register leaf net found"
  exit 1
}
set input [[$block findInst macro_clock_0] findITerm A]
$input disconnect
$input connect $leaf
puts "macro_clock_0 moved onto [$leaf getName]"
write_db $::env(BAD_OUT)
