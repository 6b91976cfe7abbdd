# Hand-off views of the routed block, one session for each view and corner, since
# with several corners loaded a timing model takes the slow corner's delays for the
# fast one. VIEW is lef, delays or lib; VIEW_CORNER names the corner of VIEW_LIBS.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  puts "views: wrote $::env(VIEW_OUT)"
  exit
}

# CONSTRAINTS
# The SPEF goes in before the SDC, because at_mean_arrival picks the port reference
# register from the arrivals that it sees when the SDC is read.
if {![file exists $::env(VIEW_SPEF)]} {
  puts "views: no parasitics at $::env(VIEW_SPEF)"
  exit 1
}
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

# DELAYS
# Cell and wire delays with the SDC's drivers, so that every stage sees the slew of
# a driven port. An output's own load is left out, because the timing model adds
# the load at the top to the delay of the block's own net. An output whose net also
# drives cells in the block keeps its load for the paths through those cells, and
# its own arcs come from a second set of delays without any output load.
if {$::env(VIEW) eq "delays"} {
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $::env(VIEW_OUT).sdc

  set shared {}
  set alone {}
  foreach port [all_outputs] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set inside [expr {$net eq "NULL" ? {} : [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]}]
    if {[llength $inside] > 0} {
      lappend shared $port
    } else {
      lappend alone $port
    }
  }
  set handle [open $::env(VIEW_OUT).shared w]
  foreach port $shared {
    puts $handle [get_full_name $port]
  }
  close $handle

  # The pins of the kit's cells have a smaller capacitance for early timing than
  # for late, so an input port's net loads its driver less in hold analysis. The
  # timing model gives each pin the late capacitance, and the early view takes
  # the early one from this list.
  set handle [open $::env(VIEW_OUT).caps w]
  set counted 0
  foreach port [all_inputs] {
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $port]
    set report [sta::redirect_string_end]
    if {[string match "*Number of loads: 0*" $report]} {
      continue
    }
    if {![regexp -line {^\s*Total capacitance: ([0-9.]+)-([0-9.]+)} $report -> early late]} {
      puts "views: no total capacitance for [get_full_name $port]\n$report"
      exit 1
    }
    puts $handle [join [list [get_full_name $port] $early $late] "\t"]
    incr counted
  }
  close $handle
  if {$counted == 0} {
    puts "views: no input port with a load"
    exit 1
  }

  # The SPEF is read again after each change of the loads. A net keeps the reduced
  # parasitics of its first timing, with the loads of that time, and set_load alone
  # does not renew them.
  read_spef $::env(VIEW_SPEF)
  if {[llength $alone] > 0} {
    set_load 0 $alone
  }
  write_sdf -digits 4 $::env(VIEW_OUT).sdf

  read_spef $::env(VIEW_SPEF)
  if {[llength $shared] > 0} {
    set_load 0 $shared
  }
  write_sdf -digits 4 $::env(VIEW_OUT)_isolated.sdf
  puts "views: wrote $::env(VIEW_OUT).sdf and $::env(VIEW_OUT)_isolated.sdf,\
    [llength $shared] outputs share their net with cells in the block, early and late\
    capacitance of $counted input ports"
  exit
}

# TIMING MODEL
# write_timing_model sets the SDC's derates aside and counts a port's driving cell
# into every arc from it. The model is therefore written on annotated delays, from
# the functional constraints without their driving cells. Each set of delays gives
# one model: nominal and early for the clock-to-output arcs of the late and the
# early view, derated for the setup and hold arcs of the inputs, and the isolated
# pair for the outputs that share their net.
set sdc_in [open $::env(VIEW_SDC)]
set sdc_out [open $::env(VIEW_OUT).sdc w]
set dropped 0
foreach line [split [read $sdc_in] "\n"] {
  if {[string match "set_driving_cell*" [string trim $line]]} {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
if {$dropped == 0} {
  puts "views: no set_driving_cell line in $::env(VIEW_SDC)"
  exit 1
}
read_sdc $::env(VIEW_OUT).sdc
file delete $::env(VIEW_OUT).sdc
set_propagated_clock [all_clocks]

# read_sdf finds no arc for some of the IOPATHs that write_sdf gives cells with
# conditional arcs. The count below shows every arc annotated all the same.
suppress_message STA 191
foreach side {nominal early derated isolated_nominal isolated_early} {
  read_sdf $::env(VIEW_DELAYS)_$side.sdf
  sta::redirect_string_begin
  report_annotated_delay
  set annotation [sta::redirect_string_end]
  foreach arcs {"cell arcs" "internal net arcs" "net arcs to primary outputs"} {
    if {![regexp -line "^$arcs\\s+(\\d+)\\s+(\\d+)\\s+(\\d+)" $annotation -> total annotated missing] || $missing > 0} {
      puts "views: $side delays leave $arcs without annotation\n$annotation"
      exit 1
    }
  }
  set library situla_rob_$::env(VIEW_CORNER)
  if {[string match "*early" $side]} {
    append library _early
  }
  write_timing_model -library_name $library -cell_name situla_rob $::env(VIEW_OUT)_$side.lib
  puts "views: wrote $::env(VIEW_OUT)_$side.lib"
}
