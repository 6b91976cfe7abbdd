include = "signoff/situla_rob.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/situla_rob/base/1_2_yosys.v"
odb = "build/flow/results/asap7/situla_rob/base/6_final.odb"
gds = "build/flow/results/asap7/situla_rob/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/situla_rob_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/situla_rob_shift.sdc"]

# MACROS
# The kit's model of fakeregfile_64x64 has other ports than its LEF, so our own model stands in.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

# PORTS
# Budgets of the ports that the specification's limits leave open, with the
# drivers and loads that the constraints state.
[[timing.port]]
name = ["core_clk", "fabric_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in[16]", "scan_out[16]", "fabric_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["core_rst_n", "scan_in*", "scan_out*", "dispatch_*", "complete_*", "retire_*", "free_*", "flush_*"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["ahb_*", "fabric_rst_n"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3
