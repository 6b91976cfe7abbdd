# Hand-off views of the routed block, one session for each view and corner, since
# with several corners loaded a timing model takes the slow corner's delays for the
# fast one. VIEW is lef or lib; VIEW_CORNER names the corner of VIEW_LIBS.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  puts "views: wrote $::env(VIEW_OUT)"
  exit
}

# The timing model is written from the functional constraints without their driving
# cells, which the model would otherwise count into every arc from a port.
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
if {![file exists $::env(VIEW_SPEF)]} {
  puts "views: no parasitics at $::env(VIEW_SPEF)"
  exit 1
}
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_OUT).sdc
file delete $::env(VIEW_OUT).sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name situla_rob_$::env(VIEW_CORNER) -cell_name situla_rob $::env(VIEW_OUT)
puts "views: wrote $::env(VIEW_OUT)"
