=========================
situla-rob releases
=========================

Release 1.0 is the 850 MHz grade and release 1.1 the 950 MHz grade of the same
RTL, die and pins. Each is named by its commit.

Release 1.0 is the hardened situla_rob block at 850 MHz (core_clk 1176 ps,
fabric_clk 2500 ps) in ASAP7 with RVT and LVT cells, built from the RTL frozen
at commit 2499d1a by the flow of the release commit.

================================  =====================================================
item                              value
================================  =====================================================
release commit                    663561a
design of record                  run release (runs/release.rst)
how it was built                  ``make signoff FLOW_CORES=8 SIGNOFF_RECORD=--record``
                                  in a clean checkout of the release commit with an
                                  empty build folder, in one run
sign-off                          ``SIGNOFF PASS situla_rob: 29 passed``
release bars                      ``signoff run signoff/situla_rob.toml --release``:
                                  ``SIGNOFF PASS situla_rob: 30 passed``, in 564 s
own checks                        every own check of ``make signoff`` passed
figures                           runs/signoff.csv, runs/release.rst
================================  =====================================================

What is released
================

The hand-off is the routed block and its views, written by ``make views`` from
the ECO's database (build/flow/results/asap7/situla_rob/eco/6_final.odb) into
build/views:

=============================================  ================================================
file                                           view
=============================================  ================================================
situla_rob.gds                                 routed layout, macros as empty cells
situla_rob.lef                                 abstract: outline, pins, obstructions, M9 supply
situla_rob.v                                   netlist that sign-off judged, with scan chains
situla_rob.spef                                OpenRCX parasitics of the routed block
situla_rob_func.sdc, situla_rob_shift.sdc      block constraints of the two modes (need sdc.tcl)
situla_rob_{func,shift}_{slow,typ,fast}.sdc    self-contained constraints, one a mode and corner
                                               (added after the release, see below)
situla_rob_{slow,typ,fast}.lib                 late Liberty view per corner, for setup
situla_rob_{slow,typ,fast}_early.lib           early Liberty view per corner, for hold
=============================================  ================================================

*situla-rob integration notes* says how the top reads each view and what it
must hold: clock arrival, port budgets, hold margin, resets and the scan shift
mode. *situla-rob physical design* describes the flow that built it.

How to build and check the views
================================

From a clean checkout, with build/ an empty folder or a link to one::

    make signoff FLOW_CORES=8     # flow to the ECO's GDS, sign-off, own checks, views
    make views                    # the views alone, once the ECO's GDS exists
    make views-check              # each view read as the top reads it
    make views-check-bad          # each view check rejects its bad case

The build needs the tools that the README names, among them the machine's
``signoff`` command. The Liberty views are compared with the block's own port
timing at SS, TT and FF in runs/views-check.rst.

What was run
============

- ``make signoff`` at the release commit from an empty build folder: synthesis,
  floorplan, placement, clock tree, global route, detailed route, final report,
  the two ECO stages, ``signoff run`` (29 checks, both modes at SS, TT and FF),
  and every own check: four-state reset on the RTL and on the final netlist,
  floorplan, cell report, scan shift through all 17 chains, clock report in
  both modes at three corners with its bad cases, the SBY proofs of the mutant
  survivors, and the views with their checks and bad cases.
- ``signoff run signoff/situla_rob.toml --release`` on that build.
- CI (``.ci/run``, ``make ci``) on the release commit: the model tests, bench,
  coverage and mutants, the four-state reset check, the flow to placement, the
  placed-design checks, the cell report and scan shift on the placed design,
  the bad cases of those checks and of the mutant proofs, and the early
  sign-off run.

What was not run
================

- No timing of a top that holds the block. The views were read in a harness
  of the block alone, and a flat run of a top can read hold inside the block
  a few ps worse than the block alone.
- The macros have only a typical timing view (fakeregfile_64x64), so every
  path through a macro is an estimate with 10% derate, and their GDS cells are
  empty: the top merges the real macro layouts.
- No pattern generation. The scan chains are shifted in simulation, and the
  stuck-at coverage of any test set is not measured.
- The flow's own ``make lvs`` does not run as installed. LVS is sign-off's.
- No electromigration check: the kit gives no current limits.
- Leakage and power are sign-off's estimate at TT from the sustained workload.

Known weaknesses
================

The README's *Closed and open* section lists what is open, and
*situla-rob design review* and *situla-rob interface* list the weaknesses of
the design with the test or proof that bounds each.

After release 1.0
=================

Commit a905a23 adds self-contained SDC views to ``make views``:
``situla_rob_func_{slow,typ,fast}.sdc`` and ``situla_rob_shift_{slow,typ,fast}.sdc``
name the port reference register that the committed files' ``sdc.tcl`` chose at
each corner, so that a top without the sign-off tools can read them. The
design, its database and every other view are those of run release. Run
views-sdc wrote the views again from run release's ECO database at that commit
and passed ``make views-check`` and ``make views-check-bad``: the Liberty
figures equal run release's, and every self-contained file gives each port and
the design the same slack as the committed file, to 0.000 ps
(runs/views-check.rst, section *Self-contained SDC*). ``make signoff`` and
``signoff run --release`` were not run again for it.


Release 1.1: 950 MHz grade
==========================

Release 1.1 is the 950 MHz grade (core_clk 1052 ps, fabric_clk 2500 ps),
built from the RTL, flow scripts, die and pins of release 1.0 by
``make signoff GRADE=950``, with the grade's constraints, sign-off
configuration and work folders (``flow/grade_950.mk``).

================================  =====================================================
item                              value
================================  =====================================================
release commit                    b1e147f
design of record                  run release-1.1 (runs/release-1.1.rst)
how it was built                  ``make signoff GRADE=950 FLOW_CORES=8
                                  SIGNOFF_RECORD=--record`` in a clean checkout of the
                                  release commit with an empty build folder, in one
                                  run of 3 h 34 min
sign-off                          ``SIGNOFF PASS situla_rob_950: 29 passed``
release bars                      ``signoff run signoff/situla_rob_950.toml --release``:
                                  ``SIGNOFF PASS situla_rob_950: 30 passed``, in 370 s,
                                  with tb/pending empty
own checks                        every own check of ``make signoff`` passed
views                             build/views_950, written and checked in the run
figures                           runs/signoff.csv (rows situla_rob_950),
                                  runs/grade-950.rst, runs/release-1.1.rst
================================  =====================================================

The views have the same names as release 1.0's, in build/views_950, and the
same checks (``make views-check GRADE=950``, ``make views-check-bad
GRADE=950``). doc/integration.rst, section *950 MHz grade*, gives what the
top must hold for it. What was and was not run is as for release 1.0 above,
with the grade's bench (``make function-950``) in CI.

Run grade-950, the first clean run of the grade at commit 1491ada, passed the
sign-off command and the release bars, but two own checks failed on the
grade's own plumbing, so ``make signoff`` exited 1:

- The generator of the netlist reset check's bad case
  (``tests/cases/netlist_cut_reset.py``) found no core_rst_n input within four
  levels of ``retire_split.flush_pending[0]``, where the grade's repairs put
  it six levels deep. It now searches to eight levels, and on release 1.0's
  netlist it writes the same file as before.
- The mutant proofs of finding M3 found no mutant copy of rob_status, because
  the grade's target wrote it to build/formal_950 while the proof reads
  build/formal. The folder is shared again.

Run release-1.1 ran with both changes (commit ad450c4 and later). Its flow,
ECO and sign-off figures equal run grade-950's in every compared digit, and
both checks passed in it.


Release 1.2: spare cells in the base of both grades
===================================================

Release 1.2 builds both grades again from the RTL frozen at commit 2499d1a,
with release 1.0's bench, die, pins, clocks, modes and limits, and adds a
field of spare cells and a timing reserve for a later metal-only change
(*situla-rob physical design*, sections Spare cells and Clock tree). It
replaces releases 1.0 and 1.1 as the base of both grades.

================================  =====================================================
item                              value
================================  =====================================================
release commit                    0334485
design of record                  runs release-1.2-850 and release-1.2-950
                                  (runs/release-1.2.rst)
how it was built                  ``make signoff FLOW_CORES=8 SIGNOFF_RECORD=--record``
                                  and ``make signoff GRADE=950 FLOW_CORES=8
                                  SIGNOFF_RECORD=--record``, each in a clean checkout
                                  of the release commit with an empty build folder, in
                                  one run each, the two side by side (2 h 58 min and
                                  3 h 04 min)
sign-off                          ``SIGNOFF PASS situla_rob: 29 passed`` and
                                  ``SIGNOFF PASS situla_rob_950: 29 passed``
release bars                      ``signoff run signoff/situla_rob.toml --release``:
                                  ``SIGNOFF PASS situla_rob: 30 passed``;
                                  ``signoff run signoff/situla_rob_950.toml
                                  --release``: ``SIGNOFF PASS situla_rob_950: 30
                                  passed``; tb/pending empty
own checks                        every own check of ``make signoff`` passed in both
                                  runs, among them ``make check-spares`` on the final
                                  database and ``make route-probe``
reserve                           setup at SS +18.8 and +15.2 ps, hold at FF +12.2
                                  and +13.5 ps (at least 10 ps each)
spare field                       39 sets, 717 cells, 88.2 um2 in each grade
                                  (doc/spares.rst, doc/spares_950.rst)
views                             build/views and build/views_950, written and
                                  checked in the runs, with the spare map
                                  situla_rob_spares.rst
figures                           runs/signoff.csv, runs/release-1.2.rst
================================  =====================================================

What changed from releases 1.0 and 1.1
--------------------------------------

- A field of 39 spare sets on an 18 um grid, created after global placement
  and legalized with the rest: gates with inputs on their set's tie cell,
  outputs open and dont_touch, and two scan flops a set, clocked and in the
  chains, so the chains hold 5,943 flops, not 5,865. The two sets nearest
  the AHB register block hold the gates of the write-to-STATUS error term
  planned for release 1.3 (finding E1).
- The status rows are clocked no earlier than their completion registers,
  and the completion registers are sized for their load ahead of the repairs
  (finding G3).
- Hold is repaired at global route with an 18 ps margin from the routed
  correlation of releases 1.0 and 1.1, and the clock-gate margin no longer
  drops the hold uncertainty behind the gates.
- Every ECO routes again the nets that the router left cut on their own pins
  (DRT-1231); both ECO routes of the release ended in one try.

The views have the same names and checks as before. The top must allow for
the new clock arrival, hold and setup figures of *situla-rob integration
notes*, section Spare cells and reserve (release 1.2), and for the 78 spare
flops in the chains. What was and was not run is as for release 1.0 above.
The RTL, the bench and the locked limits did not change.
