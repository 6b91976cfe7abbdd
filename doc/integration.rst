============================
situla-rob integration notes
============================

situla-rob is hardened as one flat block, and every core of the processor
contains one. Rename and the execution clusters sit against its west edge, the
architectural map, the free list and the front end lie to the east, and the AHB
fabric reaches it from the north. The figures below come from the routed
design of run release, release 1.0 (61 groups a thread, 1176 ps), recorded in
*Release run*.


Outline and pins
================

The die is 169.560 x 107.730 um (18,267 um2), a 1.574:1 rectangle with its
long axis west to east, and this is the size in the LEF abstract. The core is
inset by 2.16 um on every side (165.240 x 103.410 um, 1.598:1), the 1.6:1 core
of the specification rounded to the site and row grid. The inset is 40 sites
and 8 rows, so the core stays on that grid, and the pins on the die edge lie
outside the rows. The outline is derived from the netlist in *situla-rob
specification*, section Floorplan, and is fixed by the RTL freeze.

Every signal pin is placed by our own floorplan script in the order of the
data flow. Within a port the bits run from bit 0 upward.

.. list-table::
   :header-rows: 1
   :widths: 9 7 8 22 54

   * - Edge
     - Layer
     - Pins
     - Position
     - Order
   * - West
     - M4
     - 316
     - 0.288 um pitch, north to south, from y = 103.548 to 12.828 um
     - dispatch_valid, dispatch_thread, dispatch_epoch, dispatch_uop_valid,
       dispatch_dest_valid, dispatch_arch_dest, dispatch_new_tag,
       dispatch_old_tag, dispatch_branch, dispatch_store, dispatch_pc. Then
       completion ports 0 to 7, each as complete_valid, complete_thread,
       complete_group, complete_slot, complete_epoch, complete_exception,
       complete_cause.
   * - East
     - M4
     - 332
     - 0.288 um pitch, north to south, from y = 103.548 to 8.220 um
     - Retire slots 0 to 7, each as retire_valid, retire_thread,
       retire_dest_valid, retire_arch_dest, retire_new_tag, retire_branch,
       retire_store. Then retire_group_done, free slots 0 to 7 (free_valid,
       free_tag), and flush_valid, flush_thread, flush_group, flush_slot,
       flush_cause, flush_pc.
   * - North
     - M5
     - 95
     - 0.384 um pitch, west to east, from x = 6.156 to 42.252 um
     - fabric_clk, fabric_rst_n, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite,
       ahb_hsize, ahb_hburst, ahb_hprot, ahb_hwdata, ahb_hready, ahb_hrdata,
       ahb_hreadyout, ahb_hresp.
   * - South
     - M5
     - 38
     - 0.384 um pitch, west to east, from x = 77.676 to 91.884 um
     - scan_in[0] to [16], test_mode, scan_enable, core_clk, core_rst_n,
       scan_out[0] to [16].

The two data edges are listed below, one row for each run of bits of a port,
with the pin centres of the routed layout. The tables are generated from the
pin order of the floorplan script, and the LEF check holds the abstract to the
same order.

.. include:: pin_order_west.rst

.. include:: pin_order_east.rst

Signals use M1 to M7. VDD and VSS are brought out as M9 straps, 1.6 um wide
at 5.4 um pitch for each supply, running north to south across the whole
core.


Clocks and resets
=================

core_clk runs at 1176 ps and fabric_clk at 2500 ps. The two are asynchronous,
and the chip needs no phase relation between them. Only the configuration
handshake crosses. Its request and acknowledge pass two-flop synchronizers,
and the data from its holding register is held to one core_clk period by a
maximum delay. In shift mode both clocks run at 10 ns from separate sources.
The block has its own clock tree, with each macro on an early branch of its
own, 62.7 to 96.6 ps ahead of the register mean at FF.

Both resets are active low and synchronous. Each must be asserted and released
on an edge of its own clock by a synchronizer outside the block, because the
block uses them directly as synchronous resets and times them as port inputs.
Either domain can be reset alone while the other runs. With both clocks
running the minimum lengths are:

- core_rst_n, 16 core_clk cycles,
- fabric_rst_n, 8 fabric_clk cycles.

What each reset clears and when the ports accept transfers again is given in
*situla-rob interface*, section Resets. In scan test (test_mode 1) the internal
reset synchronizers of the handshake pass the raw reset.


Port budgets
============

Budgets are counted from the mean arrival of the clock at the block's own
registers. The chip must balance that arrival with its neighbours', or move the
difference into the budgets. Every output is driven straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 40 14 15 15 16

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Mode
   * - dispatch_*, complete_*, core_rst_n
     - core_clk
     - 530 ps
     -
     - both
   * - retire_*, free_*, flush_*
     - core_clk
     -
     - 590 ps
     - both
   * - ahb_*, fabric_rst_n
     - fabric_clk
     - 1000 ps
     - 1000 ps
     - both
   * - scan_in[15:0], scan_out[15:0]
     - core_clk
     - 530 ps
     - 590 ps
     - functional
   * - scan_in[16], scan_out[16]
     - fabric_clk
     - 1000 ps
     - 1000 ps
     - functional
   * - scan_in, scan_out
     - own chain's clock
     - 4.0 ns
     - 4.0 ns
     - shift

The minimum input and output delays are 0. We assume every input is driven by
a BUFx2_ASAP7_75t_R, each clock by a BUFx4_ASAP7_75t_R, and a load of 3 fF on
every output. A driver that is weaker, or a longer wire, comes out of the
budgets above.


What the top must hold
======================

- **Clock arrival.** The budgets count from the mean clock arrival at the
  block's registers. From the core_clk pin that mean is 364.9 ps at SS (301.9 to 422.2), 255.5 ps at TT (211.0 to 298.6) and 194.0 ps at FF (159.0 to 229.7), and from
  the fabric_clk pin 147.9 ps at SS (131.6 to 176.9), 103.3 ps at TT (92.2 to 122.9) and 77.8 ps at FF (69.6 to 92.0) (clock report of run release, func mode,
  minimum to maximum register in brackets). The top brings core_clk to the pin
  so that this mean lines up with the clock of the registers that drive and
  receive the block's ports, or it moves the difference into the budgets. The
  Liberty views carry the same latency in their clock-tree arcs.
- **Port budgets.** The delays of *Port budgets*, in both modes, with minimum
  input and output delays of 0 from the same mean arrival: an input may not
  change before the block's registers see the clock edge, and an output may be
  read from the edge on.
- **Hold margin.** The worst hold slack inside the block is +7.5 ps at FF, +13.4 ps at TT and +20.1 ps at SS (run
  release, sign-off's timing with the 8 ps hold uncertainty). A flat timing run
  of a top with the block's netlist and SPEF can read hold inside the block a
  few ps worse than the block alone, since the top's own clock tree and
  drivers differ from the block's SDC, so the top times the block flat at FF
  rather than relying on that margin.
- **Scan shift mode.** test_mode and scan_enable are 1, both clocks run at
  10 ns from separate sources, and each chain's scan_in and scan_out have 4.0 ns
  of their chain's clock. In functional mode both controls are 0. Each is held
  constant within a mode, as *Scan* says.


950 MHz grade
=============

The 950 MHz grade has the same die, pins, views and modes as release 1.0, with
core_clk at 1052 ps. Its views are written by ``make views GRADE=950`` into
build/views_950 under the same names. The figures below come from run
grade-950 (runs/grade-950.rst), which run release-1.1, the design of record
of release 1.1 (commit b1e147f, runs/release-1.1.rst), repeated in every
compared figure.

- **Clock arrival.** From the core_clk pin the register mean is 365.5 ps at SS
  (301.8 to 435.5), 256.0 ps at TT (212.0 to 305.6) and 194.4 ps at FF (161.5
  to 235.3), and from the fabric_clk pin 146.9 ps at SS (130.6 to 175.1),
  102.6 ps at TT (91.6 to 121.6) and 77.3 ps at FF (69.2 to 90.9) (clock
  report of run grade-950, func mode).
- **Port budgets.** West inputs and core_rst_n 474 ps, east outputs 528 ps and
  the scan ports of core_clk the same in functional mode, AHB 1000 ps on
  fabric_clk, all from that mean, with minimum delays of 0. The crossing bounds
  are 1052 ps, 2052 ps from fabric_rst_n and 1526 ps from core_rst_n
  (``constraints/situla_rob_950_func.sdc``).
- **Hold margin.** The worst hold slack inside the block is +6.6 ps at FF,
  +11.6 ps at TT and +8.1 ps at SS. As at 850 MHz, the top times the block
  flat at FF rather than relying on that margin.
- **Setup margin.** +2.5 ps at SS, on the completion decode into a status row
  inside the block, and +151.7 ps on the worst east output.
- **Resets.** The minimum lengths stay 16 core_clk cycles and 8 fabric_clk
  cycles (*situla-rob specification*, section Speed grade).


Spare cells and reserve (release 1.2)
=====================================

The 1.2 base of both grades carries 39 spare sets of 18 to 21 cells on an
18 um grid over the standard-cell rows (*situla-rob physical design*, section
Spare cells). Gate inputs are on a tie cell of their set and outputs are
open; the two flops of each set are clocked and in the scan chains, so a
top's pattern generation sees 5,943 chain flops, not 5,865. The spare maps of
the two grades are doc/spares.rst and doc/spares_950.rst, and ``make views``
writes the map of its grade beside the other views (situla_rob_spares.rst).
The two sets nearest the AHB register block (x1y4 and x0y4) hold the gates
of the write-to-STATUS error term of release 1.3.

Each grade keeps a reserve for a metal-only change: at least 10 ps of setup
at SS and 10 ps of hold at FF. Release 1.2 (commit 0334485, runs
release-1.2-850 and release-1.2-950, runs/release-1.2.rst) reads +18.8 and
+15.2 ps of setup at SS and +12.2 and +13.5 ps of hold at FF. A change that
uses the reserve leaves less of it to the top, which times the block flat at
FF in any case (*What the top must hold*).

The views of release 1.2 replace those of releases 1.0 and 1.1, with the same
names, ports and budgets. What changes for the top (clock report of each run,
func mode; sign-off's slack):

- **Clock arrival, 850 MHz.** From the core_clk pin the register mean is
  367.3 ps at SS (300.2 to 444.6), 256.8 ps at TT (211.1 to 308.1) and
  194.5 ps at FF (158.9 to 233.8); from the fabric_clk pin 149.1 ps at SS
  (132.1 to 179.8), 104.1 ps at TT (92.5 to 124.7) and 78.3 ps at FF (69.7
  to 93.3).
- **Clock arrival, 950 MHz.** From the core_clk pin 373.1 ps at SS (302.7 to
  452.7), 261.2 ps at TT (212.8 to 315.2) and 198.0 ps at FF (162.2 to
  238.1); from the fabric_clk pin 147.6 ps at SS (131.3 to 175.9), 103.2 ps
  at TT (92.1 to 122.1) and 77.7 ps at FF (69.5 to 91.4).
- **Hold margin.** +12.2 ps at FF, +17.8 ps at TT and +23.5 ps at SS at
  850 MHz; +13.5, +20.7 and +22.8 ps at 950 MHz.
- **Setup margin.** +18.8 ps at SS at 850 MHz (core_rst_n into
  ``retire.retire_valid[4]``) and +15.2 ps at 950 MHz (the completion decode
  into a status row); the worst east output has +192.5 and +131.2 ps.
- **Scan.** The chains hold 5,943 flops (5,900 on core_clk), 78 of them spare
  flops with D on a tie cell (*Scan* below).

Scan
====

The block has 17 chains, chain i from scan_in[i] to scan_out[i]. Chains 0 to 15
are on core_clk and hold 368 or 369 flops each in release 1.2 (363 or 364 in
releases 1.0 and 1.1, which have no spare flops), and chain 16 is on
fabric_clk with 43 flops. No chain mixes the clocks. The flops are SDFH cells, whose only
output is the inverting QN, so the data inverts at every flop of a chain. The
chains are stitched by location after placement, which fixes their order only
then, so pattern generation must take the order from the placed netlist.
scan_enable and test_mode are held constant within a mode and are 0 in
functional mode.


Power
=====

The block has one supply pair. The chip grid connects to its M9 straps, which
reach M8, the M5 and M6 straps and the M1 and M2 rails through via stacks, and
the macros' M4 supply bars through M5 straps of their own. The static IR-drop
limit of 3% per rail (21 mV of 0.7 V) is taken entirely inside the block. The
analysis feeds each supply at both ends of every one of its M9 straps, on the
north and south core edges, because that is where the core grid's straps
continue into the block, and nothing above M9 crosses it. Any drop in the core
grid up to those points comes on top. The analysis counts 7.2 mW for each
macro, the kit view's 4.7 mW and the 2.5 mW that the specification assumes,
and standard-cell power from the activity of the sustained workload.


Rename and execution
====================

The block checks none of the rules that rename and the execution clusters must
keep. They are listed in *situla-rob interface*, section Rules for rename and
execution, and include the legal dispatch_uop_valid patterns, the free-group
count that rename keeps from retire_group_done, the epoch flip on each flush
and the earliest completion two cycles after dispatch. GROUPS_PER_THREAD is 61,
so rename must wrap its tails after group 60.


Hand-off views
==============

``make views`` writes them from the final database into build/views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - Routed layout, with the macros as empty cells to be merged at the top.
   * - LEF
     - Abstract with the outline, pins and obstructions.
   * - Liberty, late (situla_rob_slow.lib, situla_rob_typ.lib, situla_rob_fast.lib)
     - Timing model of the ports for setup at the slow, typical and fast corners.
       Its clock-to-output arcs are the nominal late delays. Setup and hold arcs
       of the inputs carry the 5% derates.
   * - Liberty, early (situla_rob_slow_early.lib, situla_rob_typ_early.lib,
       situla_rob_fast_early.lib)
     - Timing model of the ports for hold at the same corners. Its
       clock-to-output arcs are the nominal early delays, and its input arcs are
       those of the late view.
   * - Netlist
     - Verilog netlist after routing, with the stitched scan chains.
   * - Spare map (situla_rob_spares.rst)
     - Each spare set with its place, cell count by threshold voltage, the
       kinds that it lacks against the full set and the clock of its flops,
       written from the final database by ``scripts/spare_map.tcl``.
   * - SPEF
     - Parasitics extracted by OpenRCX from the routed block.
   * - SDC (situla_rob_func.sdc, situla_rob_shift.sdc)
     - Block constraints for the functional and shift modes, as committed. They
       source the sign-off tools' ``sdc.tcl``, whose ``at_mean_arrival`` picks
       the port reference register when the file is read.
   * - SDC, self-contained (situla_rob_func_slow.sdc, situla_rob_func_typ.sdc,
       situla_rob_func_fast.sdc and the same three for shift)
     - The same constraints for one mode and corner, written by
       ``scripts/resolve_sdc.tcl``: the clocks set propagated and each port
       reference named as the register that ``at_mean_arrival`` chose on the
       netlist and SPEF views at that corner. They read without ``sdc.tcl``.

Each corner's Liberty views are written with only that corner loaded, from the
functional constraints without their driving cells, on delays annotated with the
drivers' slews. The top reads both views of a corner, the late one as the max
library and the early one as the min library::

    read_liberty -max situla_rob_slow.lib
    read_liberty -min situla_rob_slow_early.lib

Both views' clock-to-output arcs are nominal, so the top must derate the block's
cell delays as it derates its own cells (5% early and late), and must not
derate its timing checks. The kit's cells have a smaller pin capacitance for
early timing than for late (0.812 against 1.121 fF at a BUFx12 input), so the
late view gives each input pin its net's late capacitance and the early view
the early one, as the block's own timing does (17.7 and 15.3 fF on core_clk).
The budgets of *Port budgets* then give the same port slack through the views
as in the block, within 3.0 ps on every port at SS, TT and FF
(runs/views-check.rst). What is left comes from the ports' own nets, mostly the
clock port's, which the views give the top's driving cell as one lumped
capacitance, where the block times its driver into the resistive net. The top
must keep that much in its own margins on paths through the block's ports.

Two ports depend on the load of another port. flush_pc[43] is timed through the
net of scan_out[14], and flush_pc[39] through that of scan_out[15]. Their arcs
assume the 3 fF of *Port budgets* on those scan outputs, and a heavier load there
makes the two flush outputs later than the views say.

The views cannot carry the two bounds from a reset port into the other clock's
domain (``set_max_delay -ignore_clock_latency`` of 2176 ps from fabric_rst_n to
core_clk and 1706 ps from core_rst_n to fabric_clk). A Liberty check counts from
the clock at the pin, and the view's arc already has the block's own latency to
the synchronizer taken off, so such a bound on the view reads that latency too
loose (184 ps at FF for fabric_rst_n). The top holds them as follows:

- It sets these two checks of the views false, for example
  ``set_false_path -setup -through [get_pins rob/fabric_rst_n] -to [get_clocks core_clk]``
  with its own instance and clock names, and the same for core_rst_n against
  fabric_clk.
- It delivers each reset within its budget of *Port budgets*, as for every other
  input.
- The block's share of each bound, 1176 ps from the pin, is signed off in the
  block and met with at least 475 ps to spare at every corner.

A flat timing run with the netlist and SPEF views and the block's SDC applies
both bounds as written.

``make views-check`` reads each view where the top will read it and compares it
with the routed database that sign-off judges: the LEF in a top that
instantiates the block, the Liberty views in a harness at SS, TT and FF, the
netlist and GDS against the database, the SPEF and every SDC file on the
netlist. The Liberty comparison leaves out the two reset bounds and shows their
figures apart. Each self-contained SDC gives every port the same setup and
hold slack as the committed file at its corner, and the design the same worst
slack. A top that times the block flat at one corner reads that corner's
self-contained file of the mode. The references differ between corners, and a
file read at a corner other than its own was not checked.

All timing figures that involve the macros rest on their typical-only model
and are estimates.
