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
and the design is placed at the target clock. Clock tree, routing, GDS and the
whole sign-off run are the next stages. The RTL is not frozen yet.

## Targets and results

Figures come from commit 6c151b4 and the runs named. Placement figures are at
SS with ideal clocks, so they are estimates until the tree and routing exist.

| target | limit | measured | run |
|---|---|---|---|
| core_clk at SS | 1176 ps | WNS +38.4 ps, TNS 0 at placement | first-placement |
| fabric_clk | 2500 ps, asynchronous | met at placement (worst 92.6 ps, the reset crossing bound) | first-placement |
| scan shift | 10 ns | not timed yet (needs the tree) | none |
| setup / hold uncertainty | 35 / 8 ps | in the SDC | early sign-off |
| west input delay | 530 ps | worst input path +404.7 ps slack | first-placement |
| east output delay | 590 ps | worst output path +239.6 ps slack | first-placement |
| AHB delays | 1000 ps in and out | met at placement | first-placement |
| hold at FF | 8 ps uncertainty | not run (no tree yet) | none |
| no SLVT, RVT at least 30% | 30% | no SLVT; 39,461 RVT of 48,146 cells after synthesis (82%) | first-placement |
| outline | 1.6:1, 52% | core 166.698 x 104.220 um (1.60:1), 52.27% | first-placement |
| layers | signals M1 to M7 | set in the flow (M2 to M7); no routing yet | none |
| static IR drop | 3% per rail | not run | none |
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
  lock,design,bench,coverage,mutants` passes: 28 of 30 mutants and 19 of 20
  control mutants caught. The three survivors change logic whose effect never
  reaches the ports under legal inputs.
- Constraints for the func and shift modes (constraints/), and the flow
  through global placement (flow/) with its own floorplan, pin order, power
  grid and scan insertion. The early sign-off run passes on the placed
  database.

Open:
- Clock tree with the macros on an early branch, hold at FF, routing, GDS and
  the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC).
- `make signoff` and the whole sign-off run; static IR drop; DRC and LVS.
- The scan shift simulation, the four-state reset simulation, and the clock
  skew and slew script.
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

Stages rerun when the content of their inputs changes. The build folder is
build/ and is not kept in the repository.

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
flow scripts with OpenROAD and Yosys, Verilator, KLayout's Python module for
the pictures, and Python 3 with pytest, which `.ci/run` installs.
