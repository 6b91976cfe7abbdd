Base runs of release 1.2
========================

Runs base-1.2-850 and base-1.2-950 build both grades from synthesis to the
ECO's GDS with the spare field, the planned status row clocks, the presized
completion registers and the new hold and ECO margins, and run sign-off and
the own checks on them::

    make signoff FLOW_CORES=8              # base-1.2-850
    make signoff GRADE=950 FLOW_CORES=8    # base-1.2-950

Both ran side by side in a working build folder (build/ a link under
/var/cache), not from a clean checkout, on the flow of commit e0a6c20; the global-route stage of each is the one of
runs/base-1.2-trial.rst. Without ``--record``, runs/signoff.csv still holds
the released figures. Detailed routing took about 60 minutes each with the
two runs sharing the 15 cores.

Sign-off
--------

::

    SIGNOFF FAIL situla_rob (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
            fail cell_area_um2: 6859.3, recorded as 6661.8 (within 133)
    SIGNOFF FAIL situla_rob_950 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
            fail cell_area_um2: 6917, recorded as 6698.4 (within 134)

Every check of the design passed (among them slack, clocks, electrical,
drc, lvs, routing, ir, power, gatesim, equiv and rtl). ``record`` compares
the figures with runs/signoff.csv, whose rows are still those of releases
1.0 and 1.1, and the spare cells and the added hold buffers put the cell area
past its tolerance. The base runs of the release will write the rows with
``--record``.

Figures
-------

Sign-off's figures, against the released ones:

================================  ==================  ==================  ==================  ==================
figure                            1.0 (release)       base-1.2-850        1.1 (release-1.1)   base-1.2-950
================================  ==================  ==================  ==================  ==================
setup at SS                       +17.9 ps            +18.8 ps            +2.5 ps             +15.2 ps
setup at TT, FF                   +188.9, +277.0      +185.1, +262.5      +181.1, +262.9      +169.2, +251.8
hold at SS, TT                    +20.1, +13.4        +23.5, +17.8        +8.1, +11.6         +22.8, +20.7
hold at FF                        +7.5 ps             +12.2 ps            +6.6 ps             +13.5 ps
hold buffers                      5,058               6,349               4,974               6,519
placed cells                      53,507              55,615              53,836              56,200
LVT cells                         5,243               5,379               5,327               5,454
RVT share                         90.2%               90.3%               90.1%               90.3%
power at TT                       98.3 mW             98.6 mW             106.2 mW            106.6 mW
static drop                       2.43%               2.43%               2.61%               2.61%
clock latency                     365 ps              367 ps              366 ps              373 ps
clock skew, port skew             64, 36 ps           86, 45 ps           77, 39 ps           92, 48 ps
register clock slew at TT         39.3 ps             59.3 ps             41.8 ps             36.8 ps
macro lead at FF                  62.7 to 96.6 ps     65.7 to 98.3 ps     65.2 to 97.1 ps     66.0 to 100.0 ps
start utilization                 52.21%              52.21%, 52.73%      52.21%              52.21%, 52.73%
================================  ==================  ==================  ==================  ==================

Start utilization is the floorplan's, without spares, then with the spare
area of the placed database added. The LVT count includes the 100 LVT spare
gates.

Both reserves hold: setup at SS is +18.8 and +15.2 ps, and hold at FF +12.2
and +13.5 ps. The worst setup path at 850 MHz runs from core_rst_n to
``retire.retire_valid[4]``, and at 950 MHz it is the completion decode into a
row of thread 0 (``status.port_group[19]`` to
``status.g_thread[0].g_block[2].g_group[1].g_row.done[1]``), now 15.2 ps
inside the period where release 1.1 had 2.5. The worst hold paths are scan
data inputs.

Flow and ECO
------------

The flow's routed database (base variant, its own extraction, the
clock-gate margin on the gate pins) and the ECO sessions read:

================================  ================  ================
stage                             base-1.2-850      base-1.2-950
================================  ================  ================
status row clock buffers          75                88
completion registers x1/x2/x4     60 / 29 / 55      75 / 28 / 41
hold buffers at the tree stage    3,867             4,058
global route, flow's view         -5.5 / +7.3 ps    -17.7 / +15.6 ps
ECO input at SS (setup)           -7.6 ps           +8.0 ps
ECO input at FF (hold)            +3.1 ps           +8.4 ps
ECO cells changed                 10                10
ECO route                         one try           one try
================================  ================  ================

The flow's view at global route carries 20 ps more setup uncertainty on the
clock gates and every register behind them, so its worst paths (reset into
the clock-gate enables) read 20 ps worse than sign-off would; the class table
of runs/base-1.2-trial.rst gives them +2.3 ps without that margin at 950
MHz. The ECO at 850 MHz mended a status-gate enable at -7.6 ps with one
resize, one buffer and two VT swaps. At 950 MHz six endpoints read below the
13 ps margin, the worst a payload-to-retire path
(``retire.retire_new_tag[78]``, +8.0 ps) and the others the decode into the
rows, and the ECO swapped six cells to LVT. Each ECO
route found the seven nets with a cut end on one of their pins
(``eco: 7 nets with a cut end on one of their pins``), routed 481 and 676
nets, and ended with 0 markers in its first try, where release 1.1 took three
tries.

Own checks
----------

Every own check of ``make signoff`` passed in both runs: the four-state reset
on the RTL and on the final netlist with its bad case, the floorplan check
(52.21%, chains of 368 or 369 flops and one of 43), the cell report (no SLVT,
RVT 90.3%), scan shift (5,943 flops, 5,900 on core_clk and 43 on fabric_clk,
in 17 chains, 78 of them spares), the clock report in six sessions with its
bad cases, the mutant proofs, the views, views-check (every Liberty port
group within 5 ps of the block) and views-check-bad.

The spare check and the route probe joined ``make signoff`` after run
base-1.2-850 had started, so on that build they were run on their own
afterwards; run base-1.2-950 ran them inside ``make signoff``, with the
probe's earlier 5 um box, and the probe was then run again with the 10 um
box that reaches the spare sets beside the AHB block:

==================================  ===================  ===================
check                               base-1.2-850         base-1.2-950
==================================  ===================  ===================
check-spares, final database        PASS, 39 sets        PASS, 39 sets
check-spares-bad                    3 misses, rejected   3 misses, rejected
route probe, nets routed again      142 (8 of spares)    147 (11 of spares)
route probe, route time             190 s                203 s
route probe, errors and markers     0, 0                 0, 0
held wiring                         unchanged            unchanged
==================================  ===================  ===================

The probe routes, in a scratch session from the final DEF, every net whose
pins all lie within 10 um of the AHB register block's cells, with every other
net held as special wiring, and fails on any router error, marker or change
of the held wiring. Both bases routed in one try.

Leakage at TT (``make leakage-report``): 11.1 uW in the cells at 850 MHz
(5.9 RVT, 5.2 LVT) and 11.3 uW at 950 MHz (6.0 and 5.3), against 10.8 and
11.0 uW in releases 1.0 and 1.1; the macros' 1,546.8 uW is unchanged.

Pictures
--------

runs/base-1.2-850.png and runs/base-1.2-950.png (``make routed-picture``)
show the routed bases with the spare sets in magenta, macros dark blue, flops
red, logic and fill blue and buffers green. The spare maps are doc/spares.rst
and doc/spares_950.rst (``make spare-map``).

Not run
-------

- The clean-checkout base runs with ``--record`` and the ``--release`` runs
  (run since, as runs release-1.2-850 and release-1.2-950: runs/release-1.2.rst).
- A flat timing run of a top with the block.
- The cause of the 59.3 ps register clock slew at TT at 850 MHz (against
  sign-off's 60 ps): the leaf buffer ``clkbuf_4_0__f_g_payload[1].payload.write_clk``
  lies 39 um from its nine flops. (Found since: the leaf's wire runs 49 of
  its 69 um on M2 and M3, runs/clock-layers-trial.rst.)
