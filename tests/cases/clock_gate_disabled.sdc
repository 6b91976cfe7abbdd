source constraints/situla_rob_shift.sdc

# One clock gate that passes no edge, so the registers behind it have no clock arrival
set_disable_timing -from CLK -to GCLK [get_cells {g_payload\[0\].payload.write_gate.u_icg}]
