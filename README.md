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

Status: **signed off.** `make signoff` on run eco-2 reads
`SIGNOFF PASS situla_rob: 29 passed` (runs/eco-2.rst, runs/signoff.csv), with
every own check passing and signoff/pending empty. The design is routed to
GDS, and run eco-2, the scripted ECO of the routed database in two stages, is
the design of record. The RTL is frozen at commit 2499d1a.

## Targets and results

Figures are from run eco-2: the flow of commit 0790d0d from synthesis to the
routed database (run final), the two ECO stages and `make signoff` of the
commit that records it (see runs/runs.rst), RTL of commit 2499d1a. Timing is
sign-off's, with OpenRCX parasitics, 5% derate on cells and nets and 10% on the
macros, whose timing views are typical only, so paths through a macro are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, func | 1176 ps | +4.9 ps at SS (TT +178.1, FF +268.2), TNS 0 | eco-2 |
| hold, func and shift | 8 ps uncertainty | +5.4 ps at FF (SS +8.7, TT +11.7), TNS 0 | eco-2 |
| shift mode | 10 ns | setup +5,677 ps at SS; hold as above | eco-2 |
| fabric_clk | 2500 ps, asynchronous | met; reset crossing bounds +476 and +885 ps | final |
| west input / east output delay | 530 / 590 ps | met (in the setup figure above) | eco-2 |
| clock tree | macros at least 50 ps ahead at FF | 67.9 to 80.5 ps at FF (func); skew 61 ps, port skew 37 ps, latency 360 ps, clock slew 42 ps | eco-2 |
| no SLVT, RVT at least 30% | 30% of cells | no SLVT; RVT 90.0% of cells | eco-2 (cell report) |
| outline | 1.6:1, 52% at the start | die 169.560 x 107.730 um (18,267 um2), core 165.240 x 103.410 um, 52.21% | final (check-floorplan) |
| layers | signals M1 to M7, power on M8 and M9 | signals M2 to M7, 0 router markers, drc and lvs pass | eco-2 |
| static IR drop | 3% per rail | 2.43% (17.0 mV) at 98.2 mW | eco-2 |
| completion to retire | at most 5 cycles | 5 | bench, run latency |
| sustained throughput | at least 4.0 micro-ops a cycle | 4.0 | bench, run workload |
| cells | about 48,000, at most 96,000 | 46,771 synthesized; 52,453 placed plus taps, fill and 12 macros | eco-2 |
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
  swap and stitching, clock-tree hooks, timing repair on global routes, the
  two ECO stages and the hand-off views (`make views`: GDS, LEF, Liberty at
  SS, TT and FF, netlist, SPEF, SDC). doc/physical.rst describes them.
- Sign-off run eco-2: SIGNOFF PASS, 29 checks, among them slack, drc, lvs,
  routing, ir, power, clocks, electrical, gatesim, equiv, rtl, crossings and
  structure.
- Own checks on the final database: scan shift through all 17 chains, the
  four-state reset simulation, the cell report, the starting utilization and
  the clock report at SS, TT and FF in both modes with the macro lead of
  finding R12 at FF, each seen to fail on a bad case in tests/cases/.

Open:
- signoff/pending is empty: no sign-off check misses.
- Hold at FF is +5.4 ps in the block alone. A flat timing run of the top can
  read hold inside the block a few ps worse, and the Liberty views have not
  been read back into a top-level run.
- The tree stage reads the SDC before it estimates parasitics, so the flow's
  repairs before the ECO aim at a port reference chosen on other arrivals
  (runs/eco-2.rst). The ECO and sign-off choose their own.
- The clock report's shift-mode rows cover only the ungated registers, since
  OpenSTA passes no edge through a clock gate whose SE is held at 1.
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
| `make eco-clock`, `make eco` | on the routed database: repeaters on slow macro clock branches, then setup and hold repair at SS, TT and FF, routing of the changed nets, final report and GDS (variant eco) |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/views |
| `make signoff` | everything to GDS, then `signoff run` and every own check (`SIGNOFF_RECORD=--record` writes runs/signoff.csv) |
| `make check-floorplan`, `make check-place`, `make early` | placed-design checks and the early sign-off run |
| `make scan-sim`, `make xcheck`, `make cell-report`, `make clock-report` | own checks (CHECK_DESIGN or CLOCK_STAGE name the database); each has a `-bad` twin that must fail |

Stages rerun when the content of their inputs changes, and always with
FLOW_CORES=8 (the thread count is part of each stage's key). The build folder
is build/ and is not kept in the repository. A full build to the ECO's GDS
takes about 2 hours 40 minutes on 8 cores: 78 minutes to the routed GDS of
run final, then 36 and 41 minutes for the two ECO stages, most of each in
detailed routing. `make signoff` adds about 20 minutes.

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
flow scripts with OpenROAD, OpenRCX and Yosys, KLayout, Verilator, Icarus
Verilog, and Python 3 with pytest, which `.ci/run` installs.
