Closure at the cause
====================

Run eco-2 reached sign-off with two ECO stages that mended what the flow had
left: four macro clock branches without a repeater, a port reference chosen
before the parasitics, a completion-port path into a status clock gate, and a
hold repair that read one extraction for all corners. This record takes each
class back to the stage where it arises. The RTL is that of commit 2499d1a
throughout.

Two runs decided it:

- closure-trial: the tree and global-route stages of commit 869c30c on the
  placement of run final, with a repeater every 80 um on a macro branch and a
  10 ps hold margin at global route, routed, then the new ECO stages (a
  scratch copy of the work folder, same thread count).
- rebuild: ``make signoff FLOW_CORES=8 SIGNOFF_RECORD=--record`` on a clean
  checkout of commit 869c30c with an empty build folder (runs/rebuild.rst).
  Its ECO stage stopped on a fault of the make recipe, and the same command
  finished the run at commit 9a965a8, which changed only the ECO scripts and
  the own checks.

1. Macro clock branches
-----------------------

Before (run final, ``flow/eco_clock.tcl`` on the final extraction)::

    eco clock: macro_clock_4 41.3 ps ahead at FF, branch from macro_tap_4 over 160 um
    eco clock: macro_clock_5 53.4 ps ahead at FF, branch from macro_tap_5 over 162 um

The four branches from the core_clk port to the far macro row were one BUFx12
driving 135 to 162 um of wire, with up to 192 ps of slew at SS at the buffer
beside the macros. The tree stage judged their lead on placement estimates,
which read 62 ps for the branch that routed at 41 ps.

Fix (``flow/cts_repair.tcl``): a branch longer than 100 um gets BUFx12
repeaters at most 100 um apart, built again in every round of tap selection,
and the rounds aim at 70 ps of lead at FF instead of 60. In closure-trial the
repeaters were 80 um apart, so the two 162 um branches got two each, and the
second repeater cost 8 ps of lead in the estimate (54.1 against 61.9 ps). The
eco-clock stage now passes the database on unchanged when no branch is short.

After (rebuild), tree stage estimate against the routed wires:

==============  ======  =============  =============  ===============
buffer          wire    lead at FF,    lead at FF,    slew at SS,
                        estimate       routed         routed
==============  ======  =============  =============  ===============
macro_clock_0   port    78.8           80.8           35.5
macro_clock_1   port    77.7           79.5           36.0
macro_clock_2   port    71.7           72.0           37.1
macro_clock_3   port    71.0           71.8           34.7
macro_clock_4   port    62.2           62.5           43.0
macro_clock_5   port    61.9           72.1           44.9
macro_clock_6   tap     88.2           96.2           17.0
macro_clock_7   tap     87.8           96.2           17.6
macro_clock_8   tap     82.9           81.7           40.0
macro_clock_9   tap     82.4           78.2           45.2
macro_clock_10  tap     75.0           66.6           71.2
macro_clock_11  tap     74.8           73.4           52.7
==============  ======  =============  =============  ===============

In ps. The six port branches carry one repeater each (slew 38 to 65 ps at
its input). The eco-clock stage found every macro at least 60 ps ahead and
changed nothing::

    eco clock: no repeater, database and extraction passed on unchanged

The worst branch slew fell from 192.4 to 71.2 ps at SS. The 71.2 ps is on
``macro_clock_10``, a 73 um branch from a tap of the register tree without a
repeater, above the 56 ps that the tree's register leaves reach at SS. It is
listed, not mended.

2. Port reference before parasitics
-----------------------------------

Before (runs/eco-2.rst): the SDC's ``at_mean_arrival`` picks the register
nearest the mean clock arrival when the SDC is read. The tree stage read the
SDC before it estimated parasitics, and the ECO session did so too, where it
picked ``g_payload[1].payload.buffer[10]``, 11.8, 9.3 and 8.3 ps after the
mean of the routed wires at SS, TT and FF. Port hold then read 9 ps better
than in sign-off.

Fix (``flow/timing_setup.tcl``): the tree hook, the global-route hook, the
final report (``flow/final_timing.tcl``), the ECO sessions and
``make stage-timing`` read the constraints after the parasitics they time
with and log the choice. After (rebuild)::

    port reference: tree stage, placement parasitics, core_clk, g_payload[0].payload.buffer[278]$_DFF_P_/CLK, -0.1 ps from the register mean at slow (mean 379.9 ps)
    port reference: global route stage, global-route parasitics, core_clk, g_payload[2].payload.buffer[577]$_DFF_P_/CLK, 0.0 ps from the register mean at slow (mean 394.2 ps)
    port reference: final report, extracted parasitics, core_clk, g_payload[1].payload.buffer[330]$_DFF_P_/CLK, -0.1 ps from the register mean at slow (mean 364.7 ps)
    port reference: ECO at slow, extracted parasitics, core_clk, g_payload[1].payload.buffer[397]$_DFF_P_/CLK, 0.0 ps from the register mean at default (mean 364.7 ps)

Every core_clk reference lies within 0.1 ps of its mean. fabric_clk has 42
registers, and its nearest lies 5.7 ps before the mean at SS and 2.6 ps at FF.
The mean itself moves 30 ps between global route and extraction (394.2 and
364.7 ps at SS), which is why the choice has to follow the parasitics.

3. Completion-port fan-out into the status clock gates
------------------------------------------------------

Before (run final, sign-off)::

    fail setup/func/SS: -0.003817 ns (at least 0), status.port_group[10]$_DFF_P_/QN to
        status.g_thread[1].g_block[6].block_gate.u_icg/ENA

``status.port_group[10]`` (SDFHx1) drove 17.5 fF with 272.6 ps of slew and
took 200 ps from its clock; the path then ran 700 ps through the group
decode to a gate whose clock arrived 183 ps before the launching register's.
Two causes stood behind it. The flow kept every SDF cell out of synthesis and
the scan swap gave every flop an SDFHx1, so no repair could size a scan flop.
And a clock gate sees its clock about 140 ps ahead of its registers, so its
enable path has that much less time, while the repairs at global route saw
this path 15 ps better than the routed wires.

Fix (``flow/timing_setup.tcl``, used by the tree and global-route hooks and
the ECO): the repairs may size scan flops to SDFHx2, x3 and x4, and time the
54 clock-gate enables with 20 ps more setup uncertainty. The final report
takes the extra uncertainty off again.

After (rebuild, routed database before the ECO, SS)::

    status.g_thread[2].g_block[4].block_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1287.23 1260.89   26.34 (MET)
    status.g_thread[1].g_block[6].block_gate.u_icg/ENA ...                                     38.7  slack (MET)

Every clock-gate enable meets with at least 26.3 ps at SS. The path that
missed now starts at ``dispatch.write_thread[0]``, which one of the repairs
sized to SDFHx2. Three flops were sized up in the flow. The same
completion-port decode still ends the flow's worst setup path, on a status
row register behind a block gate (clock 112 ps before the launch)::

    status.port_group[38]$_DFF_P_/QN (SDFHx1) 14.1 fF, 222.3 ps slew
    status.g_thread[3].g_block[7].g_group[0].g_row.done[1]$_DFFE_PP_/D  -2.2 ps

The ECO's SS session sized ``status.port_group[38]`` to SDFHx2, which took
that endpoint to above +16.6 ps. We did not size the completion-port
registers by their load ahead of the repairs.

4. Hold method of the ECO
-------------------------

Before (run eco): one session loaded SS, TT and FF with one extraction and
read the constraints first, and chose a single port reference for all three
corners. It repaired to a 5 ps margin and sign-off then read -1.0 ps at TT.

Fix (``flow/eco_timing.tcl``): one session a corner, FF, TT, then SS, each
with that corner's libraries only, the extraction, then the constraints, as
sign-off times them. Each repairs hold with a 5 ps margin, and SS also setup.
Unchanged cells are locked while the new ones are legalized. A last session
(``flow/eco_route.tcl``) routes the changes.

After (rebuild): the sessions read before repair what the final report read
on the same database, so the margin is a margin::

    final report   fast: hold -0.9 ps (retire.flush_pc[47]/SI)
    ECO session    fast: hold -1.0 ps
    final report   slow: setup -2.2 ps, hold -2.4 ps
    ECO session    slow: setup -2.2 ps (hold +19.9 ps after the FF buffers)

The ECO changed four cells: two hold buffers at FF, ``status.port_group[38]``
to SDFHx2 and one VT swap at SS::

    eco: 4 cells changed, 129 cells beside them
    eco: 213 nets to route again

Global-route hold margin
------------------------

In closure-trial the global-route repair held hold to 10 ps. On the routed
wires 159 endpoints then read between -2 and +5 ps at FF, 119 of them SI pins
of the payload buffers, and the FF session of the ECO inserted 97 hold
buffers. Their routing stopped twice on a pin without an access point
(DRT-1231, ``g_payload[2].payload.buffer[435]/SE``, then
``buffer[199]/SI``), which the make target now handles by routing again with
the nets over that cell taken off. The rebuild repairs hold at global route
with a 20 ps margin. That added 2,559 hold buffers at global route and left
the ECO two. The design now holds 5,056 hold buffers, against 4,013 in
eco-2.
