Clock tree at 1176 ps
=====================

The tree is built from the placed database by ``make cts`` with the team's own
hooks: ``flow/cts_setup.tcl`` before the tree builder and ``flow/cts_repair.tcl``
after it. Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), and
the tree uses RVT BUFx12 only. The macros' 24 clock pins are taken off core_clk
before the tree is built and hung afterwards on buffers of their own, one per
macro, driven from an early net of the register tree. The hook then reads the
constraints again (``constraints/situla_rob_flow.sdc``, the functional SDC with
scan_enable left free), so that the port budgets count from the registers' mean
arrival, and repairs setup and hold at both corners with a hold margin of 10 ps.
Figures below are from placement parasitics with 5% derate on cells and nets.

What ran
--------

::

    make cts                                  # NUM_CORES=8, about 4.5 min
    make stage-timing STAGE=4_cts             # one session a corner
    CLOCK_STAGE=4_cts: scripts/clock_report.tcl, func mode, slow and fast

A stock tree on a copy of this placement had failed first. Its repair ran
against ideal port timing, because the SDC was not read again after the tree::

    [INFO RSZ-0046] Found 3335 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10561 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Runs that decided something
---------------------------

- Macro clocks on one buffer per row, driven from a leaf net near the row: the
  macros came 37 to 110 ps *after* the register mean at SS. One BUFx12 drove 12
  clock pins of 25 fF each, 300 fF in all.
- One buffer per facing pair, tap chosen by the shortfall: 78 to 162 ps ahead at
  SS and 24 to 69 ps at FF, and three of the taps landed on the port's own net.
- That run with test_mode left free as well: repair started at -505.6 ps on
  ``ahb_regs.config_sync.core_thread_weight[2]``, because the reset bypass, which
  only runs in test mode at the shift period, was timed at 1176 ps. The run was
  stopped. The flow SDC now frees scan_enable only and keeps test_mode at 0.
- The same with test_mode at 0 ran through (4338 hold buffers), but the clock
  report showed 223 ps of slew at ``macro_clock_4/A`` on the port's net, 111 ps
  at the macro clock pins, and the macros 167 to 192 ps ahead at SS, because the
  port-net taps loaded the top of the tree.
- Kept: one BUFx12 per macro (two pins, 50 fF), port net left out. The tap
  choice moves each buffer to an earlier net by its shortfall::

      macro clocks: macro_clock_0 drives 2 pins from clknet_0_core_clk (95.9 ps), 174.5 ps ahead at SS, 72.2 at FF
      macro clocks: macro_clock_3 drives 2 pins from clknet_1_1__leaf_core_clk (152.0 ps), 83.8 ps ahead at SS, 27.5 at FF
      macro clocks: macro_clock_10 drives 2 pins from delaynet_11_core_clk (84.5 ps), 197.6 ps ahead at SS, 88.6 at FF

- Tried in a scratch session and dropped: a two-level macro branch (one buffer
  between the rows, then one per macro). The branch alone took about 250 ps at SS,
  so even the earliest net of the tree gave only 41.5 ps of lead at FF.
- Tried in a scratch session and dropped: a reset tree for core_rst_n built by
  location (leaves of 16 loads, then 8). The path from core_rst_n through the
  inverted reset to ``ahb_regs.config_sync.core_thread_weight[2]`` went from
  38 ps of slack with the placer's tree to -205 to -291 ps, because the tree does
  not know which loads have deep logic behind them. The placer's tree stays.

Results of the kept run
-----------------------

===========================================  ==============  ==============
                                             SS              FF
===========================================  ==============  ==============
setup WNS / TNS                              -48.1 / -48.1   +59.1 / 0
setup WNS, core_clk group                    +0.1            +276.4
hold WNS                                     +9.2            +9.9
insertion delay at registers (min/mean/max)  332 / 390 / 452 175 / 206 / 248
register skew, latest late to earliest early 120.2           72.1
gated branches, farthest gate from the mean  -18.0           +16.3
macros ahead of the register mean            107 to 215      46 to 114
worst clock slew, register / macro pin       118.8 / 58.6    104.1 / 29.7
===========================================  ==============  ==============

Cells 53,427 (taps aside), design area 9,592 um2 (55%). Repair inserted 4,189 hold
buffers, none on macro inputs, and 17 setup buffers. The hook has since built a tree
for scan_enable as well (584 buffers, see the global-route record); that run gave
the same clock tree, the same slacks and 4,186 hold buffers. 419 of the hold buffers sit
directly on macro read data, where the earliest macros (over 200 ps ahead at SS)
moved the hold problem.

The only setup miss is the crossing bound on the AHB reset::

    Startpoint: fabric_rst_n (input port clocked by fabric_clk)
    Endpoint: ahb_regs.config_sync.fabric_reset_sync.first_stage$_DFF_P_
                  1000.0 1157.9 ^ input external delay
         2   11.2   23.1 1191.3 ^ input1250/Y (BUFx3_ASAP7_75t_L)
                  1176.0 1176.0   max_delay
                         -48.1   slack (VIOLATED)

The bound of one core period counts the port's 1000 ps budget and the fabric_clk
latency at the reference register (158 ps), so 18 ps of wire and buffer is left.
This is a constraint question, not a path to repair.

Open points
-----------

- The macro leads spread over 110 ps, and one macro (``g_payload[1].payload.tags_high``)
  is 46 ps ahead at FF, short of 50. The tap choice measures against the register
  mean taken before the taps load the tree, and it only moves taps earlier.
- ``clknet_3_0_0_core_clk_regs`` drives 21 loads with 118.8 ps of slew at SS
  (104 ps at FF). It is the tree builder's, and no other register pin is over 60 ps.
- The clock gate of ``dispatch.stage_gate`` is met by 0.1 ps at SS. Its enable
  comes through 14 levels from ``dispatch.write_thread[1]``, and the gate's clock
  is 194 ps earlier than the launching register's, so the path belongs to the RTL.
- core_rst_n reaches ``ahb_regs.core_reset_sync.first_stage`` with 4.1 ps and the
  enable of ``status.g_thread[1].g_block[2].block_gate`` with 0.9 ps to spare.
- In shift mode the clock report finds no clock arrival at 4,778 of the 5,822
  core_clk registers: OpenSTA passes no edge through an ICG whose SE is held at 1,
  so registers behind the gates go untimed in the flow's own shift analysis.
- The typical corner, at which sign-off judges clock-pin slew (60 ps on ASAP7),
  was not loaded.
