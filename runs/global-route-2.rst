Global route, second pass
=========================

Detailed routing of the first pass spent three iterations on end-of-line and
spacing markers, 2,382 of its 6,329 on M2 alone (*Detailed route*), while global
routing had left M2 at 48% and M7 at 2% of their capacity. This pass changes
the capacity that global routing sees on each layer, and three global routes
on the way showed clock-gate enables that the RTL then moved.

What ran
--------

::

    make grt FLOW_CORES=8                       # three times, on the RTL of each change
    openroad on the first pass's 4_cts.odb       # capacity trial, stock and new adjustments

Layer capacity
--------------

The trial routed one clock-tree database twice. The stock flow gives every layer
an adjustment of 0.25. ``flow/grt_layers.tcl`` sets 0.55 on M2, 0.45 on M3, 0.30
on M4 and 0.15 on M5 to M7, in the stage's own hook, so that placement keeps the
stock figures.

=====  ================  ================
layer  demand, 0.25      demand, new
=====  ================  ================
M2     200,017 (49.7%)   132,086 (59.1%)
M3     251,845 (46.7%)   200,578 (54.5%)
M4     156,009 (37.3%)   190,655 (50.9%)
M5     89,392 (20.9%)    170,148 (35.6%)
M6     62,948 (21.4%)    89,568 (26.7%)
M7     3,919 (1.2%)      17,867 (4.6%)
=====  ================  ================

Demand on M2 fell by a third, both routes had no overflow, and the wire grew by
5% (544,477 to 573,483 um). The percentages are of the capacity left after
each adjustment.

Clock-gate enables
------------------

Each global route of this pass showed its worst setup path into the enable of a
clock gate, whose clock arrives one subtree (about 150 to 230 ps) ahead of the
launching register. The RTL changed after each, and the gates now open on a
superset of the writes (*situla-rob specification*, section Timing budgets).

=========================================  ===========  ==========  =====================================
global route                               setup WNS    setup TNS   worst path
=========================================  ===========  ==========  =====================================
first pass (stage gate on accept)          -54.6        -1,821.7    fabric_rst_n bound, then stage gate
stage gate on every valid input            -53.0        -745.4      status.port_epoch[3] to a block gate
block gates on completions of any epoch    -42.1        -632.5      dispatch.tail_group[0] to a block gate
block gates on every valid dispatch (kept) -31.6        -394.7      retire_split.flush_now[2] to an entry gate
=========================================  ===========  ==========  =====================================

The first line also held the fabric_rst_n crossing bound, which the constraints
now take from the port (*situla-rob specification*, section Timing budgets, and
the reason in ``constraints/situla_rob_func.sdc``).

Kept run
--------

================================  ============================================
overflow                          0 on every layer
usage                             M2 55.0%, M3 47.6%, M4 48.0%, M5 27.0%, M6 28.6%, M7 6.2%
wire length                       513,697 um
setup WNS / TNS at SS (flow)      -31.6 / -394.7 ps
hold WNS (flow)                   -3.5 ps (macro read data into the payload buffer)
design area                       9,464 um2 (55%)
================================  ============================================

The stage repairs nothing (SKIP_INCREMENTAL_REPAIR), so these are the clock-tree
stage's repairs seen with global-route parasitics. Detailed routing started from
this database, with no overflow and setup within 32 ps.
