Hand-off view checks
====================

Each hand-off view is read where the chip integrator will read it and held to
the routed database that sign-off judges
(``build/flow/results/asap7/situla_rob/eco/6_final.odb`` and its GDS). The
checks are the targets of ``flow/handoff.mk``. This record was first made on
the views of run eco-2, where the Liberty views took three rounds: the first
read them up to 43 ps optimistic, the second still failed on three faults, and
the third writes an early view for hold besides the late one. A fourth round,
on the databases of the rebuilt flow, gives the early view the early pin
capacitance (*Early pin capacitance* below). On run release, the design of
record, ``make signoff`` ran ``make views``, ``make views-check`` and ``make
views-check-bad``, and all of them passed, every port within 3.0 ps; its
Liberty figures are in *Release run* (runs/release.rst). The figures of the
sections below are eco-2's unless they say otherwise.

What ran
--------

::

    make views          # 7 min 27 s, on the database of run eco-2
    make pin-tables     # doc/pin_order_west.rst and doc/pin_order_east.rst
    make views-check    # 3 min 29 s
    make views-check-bad  # 2 min 36 s, every bad case rejected

``make views`` ran with ``-o build/flow/results/asap7/situla_rob/eco/6_final.gds``,
so that it wrote the views from the database as it stands and started no stage
of the flow.

=================  ============================================================  =====================================
check              what it compares                                              result on the views of run eco-2
=================  ============================================================  =====================================
pin-tables-check   doc/pin_order_*.rst against the order of flow/floorplan.tcl   pass
lef-check          abstract read into a top that instantiates the block          pass
liberty-check      port slack through the Liberty views and in the block         pass, SS, TT and FF within 5 ps
netlist-check      netlist view against the netlist of the database, GDS view    pass, both identical
spef-check         SPEF on the netlist view, every loaded net annotated          pass
sdc-check          func and shift SDC read on the netlist view                   pass, no warning
=================  ============================================================  =====================================

The self-contained SDC views and their check came later, in run views-sdc
(section *Self-contained SDC*), and are not part of the table above.

LEF and pin order
-----------------

The pin order is taken from ``flow/floorplan.tcl`` itself: the script is
sourced on the routed database with ``place_pin`` recording its arguments, and
each pin's placed centre is read from the database next to it. The same order
feeds the pin tables and the LEF check. The abstract is read after the kit's
technology LEF and the cell LEFs of ``build/flow/libraries/libraries.mk``
into a top that instantiates the block on all 781 ports::

    lef_view: 169.560 x 107.730 um, 781 planned pins and 781 signal pins in the abstract
    lef_view: POWER VDD, 30 shapes on M9
    lef_view: GROUND VSS, 31 shapes on M9
    lef_view: obstructions cover the GDS shapes on M1, M2, M3, M4, M5, M6, M7

Every pin lies on its edge and layer, at its placed centre, within half a track
of where the script puts it (the west and east pins sit 0.022 um below their
planned place, on the M4 track). The bad case swaps dispatch_valid with
dispatch_epoch and moves retire_valid[0] to M3::

    MISS dispatch_valid: west edge at 102.684 um, placed at 103.548 and planned at 103.570 um
    MISS dispatch_epoch: west edge at 103.548 um, placed at 102.684 and planned at 102.706 um
    MISS retire_valid[0]: on M3, planned on M4
    MISS order west: place 1 holds dispatch_epoch, the floorplan puts dispatch_valid there
    MISS order west: place 4 holds dispatch_valid, the floorplan puts dispatch_epoch there

Netlist, GDS and SPEF
---------------------

A netlist written from the database without the cells that have no signal pin
(fill, decap and taps, as the flow's own netlist) is byte for byte the netlist
view, 52,465 instances of 109 masters, and the GDS view is sign-off's GDS. A
netlist with hold10000 made a BUFx3 is rejected. The SPEF leaves 406 drivers
unannotated, and none of them has a load: 32 unused input ports, 278 dummy
loads of the clock tree and 96 spare macro read outputs. With the parasitics of
net ``_00000_`` taken out the check fails::

    MISS _00000_: driven by g_payload\[1\].payload.held_count\[2\]$_SDFFE_PP0P_/QN, 8 loads, no parasitics

SDC
---

Both mode files read on the netlist view and its SPEF without a message.
``tests/cases/sdc_unmatched.sdc`` names two ports that the block does not have,
and both are reported (Warning 366).

Self-contained SDC
------------------

The committed SDC files source the sign-off tools' ``sdc.tcl``, whose
``at_mean_arrival`` picks the port reference register when the file is read.
Since commit a905a23, ``make views`` also writes one self-contained file for
each mode and corner, ``situla_rob_<mode>_<corner>.sdc``.
``scripts/resolve_sdc.tcl`` reads the committed file on the netlist and SPEF
views with that corner's libraries, the SPEF first, takes the register chosen
for each clock from ``write_sdc``, and writes the committed text with the
``source`` line replaced by a header, ``set_propagated_clock [all_clocks]``
ahead of the first reference (``sdc.tcl`` sets the clocks propagated there),
and each ``[at_mean_arrival CLOCK]`` replaced by
``[list -clock CLOCK -reference_pin [get_pins {REGISTER/CLK}]]``.

Run views-sdc is ``make views``, ``make views-check`` and ``make
views-check-bad`` at commit a905a23 on the build of run release: the views
were written again from its ECO database (9 min), and every check passed
(``views-check`` 7 min 48 s, ``views-check-bad`` 3 min 56 s). The
Liberty table of views-check came out equal, figure for figure, to that of
run release (runs/release.rst), every port within 3.0 ps.
``sdc-resolved-check`` writes each file again and requires the same bytes,
reads it with nothing sourced, where any message or a remaining ``source`` or
``at_mean_arrival`` is a miss, and compares every port's setup and hold slack
and the design's worst setup and hold slack with the committed file's at the
same corner (``scripts/compare_sdc_slack.py``, 0.01 ps tolerance). Inputs that
drive nothing are written as untimed in both, as in the Liberty check. The
references that the files name and the result:

=====  ======  ==================================================  ====================================================  ===============
mode   corner  core_clk reference                                  fabric_clk reference                                  slack, 782 rows
=====  ======  ==================================================  ====================================================  ===============
func   slow    ``g_payload[0].payload.buffer[260]$_DFF_P_``        ``ahb_regs.holding_enable[1]$_DFFE_PP_``              equal, 0.000 ps
func   typ     ``g_payload[3].payload.buffer[537]$_DFF_P_``        ``ahb_regs.acknowledge_sync.first_stage$_SDFF_PN0_``  equal, 0.000 ps
func   fast    ``g_payload[3].payload.write_payload[82]$_DFF_P_``  ``ahb_regs.acknowledge_sync.first_stage$_SDFF_PN0_``  equal, 0.000 ps
shift  slow    ``retire_split.pending_cause[13]$_SDFFE_PN0P_``     ``ahb_regs.request$_SDFF_PN0_``                       equal, 0.000 ps
shift  typ     ``retire_split.pending_cause[14]$_SDFFE_PN0P_``     ``ahb_regs.holding_weight[3]$_DFFE_PP_``              equal, 0.000 ps
shift  fast    ``retire_split.pending_cause[0]$_SDFFE_PN0P_``      ``ahb_regs.read_data[3]$_SDFF_PN0_``                  equal, 0.000 ps
=====  ======  ==================================================  ====================================================  ===============

The references differ between corners and modes, so each file serves its own
corner. In shift mode ``at_mean_arrival`` averages only the registers that
OpenSTA gives an arrival, and it gives none behind a clock gate whose SE is
held at 1, so the shift references are registers behind no gate; the committed
file chooses the same in OpenSTA, which the equal slack shows.

``sdc-resolved-check-bad`` runs two bad cases. The fast functional file without
its ``set_propagated_clock`` line (``tests/cases/bad_views.py sdc``) leaves the
clocks ideal::

    MISS build/handoff/bad/sdc/situla_rob_func_fast.sdc is not the file that the committed SDC resolves to
    MISS (design) setup: 277.387 ps with the committed SDC, 302.361 ps with the resolved one
    MISS (design) hold: 7.459 ps with the committed SDC, -7.476 ps with the resolved one

The committed file read as a view still needs ``sdc.tcl``::

    MISS constraints/situla_rob_func.sdc still needs sdc.tcl: source /opt/signoff/sdc.tcl
    MISS constraints/situla_rob_func.sdc still needs sdc.tcl: set core_outside [at_mean_arrival core_clk]

Liberty
-------

Each corner is timed in two sessions. One is the block itself: the database,
the SPEF and ``constraints/situla_rob_func.sdc``, the SPEF read first. The
other is a harness that instantiates the Liberty views on the same ports, with
the SDC's clocks, drivers, loads, exceptions and derates, and with each port
delay set to its budget plus the arrival of the block's reference register
(late for -max, early for -min), so that both count the budgets from the same
point. The harness reads the late view with ``read_liberty -max`` and the early
view with ``read_liberty -min``. Each port's setup and hold slack are then
compared, group by group, at SS, TT and FF.

The first round found the timing model nominal, because ``write_timing_model``
sets the SDC's derates aside, and the clock port with an ideal edge. Since the
second round each corner is written in two sessions. The first writes the
block's delays with the SDC's drivers, and ``scripts/derate_sdf.py`` drops the
wires from the input ports, which carry the drivers' delay. The second writes
the timing model on those delays, and ``scripts/merge_view.py`` gives the input
pins the setup and hold arcs of a model on derated delays. That brought every
input within 4.5 ps, but the second round still failed on 12 groups at SS and
FF for three faults.

Output hold
~~~~~~~~~~~

Hold at every output read 6 to 14 ps optimistic at FF and 14 to 28 ps at SS.
The model has one clock-to-output arc, built from the late arrivals, and the
top derated it by 0.95 for hold. The nominal early and late delays of one path
differ by more than the derate, because the early delays are calculated with
the early slews. Hold at ``retire_valid[0]`` at FF, in the block and then
through the view of the second round::

      12.73   12.73 ^ core_clk (in)
               255.50   data arrival time
                71.04   slack (MET)

      12.41   12.41 ^ core_clk (in)
     254.99   267.40 v u_block/retire_valid[0] (situla_rob)
                82.94   slack (MET)

``scripts/derate_sdf.py`` now also writes an early set of delays, with the
early delay in both places of every triplet, and the second session writes a
model on it too. ``make views`` hands it over as ``situla_rob_<corner>_early.lib``,
whose clock-to-output arcs are the nominal early ones and whose input pins carry
the same derated setup and hold arcs as the late view. The top derates it by
0.95 like its own cells. Output hold now agrees within 4.5 ps at SS, 3.5 ps at
TT and 2.9 ps at FF.

flush_pc[43]
~~~~~~~~~~~~

flush_pc[43] read 14.9 ps optimistic for setup at SS. Its register's QN drives
the port buffer of scan chain 14, whose net feeds ``scan_out[14]`` and the
inverter towards flush_pc[43]::

    retire.flush_pc[43]$_SDFF_PN0_/QN -> port_buffer_scan_out_149921 (BUFx2) -> _01886_
    _01886_ -> scan_out[14], and _45433_ (INVx1) -> output1309 (BUFx2) -> flush_pc[43]

The harness loads both ports with 3 fF as the block does, so the fault is the
model's. The delays were written without any output load, since the model adds
each port's own load at the top, and a Liberty arc of flush_pc[43] cannot
depend on the load of another pin. The view now takes that load at the port
budget of 3 fF. The delay session finds the 16 outputs whose net also drives
cells in the block (scan_out[0] to [15]), writes one set of delays with only
their loads, and a second without any output load. Every arc comes from the
first, except those of the 16 shared outputs themselves, which come from the
second. flush_pc[43] now reads 1.2 ps pessimistic at SS. flush_pc[39] is the
only other output on such a path, through the net of scan_out[15], which a
BUFx12f drives. It went from 0.4 ps optimistic to 1.5 ps pessimistic, the offset
of every other output.

A load on the view's pin changes only that pin's arc, so the view holds for
flush_pc[43] and flush_pc[39] only while scan_out[14] and scan_out[15] carry
3 fF. The integration notes say so.

One hazard was met on the way. The first attempt set the unshared loads to 0
after reading the SDC, and every output arc came out 5 ps late at FF. The
SDC's ``at_mean_arrival`` times the design with the loads of that moment, and
the nets keep those reduced parasitics through a later ``set_load``. The load
and delay of output1585, which drives retire_valid[0], at FF:

======================================  =========  ==========
step                                    load (fF)  delay (ps)
======================================  =========  ==========
after the SDC (3 fF on every output)    3.32       18.75
then ``set_load 0``                     3.32       18.75
then ``read_spef`` again                0.32       14.00
======================================  =========  ==========

The delays session now reads the SPEF again before each change of the loads.

Reset bounds
~~~~~~~~~~~~

fabric_rst_n read 151.6 ps optimistic for setup at FF. Its bound into the
core_clk domain is ``set_max_delay 2176 -ignore_clock_latency``, and the view's
setup arc from core_clk has the block's own clock latency to the synchronizer
already taken off. In the block and then through the view, at FF::

    2176.00 2176.00   max_delay
     -23.31 2152.69   library setup time
            1027.27   slack (MET)

    2176.00 2176.00   max_delay
     116.85 2292.85   library setup time
            1211.10   slack (MET)

A Liberty check counts from the clock at the pin, so no arc can carry a bound
that ignores clock latency. The twin bound from core_rst_n into fabric_clk
(1706 ps) has the same fault, 66 ps at FF, and was hidden because another path
of core_rst_n is worse. The comparison now leaves both bounds out by name
(``HANDOFF_EXCLUDED`` in ``flow/handoff.mk``). Both sessions report them apart
and set them false before the ports are measured, and the block session fails
when the SDC does not hold such a bound. The integration notes say how the top
holds them. The block meets both with over 470 ps at every corner.

Early pin capacitance
~~~~~~~~~~~~~~~~~~~~~

On the databases of runs rebuild-1 and rebuild-2 the check failed at SS: input
setup and output hold read 5.1 to 5.3 ps optimistic in every core_clk group
(4.0 ps at TT, 3.3 ps at FF), while input hold and output setup agreed within
1.5 ps. Both optimistic checks take the early clock inside the block. The
worst complete_group[10] setup path at SS, in the block and through the view
on rebuild-1's database (``report_checks -format full_clock_expanded`` in the
block's and the harness's sessions)::

      15.33   69.04   29.46 1205.46 ^ core_clk (in)
      ...                   1530.76 ^ status.port_group[10]$_DFF_P_/CLK
                        314.53   slack (MET)

                      30.85 1206.85 ^ core_clk (in)
                      76.40 1248.25   library setup time
                        319.83   slack (MET)

The block's driver on core_clk sees 15.3 fF in early timing and 17.7 fF in
late timing. ``report_net core_clk`` gives the reason: the kit's pins have a
capacitance range, 0.812 to 1.121 fF at each of the eight BUFx12 inputs on the
net, and the early timing takes the low end. ``write_timing_model`` gives the
pin one capacitance, the late 17.7333 fF, so in the harness the early clock
reached the block later than in the block itself, and every early-clock check
gained the difference. A first trial gave the input ports' own wires zero delay
instead: that moved the same offset onto output setup and input hold and broke
the tolerance on the data ports (up to +9.7 ps), and was dropped.

The delays session now lists each input port's early and late net capacitance
(``report_net``), and ``scripts/merge_view.py`` writes the early one into the
early view after checking the late one against the model's figure. On
rebuild-2's database at SS the largest difference on one port fell from +5.3 to
+2.6 ps, and at TT and FF to +3.0 and +2.4 ps (runs of ``make views
views-check views-check-bad`` on that database in a scratch checkout, all
checks and bad cases passing).


Results
~~~~~~~

Worst slack of each group, view minus block, and in brackets the largest
difference on one port, before (the views of the second round) and after. The
typical view was first compared in this round. Its "before" figures come from
the views of the second round, timed in the harness as that round did.

=======  ========  =====  ==========  ====================  ===================
corner   ports     check  block (ps)  before: view - block  after: view - block
=======  ========  =====  ==========  ====================  ===================
slow     dispatch  setup  318.6       +4.3 (+4.5)           +4.3 (+4.5)
slow     dispatch  hold   40.9        -0.5 (-0.8)           -0.5 (-0.8)
slow     complete  setup  331.0       +4.5 (+4.5)           +4.5 (+4.5)
slow     complete  hold   43.7        -0.5 (+1.2)           -0.5 (+1.2)
slow     retire    setup  294.2       -1.5 (-1.5)           -1.5 (-1.5)
slow     retire    hold   113.8       +24.0 (+25.4)         +4.4 (+4.5)
slow     free      setup  313.0       -1.5 (-1.6)           -1.5 (-1.6)
slow     free      hold   112.2       +23.8 (+25.8)         +4.4 (+4.5)
slow     flush     setup  209.8       +14.9 (+14.9)         -1.2 (+2.0)
slow     flush     hold   114.0       +24.3 (+27.9)         +4.4 (+4.4)
slow     AHB       setup  977.4       +1.4 (+1.4)           +1.4 (+1.4)
slow     AHB       hold   24.0        +1.4 (+14.0)          +1.4 (+3.1)
slow     reset     setup  16.3        +3.4 (+3.4)           +3.4 (+3.4)
slow     reset     hold   21.0        +0.7 (+3.0)           +0.7 (+3.0)
slow     scan      setup  263.3       +0.5 (+4.5)           +0.5 (+4.5)
slow     scan      hold   20.7        +1.4 (+25.4)          +1.4 (+4.0)
typical  dispatch  setup  423.7       +3.4 (+3.5)           +3.4 (+3.5)
typical  dispatch  hold   20.7        -0.9 (-1.0)           -0.9 (-1.0)
typical  complete  setup  426.3       +3.5 (+3.5)           +3.5 (+3.5)
typical  complete  hold   20.9        -1.0 (-1.0)           -1.0 (-1.0)
typical  retire    setup  382.5       -1.6 (-1.6)           -1.6 (-1.6)
typical  retire    hold   72.6        +15.8 (+16.8)         +3.4 (+3.5)
typical  free      setup  392.3       -1.6 (-1.6)           -1.6 (-1.6)
typical  free      hold   71.8        +15.8 (+17.2)         +3.5 (+3.5)
typical  flush     setup  325.6       +8.2 (+8.2)           -1.3 (+2.1)
typical  flush     hold   73.2        +16.1 (+18.7)         +3.4 (+3.5)
typical  AHB       setup  1136.9      +0.9 (+0.9)           +0.9 (+0.9)
typical  AHB       hold   12.5        +1.3 (+8.8)           +1.3 (+3.3)
typical  reset     setup  178.1       +2.8 (+97.7)          +2.8 (+2.8)
typical  reset     hold   15.9        -0.1 (+1.9)           -0.1 (+1.9)
typical  scan      setup  365.0       +0.0 (+3.5)           +0.0 (+3.5)
typical  scan      hold   15.4        +0.8 (+16.8)          +0.8 (+3.1)
fast     dispatch  setup  477.3       +2.8 (+2.9)           +2.8 (+2.9)
fast     dispatch  hold   9.4         -0.9 (-1.2)           -0.9 (-1.2)
fast     complete  setup  476.8       +2.9 (+2.9)           +2.9 (+2.9)
fast     complete  hold   9.5         -1.2 (-1.2)           -1.2 (-1.2)
fast     retire    setup  434.1       -1.6 (-1.6)           -1.6 (-1.6)
fast     retire    hold   50.3        +12.3 (+12.7)         +2.8 (+2.9)
fast     free      setup  439.5       -1.5 (-1.6)           -1.5 (-1.6)
fast     free      hold   50.0        +12.2 (+13.0)         +2.8 (+2.9)
fast     flush     setup  390.9       +4.8 (+4.8)           -1.3 (+2.7)
fast     flush     hold   50.9        +12.5 (+13.6)         +2.8 (+2.9)
fast     AHB       setup  1223.1      +0.8 (+0.8)           +0.8 (+0.8)
fast     AHB       hold   8.4         +0.6 (+6.1)           +0.6 (+1.5)
fast     reset     setup  268.2       +2.5 (+151.6)         +2.5 (+2.5)
fast     reset     hold   14.2        -0.5 (+0.9)           -0.5 (+0.9)
fast     scan      setup  424.7       -0.3 (+2.9)           -0.3 (+2.9)
fast     scan      hold   5.8         -1.1 (+11.9)          -1.1 (+2.4)
=======  ========  =====  ==========  ====================  ===================

A positive difference means that the view promises more slack than the block
has. The bounds left out read:

======  ========================  ==============  ==========  =========
corner  bound left out            max delay (ps)  block (ps)  view (ps)
======  ========================  ==============  ==========  =========
slow    fabric_rst_n to core_clk  2176            884.8       1216.2
slow    core_rst_n to fabric_clk  1706            474.2       597.8
typ     fabric_rst_n to core_clk  2176            977.2       1215.1
typ     core_rst_n to fabric_clk  1706            687.6       774.9
fast    fabric_rst_n to core_clk  2176            1027.3      1211.1
fast    core_rst_n to fabric_clk  1706            801.6       867.6
======  ========================  ==============  ==========  =========

Every group now agrees within 4.5 ps. What is left is optimistic by up to
4.5 ps, for input setup and output hold, and comes from the ports' own nets. On
the hold path of retire_arch_dest[14] at SS, the top's driving cell sees the
view's clock pin as one lumped 15 fF, where in the block it drives the RC of the
clock port net (1.4 ps), and the port wires dropped from the delays are timed
again without a driver (3.0 ps).
Setting those wires to zero instead was tried and read up to 8.9 ps optimistic
on the scan ports, whose wires are long, so the wires are timed again as before.

``make views-check-bad`` runs three bad cases. The slow views timed as the fast
ones fail on every group, among them::

    MISS fast dispatch hold: dispatch_old_tag[1] -114.3 ps in the view (worst -103.0 against 9.4 ps), over 5 ps
    MISS fast retire setup: retire_branch[1] -307.1 ps in the view (worst 127.0 against 434.1 ps), over 5 ps

The fast late view read for hold as well, as the second round did, fails on
output hold::

    MISS fast retire hold: retire_thread[1] +12.7 ps in the view (worst 62.6 against 50.3 ps), over 5 ps
    MISS fast flush hold: flush_cause[2] +13.6 ps in the view (worst 63.3 against 50.9 ps), over 5 ps

A bound to leave out that the SDC does not have stops the block session::

    block_port_slack: no set_max_delay -ignore_clock_latency from fabric_rst_n to fabric_clk in constraints/situla_rob_func.sdc

Not run or not checked
----------------------

- The shift mode was not compared through the Liberty views.
- The harness reads the late view for setup and the early one for hold only.
  A top that reads one view for both was not checked. With the late view
  alone, output hold reads up to 13.6 ps optimistic at FF (the second bad case).
- Each port is compared on its worst path alone, so a difference on another
  path of the same port stays hidden, as the core_rst_n bound was.
- The two reset bounds are not compared (section Reset bounds).
- The view of flush_pc[43] and flush_pc[39] holds only at 3 fF on scan_out[14]
  and scan_out[15]. No other load was timed.
- The abstract's obstructions cover the whole die on M1 to M9, over the pin
  shapes too. No top was routed to the pins.
- The committed SDC views source ``/opt/signoff/sdc.tcl`` for
  ``at_mean_arrival``, so a top that reads them needs that file. The
  self-contained views do not (section *Self-contained SDC*), but a file read
  at a corner other than its own, or in a session with several corners
  loaded, was not checked. The Liberty harness uses the budgets as numbers.
- The GDS was not merged into a top, and the macros are still empty cells in it.
