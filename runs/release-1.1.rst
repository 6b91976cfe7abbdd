Release 1.1 run
===============

Run release-1.1 is the design of record of the 950 MHz grade and release
1.1. It is one command on a clean checkout of commit b1e147f, with build/ a
link to an empty folder under /var/cache, as the README says::

    make signoff GRADE=950 FLOW_CORES=8 SIGNOFF_RECORD=--record

It ran without a stop from synthesis to the last own check, from 16:02 to
19:36 UTC (3 h 34 min), and exited 0. Then, on the same build, with
tb/pending empty::

    signoff run signoff/situla_rob_950.toml --release

Commit b1e147f differs from the commit of run grade-950 (1491ada) in the
class, leakage and global-route report scripts, the generator of the netlist
reset check's bad case, the folder of the mutant copy, and the records. The
RTL (commit 2499d1a), the constraints and the flow are the same, so the run
repeated run grade-950 as far as it was compared:

- the same final report of the flow's routed database (-17.7 ps at SS), line
  for line apart from run times;
- the same ECO sessions at SS, TT and FF, line for line: the same five cells;
- the same ECO route: DRT-1231 on ``g_payload[0].payload.buffer[663]`` SI in
  the first try and on ``g_payload[2].payload.buffer[484]`` D in the second,
  and the third try with the same marker counts in every iteration (3,957,
  561, 483, 10, 0);
- the same final netlist view (byte for byte), the same Liberty comparison
  tables, and the same routed picture (``make routed-picture GRADE=950``,
  byte for byte equal to grade-950.png);
- sign-off figures equal to run grade-950's in every digit: ``--record``
  wrote runs/signoff.csv, and the file came out unchanged.

The figures, tables and picture of runs/grade-950.rst are therefore those of
this run as well.

Sign-off
--------

::

    SIGNOFF PASS situla_rob_950: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS situla_rob_950: 30 passed; not applicable: frozen, antenna, levels, faults

The first line is the sign-off command of ``make signoff``. The second is the
``--release`` run on the same build, 370 s on 8 threads, with the release
bars and the record check comparing the figures with runs/signoff.csv (20 of
20 items)::

    figures: ... cell_area_um2=6698.4 wire_length_um=4.2044e+05 power_mw=106.23
    period_ns=1.052 setup_slack_ns=0.002547 hold_slack_ns=0.006629
    timed_endpoints=25966 exceptions=14 excepted_endpoints=100 ...

Own checks
----------

Every own check of ``make signoff`` passed:

=======================  ======================================================
check                    run release-1.1
=======================  ======================================================
four-state reset, RTL    0 unknown output bits in and after reset, unknown and
                         random inputs
floorplan                starting utilization 52.21% (8,921 of 17,087 um2) on
                         the fixed core, chains of 363 or 364 flops and one of
                         43
cell report              no SLVT instance, RVT 90.1% of 53,836 cells
scan shift               5,865 flops (5,822 core_clk, 43 fabric_clk) in 17
                         chains shifted in 5,929 cycles
clock report             PASS in all six sessions (func and shift at SS, TT,
                         FF); macros 65.2 to 97.1 ps ahead at FF
clock report bad cases   the slew limit, the late macro and the two shift-mode
                         cases all rejected
four-state reset,        0 unknown bits on the final netlist with the kit's
netlist                  cell models (1,391 samples each, unknown and random
                         inputs)
netlist bad case         rejected: the generator tied ``_75778_/A`` (level
                         six) to 1, and the check failed on 14 outputs, among
                         them ``flush_valid has 1 unknown bits at 22344 ps,
                         after release``
mutant proofs            all ten proofs and covers as recorded
                         (status_idle_done prove 408 s, cover 61 s)
views                    written at SS, TT and FF, one session a corner
views-check              every check passes; every Liberty port group within
                         5 ps of the block (largest on one port 4.2 ps, at
                         FF); every self-contained SDC file equal to the
                         committed one on 782 rows, to 0.000 ps
views-check-bad          every view check rejects its bad case (the fast SDC
                         without propagated clocks: design hold -7.858 against
                         +6.441 ps)
=======================  ======================================================

Runtime
-------

Wall-clock on 8 threads of the 15-core machine, with nothing else running
but short reads of the logs:

=========================  ======================  ===========
stage                      time                    peak memory
=========================  ======================  ===========
synthesis to global route  24 min
detailed route             53 min 43 s             20.6 GB
final report and GDS       about 5 min
ECO clock and timing       about 3 min
ECO route, three tries     81 min (25, 26, 30)
ECO report and GDS         about 4 min
sign-off command           about 9 min
own checks                 33 min
total                      3 h 34 min
=========================  ======================  ===========
