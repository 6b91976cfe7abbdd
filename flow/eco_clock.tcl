# MACRO CLOCK BRANCHES ON THE ROUTED DATABASE
# Finding R12 wants every macro's clock at least 50 ps ahead of the register mean
# at FF. The tree stage judges that on placement estimates. On routed wires the
# branches that run from the clock port to the far row of macros are slower: about
# 160 um of wire from one BUFx12, with up to 190 ps of slew at the input of the
# buffer beside the macro. A branch whose macros are less than ECO_MACRO_LEAD ahead
# at FF, on the final extraction, gets a BUFx12 repeater halfway along its wire.
# Only the fast corner is loaded, as in the clock report.
source $::env(FLOW_SCRIPTS)/eco_common.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/final_layers.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set leads [eco_macro_leads $block]
set before [eco_snapshot $block]
eco_start_route

set repeater [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set new_nets {}
dict for {name lead} $leads {
  set buffer [$block findInst $name]
  set input [$buffer findITerm A]
  set branch [$input getNet]
  set driver [$branch getFirstOutput]
  lassign [$driver getAvgXY] found x0 y0
  lassign [$input getAvgXY] found x1 y1
  set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set line [format "eco clock: %s %.1f ps ahead at FF, branch from %s over %.0f um" \
    $name $lead [[$driver getInst] getName] $length]
  if {$lead >= $::env(ECO_MACRO_LEAD)} {
    puts "$line, kept"
    continue
  }
  # A wire under 60 um is not where the time goes, and a repeater would only add
  # its own delay.
  if {$length < 60} {
    puts "$line, short of the lead but the wire is short: no repeater"
    continue
  }
  set x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
  set y [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
  set label [string map {macro_clock_ macro_repeater_} $name]
  insert_buffer -net [get_nets [$branch getName]] -load_pins [get_pins $name/A] \
    -buffer_cell BUFx12_ASAP7_75t_R -location [list $x $y] \
    -buffer_name $label -net_name ${label}_net
  # insert_buffer appends a number to the names given: the names are set again.
  set net [$input getNet]
  [[$net getFirstOutput] getInst] rename $label
  $net rename ${label}_net
  $net setSigType CLOCK
  lappend new_nets $net
  puts [format "%s, repeater %s at (%.1f, %.1f) um" $line $label $x $y]
}
detailed_placement
check_placement -verbose
eco_unroute $block $before $new_nets
eco_finish_route eco_clock

# EXTRACTION
# The next stage times the changed clock with extracted wires, as the final report
# does. The database is written first: extract_parasitics rewrites every net's wire
# in the database (all 53,208 nets changed length and shape count in a test on
# the final database), and a database written after it left the next detailed
# route with 1.4 million markers and broken nets.
write_db $::env(ECO_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUT_SPEF)
file delete [$block getName].totCap
read_spef $::env(ECO_OUT_SPEF)
dict for {name lead} [eco_macro_leads $block] {
  puts [format "eco clock: %s %.1f ps ahead at FF after the edit" $name $lead]
}
