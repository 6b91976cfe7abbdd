source constraints/situla_rob_func.sdc

# A clock path limit that no tree at the slow corner meets
set_max_transition -clock_path 20 [get_clocks core_clk]
