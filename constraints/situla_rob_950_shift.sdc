source /opt/signoff/sdc.tcl

# MODE
set_case_analysis 1 [get_ports test_mode] ;# reset synchronizers bypassed for test
set_case_analysis 1 [get_ports scan_enable] ;# flops shift through SI, clock gates open

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# No chain mixes the two clocks, and the tester runs them from separate sources, so
# the functional crossings keep their synchronizers and are bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold has no meaning between asynchronous clocks; the bound above stays in force.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 3 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The macro has only a typical view, so it carries twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# SCAN CHAINS
# The tester gets 4 ns of the 10 ns shift period on each side of the block.
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set core_scan_inputs {}
set core_scan_outputs {}
for {set k 0} {$k < 16} {incr k} {
  lappend core_scan_inputs [get_ports "scan_in\[$k\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$k\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_outside -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[16]}]

# FUNCTIONAL PORTS
# Held to their functional budgets, which the slow shift clock meets with room to spare.
set core_inputs [get_ports {dispatch_* complete_* core_rst_n}]
set_input_delay {*}$core_outside -max 474 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set east_outputs [get_ports {retire_* free_* flush_*}]
set_output_delay {*}$core_outside -max 528 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready fabric_rst_n}]
set_input_delay {*}$fabric_outside -max 1000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_outside -max 1000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
