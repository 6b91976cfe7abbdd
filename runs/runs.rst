Runs
====

Each row is a run that decided something. The place-64 and trial rows ran
at other group counts or on scratch copies with stock settings. The other rows
are the current RTL and flow at NUM_CORES=8. Setup is at SS (0.63 V, 100 C) and hold at the corner that reads worst, both with 5% derate on
cells and nets and 10% on the macros. Figures before detailed routing rest on the
flow's parasitic estimates. The macro has only a typical view, so every figure
that passes through a macro is an estimate.

==================  =============  ===========  =========  ================  ==========================  ===============  =================
run                 stage          setup WNS    setup TNS  hold WNS          overflow                    DRC              cell area (total)
==================  =============  ===========  =========  ================  ==========================  ===============  =================
place-64            place          +61.2        0          (ideal clocks)    n/a                         n/a              18,778 um2 die
trial-60            place          +75.1        0          (ideal clocks)    n/a                         n/a              18,586 um2 die
trial-61            place          +92.9        0          (ideal clocks)    n/a                         n/a              18,562 um2 die
first-placement     place          +38.4        0          (ideal clocks)    n/a                         n/a              9,081 um2
trial-stock-cts     cts            failed       n/a        -554 (RSZ-0060)   n/a                         n/a              n/a
clock-tree          cts            -48.1        -48.1      +9.2 SS, +9.9 FF  n/a                         n/a              9,592 um2
global-route        grt            -54.6        -1,821.7   -61.1 FF          0                           n/a              9,665 um2
routed              route          not reached  n/a        n/a               n/a                         6,329 (i2) n/a
clock-tree-2        cts            +2.9         0          +9.8 (flow)       n/a                         n/a              9,190 um2
global-route-2      grt            -31.6        -394.7     -3.5              0                           n/a              9,464 um2
routed-2            final          -32.3        -524.4     -0.7              0                           0 router         9,464 um2
first-routed        signoff -30.7  -511.7       -0.04 FF   0                 135 M6.W.2 6,558 um2 cells
final               signoff -3.8   -3.8         +0.3 FF    0                 0, drc ok                   6,583 um2 cells
eco                 signoff +6.8   0            -1.0 TT    0                 0, drc ok                   6,583 um2 cells
eco-2-try1          eco            +5.4 (flow)  0          +10.0 (flow)      n/a                         1.4M (i0)        n/a
eco-2-try2          eco            +5.4 (flow)  0          +5.6 (flow)       n/a                         2.0M (i0)        n/a
eco-2               signoff +4.9   0            +5.4 FF    0                 0, drc ok                   6,584 um2 cells
closure-trial       route          +9.8 (flow)  0          -4.9 SS (flow)    0                           0 router         9,396 um2
rebuild-1           signoff +18.0  0            +7.4 FF    0                 0, drc ok                   6,662 um2 cells
rebuild-2           signoff +17.9  0            +7.5 FF    0                 0, drc ok                   6,662 um2 cells
release             signoff +17.9  0            +7.5 FF    0                 0, drc ok                   6,662 um2 cells
950-trial           place          -1.3         n/a        (ideal clocks)    n/a                         n/a              n/a
950-trial           cts            +3.8         0          (placement est.)  n/a                         n/a              n/a
950-trial           grt            -0.7 (flow)  -1.0       +19.2 (flow)      0                           n/a              9,438 um2
grade-950           final          -17.7        -33.9      +3.8 (flow)       0                           0 router         n/a
grade-950           signoff +2.5   0            +6.6 FF    0                 0, drc ok                   6,698 um2 cells
release-1.1         signoff +2.5   0            +6.6 FF    0                 0, drc ok                   6,698 um2 cells
1.2-trial-850       grt            -5.5 (flow)  -6.6       +7.3 (flow)       0                           n/a              n/a
1.2-trial-950       grt            -17.7 flow   -81.0      +15.6 (flow)      0                           n/a              n/a
base-1.2-850        signoff +18.8  0            +12.2 FF   0                 0, drc ok                   6,859 um2 cells
base-1.2-950        signoff +15.2  0            +13.5 FF   0                 0, drc ok                   6,917 um2 cells
release-1.2-850     signoff +18.8  0            +12.2 FF   0                 0, drc ok                   6,859 um2 cells
release-1.2-950     signoff +15.2  0            +13.5 FF   0                 0, drc ok                   6,917 um2 cells
clock-layers-trial  grt            -23.2 flow   -63.9      +8.1 (flow)       0                           n/a              n/a
clock-layers-trial  final          -20.2 flow   -37.7      +0.8 (flow)       0                           1 router         n/a
==================  =============  ===========  =========  ================  ==========================  ===============  =================

Records: group-count.rst (place-64, trial-60, trial-61), first-placement.rst,
trial-stock-cts.rst, clock-tree.rst, global-route.rst, routed.rst,
clock-tree-2.rst, global-route-2.rst, routed-2.rst, signoff-first-routed.rst
(first-routed), power-grid.rst, signoff.rst (final, eco) and eco-2.rst
(eco-2 and its two stopped tries, eco-2 the design of record until run
release). The eco-2-try
rows give the ECO session's own figures after repair; both detailed routes
stopped on broken nets after their first iteration, with 1,445,836 and
1,980,144 markers. The routed row gives
the router's violation count after its second iteration, when the run was
stopped. The signoff rows are sign-off's own figures with OpenRCX parasitics,
and their cell area is sign-off's, which leaves out taps and fill. The
first-routed and final rows are the runs of commits ac951c9 and 0790d0d, the
eco row that of commit 394421f, and the eco-2 row that of the commit that
records it (the ECO of run final in two stages).

closure.rst records closure-trial and the four classes of violation that the
flow now closes where they arise. closure-trial is the tree and global-route
stages of commit 869c30c on run final's placement, with repeaters every 80 um
and a 10 ps hold margin at global route, routed and given to the new ECO,
whose 97 hold buffers did not route (DRT-1231 on three pins in turn).
rebuild.rst records rebuild-1, ``make signoff`` from a clean checkout of
commit 869c30c (its ECO recipe mended and resumed at 9a965a8), which failed
only the slew check, and rebuild-2, the ECO of commit dbe8ff3 and sign-off on
rebuild-1's routed database.

release.rst records run release, the design of record and release 1.0:
``make signoff`` from a clean checkout of commit 663561a with an empty build
folder, in one run, and ``signoff run --release`` on its build. Its flow and
ECO are those of rebuild-2, and its figures equal rebuild-2's.
cell-report.rst is the cell report of its final database, and views-check.rst
the view checks of its views.
views-sdc (runs/views-check.rst, section *Self-contained SDC*) is ``make
views``, ``make views-check`` and ``make views-check-bad`` at commit a905a23
on run release's build, which adds the self-contained SDC views; the design
is run release's.

grade-950-trial.rst records 950-trial, the 950 MHz grade's trial at commit
1491ada (release 1.0's RTL and flow with core_clk at 1052 ps) at placement,
the tree stage and global route, with its path classes. grade-950.rst records
run grade-950, ``make signoff GRADE=950`` from a clean checkout of the same
commit, whose stages up to global route repeated the trial. release-1.1.rst
records run release-1.1, the same command from a clean checkout of commit
b1e147f and ``signoff run --release`` on its build: release 1.1, which
repeated run grade-950 in every compared figure. The 950 rows give
setup at 1052 ps, the others at 1176 ps.

base-1.2-trial.rst records the trial of the 1.2 base (spare field, planned
status row clocks, presized completion registers, the hold margin from the
routed correlation) to global route in both grades; its flow rows carry the
clock-gate margin of 20 ps on the gates and every register behind them.
base-1.2.rst records runs base-1.2-850 and base-1.2-950, ``make signoff`` of
both grades on that flow in a working build folder, whose sign-off failed
only ``record`` against the released rows of runs/signoff.csv.
release-1.2.rst records runs release-1.2-850 and release-1.2-950, the same
commands from clean checkouts of commit 0334485 with ``--record``, and the
``--release`` runs on their builds: release 1.2, which repeated the base runs
in every compared figure. clock-layers-trial.rst records the clock wire by
layer in runs release and base-1.2-850, and a scratch global route of the
850 MHz tree database with the clock nets held to M5 to M7, routed.
