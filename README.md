# situla-rob

situla-rob is the commit unit of a four-thread out-of-order server core: the
reorder buffer and its retire logic. It holds 61 groups of up to four micro-ops
for each thread, records their completion from eight execution ports, and
retires each thread's groups in order through eight retire slots a cycle,
returning old physical tags to the free list and flushing one thread alone on
a fault. Priority weights and thread enables come over an AHB-Lite port on the
fabric clock. The block is flat, about 48,000 cells and twelve 64x64 register
file macros, in ASAP7 with RVT and LVT cells only. It comes in two speed
grades from the same RTL, die and pins: 850 MHz and 950 MHz.

![Routed layout: macros dark blue, flops red, logic and fill blue, buffers green](runs/layout-small.png)

Status: **850 MHz released (1.0, commit 663561a); 950 MHz released (1.1,
commit b1e147f). Release 1.2, the base of both grades with spare cells and a
timing reserve, is built and met its targets in trial runs, but is not yet
released.**

- **Release 1.0, 850 MHz, commit 663561a.** Run release: one
  `make signoff FLOW_CORES=8` from a clean checkout with an empty build folder,
  `SIGNOFF PASS situla_rob: 29 passed` with every own check passing, and
  `signoff run signoff/situla_rob.toml --release` reads
  `SIGNOFF PASS situla_rob: 30 passed` (runs/release.rst, doc/release.rst).
  Commit a905a23 later added self-contained SDC views, checked on its
  database in run views-sdc.
- **Release 1.1, 950 MHz, commit b1e147f.** Run release-1.1: one
  `make signoff GRADE=950 FLOW_CORES=8` from a clean checkout with an empty
  build folder, `SIGNOFF PASS situla_rob_950: 29 passed` with every own check
  passing, and `signoff run signoff/situla_rob_950.toml --release` reads
  `SIGNOFF PASS situla_rob_950: 30 passed` (runs/release-1.1.rst,
  doc/release.rst). It repeated run grade-950 (commit 1491ada,
  runs/grade-950.rst) in every compared figure; that earlier run had failed two
  own checks on the grade's test plumbing, mended since.

The RTL is frozen at commit 2499d1a for both grades. The 950 MHz grade needed
no RTL change: its trial at global route (runs/grade-950-trial.rst) met every
class but one reset path into a clock-gate enable, within the flow's 20 ps gate
margin, and its ECO swapped three cells to LVT for the last 17.7 ps.

## Release 1.2 (in progress)

Release 1.2 builds both grades again from the frozen RTL and release 1.0's
locked bench, with a field of 39 spare sets (717 cells, 88.2 um2) and a
reserve of 10 ps of setup at SS and 10 ps of hold at FF for a later
metal-only change. Runs base-1.2-850 and base-1.2-950 ran `make signoff`
and `make signoff GRADE=950` on the flow of commit e0a6c20, in
a working build folder rather than a clean checkout (runs/base-1.2.rst, and
the trial at global route in runs/base-1.2-trial.rst):

| figure | 850 MHz: 1.0 / base-1.2-850 | 950 MHz: 1.1 / base-1.2-950 |
|---|---|---|
| setup at SS / TT / FF (ps) | +17.9 / +18.8, +185.1, +262.5 | +2.5 / +15.2, +169.2, +251.8 |
| hold at SS / TT / FF (ps) | +7.5 at FF / +23.5, +17.8, +12.2 | +6.6 at FF / +22.8, +20.7, +13.5 |
| hold buffers | 5,058 / 6,349 | 4,974 / 6,519 |
| placed cells, LVT | 53,507, 5,243 / 55,615, 5,379 | 53,836, 5,327 / 56,200, 5,454 |
| power, static drop | 98.3 mW, 2.43% / 98.6 mW, 2.43% | 106.2 mW, 2.61% / 106.6 mW, 2.61% |
| clock latency, skew, port skew (ps) | 365, 64, 36 / 367, 86, 45 | 366, 77, 39 / 373, 92, 48 |
| start utilization | 52.21% / 52.21% without spares, 52.73% with them | the same |

Sign-off passed every check in both runs but `record`, which compares the
figures with runs/signoff.csv, still the released ones (cell area 6,859.3
and 6,917.0 um2 against 6,661.8 and 6,698.4). The base runs from a clean
checkout with `--record`, and then the release, are still to run.

## Targets and results

The 850 MHz figures are from run release (commit 663561a), the 950 MHz
figures from run release-1.1 (commit b1e147f), equal to those of run grade-950
(commit 1491ada) in every compared digit, both grades on the RTL of commit
2499d1a (runs/release.rst, runs/release-1.1.rst, runs/grade-950.rst,
runs/signoff.csv). Timing is
sign-off's, with OpenRCX parasitics, 5% derate on cells and nets and 10% on
the macros, whose timing views are typical only, so paths through a macro and
the power are estimates. Every TNS is 0.

| target | 850 MHz: limit, measured (run release) | 950 MHz: limit, measured (run release-1.1) |
|---|---|---|
| core_clk setup, func | 1176 ps: +17.9 ps at SS (TT +188.9, FF +277.0) | 1052 ps: +2.5 ps at SS (TT +181.1, FF +262.9) |
| hold, func and shift | 8 ps uncertainty: +7.5 ps at FF (SS +20.1, TT +13.4) | 8 ps: +6.6 ps at FF (SS +8.1, TT +11.6) |
| shift mode | 10 ns: setup +5,702 ps at SS | 10 ns: setup +5,700 ps at SS |
| fabric_clk | 2500 ps, asynchronous: met, port skew 16 ps at SS | 2500 ps: met, port skew 16 ps at SS |
| west input and core_rst_n / east output delay | 530 / 590 ps: met | 474 / 528 ps: met |
| clock tree | macros at least 50 ps ahead at FF: 62.7 to 96.6 ps; skew 64, port skew 36, latency 365 ps, slew 39.3 ps | 65.2 to 97.1 ps; skew 77, port skew 39 (limit 52.6), latency 366 ps, slew 41.8 ps |
| no SLVT, RVT at least 30% | no SLVT; RVT 90.2% of cells, 5,243 LVT | no SLVT; RVT 90.1%, 5,327 LVT |
| leakage at TT (`make leakage-report`) | cells 10.8 uW, macros 1,546.8 uW | cells 11.0 uW, macros 1,546.8 uW |
| outline | 1.6:1, 52% at the start: die 169.560 x 107.730 um (18,267 um2), 52.21% | the same die as a fixed input: 18,267 um2, 52.21% |
| layers | signals M2 to M7, 0 router markers, drc and lvs pass | the same |
| static IR drop | 3% per rail: 2.43% (17.0 mV) at 98.3 mW | 3%: 2.61% (18.3 mV) at 106.2 mW |
| completion to retire | at most 5 cycles: 5 (bench, run latency) | at most 5: 5 |
| sustained throughput | at least 4.0 micro-ops a cycle: 4.0 (bench, run workload) | at least 4.0: 4.0 |
| cells | about 48,000, at most 96,000: 46,771 synthesized, 53,507 placed, 42,292 logic cells (sign-off) | 46,771 synthesized, 53,836 placed, 42,292 logic cells |
| hold buffers | 5,058 | 4,974 |
| coverage | 90%: 349 of 349 lines, 115 of 116 branches (CI) | the same bench and RTL |

## RTL freeze and outline

The RTL is frozen at commit 2499d1a. Every later commit changes only
constraints, flow, checks and records. The freeze fixes the outline that
`flow/outline.tcl` derives from the scan-swapped cell area with taps at 52%:
die 169.560 x 107.730 um, die_area_um2 18,267 (core 165.240 x 103.410 um,
17,087 um2). The 950 MHz grade takes that die as an input
(`flow/outline_fixed.tcl`) and logs its start on it: 8,873.9 um2, 51.9% of
the core, the same as the 850 MHz derivation.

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
- Release 1.1, the 950 MHz grade: a flow variant (`GRADE=950`) with its own
  constraints, sign-off configuration and work folders. Run release-1.1, one
  `make signoff GRADE=950` from a clean checkout at commit b1e147f, SIGNOFF
  PASS with 29 checks, the `--release` run with 30 and every own check
  passing (runs/release-1.1.rst, doc/release.rst). The trial at placement and global route
  and the class tables before and after the ECO are in
  runs/grade-950-trial.rst and runs/grade-950.rst, and findings G1 to G5 in
  doc/design_review.rst.
- The 1.2 flow for both grades: the spare field (`flow/spare_cells.tcl`),
  the planned status row clocks and presized completion registers
  (`flow/cts_repair.tcl`), the hold margins from the routed correlation of
  releases 1.0 and 1.1 (`scripts/correlation`), and the ECO route of the nets
  that the router left cut on their own pins. Runs base-1.2-850 and
  base-1.2-950 met the 10 ps reserves with every own check passing, among
  them `make check-spares` on the final databases and `make route-probe`
  (142 and 147 nets routed in one try with 0 markers). Findings E1 to E4
  are in doc/design_review.rst.
- Own checks, each seen to fail on a bad case in tests/cases/: scan shift
  through all 17 chains, the four-state reset simulation on the RTL and on the
  final netlist with the kit's cell models, the cell report, the starting
  utilization, the clock report at SS, TT and FF in both modes (every
  register, and the macro lead of finding R12 at FF), the mutant proofs, and
  the view checks (`make views-check`: LEF read into a top, Liberty late and
  early views within 3.0 ps of the block at every port group and corner at
  850 MHz and within 4.2 ps at 950 MHz, against a tolerance of 5 ps,
  netlist, SPEF and SDC, runs/views-check.rst). `make signoff` runs all of
  them.

Open (listed weaknesses; none of them fails a check):
- Release 1.2 is not released. Its base runs are trial runs in a working
  build folder, and their sign-off fails `record` only because
  runs/signoff.csv still holds the released rows. The clean-checkout base
  runs with `--record`, the `--release` runs and the release section of
  doc/release.rst are still to come.
- Release 1.1 closes with +2.5 ps of setup at SS, on the completion decode
  into a status row whose clock arrives about 100 ps before its completion
  register, which its ECO closes with three LVT swaps. The 1.2 flow clocks the
  status rows no earlier than the completion registers (finding G3) and
  presizes the completion registers, and run base-1.2-950 reads +15.2 ps.
  Its ECO still swapped six cells to LVT on the six endpoints below its 13 ps
  margin, the worst a payload-to-retire path at +8.0 ps. The reset paths into
  the clock-gate enables read +2.3 ps at global route without the flow's gate
  margin, and the planned reset branch of finding G1 is not built
  (runs/base-1.2.rst).
- Release 1.1's ECO route stopped twice on a pin without an access point
  (DRT-1231), 25 to 35 minutes a try. The cause is a wire that the router
  left cut on its own pin at a worker edge; the 1.2 flow routes such nets
  again in every ECO, and both base runs routed their ECO in one try
  (runs/base-1.2-trial.rst). The three-try retry stays in the ECO target.
- A second session that global-routes a stage's database again reads 30 to
  50 ps worse at SS than the stage's own session, for a cause not found; the
  grade's global-route figures come from the stage's session
  (runs/grade-950-trial.rst).
- In the rebuilt flow the longest macro branch without a repeater (73 um)
  has 71.2 ps of clock slew at SS, above the 56 ps of the register leaves
  (runs/closure.rst).
- In releases 1.0 and 1.1 the completion-port registers are sized only by
  the repairs; the 1.2 flow sizes them for their load ahead of the repairs.
- Up to release 1.1 the flow's clock-gate margin dropped the 8 ps hold
  uncertainty behind every clock gate, so about 10,000 hold endpoints were
  repaired 8 ps short of the stated margin. With that mended and an 18 ps
  margin from the routed correlation, the 1.2 base runs hold 6,349 and 6,519
  buffers, against 5,058 and 4,974.
- In run base-1.2-850 the worst register clock slew is 59.3 ps at TT against
  sign-off's 60 ps (64.8 ps at SS), on a payload write register whose leaf
  buffer lies 39 um from its nine flops; the cause in the tree builder's
  placement is not yet found.
- The route probe (`make route-probe`) holds every other net as special
  wiring without the clock nets' non-default spacing, and compares the held
  patch rectangles by count only.
- An ECO of about 100 hold buffers did not route in closure-trial: the
  router stopped on a pin without an access point in each of three tries,
  each time on another pin (runs/closure.rst).
- Hold at FF is +7.5 ps (850 MHz) and +6.6 ps (950 MHz) in the block alone. A flat timing run of the top can
  read hold inside the block a few ps worse, and none was run
  (doc/integration.rst, *What the top must hold*).
- The Liberty views read up to 3.0 ps (850 MHz) and 4.2 ps (950 MHz)
  optimistic at some ports and cannot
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

The test command is `make test`: the model tests,
`signoff run signoff/situla_rob.toml --only lock,design,bench,coverage,mutants`
and the 950 MHz grade's bench (`make function-950`).
CI (`.ci/run`) runs `make ci`, which adds the four-state reset check, the flow
to placement, the placed-design checks and the spare check, every own check
against its bad case, and the early sign-off run.

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | synthesis without SLVT; outline, macros, pins, grid, scan swap; placement and scan stitching |
| `make cts`, `make grt`, `make route`, `make final` | clock tree with own hooks, global route with timing repair, detailed route, GDS |
| `make eco-clock`, `make eco` | on the routed database: repeaters on macro clock branches still short of their lead (none in rebuild-1), then hold repair at FF, TT and SS and slew and setup repair at SS, one session a corner, routing of the changed nets, final report and GDS (variant eco) |
| `make views` | GDS, LEF, Liberty late and early views per corner, netlist, SPEF, the committed SDC of each mode and a self-contained SDC per mode and corner in build/views |
| `make views-check`, `make views-check-bad` | each view read as the top reads it and held to the database that sign-off judges, and each check against its bad case |
| `make signoff` | everything to GDS, then `signoff run` and every own check (`SIGNOFF_RECORD=--record` writes runs/signoff.csv) |
| `make check-spares`, `make check-spares-bad` | the spare field of a database (the placed one by default, the final one in `make signoff`) and its bad cases |
| `make spare-map`, `make route-probe` | the spare map of the final database (doc/spares.rst, doc/spares_950.rst); the nets around the AHB register block routed again with every other net held |
| `make routed-picture` | the picture of the ECO's routed database (runs/release.png; runs/layout-small.png is the same drawing by `flow/layout_picture.py --width 480`) |
| `make check-floorplan`, `make check-place`, `make early` | placed-design checks and the early sign-off run |
| `make scan-sim`, `make xcheck`, `make cell-report`, `make clock-report` | own checks (CHECK_DESIGN or CLOCK_STAGE name the database); each has a `-bad` twin that must fail |
| `make xcheck-netlist`, `make clock-report-shift-bad`, `make mutant-proofs` | the reset check on a gate netlist (XCHECK_NETLIST, the final one by default), the shift-mode bad cases of the clock report, and the proofs of the survivor lines; each with a `-bad` twin except the clock report's |

Every target takes `GRADE=950` for the 950 MHz grade, built in build/flow_950
with keys of its own (views in build/views_950). The grades share the RTL, the
flow scripts and hooks, the power grid and its feed points, the pin order and
the die. The 950 MHz grade adds `flow/grade_950.mk`, `flow/outline_fixed.tcl`,
`constraints/situla_rob_950_*.sdc`, `signoff/situla_rob_950.toml` and
`design_950.json`. `make signoff` without `GRADE` builds release 1.0 from
unchanged stage keys. `make endpoint-classes`, `make grt-classes` and
`make leakage-report` give the class tables and the leakage.

Stages rerun when the content of their inputs changes, and always with
FLOW_CORES=8 (the thread count is part of each stage's key). The build folder
is build/ and is not kept in the repository. A build from a clean checkout to
the ECO's GDS took 2 hours 9 minutes on 8 cores in run release, most of it in
the two detailed routes; the sign-off command took 9 minutes 46 seconds and
the own checks of `make signoff` 31 minutes (runs/release.rst).

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
flow scripts with OpenROAD, OpenRCX, OpenSTA and Yosys, SymbiYosys, KLayout,
Verilator, Icarus Verilog, and Python 3 with pytest, which `.ci/run` installs.
