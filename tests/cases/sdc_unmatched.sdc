source constraints/situla_rob_func.sdc

# Two port names that the netlist does not have
set_input_delay -max 530 -clock core_clk [get_ports dispatch_vaild]
set_load 3 [get_ports retire_tag*]
