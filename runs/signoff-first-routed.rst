Sign-off on the first routed database
=====================================

The whole sign-off run was made once on the database of *Detailed route and
GDS* (commit ac951c9 with the macro branch nets renamed), to find what the
layout itself still missed before timing was closed.

What ran
--------

::

    signoff run signoff/situla_rob.toml -j 6 -D results=<copy of that run's results>

It took 14 minutes. 25 checks passed, among them lvs, routing, clocks, grid,
gatesim, equiv, rtl, crossings, structure, constrained, exceptions and sdc.

What failed
-----------

=============  ======================================================================
check          finding
=============  ======================================================================
slack          setup -30.7 ps at SS (core_rst_n to ``retire.flush_valid``, 56
               endpoints), hold -0.04 ps at FF on one scan path
electrical     16 pins over the 320 ps slew limit at SS, worst 508 ps at the inputs
               of the last scan_enable buffers; 15 scan ports meet a flop with no
               buffer between
ir             10.6% on VDD and 7.6% on VSS, worst at the macro
               ``g_payload[0].payload.tags_low``
drc            135 M6.W.2 (M6 wider than 640 nm across its direction), at the M6
               pads of the M5 to M8 stacks; every other rule class is one that
               stock blocks also have
record         no runs/signoff.csv yet
=============  ======================================================================

Causes and fixes
----------------

- The scan ports are stitched after the flow buffers its ports, and the
  scan_enable tree stopped at eight buffers, which the port drove across the
  die. The clock-tree hook now buffers every scan port that meets a flop and
  puts one more scan_enable buffer at the port.
- The drop map (worst drop in 20 x 15 um tiles) showed 4 to 14 mV over the logic
  in the west half, 22 to 28 mV in the middle band and 45 to 74 mV over the
  macros. The macro grid reached M8 only through the core's M6 straps, so each
  macro drew its current sideways through 0.288 um of M6. The middle band is
  about 52 um from both fed ends of its M9 straps.
- The M6 pads of the stacks were as tall as the 1.6 um M8 straps.
- Sign-off counts 7.2 mW for each macro: 4.7 mW from the kit's Liberty view
  (clock-pin internal power and leakage) and the specification's 2.5 mW on top.
  Of the 98.2 mW in all, 86.5 mW is macro power, so the drop is judged at more
  macro power than the specification assumes.

The grid was then changed (*Power grid*), and timing is now repaired on
global routes before detailed routing (``flow/grt_repair.tcl``), since an ECO on
this database with incremental routing stopped after 20 minutes::

    [ERROR DRT-1231] Pin g_payload\[1\].payload.write_payload\[40\]$_DFF_P_/SE does not have access point
