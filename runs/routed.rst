Detailed route
==============

Detailed routing was started on the global-route database with signals on M2 to
M7 and the stock settings (up to 64 iterations). It did not finish in the time
this run had, so there is no routed database, fill, GDS or 6_final.odb from it yet.

What ran
--------

::

    make route          # NUM_CORES=8, started from 5_1_grt.odb

Pin access and the start took about 3 minutes. The router's own lines::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 25544.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 7254.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 6329.
    [INFO DRT-0195] Start 3rd optimization iteration.

================  ==========  ============
iteration         minutes     violations
================  ==========  ============
0                 about 16    25,544
1                 about 19    7,254
2                 about 16    6,329
================  ==========  ============

The count fell by 72% in the first pass but only by 13% in the second, and each
full pass took 16 to 19 minutes on 8 threads (18 GB). The run was stopped at the
start of the third iteration, 55 minutes in, because it was converging slowly
and the landing's checks needed the machine. The router writes its marker report
only every fifth iteration, so the kinds and places of the 6,329 markers were
not seen. They are the first thing to read on the next run, together with the
clock nets' double-spacing rule on M5 to M7 and the 6 um macro channels, which
hold the macro write registers, their clock buffers and 419 hold buffers.

Not run or not checked
----------------------

- Fill, the final report with extracted parasitics, the power analysis with the
  M8 and M9 resistances (``flow/final_layers.tcl``), the GDS with
  GDS_ALLOW_EMPTY for the fakeregfile, and the picture of the routed design
  (``make routed-picture``). ``make final`` runs them once ``make route`` ends.
- The clock report on the final layout (``make clock-report``) and setup and hold
  from extracted parasitics (``make stage-timing STAGE=6_final
  STAGE_PARASITICS=build/flow/results/asap7/situla_rob/base/6_final.spef``).
- DRC and LVS by sign-off.
