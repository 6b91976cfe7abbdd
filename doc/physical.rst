============================
situla-rob physical design
============================

This note is the hand-off of the layout: the constraints, the floorplan, the
power grid, scan, the clock tree, routing, the ECO stages and how sign-off
judges the result. Each part names the script that does it and the run record
(runs/) that shows its figures. The design of record is run release, release
1.0 (*Release 1.0*, runs/release.rst), built by one ``make signoff`` from a
clean checkout; figures from other runs say so.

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
placement       ``make place``                     ``flow/spare_cells.tcl``, ``flow/scan_stitch.tcl``, ``flow/connect_supplies.tcl``
clock tree      ``make cts``                       ``flow/layout.mk``, ``flow/cts_setup.tcl``, ``flow/cts_repair.tcl``, ``flow/timing_setup.tcl``
global route    ``make grt``                       ``flow/route.mk``, ``flow/grt_layers.tcl``, ``flow/grt_repair.tcl``
detailed route  ``make route``                     stock, with markers written every iteration
final, GDS      ``make final``                     ``flow/final_layers.tcl``, ``flow/final_timing.tcl``
ECO             ``make eco-clock``, ``make eco``   ``flow/eco_common.tcl``, ``flow/eco_clock.tcl``, ``flow/eco_timing.tcl``, ``flow/eco_route.tcl``
views           ``make views``                     ``flow/handoff.mk``, ``scripts/write_views.tcl``, ``scripts/derate_sdf.py``, ``scripts/merge_view.py``, ``scripts/resolve_sdc.tcl``
sign-off        ``make signoff``                   ``signoff/situla_rob.toml`` and the own checks
==============  =================================  ==========================================

A full build from a clean checkout to the ECO's GDS took 2 hours 9 minutes
on 8 cores in run release, most of it in the two detailed routes (59 and 34
minutes, 20.8 GB at the peak), and ``make signoff`` adds 10 minutes for the
sign-off command and 31 minutes for the own checks after it
(runs/release.rst).

Speed grades
------------

Every target above builds the 850 MHz grade. With ``GRADE=950`` the same
targets build the 950 MHz grade (``flow/grade_950.mk``) in build/flow_950,
with keys of its own, so neither grade's stages rerun for the other. The two
grades share the RTL, the flow scripts and hooks, the power grid and its feed
points (``signoff/situla_rob.power.toml``), the pin order and the die. The 950
MHz grade has its own constraints (``constraints/situla_rob_950_*.sdc``), an
ABC target of 1052 ps, its sign-off configuration
(``signoff/situla_rob_950.toml`` with ``design_950.json``) and views in
build/views_950. Its floorplan takes the die as an input
(``flow/outline_fixed.tcl``, 169.560 x 107.730 um) and logs the starting
utilization on it. The 850 MHz grade still derives the die, which gives the
same outline while the RTL is unchanged.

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

Spare cells
===========

Both grades carry a field of spare cells, so that a later fix can be made in
the metal and via layers alone. ``flow/spare_cells.tcl`` makes them after
global placement, ahead of the scan stitch, and detailed placement legalizes
them with the rest. Each set holds:

======================  ==========================================  =====
kind                    cell                                        count
======================  ==========================================  =====
inverter                INVx1, INVx4                                2
buffer                  BUFx2, BUFx4f                               2
two-input gates         NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x2      5
complex gates           AOI21x1, OAI21x1, AOI22x1                   3
scan flop               the design's scan flop (SDFHx1)             2
tie                     TIELOx1                                     1
LVT copies (west half)  INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1    5
======================  ==========================================  =====

The gates are RVT and are the functions and sizes that the design uses most.
The kit has no multiplexer. The sets of the west half, where the
setup-critical classes lie, add LVT copies of the small gates with a tie of
their own, since a metal-only change cannot swap a threshold voltage.

- Sets lie on a grid of 18 um over the standard-cell rows, and a set whose
  grid point lies in a macro halo (3 um) moves to the nearest point within
  half a pitch that clears it, or is left out. That gives 39 sets, 20 of them
  with LVT copies.
- Gate inputs sit on the set's tie, outputs are open, and the gates, ties and
  tie nets are dont_touch. Their supply pins are connected before dont_touch
  is set, since ``global_connect`` skips a dont_touch cell.
- The flops take D from the set's tie and scan enable from the port, and are
  clocked from the clock net of the nearest flop that the clock port drives,
  so the tree builder puts them on the nearest leaf. They have no dont_touch,
  since the tree builder and the stitcher stop on one. The stitch then puts
  them into the chains like any flop, so scan tests them and the scan and
  clock checks count them.
- Names are ``spare_<set>_<kind>``, the set named by its grid column and line
  (``spare_x1y4_nand2``, ``spare_x1y4_nand2_lvt``, ``spare_x1y4_flop1``).

The field is 717 cells and 88.2 um2, 1.0% of the 8,921 um2 that the
floorplan places (taps included). Start utilization is 52.21% without spares
(``make check-floorplan``, on the floorplan database) and 52.73% with them
(the placed database's spare area added).

The AHB register block lies in the north-west corner, and the two sets nearest
it (x1y4 and x0y4) hold the gates of a write-to-STATUS error term (two AND2 and
two NAND2 into a NOR2 for the six-input AND, then an OR2 into the response
flop that the term sets and an inverter and NOR2 into the one that it clears).
``make check-spares`` reads a database (the placed one by default, the final
one with ``CHECK_DESIGN``) and fails on a spare gate with an input that is not
on its set's tie or an output that drives anything, on a spare flop that is
not tied, clocked and stitched, and on a pair of sets beside the AHB block
that lacks those gates. ``make check-spares-bad`` shows it failing on each
case (``tests/cases/spare_faults.tcl``). ``make spare-map`` writes the spare
map of the ECO's final database, doc/spares.rst or doc/spares_950.rst.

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
  and 70 ps at FF (finding R12, *situla-rob design review*); the core_clk
  port net is a tap too.
- A branch longer than 100 um gets BUFx12 repeaters at most 100 um apart
  (``macro_repeater_N_K``). The branches from the core_clk port to the far
  macro row run 135 to 162 um, and without a repeater one reached 192 ps of
  slew at SS and only 41 ps of lead at FF on the routed wires (run final).
- The status rows are clocked no earlier than the completion registers that
  launch the completion decode into them (finding G3). After the macro
  branches, each leaf net whose earliest row is more than
  ``STATUS_CLOCK_TOLERANCE`` (10 ps) before the completion registers' mean
  arrival at SS gets a BUFx4f ahead of its loads (``status_clock_N``), in up
  to three rounds. In the trial of the base runs this took 75 buffers at
  850 MHz and 88 at 950 MHz, and put the rows between 418.6 and 451.3 ps
  against a completion mean of 428.5 to 430.7 ps (runs/base-1.2-trial.rst).
  The rows' own paths into the retire logic pay for the later clock.
- The completion registers drive their port's group decode across the block.
  Ahead of the repairs each gets the smallest scan flop whose output slew at
  SS is within 60 ps (55 or 41 of the 144 became SDFHx4).
- The SDC is read again once the tree exists and its parasitics are
  estimated (``SKIP_CTS_REPAIR_TIMING``, ``POST_CTS_TCL``), and timing is
  repaired at SS and FF with a 10 ps hold margin.

Every session that repairs or reports timing after the tree (the tree and
global-route hooks, the final report, the ECO and ``make stage-timing``) reads
the constraints after the parasitics that it times with
(``flow/timing_setup.tcl``). The SDC picks the port reference register, the
one nearest the mean clock arrival, when it is read, and read before the
parasitics it picked a register 8 to 12 ps off the mean of the routed wires.
Each session logs its choice as a ``port reference:`` line with the offset
from the mean at each corner. The repairs ahead of detailed routing may size
scan flops up to SDFHx4, and they time the clock-gate enables with 20 ps more
setup uncertainty, since a gate sees its clock about 140 ps before its
registers and the completion-port decode into the status gates read 15 ps
slower after routing than at global route (runs/closure.rst). That
uncertainty is set on the gates' clock pins, and a pin's uncertainty replaces
the clock's for every register behind the pin, so those registers are
repaired with the same extra setup margin. Up to release 1.1 it also dropped
their 8 ps hold uncertainty, and about 10,000 hold endpoints were repaired
8 ps short of the stated margin. The hold uncertainty is now set on the
gate pins as well.

``scripts/clock_report.tcl`` (``make clock-report``) gives insertion delay,
skew, the macros' lead and the slew at every clock-tree pin at SS, TT and FF in
both modes. It fails a pin over a clock slew limit of the SDC and, at FF, a
macro less than 50 ps ahead of the register mean. It also fails a register
clock pin without a clock arrival, and a register that no clock tree reaches.
``make clock-report-bad`` and ``make clock-report-shift-bad`` show these
failures on bad cases.

In shift mode the SDC holds scan_enable at 1, which reaches the SE pin of every
clock gate. OpenSTA passes no rising edge through an ICG whose ENA or SE is
held at 1, because the condition of the cell's fall-only arc is then true and
disables its unconditional arc. The report therefore moves the case value off
the gate pins onto the other loads of the scan_enable tree and times the
gates through their unconditional arc, as in func mode. A gate held at 1 in any
other way is named in the report, and its registers fail.

Routing
=======

Signals and clocks on M2 to M7. ``flow/route.mk`` sets
``MIN_CLK_ROUTING_LAYER = M5``, meant to keep the clock nets on M5 to M7, but
no script of the installed flow reads that variable, so the router takes clock
nets on any layer. In the ECO database of run release 49% of the 18.2 mm of
clock wire lies on M2 and M3 and 23% on M5 to M7, and in runs base-1.2-850
and release-1.2 48% and 21% of 18.4 mm. The tree is built against an M5 wire
estimate, so the routed leaves are slower than the builder assumed. The worst
register clock slew of release 1.2 at 850 MHz (59.3 ps at TT) is at the end of
``clknet_4_0__leaf_g_payload[1].payload.write_clk``: its buffer stands in the
channel east of the payload 0 macros and six of its nine flops west of them,
and its 69.0 um of wire run 23.8 um on M2 and 25.6 um on M3, where the same
leaf in run release ran 2.9 and 14.2 um on them (68.8 um in all). In run
clock-layers-trial (runs/clock-layers-trial.rst), a scratch global route of
the 850 MHz tree database with ``set_routing_layers -clock
M5-M7`` added to ``flow/grt_layers.tcl`` had no overflow, 2.1% more wire and
2,653 hold buffers at the stage against 2,476, and its worst setup in the
flow's view fell from -5.5 to -23.2 ps, on core_rst_n into a payload entry
gate (-3.2 ps without the flow's 20 ps gate margin). Routed, it took the
worst register clock slew at TT from 59.3 to 45.1 ps, but the registers'
latency spread grew from 97 to 128 ps and setup in the flow's final report
fell from -7.6 to -20.2 ps, since the tree was balanced on estimates that the
new routes no longer match. The flow does not set the clock layers.

The global router's capacity is reduced to 0.55, 0.45 and 0.30 on M2 to M4
and 0.15 above (``flow/grt_layers.tcl``), which moved wires off M2 and M3 and
shortened detailed routing (runs/routed.rst, runs/global-route-2.rst).
Timing is repaired on the global routes with 10 ps of setup and 18 ps of
hold margin (``flow/grt_repair.tcl``). The hold margin comes from the
correlation of the global-route stage with the routed wires in runs release
and release-1.1: of the hold endpoints within 30 ps at global route, 99% read
at most 5.3 ps (850 MHz) and 6.1 ps (950 MHz) less at FF after routing, so
18 ps leaves all but a few endpoints at 12 ps or more (runs/base-1.2-trial.rst,
``scripts/correlation``). Detailed routing is stock and writes its markers
every iteration. M8 and M9 get the extraction rules' resistance for the power
analysis (``flow/final_layers.tcl``).

ECO stages
==========

Both stages work on the routed database, with OpenRCX parasitics, and route
only the nets of changed cells and of every cell within 1 um of one
(``flow/eco_common.tcl``), since a changed cell also changes its neighbours'
pin access. They also route every net whose wire ends, without extension, on
one of its own pins at a gcell line. The detailed router cuts wires at the
edges of its workers and joins the pieces again, except where the cut lies on
a pin of the same net, and that cut end leaves the pin's access points on the
far side of a worker edge. An incremental route with a worker edge on the same
line then stops on the pin (DRT-1231). The routed 950 MHz base of release 1.1
held seven such pins, two of which stopped its ECO route twice. With the tree
and repairs above the stages are a small last step.

1. ``make eco-clock`` (``flow/eco_clock.tcl``) reads the final extraction at
   FF. A macro clock branch that is less than ``ECO_MACRO_LEAD`` (60 ps) ahead
   of the register mean and whose last wire is longer than 60 um gets a BUFx12
   repeater halfway along it (``macro_repeater_N``), and the stage routes,
   fills, writes its database and only then extracts again, since
   ``extract_parasitics`` rewrites the wires of every net in the database
   (runs/eco-2.rst). With no such branch it passes the database and its
   extraction on unchanged.
2. ``make eco`` repairs timing in one session a corner, as sign-off times
   them (``flow/eco_timing.tcl``, FF, TT, then SS). Each session reads the
   extraction and then the constraints, so that the port reference register
   is the one sign-off picks at that corner, repairs hold with
   ``ECO_HOLD_MARGIN`` (13 ps) and, at SS, setup with ``ECO_SETUP_MARGIN``
   (13 ps), and legalizes with every unchanged cell locked. Both margins keep
   the 10 ps reserve that a later metal-only change needs, plus the 3.5 ps by
   which the ECO's own edits and routing moved hold at FF in release 1.1. A last session
   (``flow/eco_route.tcl``) globally routes, takes the wires off the changed
   nets and routes them. When the router stops on a pin without an access
   point (DRT-1231), the make target runs that session again from the same
   database with the wires of every signal net over that pin's cell taken off
   too, up to three times.

The flow's final report and GDS then run on the result (variant eco). The
final report reads the extraction for each corner and then the constraints
(``flow/final_timing.tcl``).

Sign-off
========

``make signoff`` builds everything to the ECO's GDS and runs
``signoff run signoff/situla_rob.toml`` on it, in both modes at SS, TT and FF,
then the own checks: the four-state reset simulation, the floorplan check,
the cell report, the scan shift simulation, the clock report and its bad
cases, the netlist four-state check, the mutant proofs, and the views with
their checks. The results of the design of record are in runs/release.rst and
runs/signoff.csv; signoff/pending is empty.

Hand-off views
==============

``make views`` (``flow/handoff.mk``) writes the views listed in *situla-rob
integration notes*, section Hand-off views, from the ECO's database. Each
corner's Liberty views take two sessions. The first writes the block's delays
with the SDC's drivers, twice: with the loads of the scan outputs whose net also
feeds logic in the block, and without any output load. The second writes a
timing model on each set of delays, nominal, early and derated, since
``write_timing_model`` sets the SDC's derates aside and builds its clock-to-output
arcs from late arrivals. The late view takes its clock-to-output arcs from the
nominal model and the early view from the early one, and both take the setup and
hold arcs of the inputs from the derated model. The kit's pins have a
capacitance range, and the early view gives each input pin its net's early
capacitance, which the delays session lists, where the model writes the late one.
For each mode and corner, ``scripts/resolve_sdc.tcl`` then writes a
self-contained SDC that names the port reference register which
``at_mean_arrival`` chose on the netlist and SPEF views, in place of sourcing
the sign-off tools' ``sdc.tcl``.

``make views-check`` reads each view as the top will and compares it with the
database that sign-off judges, and ``make views-check-bad`` shows every check
rejecting a bad case (runs/views-check.rst). ``make pin-tables`` writes the pin
order tables of the integration notes from ``flow/floorplan.tcl``.
