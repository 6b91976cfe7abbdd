# TIMING ON THE EXTRACTED WIRES
# The stage reads the extraction once for both corners, after the constraints
# that the last stage wrote. Here each corner reads it for itself and the
# constraints come after it, as in sign-off. The clock gates' repair margin from
# the earlier stages is taken off again.
source [file join [file dirname [info script]] timing_setup.tcl]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
read_timing_constraints $::env(FLOW_SDC_FILE) "final report, extracted parasitics"
add_clock_gate_margin 0

foreach corner {slow fast} {
  puts "final timing: $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
  report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
