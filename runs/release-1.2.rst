Release 1.2 runs
================

Runs release-1.2-850 and release-1.2-950 are the design of record of release
1.2, the base of both grades with the spare field and the timing reserve.
Each is one command on its own clean checkout of commit 0334485, with build/
a link to an empty folder under /var/cache, as the README says::

    make signoff FLOW_CORES=8 SIGNOFF_RECORD=--record              # release-1.2-850
    make signoff GRADE=950 FLOW_CORES=8 SIGNOFF_RECORD=--record    # release-1.2-950

The two ran side by side on the 15-core machine, from 01:42 UTC, without a
stop from synthesis to the last own check, and each exited 0
(at 04:40 and 04:46 UTC). Then, on each build, with tb/pending empty::

    signoff run signoff/situla_rob.toml --release
    signoff run signoff/situla_rob_950.toml --release

Commit 0334485 has the flow of commit e0a6c20, on which runs base-1.2-850 and
base-1.2-950 ran in a working build folder (runs/base-1.2.rst); it adds only
records. The runs repeated them as far as they were compared:

- the same stage figures: 3,867 and 4,058 hold buffers at the tree stage,
  2,476 and 2,457 at global route, -5.5 / +7.3 ps and -17.7 / +15.6 ps in
  the flow's view at global route, and 623,560 and 627,038 vias after
  detailed routing;
- the same ECO: 10 cells changed in each grade, the seven nets with a cut
  end on one of their pins, 481 and 676 nets routed again in one try with 0
  markers;
- sign-off figures equal to the base runs' in every digit that
  runs/base-1.2.rst gives; of the 103 figures of sign-off's report, only
  the RTL simulation's run time differs.

Sign-off
--------

::

    SIGNOFF PASS situla_rob: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS situla_rob_950: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS situla_rob: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS situla_rob_950: 30 passed; not applicable: frozen, antenna, levels, faults

The first two lines are the sign-off commands of the two ``make signoff``
runs, which wrote runs/signoff.csv with ``--record``. The others are the
``--release`` runs on the same builds, 13 min 20 s and 13 min 27 s on 8
threads each, partly side by side, with the release bars and the record
check comparing the figures with the new rows (20 of 20 items each)::

    figures: ... cell_area_um2=6859.3 wire_length_um=4.2083e+05 power_mw=98.644
    period_ns=1.176 setup_slack_ns=0.018816 hold_slack_ns=0.012178 timed_endpoints=26122 ...
    figures: ... cell_area_um2=6917 wire_length_um=4.2318e+05 power_mw=106.59
    period_ns=1.052 setup_slack_ns=0.015182 hold_slack_ns=0.013538 timed_endpoints=26122 ...

Figures
-------

Sign-off's figures, against releases 1.0 and 1.1:

================================  ==================  ==================  ==================  ==================
figure                            1.0 (release)       release-1.2-850     1.1 (release-1.1)   release-1.2-950
================================  ==================  ==================  ==================  ==================
setup at SS                       +17.9 ps            +18.8 ps            +2.5 ps             +15.2 ps
setup at TT, FF                   +188.9, +277.0      +185.1, +262.5      +181.1, +262.9      +169.2, +251.8
hold at SS, TT                    +20.1, +13.4        +23.5, +17.8        +8.1, +11.6         +22.8, +20.7
hold at FF                        +7.5 ps             +12.2 ps            +6.6 ps             +13.5 ps
shift setup at SS                 +5,702 ps           +5,698 ps           +5,700 ps           +5,703 ps
hold buffers                      5,058               6,349               4,974               6,519
placed cells                      53,507              55,615              53,836              56,200
LVT cells                         5,243               5,379               5,327               5,454
RVT share                         90.2%               90.3%               90.1%               90.3%
cell area                         6,661.8 um2         6,859.3 um2         6,698.4 um2         6,917.0 um2
power at TT                       98.3 mW             98.6 mW             106.2 mW            106.6 mW
static drop                       2.43%               2.43%               2.61%               2.61%
clock latency                     365 ps              367 ps              366 ps              373 ps
clock skew, port skew             64, 36 ps           86, 45 ps           77, 39 ps           92, 48 ps
register clock slew at TT         39.3 ps             59.3 ps             41.8 ps             36.8 ps
macro lead at FF                  62.7 to 96.6 ps     65.7 to 98.3 ps     65.2 to 97.1 ps     66.0 to 100.0 ps
leakage at TT, cells              10.8 uW             11.1 uW             11.0 uW             11.3 uW
start utilization                 52.21%              52.21%, 52.73%      52.21%              52.21%, 52.73%
================================  ==================  ==================  ==================  ==================

Start utilization is the floorplan's, without spares, then with the spare
area of the placed database added. The LVT count includes the 100 LVT spare
gates. Hold buffers are the cells named ``hold*`` in the final database.

Both reserves hold: setup at SS is +18.8 and +15.2 ps, and hold at FF +12.2
and +13.5 ps. The worst setup path at 850 MHz runs from core_rst_n to
``retire.retire_valid[4]``, and at 950 MHz it is the completion decode into a
row of thread 0 (``status.port_group[19]`` to
``status.g_thread[0].g_block[2].g_group[1].g_row.done[1]``). The worst hold
paths at FF end on scan data inputs. The 850 MHz register clock slew
(59.3 ps at TT, sign-off's limit 60 ps) comes from clock wire on M2 and M3
(runs/clock-layers-trial.rst).

Own checks
----------

Every own check of ``make signoff`` passed in both runs:

=======================  ==============================  ==============================
check                    release-1.2-850                 release-1.2-950
=======================  ==============================  ==============================
four-state reset, RTL    0 unknown output bits in and    the same
                         after reset, unknown and
                         random inputs (1,471 samples)
floorplan                52.21% (8,921 of 17,087 um2)    the same
                         on the fixed core, chains of
                         368 or 369 flops and one of 43
check-spares, final      PASS: 39 sets, 578 gates, 78    PASS: the same, sets x1y4
database                 flops, 61 ties; sets x1y4       (13.6 um) and x0y4 (29.8 um)
                         (13.3 um) and x0y4 (29.6 um)
                         nearest the AHB block
check-spares-bad         rejected, 3 misses              rejected, 3 misses
route probe              PASS: 142 nets (8 of spare      PASS: 147 nets routed again
                         cells) routed again in 177.9    in 194.7 s, 0 markers, held
                         s, 0 errors, 0 markers, held    wiring unchanged
                         wiring unchanged
cell report              no SLVT, RVT 90.3% of 55,615    no SLVT, RVT 90.3% of 56,200
                         cells                           cells
scan shift               5,943 flops (5,900 core_clk,    the same
                         43 fabric_clk) in 17 chains
                         shifted in 6,007 cycles
clock report             PASS in all six sessions;       PASS in all six sessions;
                         macros 65.7 to 98.3 ps ahead    macros 66.0 to 100.0 ps
                         at FF                           ahead at FF
clock report bad cases   all rejected                    all rejected
four-state reset,        0 unknown bits (1,391 samples,  the same
netlist                  unknown and random inputs)
netlist bad case         rejected: ``_75778_/B`` tied    rejected: ``_75778_/A`` tied
                         to 1, ``flush_valid`` and 13    to 1, ``flush_valid`` and
                         other outputs unknown after     other outputs unknown after
                         release                         release
mutant proofs            all ten proofs and covers       all ten (status_idle_done
                         (status_idle_done prove 406 s)  prove 377 s)
views                    written at SS, TT and FF, one   the same, in build/views_950
                         session a corner, with the
                         spare map
views-check              every port group within 5 ps    every port group within 5 ps
                         (largest on one port +3.0 ps,   (largest on one port +3.4 ps);
                         AHB hold at TT); every          every self-contained SDC
                         self-contained SDC equal to     equal on 782 rows, 0.000 ps
                         the committed one on 782 rows,
                         0.000 ps
views-check-bad          every view check rejects its    the same
                         bad case
leakage at TT            11.1 uW in the cells (5.9 RVT,  11.3 uW (6.0 RVT, 5.3 LVT),
                         5.2 LVT), macros 1,546.8 uW     macros 1,546.8 uW
=======================  ==============================  ==============================

The leakage row is ``make leakage-report`` and ``make leakage-report
GRADE=950`` on each build after its run.

Pictures and maps
-----------------

runs/base-1.2-850.png and runs/base-1.2-950.png are the pictures of these
runs as well: ``make routed-picture`` and ``make routed-picture GRADE=950`` on
the two builds wrote files byte for byte equal to them. They show the spare
sets in magenta, macros dark blue, flops red, logic and fill blue and buffers
green. ``make spare-map`` on each build left doc/spares.rst and
doc/spares_950.rst unchanged, and the views' situla_rob_spares.rst equals
them.

Runtime
-------

Wall-clock on 8 threads each, the two runs side by side on the 15 cores:

=========================  ==================  ==================  ===========
stage                      release-1.2-850     release-1.2-950     peak memory
=========================  ==================  ==================  ===========
synthesis to global route  24 min              25 min
detailed route             61 min              62 min              20.4 GB
final report and GDS       about 5 min         about 5 min
ECO clock and timing       about 3 min         about 3 min
ECO route, one try         32 min              34 min              20.9 GB
ECO report and GDS         about 4 min         about 4 min
sign-off command           about 10 min        about 11 min
own checks                 40 min              40 min
total                      2 h 58 min          3 h 04 min
=========================  ==================  ==================  ===========

Not run
-------

- A flat timing run of a top with the block.
- Pattern generation on the chains with the spare flops.
- The change of release 1.3 itself (L1), for which the spare sets and the
  reserve are kept.
