Global route
============

Global routing runs on the clock-tree database by ``make grt`` with signals on
M2 to M7 and the stock capacity adjustment of 0.25. Clock nets are kept on M5 to
M7 (MIN_CLK_ROUTING_LAYER), because the tree was built against M5 wires. The stage
routes and reports only: timing was repaired once, after the tree.

Correction: no script of the installed flow reads MIN_CLK_ROUTING_LAYER, so
the clock nets of this run, and of every later one, were routed on M2 to M7
like any signal (*situla-rob physical design*, section Routing).

What ran
--------

::

    make grt                                               # NUM_CORES=8, 3.8 min
    make stage-timing STAGE=5_1_grt STAGE_PARASITICS=global

Runs that decided something
---------------------------

- First run, stock stage: routing gave no overflow in 40 s, but the stage's own
  ``repair_design`` then ran for 18 minutes and had reached 53,000 of 54,729 nets
  with two buffers inserted when the run was stopped::

      Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
          53000 |     +0.0% |       0 |       2 |             1 |      1729

  SKIP_INCREMENTAL_REPAIR is set since.
- Second run: antenna repair after routing ran for over eight minutes without a
  line of output. The kit's LEF has no antenna rules and no diode cell, so
  SKIP_ANTENNA_REPAIR is set::

      Repair antennas...
      [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.

- Third run: routed, but its report showed scan_enable with no buffer at all,
  one net of 5,919 loads, and a hold miss at FF behind a long clock wire on M4::

      g_payload[1].payload.buffer[541]$_DFF_P_/SE  320.00 77884.10 -77564.10 (VIOLATED)
      max slew violation count 5922
      -48.42   slack (VIOLATED)      status.port_valid[4]$_SDFF_PN0_/SI, fast

  The functional constraints hold scan_enable by case analysis, so placement
  never buffered it. The clock-tree hook now builds a tree for it by location
  (512 leaves of at most 16 loads, then 64 and 8 buffers), and clock wires are
  kept on M5 and above.

Results of the kept run
-----------------------

================================  ============================================
overflow                          0 on every layer
usage                             30.85% (M2 48.6%, M3 44.1%, M4 38.6%)
wire length                       532,416 um
setup WNS / TNS at SS (flow)      -54.6 / -1,821.7 ps
hold WNS (flow)                   -61.1 ps at FF
slew violations                   11
cells / area                      54,008 / 9,665 um2 (56%)
================================  ============================================

The worst setup paths are the AHB reset crossing bound (-54.6 ps, see the clock
tree record) and the enable of ``dispatch.stage_gate`` (-52.4 ps, from
``dispatch.tail_group[15]``). A second session that routes the database again
(``make stage-timing``) reads worse, -148.1 ps of setup at SS,
shows why, with -7,859 ps of hold TNS at FF::

      20   42.8   67.8   63.5  405.6 ^ clkbuf_3_0_0_core_clk_regs/Y (BUFx12_ASAP7_75t_R)
      14    8.4   28.1  137.1  542.7 ^ clkbuf_leaf_5_core_clk_regs/Y (BUFx12_ASAP7_75t_R)
                28.1    0.4  543.1 ^ status.port_group[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The tree builder ends each branch of its H-tree in a star: ``clkbuf_3_0_0``
drives 19 leaf buffers and a register up to 49 um away, and the wire to the far
leaves adds up to 140 ps. The registers of the completion ports
(``status.port_*``) sit on those leaves, so they launch late into the status
array. This is the tree's defect, not routing's.

Detailed routing was started on this database, with no overflow, and with setup
missed only on a constraint question and on one clock-gate enable that the RTL
should move. The star branches and the hold misses behind them were known then
and are left to a rebuilt tree.
