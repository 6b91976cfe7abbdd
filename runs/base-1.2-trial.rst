Trial of the 1.2 base
=====================

Release 1.2 builds both grades again from the frozen RTL with a field of spare
cells and a timing reserve of 10 ps of setup at SS and 10 ps of hold at FF
for a later metal-only change. This trial ran the changed flow in a working
tree on top of commit 99986d5, to placement and global route for both grades,
and looked again at two records of releases 1.0 and 1.1: the hold correlation
between global route and the routed wires, and the DRT-1231 stops of the 950
MHz ECO route.

What ran
--------

::

    make grt FLOW_CORES=8                    # 850 MHz, from synthesis
    make grt GRADE=950 FLOW_CORES=8          # 950 MHz, from synthesis
    make check-floorplan check-place check-spares check-spares-bad   # both grades
    make endpoint-classes GRADE=950 STAGE=4_cts
    make grt-classes GRADE=950 FLOW_CORES=8

Every stage reran from synthesis, because the placement hook is set in
``flow/config.mk``, which the synthesis key holds.

Spare field
-----------

The placement log of both grades::

    spare cells: flop master SDFHx1_ASAP7_75t_R
    spare cells: 39 sets, 717 cells, 88.2 um2
    scan_stitch: 5900 core_clk flops in 16 chains, 43 fabric_clk flops in one chain

The first placement had two faults, both mended before the figures below. A
20 um grid left the east half with one line of sets between the macro rows
(24 sets, 57.5 um2), so the grid became 18 um and a blocked point moves to the
nearest free point within half a pitch. The gates' supply pins stayed open,
because ``global_connect`` skips a dont_touch cell, and the placed-design
check failed on them (``check_flow_place: 20 misses``); the supplies are now
connected before dont_touch is set.

``make check-spares`` on the placed database of each grade::

    check_spares: AHB register block at (29.1, 102.4) um, nearest sets x1y4 (13.6 um), x0y4 (29.7 um)
    check_spares: 39 sets, 578 gates, 78 flops, 61 ties in build/checks_950/3_place.odb
    check_spares: PASS

and ``make check-spares-bad``::

    MISS spare_x1y1_nand2/B is not on a tie cell of set x1y1
    MISS spare_x0y0_inv_small/Y drives net spare_fault_net
    MISS the sets nearest the AHB register block (x1y4, x0y4) hold 0 nor2, L1 needs 2
    check_spares: FAIL, 3 misses

The floorplan check passes with the spare flops in the chains (lengths 368 and
369, and 43 on fabric_clk).

Tree stage and global route
---------------------------

The tree hook's new steps, and the stages' own figures:

==============================  ===================  ===================
figure                          850 MHz              950 MHz
==============================  ===================  ===================
status row clock buffers        75                   88
rows against completion mean    418.6 to 450.2 ps    420.9 to 451.3 ps
                                (mean 428.5 ps)      (mean 430.7 ps)
completion registers x1/x2/x4   60 / 29 / 55         75 / 28 / 41
hold buffers, tree stage        3,867                4,058
global route, flow's view       -5.5 ps, TNS -6.6    -17.7 ps, TNS -81.0
hold at global route (FF)       +7.3 ps              +15.6 ps
overflow                        0                    0
==============================  ===================  ===================

The flow's view carries 20 ps more setup uncertainty on the clock gates and
every register behind them. ``make grt-classes GRADE=950`` gives the classes
on the stage's own routes, in the same view:

==========================  =======  ======  ==============================
class                       slack    levels  worst path
==========================  =======  ======  ==============================
core_rst_n to gate enables  -17.7    6       core_rst_n to a payload entry gate
core_rst_n to flops         +8.2     7       core_rst_n to retire.flush_thread[0]
gate enables                +11.1    10      retire_split.flush_now[2] to an entry gate
dispatch status write       +11.0    17      into a status row
completion decode (C1)      +18.3    11      into a status row
configuration copy          +24.5    19      into a status row
retire split loop           +52.8    16
output ports                +22.7    4
==========================  =======  ======  ==============================

The gate enables and the status rows carry the 20 ps margin, so without it the
reset into the gate enables reads +2.3 ps, the completion decode +38.3 ps and
the status write +31.0 ps. In release 1.1's trial the decode read +10.2 ps
at this stage and -17.7 ps after routing; the rows are now clocked 434.6 to
472.2 ps at SS against a completion mean of 450.5 ps. The ungated reset path
to the flops (+8.2 ps) and the reset into the gate enables were left to the
ECO. A separate reset branch for the gate enables was tried on the tree
stage's database in a scratch session: the 17 enables whose driver takes the
reset directly gained, but the branch's load on the port buffer slowed the
write-gate enables from +10.9 to +3.6 ps, so it was not taken into the flow.

Hold margin at global route
---------------------------

The global-route stage of runs release and release-1.1 was run again in a
scratch folder from each run's tree database, at 8 threads, with a hook that
sources ``flow/grt_repair.tcl`` and then writes the slack of every endpoint
(``scripts/correlation``). It reproduced both runs' stage: 2,559 and 2,243
hold buffers, and worst hold 18.9 and 19.2 ps. The routed base (the flow's
``6_final.odb`` and its extraction, before the ECO) and the ECO's final
database were then read at FF, one session each.

The first finding was a fault of the flow's own constraints. The 20 ps of
extra setup uncertainty for the clock-gate enables (``add_clock_gate_margin``)
is set on the gates' clock pins, and a pin's uncertainty replaces the
clock's for every register behind it, hold included. On 9,978 of 12,978 hold
endpoints (850 MHz) and 9,982 of 12,981 (950 MHz) the repairs saw hold 8.0 ps
better than sign-off does, so the flat 20 ps margin was 12 ps there. The
function now sets the 8 ps hold uncertainty on the same pins.

Routed base minus global route, hold at FF, in ps:

===========================  =====  ======  =====  =====  =====  =====
endpoints                    grade  median  90%    99%    99.9%  worst
===========================  =====  ======  =====  =====  =====  =====
below 60 ps at global route  850    -1.0    -3.4   -16.4  -18.7  -23.2
                             950    -1.0    -3.5   -12.8  -18.3  -21.7
below 30 ps at global route  850    -0.8    -2.9   -5.3   -13.7  -23.2
                             950    -0.9    -2.9   -6.1   -11.2  -21.7
===========================  =====  ======  =====  =====  =====  =====

The largest losses are on macro write-data inputs, which sit at 52 to 60 ps
and stay far from the margin, and on a few scan inputs fed from a
``scan_in`` port (``status.port_cause[21]/SI``, 24.1 to 2.4 ps). With the hold
uncertainty kept behind the gates, the predicted number of routed endpoints
below 12 ps is 42 and 16 at a margin of 16 ps, 6 and 7 at 18 ps, and 5 and 7
at 20 ps. The margin is therefore 18 ps: 12 ps routed plus the 99th
percentile near the margin (5.3 and 6.1 ps). The ECO's own edits and routing
then moved hold at FF by at most 2.4 ps (850 MHz) and 3.5 ps (950 MHz), so
the ECO's hold and setup margins are 13 ps, the 10 ps reserve plus 3.5 ps.

DRT-1231 in the ECO route
-------------------------

In run release-1.1 the ECO route stopped twice, 25 to 30 minutes in::

    [ERROR DRT-1231] Pin g_payload\[0\].payload.buffer\[663\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin g_payload\[2\].payload.buffer\[484\]$_DFF_P_/D does not have access point

Neither pin was blocked by another net's wire, and orientation (R0 and MX),
master (SDFHx1) and neighbours played no part. Each pin carries a cut end of
its own net's M2 wire. The router works in windows and cuts every wire at the
window edges, then joins the pieces again, except where the cut lies on a pin
of the same net. In the base route's pass with windows 7 gcells wide and an
offset of -5 gcells, the wire into each pin was cut on the pin and stayed cut:
net ``_09589_`` ends at x = 84.930 um (149 gcells of 0.570 um) on the D pin,
whose access points lie at 84.933 to 85.005 um, and net ``net12161`` ends at
80.940 um (142 gcells) on the SI pin, whose access points lie at 80.865 to
80.937 um. The ECO route's pass with the same window edges put a window with a
marker on that line, found none of the pin's access points inside it, and
stopped. The full route had found access points for every pin
(``#stdCellPinNoAp = 0``), and the cut ends were already in the base's
``5_2_route.odb``.

The base holds seven such pins, all on SDFHx1 (four D, two SI, one SE), all
on lines that are 2 modulo 7 gcells. A cropped copy of the design reproduced
both stops in 3.5 minutes and routed once the split nets lost their wires.
No placement or routing setting of the base can prevent the cut, since a 1.35
um flop always straddles gcell lines, so the ECO stages now route every net
with such a cut end again (``eco_split_nets`` in ``flow/eco_common.tcl``),
which finds the seven nets of release 1.1's routed database in a few seconds.

Route probe
-----------

``make route-probe`` routes the signal nets around the AHB register block
again in a scratch session from the final DEF, with every other net held as
special wiring, and fails on a router error, on a marker left after detailed
routing, or on any change of the held wiring (``scripts/route_probe.py``,
``flow/probe.mk``). On the final databases of releases 1.0 and 1.1:

=========================  ============  ============
figure                     release 1.0   release 1.1
=========================  ============  ============
nets routed again          131           129
route time                 145 s         131 s
DRT errors, DRT-1231       0, 0          0, 0
markers at the end         0             0
held nets and shapes       unchanged     unchanged
=========================  ============  ============

The probe was also seen to fail, on a copy of the 950 MHz DEF with 11 M2
wires of a held net laid over a pin: one short stayed, and it printed
``FAIL``. It checks the held patch rectangles by count only, and it keeps no
non-default spacing to the held clock nets.
