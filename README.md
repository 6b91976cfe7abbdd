# situla-rob

situla-rob is the commit unit of a four-thread out-of-order server core: the
reorder buffer and its retire logic. It holds 61 groups of up to four micro-ops
for each thread, records their completion from eight execution ports, and
retires each thread's groups in order through eight retire slots a cycle,
returning old physical tags to the free list and flushing one thread alone on
a fault. Priority weights and thread enables come over an AHB-Lite port on the
fabric clock. The block is flat, about 48,000 cells and twelve 64x64 register
file macros, in ASAP7 with RVT and LVT cells only, at 850 MHz.

![Placed layout: macros dark blue, flops red, logic blue, buffers green](runs/layout-small.png)

Status: **not signed off.** The RTL passes its bench, coverage and mutants,
and the design is placed at the target clock. The clock tree and global
routing are built with the team's own hooks; detailed routing, the GDS and
the whole sign-off run are the next stages. The RTL is not frozen yet.

## Targets and results

Figures come from the runs named, on the RTL of commit 53c5aab (unchanged
since). The placement run is first-placement at commit 6c151b4, which a clean
CI checkout reproduced exactly. The clock-tree and global-route runs are the
flow of this commit. All slack is at SS with the flow's parasitic estimates,
so every figure is an estimate until the routed database is extracted, and
every path through a macro rests on its typical-only view.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup at SS | 1176 ps | +38.4 ps at placement; -54.6 ps, TNS -1,821.7 ps at global route | first-placement, global-route |
| fabric_clk | 2500 ps, asynchronous | met; the fabric reset's crossing bound misses by 48 to 55 ps after the tree | clock-tree, global-route |
| hold at FF | 8 ps uncertainty | +9.9 ps after the tree; -61.1 ps at global route | clock-tree, global-route |
| scan shift | 10 ns | all 17 chains shift in simulation; not yet timed | scan-sim on first-placement |
| west input delay | 530 ps | worst input path +404.7 ps slack | first-placement |
| east output delay | 590 ps | worst output path +239.6 ps slack | first-placement |
| AHB delays | 1000 ps in and out | met at placement | first-placement |
| no SLVT, RVT at least 30% | 30% of cells | no SLVT; RVT 89.5% of 48,019 placed cells | cell-report on first-placement |
| outline | 1.6:1, 52% at the start | core 166.698 x 104.220 um, 52.27% | first-placement |
| layers | signals M1 to M7, power on M8 and M9 | global route on M2 to M7, overflow 0 | global-route |
| static IR drop | 3% per rail | not run | none |
| macro clock lead | at least 50 ps at FF | 46 to 114 ps at FF; one macro short of 50 | clock-tree |
| completion to retire | at most 5 cycles | 5 | bench, run latency |
| sustained throughput | at least 4.0 micro-ops a cycle | 4.0 | bench, run workload |
| cells | about 48,000, at most 96,000 | 48,019 placed plus 3,343 taps and 12 macros | first-placement |

## Closed and open

Closed:
- Specification (doc/specification.rst), interface (doc/interface.rst) with
  the outcome of every request that can meet another, review table
  (doc/design_review.rst) and integration notes (doc/integration.rst).
- Python reference model with its tests (model/).
- Full-size RTL (rtl/) and a self-checking testbench (tb/) of twelve runs,
  written from the interface. `signoff run --only
  lock,design,bench,coverage,mutants` passes: 349 of 349 lines, 115 of 116
  branches, 28 of 30 mutants and 18 of 20 control mutants caught. The
  survivors change logic whose effect never reaches the ports under legal
  inputs.
- Constraints for the func and shift modes (constraints/), and the flow
  through global placement (flow/) with its own floorplan, pin order, power
  grid and scan insertion. On the placed database the early sign-off run,
  structure, crossings, gatesim (24 of 24), equiv and rtl pass.
- Own checks: scan shift through every chain, a four-state reset simulation
  in Icarus, and a cell report by threshold voltage, each seen to fail on a
  bad case in tests/cases/.

Open:
- Detailed routing, GDS and the hand-off views (GDS, LEF, Liberty, netlist,
  SPEF, SDC). The tree's star-shaped branch ends delay the completion-port
  registers and cause the hold misses at global route; the tree is to be
  rebuilt before routing is judged.
- The fabric reset's crossing bound (-48 ps) and the enable of the dispatch
  clock gate (-52 ps) after the tree.
- `make signoff` and the whole sign-off run; static IR drop; DRC and LVS.
- RTL freeze and the outline that it fixes. Until then the outline is sized
  from each netlist.

## Building and testing

The test command is `make test`: the model tests and
`signoff run signoff/situla_rob.toml --only lock,design,bench,coverage,mutants`.
CI (`.ci/run`) runs `make ci`, which adds the flow to placement
(`make place`, about 8 minutes on 8 cores), the placed-design checks
(`make check-place check-floorplan`), the checks on their bad cases, and the
early sign-off run (`make early`).

| target | what it does |
|---|---|
| `make synth` | library lists without SLVT, synthesis, SLVT check |
| `make floorplan` | outline, macros, pins, taps, power grid, scan swap |
| `make place` | global placement, scan stitching, resizing, detailed placement |
| `make place-report` | worst path of each pipeline stage and the layout picture |
| `make check-floorplan` | utilization, macros, pin sides, chains and layers against the targets |
| `make check-place` | unconstrained endpoints, unmatched constraints, macros, supplies |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make grt`, `make route`, `make final` | clock tree with own hooks, global and detailed routing, GDS |
| `make scan-sim`, `make xcheck`, `make cell-report`, `make clock-report` | own checks (CHECK_DESIGN or CLOCK_STAGE name the database) |
| `make signoff` | everything to GDS, then `signoff run` and the own checks |

Stages rerun when the content of their inputs changes. The build folder is
build/ and is not kept in the repository.

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
flow scripts with OpenROAD and Yosys, Verilator, KLayout's Python module for
the pictures, and Python 3 with pytest, which `.ci/run` installs.
