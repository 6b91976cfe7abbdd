# situla-rob, 950 MHz speed grade: the same block, outline, pins and function
# as the 850 MHz grade, closed at a shorter core_clk period. The fabric keeps
# 400 MHz, and each edge of the core keeps its share of the core period.
kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000 cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeregfile_64x64 = 2.5

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.052              # 950 MHz (1052.6 ps, rounded down)
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5                # 400 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# WEST EDGE: rename and execution clusters, 45% of the core period
[[timing.port]]
name = ["dispatch_*", "complete_*"]
modes = ["func"]
input_ns = [0.0, 0.474]

# EAST EDGE: architectural map, free list, front end, 50% of the core period
[[timing.port]]
name = ["retire_*", "free_*", "flush_*"]
modes = ["func"]
output_ns = [0.0, 0.528]

# CORE RESET, south edge: the west share of the core period
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.474]

# NORTH EDGE: AHB-Lite on fabric_clk
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# DRIVERS AND LOADS of the data and reset ports, as at 850 MHz
[[timing.port]]
name = ["dispatch_*", "complete_*", "retire_*", "free_*", "flush_*", "ahb_*", "core_rst_n", "fabric_rst_n"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# THROUGHPUT AND LATENCY from the testbench, in core_clk cycles
[[goal]]
figure = "bench_sustained_uops_per_cycle"
min = 4.0

[[goal]]
figure = "bench_head_latency_cycles"
max = 5

# OUTLINE of the 850 MHz grade: die 169.560 x 107.730 um
[[goal]]
figure = "die_area_um2"
max = 18267
