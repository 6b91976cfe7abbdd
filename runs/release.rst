Release run
===========

Run release is the design of record and release 1.0. It is one command on a
clean checkout of commit 663561a, with build/ a link to an empty folder under
/var/cache, as the README says::

    make signoff FLOW_CORES=8 SIGNOFF_RECORD=--record

It ran without a stop from synthesis to the last own check, from 02:50 to
05:40 UTC, and then, on the same build::

    signoff run signoff/situla_rob.toml --release

The RTL is that of commit 2499d1a. Commit 663561a differs from the commit of
run rebuild-2 (dbe8ff3) in the records, the view scripts and the cell report
only, so the flow and the ECO are the same, and the run repeated rebuild-1
and rebuild-2 as far as they were compared: the same slack in the final report
and in each ECO session, the same five ECO cells, the same marker counts in
every iteration of the ECO route, the same Liberty comparison, and sign-off
figures equal to rebuild-2's in every digit of runs/signoff.csv.

Sign-off
--------

::

    SIGNOFF PASS situla_rob: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS situla_rob: 30 passed; not applicable: frozen, antenna, levels, faults

The first line is the sign-off command of ``make signoff``, which wrote
runs/signoff.csv (``--record``; the file came out equal to rebuild-2's). The
second is the ``--release`` run on the same build, 564 s on 8 threads, with
the release bars and the record check comparing the figures with that file
(20 of 20 items). signoff/pending is empty. runs/release.png is the routed
layout (``make routed-picture``).

.. image:: release.png

Against eco-2
-------------

Timing in ps, sign-off's figures (OpenRCX parasitics, 5% derate on cells and
nets, 10% on the typical-only macro views, so paths through a macro are
estimates). The worst slack of every mode and corner is positive, so every
TNS is 0.

==================================  =========================  =========================
figure                              eco-2                      release
==================================  =========================  =========================
setup WNS func, SS / TT / FF        +4.9 / +178.1 / +268.2     +17.9 / +188.9 / +277.0
setup WNS shift, SS / TT / FF       +5,677 / +5,779 / +5,839   +5,691 / +5,788 / +5,840
hold WNS, both modes, SS / TT / FF  +8.7 / +11.7 / +5.4        +20.1 / +13.4 / +7.5
TNS, setup and hold, both modes     0                          0
flow database before the ECO, SS    -3.8 setup, -1.4 hold      -2.2 setup, -2.4 hold
                                                               (-0.9 hold at FF)
ECO changes                         4 repeaters, 1 hold        2 hold buffers, 1 flop
                                    buffer, 1 VT swap          up, 1 VT swap, 1 slew
                                                               buffer
macro lead at FF, routed            67.9 to 80.5 (after ECO    62.7 to 96.6, no ECO
                                    repeaters)                 repeater
clock slew (TT, sign-off)           42.2                       39.3
clock skew / port skew / latency    61 / 37 / 360              64 / 36 / 365
hold buffers                        4,013                      5,058 (5,056 in the flow)
placed cells / cell area            52,453 / 6,584 um2         53,507 / 6,662 um2
static IR drop, worst rail          2.43% (17.0 mV)            2.43% (17.0 mV)
power (TT, workload)                98.2 mW                    98.3 mW
die area                            18,267 um2                 18,267 um2, goal met
sign-off                            PASS, 29                   PASS, 29
==================================  =========================  =========================

The flow's own routed database (the final report, ``flow/final_timing.tcl``,
one extraction a corner) read -2.2 ps setup at SS and -2.4 ps hold at SS and
-0.9 ps at FF with 0 router markers. The ECO's timing sessions changed five
cells: two hold buffers at FF, one completion-port flop sized up to SDFHx2 and
one VT swap at SS for setup, and one buffer on the NAND2x1 net whose slew
read 349 ps in run rebuild-1. The ECO route took 316 nets and ended with 0
markers after five iterations (1,500, 416, 387, 4, 0).

Runtime
-------

Wall-clock times on 8 threads of the 15-core machine, from the flow logs'
``Elapsed time`` lines and the files' times. Beside the run, CI ran from 02:59
to 03:14, a view check on rebuild-2's database until 03:03 and a sign-off
trial on rebuild-2's build from 03:15 to 03:29, so placement, the tree and
global route shared the machine.

========================  ================  ===========
stage                     time              peak memory
========================  ================  ===========
synthesis                 1 min 16 s        0.6 GB
floorplan                 1 min 8 s         0.8 GB
placement                 6 min 0 s         1.3 GB
clock tree                4 min 7 s         1.3 GB
global route              10 min 21 s       2.4 GB
detailed route            59 min 47 s       20.8 GB
final report and GDS      5 min 0 s         2.8 GB
ECO clock stage           35 s
ECO timing, 3 sessions    2 min 48 s
ECO route                 33 min 43 s
ECO report and GDS        4 min 22 s        2.8 GB
sign-off command          9 min 46 s
own checks                31 min 21 s
total                     2 h 50 min 13 s
========================  ================  ===========

Own checks
----------

``make signoff`` ran every own check after the sign-off command, and all of
them passed (the target exits with the status of the worst one; it exited 0):

=======================  ======================================================
check                    run release
=======================  ======================================================
four-state reset, RTL    0 unknown output bits in and after reset, unknown and
                         random inputs (1,471 samples each)
floorplan                starting utilization 52.21% against 52%, chains of
                         363 or 364 flops and one of 43
cell report              no SLVT instance, RVT 90.2% of 53,507 cells
                         (runs/cell-report.rst)
scan shift               5,865 flops in 17 chains shifted in 5,929 cycles
clock report             PASS in all six sessions (func and shift at SS, TT,
                         FF); every one of 5,822 core_clk and 43 fabric_clk
                         registers with an arrival; macros 62.7 to 96.6 ps
                         ahead at FF
clock report bad cases   the slew limit, the late macro and the shift-mode
                         cases all rejected
four-state reset,        0 unknown bits on the final netlist with the kit's
netlist                  cell models (1,391 samples each); the bad netlist with
                         one reset cut shows 11,595
mutant proofs            10 of 10 proofs and covers as recorded (M1 to M3)
views                    written at SS, TT and FF, one session a corner
views-check              every check passes; Liberty within 3.0 ps on every
                         port (runs/views-check.rst)
views-check-bad          every view check rejects its bad case
=======================  ======================================================

Views
-----

``make views`` wrote the views from the ECO's database, and ``make
views-check`` read each of them where the top will (runs/views-check.rst). The
Liberty comparison at the budgets, view minus block, worst of each group and
in brackets the largest difference on one port:

=======  ========  =====  ==========  ==============  ===============
corner   ports     check  block (ps)  view - block    one port
=======  ========  =====  ==========  ==============  ===============
slow     dispatch  setup  304.2       +1.2            +1.4
slow     dispatch  hold   37.6        +0.3            -1.0
slow     complete  setup  314.4       +1.4            +1.4
slow     complete  hold   63.0        -0.6            +1.0
slow     retire    setup  294.4       -1.3            -1.3
slow     retire    hold   119.7       +1.4            +1.5
slow     free      setup  310.5       -1.3            -1.3
slow     free      hold   115.8       +1.4            +1.4
slow     flush     setup  196.0       -1.0            +1.8
slow     flush     hold   117.4       +1.4            +1.4
slow     AHB       setup  979.4       +0.1            +0.3
slow     AHB       hold   36.1        +1.5            +2.6
slow     reset     setup  17.9        +1.4            +1.4
slow     reset     hold   28.9        +2.0            +2.4
slow     scan      setup  276.8       +0.9            +2.0
slow     scan      hold   21.7        -0.8            -1.7
typ      dispatch  setup  412.3       +1.4            +1.6
typ      dispatch  hold   18.3        +0.1            -1.1
typ      complete  setup  416.3       +1.5            +1.6
typ      complete  hold   32.5        -1.1            -1.1
typ      retire    setup  384.3       -1.4            -1.5
typ      retire    hold   78.6        +1.5            +1.6
typ      free      setup  394.8       -1.4            -1.4
typ      free      hold   76.4        +1.5            +1.6
typ      flush     setup  318.3       -1.2            +1.9
typ      flush     hold   77.5        +1.5            +1.5
typ      AHB       setup  1138.3      +0.2            +0.3
typ      AHB       hold   19.1        +0.7            +3.0
typ      reset     setup  188.9       +0.9            +0.9
typ      reset     hold   19.5        +1.5            +1.5
typ      scan      setup  373.9       +0.4            +2.3
typ      scan      hold   13.4        -1.1            -1.9
fast     dispatch  setup  471.8       +1.4            +1.6
fast     dispatch  hold   10.0        +0.3            -1.3
fast     complete  setup  472.2       +1.6            +1.6
fast     complete  hold   18.7        -1.2            -1.2
fast     retire    setup  432.8       -1.5            -1.5
fast     retire    hold   53.6        +1.5            +1.6
fast     free      setup  440.4       -1.4            -1.5
fast     free      hold   52.2        +1.5            +1.6
fast     flush     setup  383.4       -1.2            +2.3
fast     flush     hold   53.1        +1.5            -2.0
fast     AHB       setup  1224.0      +0.2            +0.2
fast     AHB       hold   12.4        +0.4            +1.3
fast     reset     setup  277.0       +1.2            -2.0
fast     reset     hold   13.3        +0.5            +0.5
fast     scan      setup  425.4       -0.9            +2.4
fast     scan      hold   9.2         -0.5            -2.0
=======  ========  =====  ==========  ==============  ===============

The two reset bounds that a Liberty check cannot carry are left out of the
comparison by name and reported apart; the block meets them with 475.3 ps
(core_rst_n to fabric_clk) and 886.0 ps (fabric_rst_n to core_clk) at SS.
