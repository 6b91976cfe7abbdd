read_db $::env(BAD_IN)
set block [ord::get_db_block]

# One register of the fabric tree moved onto a net that no clock drives
set register [$block findInst {ahb_regs.thread_enable\[0\]$_SDFF_PN1_}]
if {$register eq "NULL"} {
  puts "register ahb_regs.thread_enable\[0\] not found"
  exit 1
}
set pin [$register findITerm CLK]
$pin disconnect
$pin connect [odb::dbNet_create $block clock_cut]
puts "[$register getName]/CLK moved onto clock_cut"
write_db $::env(BAD_OUT)
