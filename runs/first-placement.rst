First placement at 1176 ps
==========================

The first full-size RTL was synthesized and taken through floorplan, scan swap,
global placement with timing, scan stitching, resizing and detailed placement at
the 1176 ps core period. Clocks are still ideal, so the figures below are
placement estimates at the slow corner (SS, 0.63 V, 100 C) with placement
parasitics, the scan flops and clock gates in the netlist, 5% derate on cells and
nets, 10% on the macros and 35 ps of setup uncertainty.

What ran
--------

::

    make place              # synth, floorplan and place under build/flow, NUM_CORES=8
    make check-floorplan check-place check-floorplan-bad check-no-slvt-bad
    make place-report       # timing by stage and the layout picture
    signoff run signoff/situla_rob.toml --early build/flow/results/asap7/situla_rob/base/3_place.odb

The whole flow from RTL to the placed database took about 7.5 min on 8 threads:
68 s of synthesis, 64 s of floorplan and 5 min of placement (global placement
148 s, resizing 73 s, detailed placement 72 s). The RTL changed twice while the
flow was brought up, so the figures below are from the last run, on the RTL as
it stood then.

Netlist and outline
-------------------

===============================================  ==================
Cells after synthesis                            48,146
Buffers / inverters after synthesis              4,721 / 4,844
Cells without buffers                            43,425
Flops (all DFFHQNx1, RVT) / clock gates (ICGx1)  5,865 / 54
RVT / LVT cells after synthesis                  39,461 / 8,673
Cell area after synthesis, macros aside          5,650 um2
Cell area after the scan swap                    6,135 um2
Taps (2,500 endcaps and 843 taps)                97 um2
Core / die                                       166.698 x 104.220 / 171.018 x 108.540 um
Starting utilization (cells, taps, macros)       52.27%
Cells after placement, taps and macros aside     48,019
===============================================  ==================

The outline hook sizes the core from the netlist with every DFFHQN counted as
the SDFH that replaces it, plus an estimate of the taps, at 52% and 1.6:1.
The estimate counted 3,088 taps and tapcell placed 3,343, which is why the
measured figure is 0.27 points above the target.

Timing at placement
-------------------

::

    worst slack max 38.4
    tns max 0.0
    worst slack min 0.1

=================================  =======  ======  =======  ===============================================
stage                              slack    levels  data     worst path
=================================  =======  ======  =======  ===============================================
C0 to C1, completion write         141.1    13      857 ps   status.port_group[20] to status...g_row.done[1]
C0 to C1, exception compare        142.0    15      799 ps   status.port_group[6] to exception.fault_valid[3]
C1 to C2, head window              318.6    13      621 ps   exception.fault_group[9] to retire_split.head_may_retire[1]
C2 to C3, retire split loop        123.6    19      831 ps   retire_split.window_size[5] to retire_split.pending_cause[12]
C3 to C4, retire registers         196.9    11      756 ps   retire_split.alloc_grant[0] to retire.retire_new_tag[28]
payload buffer to C4               487.5    12      530 ps   g_payload[0].payload.buffer[107] to retire.free_tag[56]
macro read to payload buffer       730.7    4       139 ps   g_payload[3].payload.flags.macro to buffer[165]
dispatch to macro write registers  494.1    6       503 ps   dispatch.stage_payload[39] to write_payload[39]
dispatch tail to status row        77.2     18      879 ps   dispatch.tail_group[19] to status...g_row.done[2]
configuration copy to registers    117.6    19      889 ps   config_sync.core_thread_weight[0] to pending_cause[12]
west inputs to registers           404.7    1       165 ps   dispatch_old_tag[17] to dispatch.input_payload[34]
core reset to registers            38.4     8       541 ps   core_rst_n to retire_split candidate group[1]
registers to east outputs          239.6    3       156 ps   retire.flush_pc[12] to flush_pc[12]
AHB inputs to registers            92.6     1       42 ps    fabric_rst_n to fabric_reset_sync first stage
AHB registers to outputs           1300.4   3       66 ps    ahb_regs.ahb_hreadyout to ahb_hreadyout
configuration crossing             966.5    3       85 ps    holding_weight[5] to config_sync.core_thread_weight[5]
=================================  =======  ======  =======  ===============================================

Every stage meets the period at placement. The paths closest to the edge are:

- The synchronous core reset, 38 ps. It starts 530 ps late at the pin and fans
  out to about 5,800 flops through a buffer tree of up to seven levels that the
  resizer built with slews of 125 to 135 ps. This is a tree for the flow to
  build properly, not an RTL path.
- The status row write at dispatch (tail pointer to the done and valid flops of
  the new group), 18 levels and 879 ps, 77 ps of slack. Its decode runs across
  the whole status array, which fills the west-centre of the block.
- The retire split loop, 19 levels and 124 ps left, ending on the pending
  flush cause; the configuration copy reaches the same register in 19 levels.
- The exception compare, 15 levels, with 142 ps left.

The AHB reset path reads 93 ps of slack only because the crossing bound of one
core period counts the 1000 ps input budget of fabric_rst_n on top of its 42 ps
of wire. Hold at placement has no meaning yet, since the clocks are ideal.

After the clock tree the margin shrinks by the skew, the 5% derate on the
unshared clock and the macros' early branch. The dispatch status write and the
loop paths above are the ones to watch. If they fail once the tree is in, the
fix belongs in the RTL, never in the settings.

Checks
------

- check-floorplan: passed. 16 chains of 363 or 364 core_clk flops and one of 43
  fabric_clk flops, every chain ends on its scan_out, SE on scan_enable.
- check-place: passed. No constraint matches nothing, no endpoint is
  unconstrained, the macros are legal and every supply pin is connected. In the
  run before, it caught the north macro row 4 nm above the core's top edge,
  where place_macro had rounded it up to the M4 track grid. The floorplan now
  rounds the row down onto that grid itself, and check-floorplan holds every
  macro inside the core as well.
- check-floorplan-bad and check-no-slvt-bad: both checks reject their bad cases.
- Early sign-off: the first try failed sdc because the sign-off configuration
  gave no budget, driver or load for the scan ports, the resets, the shift mode
  and the port drivers. With those entries in signoff/situla_rob.toml the early
  run gives SIGNOFF PARTIAL with lock, placement, constrained, exceptions and
  sdc (21 of 21 items) passing.

Not checked yet: the clock tree, hold, routing, the power grid's drop and DRC.
The placement figure (runs/first-placement.png) shows macros in dark blue, flops
in red, logic in blue and buffers in green.
