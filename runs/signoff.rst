Sign-off
========

Run final is the flow of commit 0790d0d (RTL of commit 2499d1a) from synthesis
to GDS, with the grid of *Power grid*, timing repair on global routes and the
scan-port buffers, followed by ``signoff run`` and every own check. Run eco is
the first scripted ECO on that routed database. Both are kept here as they
ran. Run eco-2, the ECO of run final in two stages, passed sign-off and was
the design of record (*ECO, second round*, runs/eco-2.rst) until run release
(runs/release.rst).

.. image:: final.png

What ran
--------

::

    make final FLOW_CORES=8                             # floorplan to GDS, 78 min
    make signoff FLOW_CORES=8 SIGNOFF_RECORD=--record   # 18 min

================  ===========  ============================================
stage             minutes      result
================  ===========  ============================================
floorplan, place  13           52.21% at the start, setup met (ideal clocks)
clock tree        6            all 12 macros 60 to 79 ps ahead at FF, 3,689 hold buffers
global route      8            overflow 0; repair to +10.8 ps setup, +10.0 ps hold
detailed route    40           15,320, 2,792, 2,353, 79, then 0 markers
final and GDS     6            flow report: setup -3.8 ps, hold -1.4 ps
================  ===========  ============================================

Sign-off
--------

28 checks pass and slack fails::

    FAIL  slack        35 of 36 items passed, 148 s
            fail setup/func/SS: -0.003817 ns (at least 0), status.port_group[10]$_DFF_P_/QN to
            status.g_thread[1].g_block[6].block_gate.u_icg/ENA; 1 of 12624 endpoints miss, by 0.003817 ns in all
    SIGNOFF FAIL situla_rob (not signed off): 28 passed; failed: slack

==========================  =================================================
figure                      value
==========================  =================================================
setup WNS, func             -3.8 ps SS, +176.5 ps TT, +268.2 ps FF
hold WNS, func              +4.3 ps SS, +0.5 ps TT, +0.3 ps FF
setup WNS, shift            +5,675 ps SS
hold WNS, shift             as in func
TNS, setup at SS            -3.8 ps (one endpoint)
clock latency / skew        359 ps / 62 ps; port skew 37 ps; clock slew 42 ps
static IR drop              2.42% (17.0 mV on VSS at g_payload[1].payload.flags, 16.4 mV on VDD)
power                       98.2 mW, of which 86.5 mW in the macros
router markers / drc / lvs  0 / pass / pass
die / core / cell area      18,267 / 17,087 / 6,583 um2
wire                        413,927 um, 601,122 vias
==========================  =================================================

The missing path starts at a completion-port register whose QN drives 17 fF
with 273 ps of slew (SDFHx1 is the only scan flop), runs 900 ps through the
block decode, and ends on a status block gate whose clock arrives 183 ps
before the launching register's. The global-route repair had left the design
at +10.8 ps in the flow's estimate.

Own checks on the final database
--------------------------------

=====================  ====================================================
check                  result
=====================  ====================================================
scan shift             all 17 chains, 5,865 flops shifted in 5,929 cycles
reset four-state       0 unknown output bits in and after reset, unknown and random inputs
cell report            no SLVT, RVT 90.0% of 52,448 cells
starting utilization   52.21% (8,921 of 17,087 um2)
clock report           PASS in func and shift at SS and FF
views                  GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC
=====================  ====================================================

The clock report on the routed database (``build/flow/reports/clock``) reads
the macros 113 to 151 ps ahead of the register mean at SS and 41 to 78 ps at
FF. ``g_payload[1].payload.tags_high`` is 41.3 ps ahead at FF, short of the 50 ps
of finding R12, although the placement estimate of the tree stage put it at
61.7 ps. Its branch runs from the port over about 150 um, and that input's slew
is 192 ps at SS on the routed wires. Hold at the macro inputs still passes at
every corner.

ECO on the routed database
--------------------------

``make eco`` (``flow/eco.tcl``) reads the final database with its OpenRCX
parasitics for both corners, repairs setup with 5 ps of margin and hold with
5 ps, routes again the nets of every changed cell and of every cell within
1 um of one, fills, and makes the final report and GDS of variant eco. Its
result is what ``make signoff`` judges (the ECO of this record's time; the
stages of today are in *situla-rob physical design*, section ECO stages).

::

    [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0033] No hold violations found.
    eco: 3 cells changed, 103 cells beside them
    eco: 218 nets to route again

Detailed routing of those nets took 33 minutes, since every pass covers the
whole die: 1,345, 426, 412, 4, then 0 markers. ``make signoff`` on it (run eco,
commit of this record) read:

==========================  ===================================  =====================
figure                      eco                                  final
==========================  ===================================  =====================
setup WNS, func             +6.8 SS, +184.2 TT, +272.1 FF        -3.8 SS
hold WNS, func and shift    -0.02 SS, -1.0 TT, -0.6 FF           +4.3 SS, +0.3 FF
failing endpoints           1 (hold)                             1 (setup)
static IR drop              2.42%                                2.42%
clock latency / skew        360 / 61 ps, port skew 36 ps         359 / 62 ps
router markers / drc / lvs  0 / pass / pass                      0 / pass / pass
==========================  ===================================  =====================

The hold miss is the port path from scan_in[14] through its port buffer to
``retire.flush_pc[0]/SI``, with the input delay of 0 ps against the mean clock
arrival. The ECO's own analysis read +5.4 ps of hold there. It reads one
extraction for both corners in one session, while sign-off times each corner
alone, which the 5 ps margin did not cover. The next round needs a hold margin
of about 10 ps.

Not run or not checked
----------------------

- The Liberty views were written but not read back into a top-level timing
  run.
- The ECO's hold repair was judged only by sign-off, after routing.
