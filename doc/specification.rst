========================
situla-rob specification
========================

situla-rob is the commit unit of a four-thread out-of-order server core. It
holds up to GROUPS_PER_THREAD groups of four micro-ops for each thread, records
their completion, and retires the groups of each thread in order, up to eight
micro-ops a cycle. Every core of the 96-core processor contains one. We build
it flat, as one level, in ASAP7 with RVT and LVT cells only, at 850 MHz. It is
about 48,000 cells and twelve 64x64 register-file macros.

What is seen at the ports and registers is given in *situla-rob interface*.
This note covers how the block is built to meet it.


Targets
=======

Timing targets hold at SS, 0.63 V, 100 C. Hold is also checked at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - core_clk
     - 850 MHz (1176 ps)
   * - fabric_clk
     - 400 MHz (2500 ps), asynchronous to core_clk
   * - Scan shift
     - 100 MHz on both chains' clocks
   * - Uncertainty
     - 35 ps setup, 8 ps hold
   * - West inputs (dispatch, completion)
     - 530 ps input delay
   * - East outputs (retire, free, flush)
     - 590 ps output delay
   * - AHB-Lite ports (north)
     - 1000 ps input and output delay on fabric_clk
   * - Cells
     - about 48,000 plus 12 macros as placed, 96,000 at most
   * - Threshold voltages
     - no SLVT instance, RVT at least 30% of cells
   * - Outline
     - 1.6:1, long axis west to east, 52% starting utilization, fixed at
       RTL freeze
   * - Layers
     - M1 to M7 for signals, M8 and M9 for power only
   * - Static IR drop
     - 3% per rail, with 2.5 mW per macro
   * - Completion to retire
     - at most 5 cycles for an uncontended head group (exactly 5 by design)
   * - Throughput
     - 4.0 micro-ops per cycle sustained on four threads, 8 per cycle peak
       with two threads


Function
========

Rename dispatches one group of one to four micro-ops a cycle, from any of the
four threads. A micro-op is named by {thread, group, slot}, and each thread
allocates its groups in order from a tail that rename mirrors. Eight execution
ports report completions, each with the micro-op's epoch and an optional fault.
Each cycle the retire split grants up to eight retire slots, at most one group
per thread, among the threads whose oldest group can retire. A faulting
micro-op at the head retires the micro-ops older than it and then flushes its
thread alone, while the other threads keep retiring. Weights and enables come
from an AHB-Lite register port on the fabric clock.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Unit
     - Module
     - Work
   * - Dispatch write
     - rob_dispatch
     - Input registers, tail and group count per thread, epoch check, status
       clear of the new group, payload pipeline to the macro write registers.
   * - Payload store
     - rob_payload, one per thread
     - Three rob_sram_64x64 macros and the four-group payload buffer.
   * - Completion status
     - rob_status
     - Completion input registers, predecode of {thread, group}, done flops
       for every micro-op and a valid flop for every group.
   * - Head scan and retire split
     - rob_retire_split
     - Two-group head window per thread, readiness, allocation of eight
       slots, head, round-robin and flush-pending registers.
   * - Retire and free
     - rob_retire
     - Retire, free and flush output registers, loaded from the payload
       buffers by the registered allocation.
   * - Exception unit
     - rob_exception
     - Oldest fault of each thread, compared beside the completion input
       registers, and the flush sequence.
   * - Register port
     - rob_ahb_regs
     - AHB-Lite slave on fabric_clk, holding register and the handshake into
       core_clk.
   * - Wrappers
     - rob_sram_64x64, rob_clock_gate, rob_sync, rob_reset_sync
     - Macro, integrated clock gate (ICGx1), two-flop synchronizer, reset
       level synchronizer with a test_mode bypass.

The unit list in *situla-rob requirements* (section Function) keeps an
exception bit beside the done bit of every micro-op. We keep no exception flop
per micro-op. Only the oldest fault of a thread can end in a flush, so the held
fault of each thread (group, slot and cause) in rob_exception serves instead,
and the status rows hold done bits alone. At 61 groups this leaves out 976
flops together with their write decode.

A group's payload is split over the three macros of its thread, one row per
group:

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Macro
     - Row contents
     - Bits used
   * - tags of slots 0 and 1
     - per slot: arch_dest (6), new tag (10), old tag (10), dest_valid (1)
     - 54 of 64
   * - tags of slots 2 and 3
     - as above
     - 54 of 64
   * - group word
     - PC (48), branch flags (4), store flags (4), slot-valid bits (4)
     - 60 of 64

Rows are written whole, so the wrapper ties the write mask to ones. The slot
valid bits give the group size at retire, because empty slots are marked done
at dispatch and the done bits alone cannot tell a one-micro-op group from a
full one. The size decode assumes the four legal patterns (4'b0001, 4'b0011,
4'b0111 and 4'b1111). Any other pattern gives a size that does not match the
live slots, which is why rename must never send one.


Pipeline
========

Edges are counted in core_clk rising edges. A completion sampled at edge 0 moves
through the stages below, so a completion presented in cycle n gives its retire,
or its flush, in cycle n + 5, which is exactly the limit. No register can be
added on this route, so long paths on it are fixed by logic depth and
placement.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Edge
     - Stage
     - Work
   * - 0
     - C0
     - Completion ports registered at the west edge.
   * - 1
     - C1
     - Group and slot decoded, done flops written. Each thread's held fault
       compared against all eight ports.
   * - 2
     - C2
     - Head window: readiness of the two oldest groups of each thread
       registered, the second as look-ahead.
   * - 3
     - C3
     - Allocation registered. Head, round-robin and flush-pending registers
       updated.
   * - 4
     - C4
     - Retire, free and flush registers loaded from the payload buffers.
       Outputs valid on the east edge.

A dispatch sampled at edge d moves as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Work
   * - d
     - Input registers.
   * - d + 1
     - Epoch and group-count check on the thread state after edge d, tail
       advance. Status row written: valid flop set, done set for empty slots
       and cleared for live ones. Payload registered once on its way across
       the status array.
   * - d + 2
     - Macro write registers loaded in the macro channel. A group then among
       its thread's four oldest is copied into the payload buffer on the same
       edge.
   * - d + 3
     - Macro write.

Because the check at d + 1 sees the valid flops after edge d, a group freed by
a grant at edge d is free for the dispatch sampled on that edge.

The head window reads the payload buffer as it stands after its own edge, so a
copied payload could already be granted at d + 3. The completions come later.
The earliest that is recorded is sampled at edge d + 1, written at C1 on d + 2
and seen by the head window at d + 3, so the group is granted at d + 4 and
retires in cycle d + 6. When the first completion comes in cycle d + 2, as
the rules for execution require, the group retires in cycle d + 7.


Retire split
============

The head window holds two entries per thread, the head group and the group
after it, registered at C2 from the status flops, the held fault and the
payload buffer. Each entry carries one ready bit, the grant size and whether
the grant is partial. A group is ready when its valid flop is set, its payload
is in the buffer after the window's edge, and either all four done bits are set
with no held fault in the group, or the held fault is in the group with every
slot below it done. The first case grants the live micro-ops and the second the
slots below the fault.

The allocation at C3 uses the entry of the new head. That is the look-ahead
entry when the thread was granted in full at the previous edge, and the head
entry otherwise. The rule that orders and packs the grants is given in
*situla-rob interface*, section Retire order: weight first, round-robin among
equal weights from the pointer, grants in that order while they fit in eight
slots, and no thread passed over once one does not fit.

The C2 to C3 path is the one single-cycle loop in the block. It reads only
registered ready bits, sizes, weights, enables, flush-pending bits and the
round-robin pointer. The 64-to-1 selection of the status of the group after
the head is made from the registered head pointer in parallel, and the advance
only picks between precomputed candidates at the end of the cycle.

A full grant clears the group's valid flop and advances the head. Because
readiness needs the valid flop, a retired row never reads as ready again, even
though its done bits stay set until the next dispatch rewrites them.


Payload buffer
==============

Each thread has a buffer of four group payloads in flops, which holds its four
oldest groups. The retire registers are loaded from it, so the east edge never
waits for a macro read.

- The fill of a group is decided on the edge that loads its macro write
  registers (d + 2). When the group is then among its thread's four oldest,
  counted from the head before that edge's grant, it is copied into the
  buffer on that same edge, from the register that feeds the write registers.
- Any other group is read from the macros after it joins the four oldest. The
  occupancy after the join edge shows its entry missing, the read address
  register in the macro channel is loaded on the next edge, the macro reads
  it on the edge after, and the buffer takes the data on the edge after that.
- The head window sees an entry as present from the edge that loads it, and
  a group is ready only when its payload is present.

A group that joins the four oldest at edge j is in the buffer and in the head
window at j + 3, and can be granted at j + 4. A thread that retires a group
every cycle grants the fourth group after the joining one at j + 4, so four
groups is the smallest depth that keeps one thread at one group a cycle. With
depth D the rate from a backlog is D/4 groups a cycle.

No read meets a write of the same row. A group that is not copied joins at or
after its write-register edge d + 2, so the macro reads it at d + 4 or later,
after its write at d + 3. The simulation model of the macro checks this on
every edge.


Flush and epochs
================

The exception unit keeps, per thread, the oldest fault recorded since the last
flush (group, slot and cause). Its compare sits beside the completion input
registers and takes all eight ports each cycle. It uses a copy of the head
pointer registered there a cycle late. This is safe because the order by age of
two allocated groups does not change while the head advances, and a group freed
by the head cannot be allocated again and completed within one cycle.

When the held fault is in the head group and its older slots are done, the
retire split grants those slots, sets the thread's flush-pending bit and
captures slot and cause from the head window for the flush. The pending bit
keeps the thread out of the split and holds its head, which gives flush_group,
while the payload buffer entry of the head gives flush_pc. A fault recorded
after the window was loaded cannot change the flush. It could only be older
through a repeated completion against the rules for execution.

A repeated faulting completion of a micro-op that is already done, accepted on
the edge at which the full grant of its group is made, is also against those
rules. The compare takes it as the oldest fault, because the head has not yet
moved past the group, and drops it one edge later, since a held fault in the
group of the last full grant is discarded. The younger fault that the thread
held before is overwritten on the first edge and is lost with it, so its group
can later retire whole, unless the head window loaded on that edge has already
taken it for the next group, which is then flushed as usual.

At each C4 edge the flush registers are loaded for the lowest-numbered pending
thread, together with whatever retire was granted at C3. The same edge empties
the thread: valid flops, head, tail, held fault, pending bit and payload buffer
are cleared, pending macro reads of the thread are dropped, its epoch flips,
and groups of the thread in the dispatch pipeline are squashed, so none of them
is left valid or in the buffer. A macro write registered before the flush edge
still takes place on it, into a row that the next group to use it writes again
before any read. The edge also clears the thread's head window, because the
window loaded on that edge still shows the faulting group as ready.

Each thread has a one-bit epoch, flipped by the block and by rename on every
flush of the thread. The dispatch check compares dispatch_epoch with the epoch
after any flush on the same edge, so dispatches that rename sent before it saw
the flush are dropped. Completions are checked at C1 against the current epoch
and the group's valid flop, so completions of flushed micro-ops still in
execution are dropped from both the done bits and the fault compare. The
execution cluster kills a flushed thread's micro-ops before the thread's next
flush, which is why one bit is enough.


Configuration handshake
=======================

THREAD_ENABLE and PRIORITY live in rob_ahb_regs on fabric_clk. The core uses
its own copy, loaded through a request and acknowledge toggle handshake.

- A send loads the holding register with the whole set and toggles the
  request. The holding register has no reset and loads only on the edge that
  starts a send, which happens only after the handshake has left reset.
- The core half sees the request through rob_sync and loads its copy on one
  core_clk edge, between two allocations. It then toggles the acknowledge.
- A send is requested after every write and whenever the handshake leaves
  reset (the request flag resets to 1). A write during a send leaves the flag
  set, and the next send starts when the acknowledge returns.
- The fabric half is reset by fabric_rst_n or by core_rst_n through
  rob_reset_sync. The core half is reset by core_rst_n or by fabric_rst_n
  through rob_reset_sync. The core copy itself is reset by core_rst_n only.

The bound is 8 fabric_clk cycles plus 8 core_clk cycles. The worst case is a
write just after a send has started. That send needs up to four core_clk cycles
to cross and load (three synchronizer edges and the load) and three fabric_clk
cycles for its acknowledge. The new send then needs one fabric_clk cycle to
start and four core_clk cycles to land, which makes 4 fabric plus 8 core
cycles. After a reset release the later half leaves reset within three cycles
of the other clock, and one send follows.

SYNC_BUSY is the OR of the request flag, the data phase of a write to
THREAD_ENABLE or PRIORITY, and a send in flight. The data-phase term is needed
because a STATUS read right behind the write samples SYNC_BUSY on the edge that
ends the write, before the request flag or the request toggle has changed. It
reads 1 while the handshake is in reset. The fabric half enters reset through
the two stages of rob_reset_sync, and the request flag is set on the next edge.
The acknowledge, cleared by the core reset, can arrive first and make a send
that a write has just started look acknowledged. A STATUS read whose address
phase ends up to the third fabric_clk edge after core_rst_n falls (the fourth
after a metastable first sample) can therefore read 0, also right behind a
write. Every read ending more than four fabric_clk cycles (10 ns) after the
fall reads 1 while the core domain is in reset.

The holding-register data into the core copy is the one data path that crosses
the clocks. It is constrained to one core_clk period by a maximum delay,
because the synchronized request that qualifies it arrives two edges later.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Period
     - Drives
   * - core_clk
     - 1176 ps (10 ns in shift mode)
     - Everything except the AHB port and its handshake half.
   * - fabric_clk
     - 2500 ps (10 ns in shift mode)
     - rob_ahb_regs and the fabric half of the handshake.

The macros' clock pins hang on an early branch of core_clk, at least 50 ps
ahead of the register mean at FF (about 100 ps at SS). Their hold time of
50 ps would otherwise need hold buffers on most of the 936 driven inputs (64
data, 12 address and 2 enable pins on each of twelve macros). Every macro input
is driven straight from a register in its channel, so the early clock costs
setup only on those short paths.

Every functional flop takes its own domain's reset port as a synchronous reset,
because no ASAP7 scan flop has an asynchronous reset. core_rst_n is timed as a
west input and fabric_rst_n as an AHB input. The ports therefore leave reset
on the same edge as the logic behind them, and a transfer in the first cycle
after release is accepted. Each domain's reset is ORed into every clock-gate
enable of that domain, so gated registers reset without traffic. Each reset
also enters the other domain through rob_reset_sync, only to hold the
handshake.

Reset of one domain alone:

- **core_rst_n** resets every core_clk flop. That includes groups, pointers,
  epochs, status, held faults, pending flushes, payload buffers, output
  registers, the core copy of the configuration (enables 0xF, weights 0) and
  the core half of the handshake. The fabric half follows within three
  fabric_clk edges. The AHB registers keep their values and the port keeps
  serving transfers. After release the set is sent again and the core runs on
  the reset copy until it lands.
- **fabric_rst_n** resets the AHB registers (0xF and 0x00) and the port, and
  the core half of the handshake follows within three core_clk edges. The
  core copy is not reset, so the retire split keeps running on it. After
  release the reset values are sent and replace it within the bound.

Minimum lengths, with both clocks running:

- **fabric_rst_n, 8 fabric_clk cycles (20 ns).** The core half must be in
  reset before the fabric half leaves reset and starts a send, or the core
  could sample the holding register while it changes. The core half enters
  reset at most three core_clk edges (3.5 ns) after fabric_rst_n falls, which
  is under two fabric_clk cycles. Eight leave a margin of four.
- **core_rst_n, 16 core_clk cycles (18.8 ns).** The fabric half must be in
  reset for at least one fabric_clk edge before the core half leaves reset, so
  that a send in flight is dropped and repeated. It enters reset at most three
  fabric_clk edges after core_rst_n falls, so it needs four fabric_clk cycles
  (10 ns, 8.5 core_clk cycles). Sixteen leave a margin of about two. Every
  core pipeline stage is cleared on the first reset edge.


Scan
====

The block has full scan with 16 chains on core_clk and one on fabric_clk. No
chain mixes clocks, so no lockup latches are needed. Flops are synthesized as
DFFHQN and swapped to SDFH, whose QN output inverts the chain. Chains are
stitched by location after global placement, and scan_out is tied low in the
RTL until then. The netlist at 61 groups has 5,865 flops, so the core chains
hold 363 or 364 flops (3.64 us of shift at 100 MHz) and the fabric chain 43
(run first-placement).

In shift mode (test_mode 1, scan_enable 1) both clocks run at 10 ns. scan_in has
a 4.0 ns input delay and scan_out a 4.0 ns output delay, which leaves 6 ns for
the first and last flop of each chain to reach its pin. scan_enable and
test_mode are held constant in each mode. In functional mode both are 0.


Floorplan
=========

The outline is derived from the area after the scan swap, with the taps, at 52%
starting utilization. Macros count in the utilization.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Low
     - High
   * - Standard cells, 48,000 cells as synthesized
     - 6,000 um2
     - 6,500 um2
   * - Scan swap, SDFHx1 is 0.073 um2 larger than DFFHQNx1, 6,000 flops
     - 440 um2
     - 440 um2
   * - Taps every 25 um in about 400 rows
     - 105 um2
     - 105 um2
   * - Macros, 12 x 8.36 um x 28 um
     - 2,809 um2
     - 2,809 um2
   * - Total
     - 9,354 um2
     - 9,854 um2
   * - Core at 52%
     - 17,990 um2
     - 18,950 um2
   * - Core at 1.6:1 (width x height)
     - 169.7 x 106.0 um
     - 174.1 x 108.8 um

The nominal core is about 172 x 107 um. The outline is fixed at RTL freeze from
the measured scan-swapped area with taps, by the same arithmetic, and the
check in CI then reads the placed utilization. The freeze fixes the outline
of the frozen RTL (run final, recorded in *Sign-off*): core 165.240 x 103.410 um
and die 169.560 x 107.730 um (18,267 um2), at 52.21% starting utilization.

The 1.6:1 ratio applies to the core, which reads 1.598:1 once its width is
rounded to the 0.054 um site and its height to the 0.27 um row. The die adds
2.16 um on every side, which is 40 sites and 8 rows, so the core stays on the
site and row grid, and the pins on the die edge and their M4 and M5 stubs lie
outside the rows and the ends of the M1 rails. The same 4.32 um added to both
sides makes the die 1.574:1, and the die is what the integrator sees in the
LEF. The
first full-size netlist at 61 groups (run first-placement, recorded in *First
placement at 1176 ps*) measured:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Measured
   * - Cells after synthesis, macros aside
     - 48,146 cells, 5,650 um2
   * - Cell area after the scan swap
     - 6,135 um2
   * - Taps and endcaps (3,343 cells)
     - 97 um2
   * - Core (width x height)
     - 166.698 x 104.220 um
   * - Die
     - 171.018 x 108.540 um
   * - Starting utilization, cells, taps and macros
     - 52.27%
   * - Cells after placement, taps and macros aside
     - 48,019

::

                north: AHB pins, fabric_clk, fabric_rst_n (west half)
    +-----------------------------------------------------------------+
    | AHB regs  |                       | macros T0, T1 (row of six)   |
    | + CDC     |   status array        |------------------------------|
  W | dispatch  |   (thread banks 0-3,  | payload buffers, head window,|  E
    | and       |    north to south)    | retire split, flush sequence | out
    | completion|                       | retire/free/flush registers  | regs
    | input regs|                       |------------------------------|
    | decoders, |                       | macros T2, T3 (row of six)   |
    | exception |                       |                              |
    | compare   |                       |                              |
    +-----------------------------------------------------------------+
               south: core_clk, core_rst_n, scan ports (centre)

- The twelve macros stand in two rows of six in the east half, flush with the
  north and south core edges. Each row is three facing pairs. One macro of a
  pair is mirrored so that its pins face its partner's across a shared channel
  of about 6 um, which holds the write registers, the read address registers
  and any hold buffers. A pair is 2 x 8.36 + 6 = 22.7 um wide, and a row with
  its halos about 72 um.
- The rows stop about 12 um short of the east edge, so the output registers
  can sit along the whole east edge.
- Between the rows lies a middle band of about 51 um (107 um less two 28 um
  rows), which holds the payload buffers, the head window, the retire split
  and the retire registers. Read data runs from both rows into it.
- The payload runs west to east: dispatch registers at the west edge, one
  register stage across the status array, write registers in the channels.
- The status array fills the west centre from edge to edge in height. Each
  completion port's predecoded group lines run east through it.
- Pins follow our own order. West inputs are grouped by port and east outputs
  by retire slot in slot order. The 316 west and 332 east pins are spread
  evenly from 2 um below the top of the core, on a whole number of 0.048 um
  steps. That gives six M4 tracks (0.288 um), so they take 91 um and 96 um of
  the 104 um edge. The 95 north pins sit above rob_ahb_regs in the west half.


Power
=====

- Rails on M1 and M2 follow the rows, with straps on M5 and M6 as the platform
  sets them (5.4 um pitch).
- Straps on M8 and M9 carry the supply down through M7 landing pads. M7 is
  otherwise a signal layer, and no signal is routed above it.
- Each macro's M4 supply bars are crossed by M5 straps in a macro grid.

The static drop is judged against 3% per rail, 21 mV of the 0.7 V supply, with
2.5 mW for each macro (30 mW, 43 mA in all) and the standard-cell power from
the activity of the sustained workload. The supply is fed at the block's M9
straps as the core grid will feed it. The block is one level, so the whole 3%
is its own. We aim for about a third each in the M8 and M9 straps with their
via stacks, in M5 and M6, and in the rails.


Timing budgets
==============

Budgets are at the slow corner against the mean clock arrival at the
registers. An SDFH clock-to-QN of about 130 ps, a setup of about 35 ps and 5%
derate on data and on unshared clock are assumed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Budget
   * - Register to register
     - 1176 - 35 uncertainty - 35 setup = 1106 ps for clock-to-QN and logic.
       With 5% derate, (130 + D) x 1.05 <= 1106 gives D of about 925 ps
       within a region. Derate on about 250 ps of unshared clock on each side
       takes another 25 ps across branches, so about 900 ps, or 20 LVT x1
       gates of 40 to 45 ps.
   * - West input to first register
     - 1176 - 530 - 35 - 35 = 576 ps, about 550 ps after derate. Input
       registers sit within about 20 um of the west edge.
   * - Last register to east output
     - 1176 - 590 - 35 = 551 ps, about 525 ps after derate, of which
       clock-to-QN takes 130 ps. Output registers sit within about 20 um of
       the east edge.
   * - Completion input register to held fault (C1)
     - About 17 levels of compare and select per thread. It fits only
       because the compare sits beside the input registers.
   * - Macro read to payload buffer
     - 1176 + 100 early clock - 240 access - 35 - 35 = 966 ps, about 920 ps
       after derate, for the read path across the middle band. The access
       time is 218 ps in the typical-only macro model, with 10% added.
   * - Register to macro input
     - 1176 - 100 early clock - 130 - 35 - 50 macro setup = 861 ps, for a
       path that stays in the macro channel.
   * - Register to clock-gate enable
     - A gate's clock arrives one subtree ahead of its registers, about
       150 ps before the register mean, and the ICG's setup is about 70 ps,
       so about 900 - 150 - 35 = 715 ps of logic. The enables therefore
       leave out decisions that need the status array: the stage and status
       gates open on every valid dispatch, accepted or not, and a block's gate
       opens for a completion of any epoch. The rows themselves still check
       accept and epoch.
   * - AHB input to register
     - 2500 - 1000 - 35 - 35 = 1430 ps, about 1360 ps after derate.
   * - AHB register to output
     - 2500 - 1000 - 35 = 1465 ps including clock-to-QN.

Macro figures rest on the typical-only macro model and are estimates.

Hold at FF: a macro input launched on the register clock changes at least the
50 ps clock offset plus a clock-to-QN of about 40 ps after the macro's edge,
against 50 ps of hold and 8 ps of uncertainty, which leaves about 30 ps.


Cells and threshold voltages
============================

- A build script writes a run-time copy of the flow's library list with every
  SLVT cell removed. A check of our own fails on any _SL cell in any netlist.
- Flops, clock gates and clock buffers are RVT unless a report shows a need.
- Logic is LVT where timing needs it, and a recovery stage swaps cells back to
  RVT by slack. Another script measures the RVT share against 30% of cells.


Sizing
======

GROUPS_PER_THREAD sets the depth of each thread (48 to 64 allowed, default
61). Most of the area scales with it, through the done and valid flops and the
status decoders. We set it from placed cell counts at the 1176 ps period,
because synthesis alone scatters by several hundred cells between neighbouring
values. Placed counts leave out taps and macros.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Groups
     - Cells after synthesis
     - Cells placed
     - Run
   * - 64
     - 49,715
     - 49,185
     - place-64 (NUM_CORES 8)
   * - 61
     - 48,146
     - 47,939
     - trial-61 (NUM_CORES 4)
   * - 60
     - 49,031
     - 48,909
     - trial-60 (NUM_CORES 4)
   * - 56
     - 47,028
     - not placed
     - synthesis only

The runs are recorded in *Group count from placed cells*. At 61 the placed
count is nearest the planned 48,000, and the value then stays fixed. With the
flow's own settings (NUM_CORES 8) the same RTL placed 48,019 cells, with 5,865
flops and 54 clock gates, at WNS +38.4 ps and TNS 0 at SS with ideal clocks
(run first-placement).

The group fields on the ports stay 6 bits wide. The macros keep 64 rows, of
which the first 61 are used. Groups 61 to 63 do not exist, and a completion
naming one of them is dropped.


Speed grade: 950 MHz
====================

The block has a second grade with core_clk at 1052 ps (950 MHz, 1052.6 ps
rounded down). RTL, function, macros, modes, die, pins, latency and throughput
are those of the 850 MHz grade, and the flow builds both from the same scripts
(``GRADE=950`` selects the grade's constraints and work folders). The fabric
keeps 400 MHz and scan shift 100 MHz. The uncertainty stays 35 ps for setup and
8 ps for hold, since it comes from the clock source.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - 850 MHz
     - 950 MHz
   * - core_clk
     - 1176 ps
     - 1052 ps
   * - West inputs and core_rst_n (45% of the period)
     - 530 ps
     - 474 ps
   * - East outputs (50% of the period)
     - 590 ps
     - 528 ps
   * - Crossing bounds between the clocks
     - 1176 ps
     - 1052 ps
   * - fabric_rst_n into core_clk, core_rst_n into fabric_clk
     - 2176 ps, 1706 ps
     - 2052 ps, 1526 ps

The edges keep their share of the period, because the neighbours close at the
same grade. Drivers and loads stay BUFx2 and 3 fF, and AHB stays at 1000 ps on
fabric_clk.

Budgets at 1052 ps, with the same assumptions as above:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Budget
   * - Register to register
     - 1052 - 35 - 35 = 982 ps. (130 + D) x 1.05 <= 982 gives D of about
       805 ps within a region and about 780 ps across branches, or 17 to 18
       LVT gates.
   * - West input to first register
     - 1052 - 474 - 35 - 35 = 508 ps, about 483 ps after derate.
   * - Last register to east output
     - 1052 - 528 - 35 = 489 ps, about 465 ps after derate.
   * - Register to clock-gate enable
     - About 780 - 150 - 35 = 595 ps of logic.
   * - core_rst_n to clock-gate enable
     - 508 ps less the gate's early clock (up to about 190 ps at SS), so
       about 280 ps from the pin to the enable.
   * - Macro read to payload buffer
     - 1052 + 100 - 240 - 35 - 35 = 842 ps, about 800 ps after derate
       (estimate, typical-only macro model).
   * - Register to macro input
     - 1052 - 100 - 130 - 35 - 50 = 737 ps.

The minimum reset lengths stay in cycles. core_rst_n needs four fabric_clk
cycles (10 ns), which is 9.5 core_clk cycles at 1052 ps, so the 16 cycles
(16.8 ns) leave a margin of about 2.7 fabric_clk cycles. fabric_rst_n stays 8
fabric_clk cycles, and the core half enters reset within three core_clk edges
(3.2 ns).

The die is that of the 850 MHz grade, 169.560 x 107.730 um, and is an input of
the grade's floorplan (``flow/outline_fixed.tcl``) instead of being derived
from its netlist. The floorplan log gives the starting utilization on that
outline.


Reference model
===============

The Python reference model follows this note and *situla-rob interface* edge
for edge on core_clk, with the configuration set directly, and has a small
transaction model of the registers. Its tests cover the latency of exactly
five cycles, 4.0 micro-ops per cycle on four threads, one group per cycle from
one thread and eight micro-ops per cycle with two threads, and the failing
cases of the design review at model level.
