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

Status: **release 1.0, signed off.** The design of record is run release:
one `make signoff FLOW_CORES=8` from a clean checkout of commit 663561a with
an empty build folder, which reads `SIGNOFF PASS situla_rob: 29 passed` with
every own check passing, and `signoff run signoff/situla_rob.toml --release`
on that build reads `SIGNOFF PASS situla_rob: 30 passed` (runs/release.rst, doc/release.rst). The
RTL is frozen at commit 2499d1a. The flow closes where the violations arise
(runs/closure.rst): its own routed database is within 2.4 ps of closure, and
the ECO changes five cells. Later commits change records and documents, and
commit a905a23 adds self-contained SDC views, checked on run release's
database in run views-sdc (doc/release.rst, *After release 1.0*).

## Targets and results

Figures are from run release (commit 663561a, RTL of commit 2499d1a; see
runs/release.rst and runs/signoff.csv). Timing is sign-off's, with OpenRCX
parasitics, 5% derate on cells and nets and 10% on the macros, whose timing
views are typical only, so paths through a macro are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, func | 1176 ps | +17.9 ps at SS (TT +188.9, FF +277.0), TNS 0 | release |
| hold, func and shift | 8 ps uncertainty | +7.5 ps at FF (SS +20.1, TT +13.4), TNS 0 | release |
| shift mode | 10 ns | setup +5,691 ps at SS; hold as above | release |
| fabric_clk | 2500 ps, asynchronous | met; port skew 16 ps at SS; reset-crossing bounds met by 475.3 and 886.0 ps at SS | release (views-check) |
| west input / east output delay | 530 / 590 ps | met (in the setup figure above) | release |
| clock tree | macros at least 50 ps ahead at FF | 62.7 to 96.6 ps at FF in both modes; skew 64 ps, port skew 36 ps, latency 365 ps, clock slew 39.3 ps | release |
| no SLVT, RVT at least 30% | 30% of cells | no SLVT; RVT 90.2% of cells | release (cell report, runs/cell-report.rst) |
| outline | 1.6:1, 52% at the start | die 169.560 x 107.730 um (18,267 um2, goal met), core 165.240 x 103.410 um, 52.21% | release (check-floorplan) |
| layers | signals M1 to M7, power on M8 and M9 | signals M2 to M7, 0 router markers, drc and lvs pass | release |
| static IR drop | 3% per rail | 2.43% (17.0 mV) at 98.3 mW | release |
| completion to retire | at most 5 cycles | 5 | bench, run latency |
| sustained throughput | at least 4.0 micro-ops a cycle | 4.0 | bench, run workload |
| cells | about 48,000, at most 96,000 | 46,771 synthesized; 53,507 placed plus taps, fill and 12 macros | release |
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
  pass (28 of 30 and 18 of 20 caught). The lines of the surviving mutants are
  settled by SBY proofs (`make mutant-proofs`, findings M1 to M3 in
  doc/design_review.rst), two of which rest on a stated assumption.
- The flow from RTL to GDS with our own floorplan, pin order, power grid, scan
  swap and stitching, clock-tree hooks with repeated macro branches, timing
  repair on global routes with the constraints read after the parasitics,
  the two ECO stages (one session a corner) and the hand-off views.
  doc/physical.rst describes them.
- Release 1.0, run release: one `make signoff` from a clean checkout at
  commit 663561a, SIGNOFF PASS with 29 checks (among them slack, drc, lvs,
  routing, ir, power, clocks, electrical, gatesim, equiv, rtl, crossings and
  structure), the `--release` run, and every own check passing
  (runs/release.rst, doc/release.rst).
- Own checks, each seen to fail on a bad case in tests/cases/: scan shift
  through all 17 chains, the four-state reset simulation on the RTL and on the
  final netlist with the kit's cell models, the cell report, the starting
  utilization, the clock report at SS, TT and FF in both modes (every
  register, and the macro lead of finding R12 at FF), the mutant proofs, and
  the view checks (`make views-check`: LEF read into a top, Liberty late and
  early views within 3.0 ps of the block at every port group and corner,
  netlist, SPEF and SDC, runs/views-check.rst). `make signoff` runs all of
  them.

Open (listed weaknesses; none of them fails a check):
- In the rebuilt flow the longest macro branch without a repeater (73 um)
  has 71.2 ps of clock slew at SS, above the 56 ps of the register leaves
  (runs/closure.rst).
- The completion-port registers are sized only by the repairs. The flow's
  worst path before the ECO is still their decode into a status row
  (-2.2 ps at SS), which the ECO closes by sizing one of them up.
- The 20 ps hold margin at global route raised the hold buffers from 4,013
  in eco-2 to 5,058.
- An ECO of about 100 hold buffers did not route in closure-trial: the
  router stopped on a pin without an access point in each of three tries,
  each time on another pin (runs/closure.rst).
- Hold at FF is +7.5 ps in the block alone. A flat timing run of the top can
  read hold inside the block a few ps worse, and none was run
  (doc/integration.rst, *What the top must hold*).
- The Liberty views read up to 3.0 ps optimistic at some ports and cannot
  carry the two reset bounds with -ignore_clock_latency
  (doc/integration.rst).
- The committed SDC files source the sign-off tools' sdc.tcl for their port
  reference register. The self-contained SDC views, one for each mode and
  corner, name the register that it chose on the netlist and SPEF views, so a
  top that times the block at another extraction or with other drivers keeps
  that register rather than choosing again (runs/views-check.rst).
- Weaknesses listed in runs/signoff.rst, doc/interface.rst and
  doc/design_review.rst: a repeated faulting completion that breaks the
  execution rule can displace a younger held fault; SYNC_BUSY can read 0 for
  about three fabric cycles after core_rst_n is asserted; the scan
  simulation runs clocks in phase and proves no clock purity; the RTL reset
  check relies on Icarus, which resolves an unknown condition to its else
  branch, and in the netlist check the macro model does the same with an
  unknown enable; two mutant proofs assume, without proof, that the dispatch
  partition-full flag agrees with the groups a thread holds.
- doc/release.rst lists what was not run for the release: timing of a top,
  real macro views, pattern generation, the flow's own LVS and
  electromigration.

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
| `make eco-clock`, `make eco` | on the routed database: repeaters on macro clock branches still short of their lead (none in rebuild-1), then hold repair at FF, TT and SS and slew and setup repair at SS, one session a corner, routing of the changed nets, final report and GDS (variant eco) |
| `make views` | GDS, LEF, Liberty late and early views per corner, netlist, SPEF, the committed SDC of each mode and a self-contained SDC per mode and corner in build/views |
| `make views-check`, `make views-check-bad` | each view read as the top reads it and held to the database that sign-off judges, and each check against its bad case |
| `make signoff` | everything to GDS, then `signoff run` and every own check (`SIGNOFF_RECORD=--record` writes runs/signoff.csv) |
| `make routed-picture` | the picture of the ECO's routed database (runs/release.png; runs/layout-small.png is the same drawing by `flow/layout_picture.py --width 480`) |
| `make check-floorplan`, `make check-place`, `make early` | placed-design checks and the early sign-off run |
| `make scan-sim`, `make xcheck`, `make cell-report`, `make clock-report` | own checks (CHECK_DESIGN or CLOCK_STAGE name the database); each has a `-bad` twin that must fail |
| `make xcheck-netlist`, `make clock-report-shift-bad`, `make mutant-proofs` | the reset check on a gate netlist (XCHECK_NETLIST, the final one by default), the shift-mode bad cases of the clock report, and the proofs of the survivor lines; each with a `-bad` twin except the clock report's |

Stages rerun when the content of their inputs changes, and always with
FLOW_CORES=8 (the thread count is part of each stage's key). The build folder
is build/ and is not kept in the repository. A build from a clean checkout to
the ECO's GDS took 2 hours 9 minutes on 8 cores in run release, most of it in
the two detailed routes; the sign-off command took 9 minutes 46 seconds and
the own checks of `make signoff` 31 minutes (runs/release.rst).

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
flow scripts with OpenROAD, OpenRCX, OpenSTA and Yosys, SymbiYosys, KLayout,
Verilator, Icarus Verilog, and Python 3 with pytest, which `.ci/run` installs.
