950 MHz grade, run grade-950
============================

Run grade-950 is the 950 MHz grade built and signed off in one command on a
clean checkout of commit 1491ada, with build/ a link to an empty folder under
/var/cache::

    make signoff GRADE=950 FLOW_CORES=8 SIGNOFF_RECORD=--record

It ran from 11:39 to 15:30 UTC and exited 1, on two own checks (below). Its RTL is release 1.0's (commit 2499d1a), and
its flow scripts are release 1.0's with the grade's constraints and the fixed
die (runs/grade-950-trial.rst). Up to global route it repeated the trial
exactly. Then, on the same build::

    signoff run signoff/situla_rob_950.toml --release

Sign-off
--------

::

    SIGNOFF PASS situla_rob_950: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS situla_rob_950: 30 passed; not applicable: frozen, antenna, levels, faults

The first line is the sign-off command of ``make signoff``, which added the
grade's rows to runs/signoff.csv. The second is the ``--release`` run on the
same build, with tb/pending empty. runs/grade-950.png is the routed layout.

.. image:: grade-950.png

Against release 1.0
-------------------

Sign-off's figures (OpenRCX parasitics, 5% derate on cells and nets, 10% on
the typical-only macro views, so paths through a macro and the power are
estimates). Every TNS is 0. Leakage is ``make leakage-report`` at TT on the
final database of each run.

==================================  =========================  =========================
figure                              release (1176 ps)          grade-950 (1052 ps)
==================================  =========================  =========================
setup WNS func, SS / TT / FF        +17.9 / +188.9 / +277.0    +2.5 / +181.1 / +262.9
setup WNS shift, SS                 +5,702                     +5,700
hold WNS, both modes, SS / TT / FF  +20.1 / +13.4 / +7.5       +8.1 / +11.6 / +6.6
worst setup path at SS              core_rst_n to              status.port_slot[14] to
                                    retire.retire_valid        a status row (C1)
flow database before the ECO, SS    -2.2 setup                 -17.7 setup, TNS -33.9
ECO changes                         2 hold buffers, 1 flop     1 hold buffer, 3 VT swaps,
                                    up, 1 VT swap, 1 slew      1 buffer on a long net
                                    buffer
ECO route                           1 try                      3 tries (DRT-1231 twice)
macro lead at FF, routed            62.7 to 96.6               65.2 to 97.1, no ECO repeater
clock latency / skew / port skew    365 / 64 / 36              366 / 77 / 39 (limit 52.6)
clock slew (TT, sign-off)           39.3                       41.8
hold buffers                        5,058                      4,974
logic cells (sign-off size check)   42,292                     42,292
cell area (sign-off)                6,662 um2                  6,698 um2
RVT / LVT cells                     48,264 / 5,243             48,509 / 5,327
leakage at TT, cells / macros       10.8 / 1,546.8 uW          11.0 / 1,546.8 uW
power (TT, workload)                98.3 mW                    106.2 mW
static IR drop, worst rail          2.43% (17.0 mV)            2.61% (18.3 mV)
die area                            18,267 um2                 18,267 um2, goal met
sign-off                            PASS, 29                   PASS, 29
==================================  =========================  =========================

Timing in ps. The flow's own routed database (the final report, one
extraction a corner) read -17.7 ps at SS on four completion-decode endpoints
(TNS -33.9 ps) and +3.8 ps of hold. The worst path starts at
``status.port_group[18]`` with its clock at 414.3 ps and ends on a status row
of thread 0, block 1, whose clock reaches it 104 ps earlier (309.9 ps, the
early arrival at SS), through 10 levels with 187.8 ps of slew at the
completion register's output. This is finding G3 on a few rows. The ECO's
SS session swapped three cells of those paths to LVT (``Resized 3
instances: ... 3 VT``, -17.7 to +5.1 ps on placement estimates), its FF
session added one hold buffer, and its repair of slew and capacitance one
buffer. The ECO route stopped twice on a pin without an access point
(``g_payload[0].payload.buffer[663]`` SI, then
``g_payload[2].payload.buffer[484]`` D), and the third try, which routes
every net over those two cells again, ended with 0 markers.

Classes after the ECO
---------------------

``scripts/endpoint_classes.tcl`` on the ECO's database with its SPEF at SS
(the grade's functional SDC, one session), against the trial at global route:

==========================  =============  ==========  ======
class                       global route   final       levels
==========================  =============  ==========  ======
core_rst_n to flops         +13.2          +10.6       8
core_rst_n to gate enables  -0.7 (margin)  +36.3       6
completion decode (C1)      +10.2          +2.5        10
clock-gate enables          +12.9          +6.5        8
retire split loop           +72.4          +63.7       16
configuration copy          +15.9          +92.5       17
dispatch status write       +11.3          +30.9       17
exception compare           +14.5          +25.9       18
east outputs                +28.1          +151.7      4
==========================  =============  ==========  ======

The worst 200 endpoints lie between +2.5 and +37.1 ps: 108 completion decode,
40 dispatch status write, 36 reset to flops, 7 gate enables, 5 payload to
retire, 3 exception compare and 1 reset to a gate enable. The global-route
column includes the flow's 20 ps margin on the gate enables. Clock arrivals
at SS (late): completion registers 418.1 ps on average, status rows 402.5 ps
(361.6 to 435.5), their gates 295.0 ps.

Runtime
-------

Wall-clock on 8 threads of the 15-core machine, from the flow logs and the
files' times. Class reports of the trial and a global-route stage in a
scratch folder shared the machine until 12:22, and the --release run, a class
report and the mutant proofs again from 14:58.

========================  ======================  ===========
stage                     time                    peak memory
========================  ======================  ===========
synthesis                 1 min 0 s               0.6 GB
floorplan                 1 min 6 s               0.8 GB
placement                 6 min 42 s              1.3 GB
clock tree                5 min 17 s              1.4 GB
global route              13 min 59 s             2.5 GB
detailed route            56 min 41 s             20.1 GB
final report and GDS      about 4 min             2.8 GB
ECO clock and timing      about 3 min
ECO route, three tries    96 min (31, 30, 35)
ECO report and GDS        about 4 min             2.8 GB
sign-off command          10 min 34 s
own checks                32 min
total                     3 h 51 min
========================  ======================  ===========

Own checks
----------

``make signoff`` ran every own check after the sign-off command. Two failed,
on the grade's own plumbing, so the target exited 1:

=======================  ======================================================
check                    run grade-950
=======================  ======================================================
four-state reset, RTL    0 unknown output bits in and after reset, unknown and
                         random inputs (1,471 samples each)
floorplan                starting utilization 52.21% (8,921 of 17,087 um2) on
                         the fixed core, chains of 363 or 364 flops and one of
                         43
cell report              no SLVT instance, RVT 90.1% of 53,836 cells, 5,327
                         LVT
scan shift               5,865 flops in 17 chains shifted in 5,929 cycles
clock report             PASS in all six sessions (func and shift at SS, TT,
                         FF); 5,822 core_clk and 43 fabric_clk registers, each
                         with an arrival; macros 65.2 to 97.1 ps ahead at FF
clock report bad cases   the slew limit, the late macro and the two shift-mode
                         cases all rejected
four-state reset,        0 unknown bits on the final netlist with the kit's
netlist                  cell models (1,391 samples each)
netlist bad case         **failed**: ``netlist_cut_reset: no reset input
                         within 4 levels of retire_split.flush_pending[0]``
mutant proofs            **failed**: 8 of 10 as recorded; the two of
                         status_idle_done found no mutant copy
                         (``build/formal/mutant/rtl/rob_status.sv``)
views                    written at SS, TT and FF, one session a corner
views-check              every check passes; Liberty within 4.2 ps on every
                         port (tolerance 5 ps); every self-contained SDC file
                         equal to the committed one on 782 rows, to 0.000 ps
views-check-bad          every view check rejects its bad case (the fast
                         SDC without propagated clocks: design hold -7.858
                         against +6.441 ps)
=======================  ======================================================

Both failures are in the grade's test plumbing, not in the design:

- In the 850 MHz netlist the reset reaches ``retire_split.flush_pending[0]``
  within four levels, and the bad case cuts it there. In the grade's netlist
  the repairs buffered and restructured that cone, and the reset enters at
  level six (``_75778_``, an AND2x4, pin A). The generator now takes every
  reset input within four levels as before and, where there is none, goes on
  to the first level that has one, up to eight. On this build the check then
  rejects the bad netlist (``flush_valid has 1 unknown bits at 22344 ps,
  after release``), and on release 1.0's netlist the generator writes the same
  file as before.
- The grade's target wrote the mutant copy of rob_status to build/formal_950,
  but ``tests/formal/status_idle_done.sby`` reads it from build/formal. The
  copy is the same for both grades, so the folder is shared again. Run again on
  the same RTL, all ten proofs and covers pass as recorded (status_idle_done
  prove in 437 s, cover in 79 s).

The Liberty residual is 4.2 ps on one flush port at FF, against 3.0 ps in
release 1.0. Run release-1.1 (runs/release-1.1.rst) is the clean
``make signoff GRADE=950`` with both changes, at commit b1e147f: every own
check passed, and it repeated this run's figures.
