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

Status: **Release 1.2 (commit 0334485) is the current release of both
grades, each with a field of 39 spare cell sets and a timing reserve for a
metal-only change. Releases 1.0 (850 MHz, commit 663561a) and 1.1 (950 MHz,
commit b1e147f) are the same grades without spares.**

- **Release 1.2, both grades, commit 0334485.** Runs release-1.2-850 and
  release-1.2-950: `make signoff FLOW_CORES=8 SIGNOFF_RECORD=--record` and
  `make signoff GRADE=950 FLOW_CORES=8 SIGNOFF_RECORD=--record`, each from a
  clean checkout with an empty build folder, read
  `SIGNOFF PASS situla_rob: 29 passed` and `SIGNOFF PASS situla_rob_950: 29
  passed` with every own check passing, and the `--release` runs read
  `SIGNOFF PASS situla_rob: 30 passed` and `SIGNOFF PASS situla_rob_950: 30
  passed` (runs/release-1.2.rst, doc/release.rst). Both repeated the trial
  runs base-1.2-850 and base-1.2-950 (runs/base-1.2.rst) in every compared
  figure.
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

The RTL is frozen at commit 2499d1a for both grades and all three releases,
and release 1.2 keeps release 1.0's bench, die, pins, clocks, modes and
limits. Each release is built at its own commit, from a clean checkout with
build/ empty or a link to an empty folder:

    git checkout 0334485 && make signoff FLOW_CORES=8              # release 1.2, 850 MHz
    git checkout 0334485 && make signoff GRADE=950 FLOW_CORES=8    # release 1.2, 950 MHz
    git checkout 663561a && make signoff FLOW_CORES=8              # release 1.0
    git checkout b1e147f && make signoff GRADE=950 FLOW_CORES=8    # release 1.1

The flow of a later commit builds the 1.2 base, not releases 1.0 and 1.1.

## Release 1.2 against releases 1.0 and 1.1

Release 1.2 adds 39 spare sets (717 cells, 88.2 um2) to both grades, clocks
the status rows no earlier than their completion registers, presizes the
completion registers, and repairs hold at global route with an 18 ps margin
taken from the routed correlation of releases 1.0 and 1.1. Its reserve is at
least 10 ps of setup at SS and 10 ps of hold at FF in each grade. The figures
are sign-off's (runs/release-1.2.rst, runs/release.rst, runs/release-1.1.rst):

| figure | 850 MHz: 1.0 (run release) / 1.2 (run release-1.2-850) | 950 MHz: 1.1 (run release-1.1) / 1.2 (run release-1.2-950) |
|---|---|---|
| setup at SS / TT / FF (ps) | +17.9, +188.9, +277.0 / +18.8, +185.1, +262.5 | +2.5, +181.1, +262.9 / +15.2, +169.2, +251.8 |
| hold at SS / TT / FF (ps) | +20.1, +13.4, +7.5 / +23.5, +17.8, +12.2 | +8.1, +11.6, +6.6 / +22.8, +20.7, +13.5 |
| hold buffers | 5,058 / 6,349 | 4,974 / 6,519 |
| placed cells, LVT | 53,507, 5,243 / 55,615, 5,379 | 53,836, 5,327 / 56,200, 5,454 |
| power, static drop | 98.3 mW, 2.43% / 98.6 mW, 2.43% | 106.2 mW, 2.61% / 106.6 mW, 2.61% |
| clock latency, skew, port skew (ps) | 365, 64, 36 / 367, 86, 45 | 366, 77, 39 / 373, 92, 48 |
| start utilization | 52.21% / 52.21% without spares, 52.73% with them | the same |

## Targets and results

The figures are those of release 1.2 at commit 0334485: the 850 MHz grade
from run release-1.2-850, the 950 MHz grade from run release-1.2-950, both on
the RTL of commit 2499d1a (runs/release-1.2.rst, runs/signoff.csv). Releases
1.0 and 1.1 are compared above and in runs/release.rst and
runs/release-1.1.rst. Timing is sign-off's, with OpenRCX parasitics, 5% derate
on cells and nets and 10% on the macros, whose timing views are typical only,
so paths through a macro and the power are estimates. Every TNS is 0.

| target | 850 MHz: limit, measured (run release-1.2-850) | 950 MHz: limit, measured (run release-1.2-950) |
|---|---|---|
| core_clk setup, func | 1176 ps: +18.8 ps at SS (TT +185.1, FF +262.5) | 1052 ps: +15.2 ps at SS (TT +169.2, FF +251.8) |
| hold, func and shift | 8 ps uncertainty: +12.2 ps at FF (SS +23.5, TT +17.8) | 8 ps: +13.5 ps at FF (SS +22.8, TT +20.7) |
| reserve for a metal-only change | at least 10 ps of setup at SS and of hold at FF: +18.8 and +12.2 ps | the same: +15.2 and +13.5 ps |
| spare cells | 39 sets, 717 cells, 88.2 um2, two sets beside the AHB block with the gates of L1 (`make check-spares`) | the same field |
| shift mode | 10 ns: setup +5,698 ps at SS | 10 ns: setup +5,703 ps at SS |
| fabric_clk | 2500 ps, asynchronous: met, port skew 18 ps at SS | 2500 ps: met, port skew 16 ps at SS |
| west input and core_rst_n / east output delay | 530 / 590 ps: met | 474 / 528 ps: met |
| clock tree | macros at least 50 ps ahead at FF: 65.7 to 98.3 ps; skew 86, port skew 45 (limit 58.8), latency 367 ps, slew 59.3 ps (limit 60) | 66.0 to 100.0 ps; skew 92, port skew 48 (limit 52.6), latency 373 ps, slew 36.8 ps |
| no SLVT, RVT at least 30% | no SLVT; RVT 90.3% of cells, 5,379 LVT (100 of them spare gates) | no SLVT; RVT 90.3%, 5,454 LVT |
| leakage at TT (`make leakage-report`) | cells 11.1 uW, macros 1,546.8 uW | cells 11.3 uW, macros 1,546.8 uW |
| outline | 1.6:1, 52% at the start: die 169.560 x 107.730 um (18,267 um2), 52.21% without spares, 52.73% with them | the same die as a fixed input: 52.21%, 52.73% |
| layers | signals M2 to M7, 0 router markers, drc and lvs pass | the same |
| static IR drop | 3% per rail: 2.43% (17.0 mV) at 98.6 mW | 3%: 2.61% (18.3 mV) at 106.6 mW |
| completion to retire | at most 5 cycles: 5 (bench, run latency) | at most 5: 5 |
| sustained throughput | at least 4.0 micro-ops a cycle: 4.0 (bench, run workload) | at least 4.0: 4.0 |
| cells | about 48,000, at most 96,000: 46,771 synthesized, 55,615 placed, 42,292 logic cells (sign-off) | 46,771 synthesized, 56,200 placed, 42,292 logic cells |
| hold buffers | 6,349 | 6,519 |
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
- Release 1.2, both grades with spares and reserve: the spare field
  (`flow/spare_cells.tcl`), the planned status row clocks and presized
  completion registers (`flow/cts_repair.tcl`), the hold margins from the
  routed correlation of releases 1.0 and 1.1 (`scripts/correlation`), and the
  ECO route of the nets that the router left cut on their own pins. Runs
  release-1.2-850 and release-1.2-950, from clean checkouts of commit
  0334485, SIGNOFF PASS with 29 checks, the `--release` runs with 30, and
  every own check passing, among them `make check-spares` on the final
  databases and `make route-probe` (142 and 147 nets routed again in one try
  with 0 markers) (runs/release-1.2.rst, doc/release.rst). Findings E1 to E4
  are in doc/design_review.rst.
- Own checks, each seen to fail on a bad case in tests/cases/: scan shift
  through all 17 chains, the four-state reset simulation on the RTL and on the
  final netlist with the kit's cell models, the cell report, the starting
  utilization, the clock report at SS, TT and FF in both modes (every
  register, and the macro lead of finding R12 at FF), the mutant proofs, and
  the view checks (`make views-check`: LEF read into a top, Liberty late and
  early views within 3.0 ps of the block at every port group and corner at
  850 MHz and within 3.4 ps at 950 MHz in release 1.2, against a tolerance
  of 5 ps, netlist, SPEF and SDC, runs/views-check.rst,
  runs/release-1.2.rst), the spare check and the route probe. `make signoff`
  runs all of them.

Open (listed weaknesses; none of them fails a check):
- Release 1.1 closes with +2.5 ps of setup at SS, on the completion decode
  into a status row whose clock arrives about 100 ps before its completion
  register, which its ECO closes with three LVT swaps. The 1.2 flow clocks the
  status rows no earlier than the completion registers (finding G3) and
  presizes the completion registers, and release 1.2 reads +15.2 ps.
  Its ECO still swapped six cells to LVT on the six endpoints below its 13 ps
  margin, the worst a payload-to-retire path at +8.0 ps. The reset paths into
  the clock-gate enables read +2.3 ps at global route without the flow's gate
  margin, and the planned reset branch of finding G1 is not built
  (runs/base-1.2.rst, runs/release-1.2.rst).
- Release 1.1's ECO route stopped twice on a pin without an access point
  (DRT-1231), 25 to 35 minutes a try. The cause is a wire that the router
  left cut on its own pin at a worker edge; the 1.2 flow routes such nets
  again in every ECO, and both grades of release 1.2 routed their ECO in
  one try (runs/release-1.2.rst). The three-try retry stays in the ECO target.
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
  margin from the routed correlation, release 1.2 holds 6,349 and 6,519
  buffers, against 5,058 and 4,974.
- The clock nets are not held to M5 to M7: `flow/route.mk` sets
  `MIN_CLK_ROUTING_LAYER`, which no script of the installed flow reads, so
  about half of the clock wire runs on M2 and M3 in every release, against
  the tree builder's M5 estimate (doc/physical.rst, section Routing). In
  release 1.2 at 850 MHz the worst register clock slew is 59.3 ps at TT
  against sign-off's 60 ps, at the end of a leaf whose 69 um of wire run
  49 um on M2 and M3 (17 um in release 1.0). Holding the clocks to M5 to M7
  from global route on took that slew to 45.1 ps after routing, but widened
  the registers' latency spread from 97 to 128 ps at TT and cost 12.6 ps of
  setup in the flow's final report, so the tree would have to be built
  against the same rule (runs/clock-layers-trial.rst).
- The route probe (`make route-probe`) holds every other net as special
  wiring without the clock nets' non-default spacing, and compares the held
  patch rectangles by count only.
- An ECO of about 100 hold buffers did not route in closure-trial: the
  router stopped on a pin without an access point in each of three tries,
  each time on another pin (runs/closure.rst).
- Hold at FF is +12.2 ps (850 MHz) and +13.5 ps (950 MHz) in the block
  alone in release 1.2 (+7.5 and +6.6 ps in releases 1.0 and 1.1). A flat
  timing run of the top can read hold inside the block a few ps worse, and
  none was run (doc/integration.rst, *What the top must hold*).
- The Liberty views of release 1.2 read up to 3.0 ps (850 MHz) and 3.4 ps
  (950 MHz) optimistic at some ports (4.2 ps in release 1.1) and cannot
  carry the two reset bounds with -ignore_clock_latency
  (doc/integration.rst).
- The committed SDC files source the sign-off tools' sdc.tcl for their port
  reference register. The self-contained SDC views, one for each mode and
  corner, name the register that it chose on the netlist and SPEF views, so a
  top that times the block at another extraction or with other drivers keeps
  that register rather than choosing again (runs/views-check.rst).
- Weaknesses listed in runs/signoff.rst, doc/interface.rst and
  doc/design_review.rst: a repeated faulting completion that breaks the
  execution rule can displace a younger held fault; SYNC_BUSY can read 0,
  also right behind a write, in a read whose address phase ends within four
  fabric_clk cycles after core_rst_n falls; the scan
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
`design_950.json`. `make signoff` without `GRADE` builds the 850 MHz grade
of the checkout, which since commit e0a6c20 is the 1.2 base with spares;
releases 1.0 and 1.1 are built at their own commits (see the top of this
file). `make endpoint-classes`, `make grt-classes` and
`make leakage-report` give the class tables and the leakage.

Stages rerun when the content of their inputs changes, and always with
FLOW_CORES=8 (the thread count is part of each stage's key). The build folder
is build/ and is not kept in the repository. A build from a clean checkout
through `make signoff` took 2 hours 58 minutes (850 MHz) and 3 hours 4
minutes (950 MHz) for release 1.2, the two side by side on 8 threads each,
most of it in the two detailed routes; the sign-off command took about 10
minutes and the own checks about 40 (runs/release-1.2.rst).

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
flow scripts with OpenROAD, OpenRCX, OpenSTA and Yosys, SymbiYosys, KLayout,
Verilator, Icarus Verilog, and Python 3 with pytest, which `.ci/run` installs.
