# MACRO CLOCK BRANCHES ON THE ROUTED DATABASE
# Finding R12 wants every macro's clock at least 50 ps ahead of the register mean
# at FF. The tree stage builds the branches for that on placement estimates and
# puts repeaters on those over 100 um. This stage reads the leads on the final
# extraction and changes nothing unless a branch falls short of ECO_MACRO_LEAD.
# Such a branch gets a BUFx12 repeater halfway along its last wire. Only the fast
# corner is loaded, as in the clock report.
source $::env(FLOW_SCRIPTS)/eco_common.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/final_layers.tcl
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# BRANCHES SHORT OF THE LEAD
set block [ord::get_db_block]
set targets {}
dict for {name lead} [eco_macro_leads $block] {
  set input [[$block findInst $name] findITerm A]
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
  lappend targets [list $name [$branch getName] $x $y]
  puts [format "%s, repeater at (%.1f, %.1f) um" $line $x $y]
}

# NO CHANGE
# The tree stage repeats long branches itself, so this stage normally passes the
# routed database and its extraction on unchanged.
if {[llength $targets] == 0} {
  puts "eco clock: no repeater, database and extraction passed on unchanged"
  write_db $::env(ECO_OUT)
  file copy -force $::env(ECO_SPEF) $::env(ECO_OUT_SPEF)
  exit
}

# REPEATERS
set before [eco_snapshot $block]
eco_start_route
set new_nets {}
foreach target $targets {
  lassign $target name branch x y
  set label [string map {macro_clock_ macro_repeater_} $name]
  insert_buffer -net [get_nets $branch] -load_pins [get_pins $name/A] \
    -buffer_cell BUFx12_ASAP7_75t_R -location [list $x $y] \
    -buffer_name $label -net_name ${label}_net
  # insert_buffer appends a number to the names given: the names are set again.
  set net [[[$block findInst $name] findITerm A] getNet]
  [[$net getFirstOutput] getInst] rename $label
  $net rename ${label}_net
  $net setSigType CLOCK
  lappend new_nets $net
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
