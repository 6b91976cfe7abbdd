# Three faults in the spare field of a copy of a database
read_db $::env(SPARE_CASE_IN)
set block [ord::get_db_block]

# OUTPUT ON A LOGIC PIN
# The first input of a logic NAND2 moves from its net to a spare inverter's output.
set spare [$block findInst spare_x0y0_inv_small]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match NAND2x1* [[$inst getMaster] getName]]} continue
  set victim [$inst findITerm A]
  break
}
set net [odb::dbNet_create $block spare_fault_net]
$victim disconnect
$victim connect $net
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
puts "spare_faults: [[$victim getInst] getName]/A on spare_x0y0_inv_small/Y"

# INPUT OFF ITS TIE
set gate [$block findInst spare_x1y1_nand2]
set tie_net [[$gate findITerm B] getNet]
$gate setDoNotTouch 0
$tie_net setDoNotTouch 0
[$gate findITerm B] disconnect
[$gate findITerm B] connect [[$block findBTerm scan_enable] getNet]
$gate setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "spare_faults: spare_x1y1_nand2/B on scan_enable"

# NO NOR2 BESIDE THE AHB BLOCK
set count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {![string match ahb_regs.* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set distances {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(x[0-9]+y[0-9]+)_tie$} [$inst getName] -> label]} continue
  lassign [$inst getLocation] x y
  lappend distances [list $label [expr {abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}]]
}
foreach entry [lrange [lsort -real -index 1 $distances] 0 3] {
  foreach name [list spare_[lindex $entry 0]_nor2 spare_[lindex $entry 0]_nor2_lvt] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
      set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
      foreach net $nets {
        if {$net ne "NULL"} { $net setDoNotTouch 0 }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {$net ne "NULL"} { $net setDoNotTouch 1 }
      }
      puts "spare_faults: $name removed"
    }
  }
}
write_db $::env(SPARE_CASE_OUT)
