source /opt/signoff/sdc.tcl

# MODE
set_case_analysis 0 [get_ports test_mode] ;# reset synchronizers in use, no bypass
set_case_analysis 0 [get_ports scan_enable] ;# flops capture functional data

# CLOCKS
create_clock -name core_clk -period 1052 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Configuration handshake and resets are the only crossings, each through a two-flop
# synchronizer, and the holding register is stable for two core cycles before the
# synchronized request loads it. One core period bounds the skew between them.
set_max_delay 1052 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 1052 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Each reset port also enters the other domain, at the first stage of a two-flop reset
# synchronizer. Its arrival already holds the port's budget (1000 ps for fabric_rst_n,
# 474 ps for core_rst_n, below), which lies outside the block, so the block's own
# share of the bound is one core period from the port.
set_max_delay 2052 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_clocks core_clk]
set_max_delay 1526 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks fabric_clk]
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

# WEST EDGE
set core_outside [at_mean_arrival core_clk]
set west_inputs [get_ports {dispatch_* complete_*}]
set_input_delay {*}$core_outside -max 474 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs

# EAST EDGE
set east_outputs [get_ports {retire_* free_* flush_*}]
set_output_delay {*}$core_outside -max 528 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# CORE RESET AND SCAN
set core_scan_inputs {}
set core_scan_outputs {}
for {set k 0} {$k < 16} {incr k} {
  lappend core_scan_inputs [get_ports "scan_in\[$k\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$k\]"]
}
set core_south_inputs [concat [get_ports core_rst_n] $core_scan_inputs]
set_input_delay {*}$core_outside -max 474 $core_south_inputs
set_input_delay {*}$core_outside -min 0 $core_south_inputs
set_output_delay {*}$core_outside -max 528 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# NORTH EDGE
set fabric_outside [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready fabric_rst_n scan_in[16]}]
set_input_delay {*}$fabric_outside -max 1000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[16]}]
set_output_delay {*}$fabric_outside -max 1000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
