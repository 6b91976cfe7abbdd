# situla-rob

situla-rob is the commit unit of a four-thread out-of-order server core: the
reorder buffer and its retire logic. It holds 61 groups of up to four micro-ops
for each thread, records their completion from eight execution ports, and
retires each thread's groups in order through eight retire slots a cycle,
returning old physical tags to the free list and flushing one thread alone on
a fault. Priority weights and thread enables come over an AHB-Lite port on the
fabric clock. The block is flat, about 48,000 cells and twelve 64x64 register
file macros, in ASAP7 with RVT and LVT cells only, at 850 MHz.

![Routed layout: macros dark blue, flops red, logic and fill blue, buffers green](runs/layout-small.png)

Status: **not signed off.** The design is routed to GDS, and `make signoff`
runs end to end on it and on the scripted ECO of the routed database. The last
sign-off run (run eco) passes every check but slack: hold misses by 1.0 ps at
TT on one scan-input path, and setup is met (runs/signoff.rst). The RTL is
frozen at commit 2499d1a.

## Targets and results

Figures are from run eco (`make signoff` on the flow of commit 0790d0d and the
ECO of this commit, RTL of commit 2499d1a), recorded in runs/signoff.rst and
runs/signoff.csv. The clock-tree figures at FF are from the clock report of
run final, before the ECO, which resized three cells. Timing is
sign-off's, with OpenRCX parasitics, 5% derate on cells and nets and 10% on the
macros, whose timing views are typical only, so paths through a macro are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, func, SS | 1176 ps | +6.8 ps (TT +184.2, FF +272.1) | eco |
| hold, func and shift | 8 ps uncertainty | -1.0 ps at TT on 1 of 12,622 endpoints (FF -0.6, SS -0.02) | eco |
| shift mode | 10 ns | setup +5,679 ps at SS; hold as above | eco |
| fabric_clk | 2500 ps, asynchronous | met; reset crossing bounds +476 and +885 ps | final |
| west input / east output delay | 530 / 590 ps | met (in the setup figure above) | eco |
| clock tree | macros at least 50 ps ahead at FF | 42 to 78 ps at FF on the routed design (run eco), one macro short (60 to 79 ps after the tree); skew 61 ps, port skew 36 ps, latency 360 ps, clock slew 42 ps | final, eco, clock-tree-2 |
| no SLVT, RVT at least 30% | 30% of cells | no SLVT; RVT 90.0% of 52,448 cells | final (cell report) |
| outline | 1.6:1, 52% at the start | die 169.560 x 107.730 um (18,267 um2), core 165.240 x 103.410 um, 52.21% | final (check-floorplan) |
| layers | signals M1 to M7, power on M8 and M9 | signals M2 to M7, 0 router markers, drc and lvs pass | eco |
| static IR drop | 3% per rail | 2.42% (17.0 mV) at 98.2 mW | eco |
| completion to retire | at most 5 cycles | 5 | bench, run latency |
| sustained throughput | at least 4.0 micro-ops a cycle | 4.0 | bench, run workload |
| cells | about 48,000, at most 96,000 | 46,771 synthesized; 52,448 routed plus taps, fill and 12 macros | final |
| coverage | 90% of lines and branches | 349 of 349 lines, 115 of 116 branches | bench (in CI) |

## RTL freeze and outline

The RTL is frozen at commit 2499d1a. Every later commit changes only
constraints, flow, checks and records. The freeze fixes the outline that
`flow/outline.tcl` derives from the scan-swapped cell area with taps at 52%:
die 169.560 x 107.730 um, die_area_um2 18,267 (core 165.240 x 103.410 um,
17,087 um2).

## Closed and open

Closed:
- Specification, interface, review table and integration notes (doc/), the
  Python reference model (model/), the RTL (rtl/) and a testbench of twelve
  runs written from the interface (tb/). Bench, coverage (in CI) and mutants
  pass (28 of 30 and 18 of 20 caught; the survivors change nothing at the
  ports under legal inputs).
- The flow from RTL to GDS with our own floorplan, pin order, power grid, scan
  swap and stitching, clock-tree hooks, timing repair on global routes, and
  the hand-off views (`make views`).
- Sign-off run eco: 28 checks pass, among them drc, lvs, routing, ir, power,
  clocks, electrical, gatesim, equiv, rtl, crossings and structure.
- Own checks on the final database: scan shift through all 17 chains, the
  four-state reset simulation, the cell report and the starting utilization,
  each seen to fail on a bad case in tests/cases/, and the clock report at
  both corners in both modes.

Open (signoff/pending):
- Hold, -1.0 ps at TT on one endpoint (scan_in[14] to
  `retire.flush_pc[0]/SI`), in both modes. The ECO's own analysis read +5.4 ps
  there, so its 5 ps hold margin was too small.
- `g_payload[1].payload.tags_high` is 41.7 ps ahead of the register mean at FF
  on the routed design, short of 50 ps (hold at its inputs passes).
- Weaknesses listed in runs/signoff.rst and doc/interface.rst: a repeated
  faulting completion that breaks the execution rule can displace a younger
  held fault; SYNC_BUSY can read 0 for about three fabric cycles after
  core_rst_n is asserted; the scan simulation runs clocks in phase and proves
  no clock purity; the reset check relies on Icarus, which resolves an unknown
  condition to its else branch.

## Building and testing

The test command is `make test`: the model tests and
`signoff run signoff/situla_rob.toml --only lock,design,bench,coverage,mutants`.
CI (`.ci/run`) runs `make ci`, which adds the four-state reset check, the flow
to placement, the placed-design checks, every own check against its bad case,
and the early sign-off run.

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | synthesis without SLVT; outline, macros, pins, grid, scan swap; placement and scan stitching |
| `make cts`, `make grt`, `make route`, `make final` | clock tree with own hooks, global route with timing repair, detailed route, GDS |
| `make eco` | setup and hold repair on the routed database, routing of the changed nets, final report and GDS (variant eco) |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/views |
| `make signoff` | everything to GDS, then `signoff run` and every own check (`SIGNOFF_RECORD=--record` writes runs/signoff.csv) |
| `make check-floorplan`, `make check-place`, `make early` | placed-design checks and the early sign-off run |
| `make scan-sim`, `make xcheck`, `make cell-report`, `make clock-report` | own checks (CHECK_DESIGN or CLOCK_STAGE name the database) |

Stages rerun when the content of their inputs changes, and always with
FLOW_CORES=8 (the thread count is part of each stage's key). The build folder
is build/ and is not kept in the repository. A full build to GDS takes about
80 minutes on 8 cores, half of it in detailed routing.

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
flow scripts with OpenROAD, OpenRCX and Yosys, KLayout, Verilator, Icarus
Verilog, and Python 3 with pytest, which `.ci/run` installs.
