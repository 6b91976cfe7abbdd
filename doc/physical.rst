============================
situla-rob physical design
============================

This note is the hand-off of the layout: the constraints, the floorplan, the
power grid, scan, the clock tree, routing, the ECO stages and how sign-off
judges the result. Each part names the script that does it and the run record
(runs/) that shows its figures. The design of record is run eco-2 (*Sign-off*,
runs/signoff.rst); figures from other runs say so.

Flow and stages
===============

The flow is OpenROAD flow scripts driven from the project's Makefile, with
every stage keyed on the content of its inputs (``flow/flow.mk``). Each stage
writes its database, and a change reruns only the stages behind it. All runs
use ``FLOW_CORES=8``, which is part of every key, so they repeat exactly.

==============  =================================  ==========================================
stage           make target                        own scripts
==============  =================================  ==========================================
synthesis       ``make synth``                     ``flow/config.mk``, ``flow/synth_clock_gate.tcl``, ``flow/remove_slvt.py``
floorplan       ``make floorplan``                 ``flow/outline.tcl``, ``flow/floorplan.tcl``, ``flow/pdn.tcl``, ``flow/scan_swap.tcl``
placement       ``make place``                     ``flow/scan_stitch.tcl``, ``flow/connect_supplies.tcl``
clock tree      ``make cts``                       ``flow/layout.mk``, ``flow/cts_setup.tcl``, ``flow/cts_repair.tcl``
global route    ``make grt``                       ``flow/route.mk``, ``flow/grt_layers.tcl``, ``flow/grt_repair.tcl``
detailed route  ``make route``                     stock, with markers written every iteration
final, GDS      ``make final``                     ``flow/final_layers.tcl``
ECO             ``make eco-clock``, ``make eco``   ``flow/eco_common.tcl``, ``flow/eco_clock.tcl``, ``flow/eco.tcl``
views           ``make views``                     ``scripts/write_views.tcl``
sign-off        ``make signoff``                   ``signoff/situla_rob.toml`` and the own checks
==============  =================================  ==========================================

A full build from a clean checkout to the ECO's GDS takes about 2 hours
40 minutes on 8 cores, most of it in the three detailed routes (runs final and
eco-2), and ``make signoff`` about 20 minutes more.

Constraints
===========

``constraints/situla_rob_func.sdc`` and ``constraints/situla_rob_shift.sdc``
are the sign-off modes. ``constraints/situla_rob_flow.sdc`` is the functional
file with scan_enable left free, so that placement, the tree and every repair
also see the shift paths and repair their hold. All times are in ps and loads
in fF.

- Clocks: core_clk 1176 ps (850 MHz) and fabric_clk 2500 ps, asynchronous to
  each other; both at 10 ns in shift mode. Uncertainty 35 ps for setup and
  8 ps for hold. Derates 5% early and late on cells and nets, 10% on the
  macro, whose model has only a typical view.
- Port budgets (*situla-rob integration notes*, section Port budgets): inputs
  and outputs count from the registers' mean clock arrival, through
  ``at_mean_arrival`` after the tree is built, so the budgets hold whatever
  the insertion delay. Before the tree they count from the ideal clock.
- Drivers and loads: BUFx2 on every input, BUFx4 on each clock, 3 fF on
  every output.
- Mode control: test_mode and scan_enable by case analysis, 0 in func and 1
  in shift.

Timing exceptions, each with its reason in the SDC:

=============================================================  ===========================================================
exception                                                      reason
=============================================================  ===========================================================
``set_max_delay 1176 -ignore_clock_latency`` between clocks    the only crossings are the configuration handshake and the
                                                               resets, each through a two-flop synchronizer, and the
                                                               holding register is stable two core cycles before it is
                                                               loaded; one core period bounds their skew
``set_max_delay 2176`` from fabric_rst_n to core_clk,          the reset port also enters the other domain at a reset
``set_max_delay 1706`` from core_rst_n to fabric_clk           synchronizer's first stage; the arrival already holds the
                                                               port's own budget (1000 or 530 ps), so the block keeps one
                                                               core period from the port
``set_false_path -hold`` between the two clocks                hold has no meaning between asynchronous clocks; the bounds
                                                               above stay in force
=============================================================  ===========================================================

There is no multicycle path and no false path inside one clock.

Synthesis
=========

Yosys through the flow, with ``ABC_AREA = 1``, no adder map and
``SYNTH_ARGS = -noabc``; RVT first, then LVT, and no SLVT
(``flow/remove_slvt.py`` strips SLVT from every library list, and
``scripts/check_no_slvt.py`` fails the stage on an SLVT cell). DFFHQx4 is left
out, since it has no scan twin. Every ``rob_clock_gate`` becomes an
ICGx1_ASAP7_75t_R before flattening (``flow/synth_clock_gate.tcl``).

Floorplan
=========

- Outline (``flow/outline.tcl``): sized from the cell area after the scan
  swap, with taps, at 52% starting utilization and an aspect ratio of 1.6.
  Die 169.560 x 107.730 um (18,267 um2), core 165.240 x 103.410 um; the
  placed design of run final starts at 52.21% (``make check-floorplan``).
- Macros (``flow/floorplan.tcl``): two rows of six fakeregfile_64x64 against
  the north and south core edges, ending 12 um short of the east edge. Each
  row holds three facing pairs with a 6 um channel between the pin edges; the
  south row is flipped so that the read data pins face the middle band.
- Pins, in the order of the data flow: dispatch and the eight completion
  ports on the west edge, retire, free and flush on the east edge, the AHB
  port with fabric clock and reset on the west half of the north edge, and
  the scan ports, test controls, core clock and reset at the centre of the
  south edge.

Power grid
==========

``flow/pdn.tcl`` (*Power grid*, runs/power-grid.rst): M1 and M2 rails, M5
and M6 straps at 5.4 um, and M8 and M9 straps 1.6 um wide at the same pitch.
M5 reaches M8 through stacks of at most four cut rows, which keeps their M6
pads under the M6 width rule; M7 carries no power straps. The macros have a
grid of their own, M5 straps over their M4 supply bars with stacks to M8.
Sign-off's static analysis feeds each supply at both ends of every M9 strap
on the north and south core edges, where the core grid continues into the
block (``scripts/power_sources.tcl`` writes ``signoff/situla_rob.power.toml``,
and sign-off's ``rebuilt`` check compares the two).

Scan
====

``flow/scan_swap.tcl`` swaps every flop for the SDFH of the same drive and
flavour at the floorplan; ``flow/scan_stitch.tcl`` stitches by location after
global placement: 16 chains on core_clk in vertical stripes, serpentine from
and back to the south edge, and one chain of 43 flops on fabric_clk. No chain
ends on a synchronizer's first stage. At the tree stage
(``flow/cts_setup.tcl``) scan_enable gets a tree by location (leaves of at
most 16 loads, then levels of 8, and a buffer at the port), and each scan
port a buffer beside its pin. ``make scan-sim`` shifts a pattern through all
17 chains of the final netlist.

Clock tree
==========

``flow/layout.mk`` and the two hooks (*Clock tree, second build*,
runs/clock-tree-2.rst):

- The tree builder uses BUFx12 only, leaf clusters of 8 sinks within 15 um,
  and a clock wire estimate for M5 (19 ohm/um, not the platform's 51).
- The macros' clock pins are taken off core_clk before the tree is built, so
  that the builder balances only registers. After the tree, each macro's two
  clock pins hang on a BUFx12 beside them (``macro_clock_N``), driven by a
  second BUFx12 at a tap of the register tree (``macro_tap_N``). The taps are
  chosen in rounds for at least 120 ps of lead over the register mean at SS
  and 60 ps at FF (finding R12, *situla-rob design review*); the core_clk
  port net is a tap too.
- The SDC is read again once the tree exists (``SKIP_CTS_REPAIR_TIMING``,
  ``POST_CTS_TCL``), and timing is repaired at SS and FF with a 10 ps hold
  margin.

``scripts/clock_report.tcl`` (``make clock-report``) gives insertion delay,
skew, the macros' lead and the slew at every clock-tree pin at SS, TT and FF in
both modes. It fails a pin over a clock slew limit of the SDC and, at FF, a
macro less than 50 ps ahead of the register mean. ``make clock-report-bad``
shows both failures on bad cases.

Routing
=======

Signals on M2 to M7, clocks on M5 to M7 (``MIN_CLK_ROUTING_LAYER``). The
global router's capacity is reduced to 0.55, 0.45 and 0.30 on M2 to M4 and
0.15 above (``flow/grt_layers.tcl``), which moved wires off M2 and M3 and
shortened detailed routing (runs/routed.rst, runs/global-route-2.rst).
Timing is repaired on the global routes with 10 ps of setup and hold margin
(``flow/grt_repair.tcl``). Detailed routing is stock and writes its markers
every iteration. M8 and M9 get the extraction rules' resistance for the power
analysis (``flow/final_layers.tcl``).

ECO stages
==========

Both stages work on the routed database, with OpenRCX parasitics, and route
only the nets of changed cells and of every cell within 1 um of one
(``flow/eco_common.tcl``), since a changed cell also changes its neighbours'
pin access.

1. ``make eco-clock`` (``flow/eco_clock.tcl``) reads the final extraction at
   FF and gives each macro clock branch that is less than ``ECO_MACRO_LEAD``
   (60 ps) ahead of the register mean and longer than 60 um a BUFx12 repeater
   halfway along its wire (``macro_repeater_N``). It routes, fills, writes
   its database and only then extracts again: ``extract_parasitics`` rewrites
   the wires of every net in the database, and a database written after it
   broke the next detailed route (runs/eco-2.rst).
2. ``make eco`` (``flow/eco.tcl``) loads SS, TT and FF with that extraction
   and repairs setup with ``ECO_SETUP_MARGIN`` (5 ps) and hold with
   ``ECO_HOLD_MARGIN`` (5 ps) at every corner, then routes and fills. It reads
   the parasitics before the constraints, because the SDC picks the port
   reference register (the one nearest the mean clock arrival) when it is
   read. Read the other way round, as in the first ECO (run eco), the
   reference lay 8 to 12 ps after the mean on the extracted wires, the
   session read port hold about 9 ps better than sign-off, and one scan-input
   path missed hold at sign-off.

The flow's final report and GDS then run on the result (variant eco).

Sign-off
========

``make signoff`` builds everything to the ECO's GDS and runs
``signoff run signoff/situla_rob.toml`` on it, in both modes at SS, TT and FF,
then the own checks: the four-state reset simulation, the floorplan check,
the cell report, the scan shift simulation, the clock report and its bad
cases, and the views. The results of the last run are in runs/signoff.rst
and runs/signoff.csv, and misses in signoff/pending.
