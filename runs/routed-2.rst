Detailed route and GDS
======================

The database of *Global route, second pass* was routed on M2 to M7 with the
stock router settings, filled and streamed to GDS with the macros as black
boxes (GDS_ALLOW_EMPTY). The router now writes its markers after every
iteration (``-drc_report_iter_step 1`` in ``flow/flow.mk``).

What ran
--------

::

    make route FLOW_CORES=8      # detailed route and filler cells, 39 min
    make final FLOW_CORES=8      # final report with OpenRCX extraction, GDS merge, 4 min

Convergence
-----------

======================  ==========  ============  =================================
iteration               minutes     violations    first pass (runs/routed.rst)
======================  ==========  ============  =================================
0                       10.4        15,734        25,544 (16 min)
1                       13.5        2,807         7,254 (19 min)
2                       9.2         2,386         6,329 (16 min), stopped here
3                       4.7         80
4 and 5 (guide tiles)   0.8         3
6 (stubborn tiles)      0.6         0
======================  ==========  ============  =================================

After iteration 1 the markers were still mostly on M2 (1,110 end-of-line
keep-out, 232 end-of-line, 102 shorts) and on M3 (341 spacing), but 61% fewer
than in the first pass, and the later passes cleared them. The wire is
414,314 um (M2 62,922, M3 105,466, M4 108,156, M5 70,987, M6 53,133,
M7 13,648) with 601,329 vias.

Timing of the routed database
-----------------------------

The flow's final report (one extraction, both corners in one session) read:

================================  ============================================
setup WNS / TNS at SS             -32.3 / -524.4 ps
hold WNS                          -0.7 ps (macro read data into the payload buffer)
design area                       9,464 um2 (55%)
================================  ============================================

The worst setup path runs from core_rst_n into ``retire.flush_valid``, and the
rest are clock-gate enables of the payload entries and status blocks.

``make eco`` repaired this database with the extracted parasitics (58 cells
resized, 16 hold buffers, setup +6.5 ps in its own estimate) and routed the 245
changed nets again. Its detailed route took 9 minutes a pass over the whole
die (1,069 and then 381 markers) and stopped in the third pass::

    [ERROR DRT-1231] Pin g_payload\[1\].payload.write_payload\[40\]$_DFF_P_/SE does not have access point

That pin's net was not among the changed ones. The ECO now also reroutes the
nets of every cell within 1 um of a changed cell, but it has not been run
again. Timing is instead repaired on global routes, before detailed routing
(``flow/grt_repair.tcl``), and sign-off on this database is recorded in
*Sign-off on the first routed database*.
