Clock layers trial
==================

The flow sets ``MIN_CLK_ROUTING_LAYER = M5`` in ``flow/route.mk``, but no
script of the installed flow reads it, so the router has taken clock nets on
any layer from M2 to M7 since the first global route. Run clock-layers-trial
measured that and tried the plain remedy at global route, at 850 MHz.

What was read
-------------

The routed wire of every net of signal type CLOCK, by layer, from the ECO
databases of run release (release 1.0) and run base-1.2-850, in a scratch
OpenROAD Python session (path shapes of each net's wire, vias left out):

===========  ===============  ===============
layer        run release      base-1.2-850
===========  ===============  ===============
clock nets   946              1,037
M2           3,808 um (21%)   3,733 um (20%)
M3           5,092 um (28%)   5,223 um (28%)
M4           5,184 um (29%)   5,582 um (30%)
M5           2,723 um (15%)   2,774 um (15%)
M6           1,212 um (7%)    985 um (5%)
M7           136 um (1%)      119 um (1%)
total        18,155 um        18,416 um
===========  ===============  ===============

The leaf net with the worst register clock slew of run base-1.2-850 (59.3 ps
at TT, at ``g_payload[1].payload.write_payload[165]``) is
``clknet_4_0__leaf_g_payload[1].payload.write_clk``. Its BUFx12 stands at
(118.3, 92.3) um, in the channel between the payload 0 macros (x 84.9 to
117.2 um) and the payload 1 macros, and six of its nine flops stand west of
the payload 0 macros, at x 79.8 to 82.2 um. The tree builder placed it there
in both releases (38.5 um from the centroid of its flops in each). Its wire:

===========  ===============  ===============
layer        run release      base-1.2-850
===========  ===============  ===============
M2           2.9 um           23.8 um
M3           14.2 um          25.6 um
M4           1.2 um           6.3 um
M5           12.9 um          2.5 um
M6           37.6 um          10.8 um
total        68.8 um          69.0 um
===========  ===============  ===============

The wire is as long as before, but 49 of its 69 um now run on M2 and M3, which
is the cause of the 20 ps of slew that this register gained over release 1.0.
The same wire stands in the base's 5_route.odb, so the detailed route of the
base made it and the ECO did not touch it.

What ran
--------

The global-route stage again, in a scratch clone of commit 0334485 with a copy
of run base-1.2-850's work folder up to the tree stage (stage keys unchanged,
8 threads), with one change to ``flow/grt_layers.tcl``::

    set_routing_layers -signal M2-M7 -clock M5-M7

Then ``make grt-classes`` on it, which runs the stage once more from the
tree database and reports the classes of its own routes.

================================  ====================  ====================
figure                            base-1.2-850          clock-layers-trial
================================  ====================  ====================
overflow                          0                     0
global-route wire                 512,915 um            523,657 um
M5 / M6 / M7 use                  26.5 / 30.1 / 6.0%    29.8 / 28.3 / 4.1%
hold buffers at the stage         2,476                 2,653
setup, flow's view                -5.5 ps               -23.2 ps
hold at FF, flow's view           +7.3 ps               +8.1 ps
================================  ====================  ====================

The worst class in the trial is core_rst_n into the clock-gate enables,
-23.2 ps in the flow's view, which carries 20 ps of extra setup uncertainty
on the gates (-3.2 ps without it), at a payload entry gate through three
levels; the other classes read at least +10.5 ps (completion decode +10.5,
gate enables +10.6, core_rst_n to flops +11.1, dispatch status write +14.8).
Clock arrivals at SS in the trial: register mean 452.6 ps, completion
registers 442.0, status rows 494.5, status row gates 365.5.

Routed
------

The trial database was then routed and reported (``make final``, 8 threads,
at low priority beside the release runs' own checks), and ``make
clock-report`` read it with the flow's own extraction:

================================  ========================  ========================
figure                            base-1.2-850              clock-layers-trial
================================  ========================  ========================
detailed route                    58 min, 0 markers         58 min, 1 marker left
wire, vias                        420,784 um, 623,560       431,680 um, 636,218
clock wire on M2 / M3 / M4        20 / 28 / 30%             19 / 27 / 16%
clock wire on M5 / M6 / M7        15 / 5 / 1%               18 / 18 / 1%
setup, flow's final report        -7.6 ps                   -20.2 ps
hold, flow's final report         +3.3 ps                   +0.8 ps
register clock slew at TT         59.3 ps                   45.1 ps
register latency at TT            211.0 / 256.7 / 308.2 ps  214.6 / 270.1 / 342.8 ps
(min / mean / max)
register skew at TT               97.3 ps                   128.2 ps
macro lead at FF                  65.9 to 98.2 ps           75.8 to 107.9 ps
================================  ========================  ========================

The base column is run release-1.2-850's routed base database (before its
ECO), read by the same targets; its stage figures equal run base-1.2-850's. Holding the clock nets to M5 to
M7 moved M4 wire up to M5 and M6 and took 14 ps off the worst register clock
slew, but the stubs down to the flops still run on M2 and M3, and the
registers' latency spread grew by 31 ps at TT, since the tree was balanced on
placement estimates that the new routes no longer match. Setup lost 12.6 ps
and hold 2.5 ps in the flow's view, and the router left one marker after 64
iterations. The trial is therefore no fix on its own: the tree would have to
be built and balanced against the same layer rule.

Not run
-------

- No sign-off run and no ECO on the routed trial.
- No class table of run base-1.2-850's own global-route stage at 850 MHz, so
  the trial's classes are compared with the stage's worst slack alone.
- The flow keeps the clock layers as they were: releases 1.0, 1.1 and 1.2
  all route clock nets on M2 to M7.
