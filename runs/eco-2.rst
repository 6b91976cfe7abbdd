ECO, second round
=================

Run eco left two misses on the routed design of run final: hold -1.0 ps at TT
on the scan-input path from scan_in[14] to ``retire.flush_pc[0]/SI``, and
``g_payload[1].payload.tags_high`` only 41.7 ps ahead of the register mean at
FF, short of the 50 ps of finding R12. Run eco-2 redoes the ECO on the same
routed database (run final, flow of commit 0790d0d, RTL of commit 2499d1a) in
two stages.

What ran
--------

::

    make eco-clock FLOW_CORES=8     # flow/eco_clock.tcl: macro clock repeaters, route, extract
    make eco FLOW_CORES=8           # flow/eco.tcl: setup and hold at SS, TT and FF, route, fill
    make signoff FLOW_CORES=8 SIGNOFF_RECORD=--record

Macro clock branches
--------------------

The four branches that start at the core_clk port run 135 to 162 um to the
far (north) row of macros. On the routed wires the slowest of them,
macro_tap_4 to macro_clock_4, reached 192 ps of slew at SS at the input of the
buffer beside the macro. The stage puts a BUFx12 halfway along each branch
that is less than 60 ps ahead at FF and longer than 60 um. Leads at FF, from
the stage's log (final extraction before, its own extraction after):

==============  ======================================  ========  ======  ======
buffer          macros                                  wire      before  after
==============  ======================================  ========  ======  ======
macro_clock_2   g_payload[0].payload.tags_low           135 um    54.1    77.6
macro_clock_3   g_payload[1].payload.flags              138 um    54.0    68.0
macro_clock_4   g_payload[1].payload.tags_high          160 um    41.3    79.8
macro_clock_5   g_payload[1].payload.tags_low           162 um    53.4    69.0
others (8)      kept                                    41-79 um  69.3-78.2  69.8-79.4
==============  ======================================  ========  ======  ======

Routing the 263 nets of the 4 repeaters, the 16 cells that legalization moved
and their neighbours took 25 minutes: 1,137, 415, 405, 4, then 0 markers.

Timing stage: two attempts that stopped
---------------------------------------

The first attempt read the constraints before the parasitics, with a hold
margin of 10 ps. It found 236 endpoints under the margin, inserted 186 hold
buffers, and routed 10,818 nets again. Its detailed route ended the first
iteration with 1,445,836 markers and stopped on broken nets.

Reading its port paths showed why the margin had looked necessary. The SDC
picks the port reference register (``at_mean_arrival``) when it is read. Read
before the SPEF, it picked ``g_payload[1].payload.buffer[10]``, which on the
extracted wires is 11.8, 9.3 and 8.3 ps after the register mean at SS, TT and
FF, so every input's hold read about 9 ps better than in sign-off. Read after
the SPEF, it picks ``g_payload[1].payload.buffer[571]``, within 0.1 ps of the
mean at every corner, and the session then reads the scan_in[14] path at
-0.34 ps at TT and -0.70 ps at FF, as sign-off did. ``flow/eco.tcl`` now reads
the SPEF first, with a hold margin of 5 ps.

The second attempt inserted one hold buffer and resized one cell, and routed
155 nets again, yet its detailed route stopped in the same way, with
1,980,144 markers after the first iteration. So the size
of the change was not the cause. The clock stage had written its database
after ``extract_parasitics``, and a test on the final database showed that
the extraction rewrites the wire of every net in the database (all 53,208
nets changed length and shape count). ``flow/eco_clock.tcl`` now writes its
database before it extracts.

Timing stage
------------

With the SPEF read first, the session read before repair: setup -4.7 ps at
SS on one clock-gate enable (``status.g_thread[1].g_block[6].block_gate``,
the path that run final missed), hold -0.70 ps at FF and -0.34 ps at TT on
``retire.flush_pc[0]/SI``, and every other endpoint over the 5 ps margins.

::

    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 11 cells changed, 90 cells beside them
    eco: 155 nets to route again

Detailed routing of those 155 nets took 32 minutes: 628, 229, 227, then 0
markers. The clock stage took 36 minutes and the timing stage with the final
report and GDS 41.

Sign-off
--------

``make signoff`` on run eco-2 (this record's commit) ran end to end and
passed: ``SIGNOFF PASS situla_rob: 29 passed; not applicable: frozen,
antenna, levels, faults, record``. A first ``make signoff`` on the same
database failed only because the pending hold row no longer matched a miss;
the row was removed and the whole target run again.

==========================  ==============================================
figure                      run eco-2
==========================  ==============================================
setup WNS, func             +4.9 ps SS, +178.1 ps TT, +268.2 ps FF
setup WNS, shift            +5,677 ps SS, +5,779 ps TT, +5,839 ps FF
hold WNS, func and shift    +8.7 ps SS, +11.7 ps TT, +5.4 ps FF
TNS, setup and hold         0 in both modes at every corner
clock latency / skew        360 ps / 61 ps, port skew 37 ps, clock slew 42 ps
static IR drop              2.43% (17.0 mV)
power                       98.2 mW, of which 86.5 mW in the macros
router markers / drc / lvs  0 / pass / pass
cells                       52,453 placed, 46,771 synthesized
cell area / die             6,584 um2 / 18,267 um2
wire                        413,936 um, 601,564 vias
==========================  ==============================================

The clock report (``make clock-report``, part of ``make signoff``) on the
routed database, one corner a session. The shift rows are from a second run of
the report on the same database, after it learned to read the registers behind
the clock gates in shift mode (see below):

===========  ==========================  ========  ==================  ============
mode/corner  insertion min / mean / max  skew      macros ahead        worst slew,
                                                                       register pin
===========  ==========================  ========  ==================  ============
func SS      297.7 / 359.7 / 413.8       116.1     129.4 to 152.7      56.0
func TT      209.8 / 252.3 / 292.2       82.4      91.9 to 106.0       42.2
func FF      158.4 / 191.6 / 224.5       66.1      67.9 to 80.5        36.9
shift SS     297.7 / 359.7 / 413.8       116.1     129.4 to 152.7      56.0
shift TT     209.8 / 252.3 / 292.2       82.4      91.9 to 106.0       42.2
shift FF     158.4 / 191.6 / 224.5       66.1      67.9 to 80.5        36.9
===========  ==========================  ========  ==================  ============

In ps. The skew here is the latest late arrival less the earliest early one
over all registers, gated branches included; sign-off's own skew figure is
61 ps.

In the first run of the report, 4,778 of the 5,822 core_clk registers and 12
of the 43 fabric_clk registers had no clock arrival in shift mode. The shift
SDC holds scan_enable at 1, and the case value reaches the SE pin of all 54
clock gates through the buffers of the scan_enable tree. The ICG's Liberty
model has a fall-only arc from CLK to GCLK whose condition (ENA or SE) is then
true, and OpenSTA disables the cell's unconditional arc in favour of it, so
no rising edge passes any gate. ``sta::set_cond_default_arcs_enabled`` does not
change this. The report now moves the case value from the port onto the
other 5,865 loads of the scan_enable tree (the SE pins of the scan flops) and
times the gates through their unconditional arc, as in func mode. It fails a
register clock pin without an arrival, and a register that no clock tree
reaches. With every register read, the shift rows equal the func rows, as they
should for one tree. ``make clock-report-shift-bad`` shows both failures: 174
register clock pins behind ``g_payload[0].payload.write_gate`` without an
arrival when that gate's arc is disabled (``tests/cases/clock_gate_disabled.sdc``),
and ``ahb_regs.thread_enable[0]`` reached by no clock when its clock pin is
moved onto an undriven net (``tests/cases/clock_register_cut.tcl``).

The four-state reset check was also run on the final netlist of this run
(``make xcheck-netlist``), with the kit's RVT cell models for RVT and LVT
cells and the macro model of rtl/sim. With unknown and with random inputs it
reads 0 unknown bits on every output in and after reset, over 1,391 samples
each. scan_out is left out there, since in a netlist it shows the last flop of
each chain. ``make xcheck-netlist-bad`` cuts the reset of
``retire_split.flush_pending[0]`` in a copy of the netlist, and the unknown
then reaches retire_group_done two cycles after release and flush_valid and
the retire slots one cycle later (11,595 unknown bits).

.. image:: eco-2.png

Not run or not checked
----------------------

- The tree stage (``flow/cts_repair.tcl``) also reads the SDC before it
  estimates parasitics, so its port reference was chosen on other arrivals
  than the routed ones. Sign-off and the ECO choose their own, so this
  changes only the flow's repair targets before the ECO; it was not rerun.
