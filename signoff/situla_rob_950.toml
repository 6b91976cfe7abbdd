include = ["signoff/situla_rob_950.limits.toml", "signoff/situla_rob.power.toml"]
design = "design_950.json"
patience = 4

[vars]
results = "build/flow_950/results/asap7/situla_rob/eco"
synthesis = "build/flow_950/results/asap7/situla_rob/base"
odb = "6_final.odb"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/$odb"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/situla_rob_950_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/situla_rob_950_shift.sdc"]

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
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.474]
output_ns = [0.0, 0.528]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["core_rst_n", "dispatch_*", "complete_*", "retire_*", "free_*", "flush_*"]
modes = ["shift"]
input_ns = [0.0, 0.474]
output_ns = [0.0, 0.528]

[[timing.port]]
name = ["ahb_*", "fabric_rst_n"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[8]", "ahb_hrdata[9]", "ahb_hrdata[10]", "ahb_hrdata[11]", "ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]", "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "the registers hold bits only in byte lane 0, so the upper read lanes are always 0"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "single-word registers: bursts, protection and the NONSEQ/SEQ distinction change nothing, and only byte lane 0 holds bits"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ahb_regs.request", "ahb_regs.config_sync.acknowledge"]
reason = "request and acknowledge toggles of the configuration handshake, each through rob_sync"

[[crossing]]
scheme = "qualified"
from = ["ahb_regs.holding_enable", "ahb_regs.holding_weight"]
to = ["ahb_regs.config_sync.core_thread_enable", "ahb_regs.config_sync.core_thread_weight"]
reason = "holding register, stable from the start of a send until its acknowledge; loaded into the core copy only when the synchronized request toggles"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["ahb_regs.core_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset holds the fabric half of the handshake through rob_reset_sync"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["ahb_regs.config_sync.fabric_reset_sync.first_stage"]
modes = ["func"]
reason = "the fabric reset holds the core half of the handshake through rob_reset_sync"

# SCAN
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to SDFH after the floorplan and stitched into chains after global placement"

# POWER
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# GENERATED FILES
[[rebuilt]]
committed = "signoff/situla_rob.power.toml"
built = "build/flow_950/reports/situla_rob.power.toml"
