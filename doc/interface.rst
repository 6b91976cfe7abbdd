====================
situla-rob interface
====================

situla-rob takes one group of up to four micro-ops a cycle from rename, records
completions from eight execution ports, and retires the groups of each thread
in order on eight retire slots. The old physical tags of retired micro-ops go
out on eight free-list slots, and a faulting micro-op ends in a flush of its
thread alone. A 32-bit AHB-Lite slave on the fabric clock holds the thread
enables and priority weights.

This note gives what is seen at the ports and registers. The testbench and the
reference model check exactly this, so every rule here is stated at the pins.


Conventions
===========

- Cycles are core_clk cycles unless the port is on fabric_clk. A value is
  *presented in cycle n* and sampled by the rising edge that ends cycle n,
  which we call edge n. A register loaded at edge n presents its value in
  cycle n + 1.
- Every output is driven straight from a register.
- A micro-op is named by {thread, group, slot}. Each thread owns
  GROUPS_PER_THREAD groups (61 by default, 48 to 64 allowed) numbered from 0.
  Groups are allocated in order from the thread's tail, which wraps from
  GROUPS_PER_THREAD - 1 to 0. Both the block and rename start every tail at
  group 0 and every epoch at 0 after reset.
- A group is *held* by its thread from the edge that accepts its dispatch until
  the edge that grants it in full or flushes the thread. It is *allocated* from
  the edge after the one that accepts it until the same point. The head group
  of a thread is its oldest allocated group.
- Age within a thread is counted from the head: group (g - head) mod
  GROUPS_PER_THREAD first, then slot. Lower is older.
- A packed port of N elements of W bits holds element i in bits
  [W*i + W - 1 : W*i].


Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 14 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - Core clock, 1176 ps (850 MHz), or 1052 ps in the 950 MHz grade.
   * - core_rst_n
     - in
     - 1
     - core_clk
     - Synchronous reset of the core domain, active low, released on a
       core_clk edge.
   * - fabric_clk
     - in
     - 1
     -
     - AHB clock, 2500 ps (400 MHz), asynchronous to core_clk.
   * - fabric_rst_n
     - in
     - 1
     - fabric_clk
     - Synchronous reset of the fabric domain (HRESETn), active low, released
       on a fabric_clk edge.
   * - scan_enable
     - in
     - 1
     - both
     - Shift enable of every chain. Held at 0 in functional mode.
   * - test_mode
     - in
     - 1
     - static
     - 1 in scan test. The reset synchronizers then pass the raw reset.
       Held at 0 in functional mode.
   * - scan_in
     - in
     - 17
     - bits 0 to 15 core_clk, bit 16 fabric_clk
     - Input of chain i on bit i.
   * - scan_out
     - out
     - 17
     - as scan_in
     - Output of chain i on bit i. Reads 0 until the chains are stitched.

Dispatch (west edge)
--------------------

Fields of a slot whose bit in dispatch_uop_valid is 0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 5 6 9 38 20

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Packing
   * - dispatch_valid
     - in
     - 1
     - core_clk
     - A group is presented.
     -
   * - dispatch_thread
     - in
     - 2
     - core_clk
     - Thread of the group.
     -
   * - dispatch_epoch
     - in
     - 1
     - core_clk
     - Rename's epoch of that thread.
     -
   * - dispatch_uop_valid
     - in
     - 4
     - core_clk
     - Live slots. Only 4'b0001, 4'b0011, 4'b0111 and 4'b1111 are legal.
     - bit i is slot i
   * - dispatch_dest_valid
     - in
     - 4
     - core_clk
     - The micro-op writes a register.
     - bit i is slot i
   * - dispatch_arch_dest
     - in
     - 24
     - core_clk
     - Architectural destination.
     - 4 x 6
   * - dispatch_new_tag
     - in
     - 40
     - core_clk
     - New physical tag of the destination.
     - 4 x 10
   * - dispatch_old_tag
     - in
     - 40
     - core_clk
     - Physical tag that the destination held before, freed at retire.
     - 4 x 10
   * - dispatch_branch
     - in
     - 4
     - core_clk
     - Branch flag.
     - bit i is slot i
   * - dispatch_store
     - in
     - 4
     - core_clk
     - Store flag.
     - bit i is slot i
   * - dispatch_pc
     - in
     - 48
     - core_clk
     - PC of the group, one per group.
     -

Completion (west edge)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 5 6 9 38 20

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Packing
   * - complete_valid
     - in
     - 8
     - core_clk
     - Completion port i carries a completion.
     - bit i is port i
   * - complete_thread
     - in
     - 16
     - core_clk
     - Thread of the micro-op.
     - 8 x 2
   * - complete_group
     - in
     - 48
     - core_clk
     - Group of the micro-op.
     - 8 x 6
   * - complete_slot
     - in
     - 16
     - core_clk
     - Slot of the micro-op.
     - 8 x 2
   * - complete_epoch
     - in
     - 8
     - core_clk
     - Epoch that the micro-op was dispatched with.
     - bit i is port i
   * - complete_exception
     - in
     - 8
     - core_clk
     - The micro-op faulted.
     - bit i is port i
   * - complete_cause
     - in
     - 40
     - core_clk
     - Fault cause, read only with complete_exception.
     - 8 x 5

Retire, free list and flush (east edge)
---------------------------------------

A retire or free slot whose valid bit is 0 drives 0 on every other field of
that slot, and every flush field is 0 when flush_valid is 0.

.. list-table::
   :header-rows: 1
   :widths: 22 5 6 9 38 20

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Packing
   * - retire_valid
     - out
     - 8
     - core_clk
     - Retire slot i carries a micro-op.
     - bit i is slot i
   * - retire_thread
     - out
     - 16
     - core_clk
     - Thread of the micro-op.
     - 8 x 2
   * - retire_dest_valid
     - out
     - 8
     - core_clk
     - The micro-op writes a register.
     - bit i is slot i
   * - retire_arch_dest
     - out
     - 48
     - core_clk
     - Architectural destination.
     - 8 x 6
   * - retire_new_tag
     - out
     - 80
     - core_clk
     - New physical tag, to the architectural map.
     - 8 x 10
   * - retire_branch
     - out
     - 8
     - core_clk
     - Branch flag.
     - bit i is slot i
   * - retire_store
     - out
     - 8
     - core_clk
     - Store flag.
     - bit i is slot i
   * - retire_group_done
     - out
     - 4
     - core_clk
     - A whole group of thread t retires in this cycle. Not set for the older
       micro-ops of a faulting group.
     - bit t is thread t
   * - free_valid
     - out
     - 8
     - core_clk
     - retire_valid[i] and retire_dest_valid[i].
     - bit i is slot i
   * - free_tag
     - out
     - 80
     - core_clk
     - Old physical tag of the micro-op in retire slot i.
     - 8 x 10
   * - flush_valid
     - out
     - 1
     - core_clk
     - A thread is flushed in this cycle.
     -
   * - flush_thread
     - out
     - 2
     - core_clk
     - Flushed thread.
     -
   * - flush_group
     - out
     - 6
     - core_clk
     - Faulting group. The thread's allocation resumes at this group.
     -
   * - flush_slot
     - out
     - 2
     - core_clk
     - Slot of the faulting micro-op.
     -
   * - flush_cause
     - out
     - 5
     - core_clk
     - Cause of the fault.
     -
   * - flush_pc
     - out
     - 48
     - core_clk
     - PC stored with the faulting group.
     -

AHB-Lite slave (north edge)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 5 6 9 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ahb_hsel
     - in
     - 1
     - fabric_clk
     - Slave select.
   * - ahb_haddr
     - in
     - 12
     - fabric_clk
     - Byte address inside the 4 KiB window.
   * - ahb_htrans
     - in
     - 2
     - fabric_clk
     - Transfer type. NONSEQ and SEQ are transfers, IDLE and BUSY are not.
   * - ahb_hwrite
     - in
     - 1
     - fabric_clk
     - 1 for a write.
   * - ahb_hsize
     - in
     - 3
     - fabric_clk
     - Transfer size. Byte, halfword and word are served.
   * - ahb_hburst
     - in
     - 3
     - fabric_clk
     - Not read. Every beat of a burst is served as a single transfer.
   * - ahb_hprot
     - in
     - 4
     - fabric_clk
     - Not read. The registers have no protection levels.
   * - ahb_hwdata
     - in
     - 32
     - fabric_clk
     - Write data, in the data phase.
   * - ahb_hready
     - in
     - 1
     - fabric_clk
     - The previous transfer on the bus has ended.
   * - ahb_hrdata
     - out
     - 32
     - fabric_clk
     - Read data. 0 outside the data phase of an OKAY read. Bits [31:8]
       always read 0.
   * - ahb_hreadyout
     - out
     - 1
     - fabric_clk
     - The data phase ends in this cycle.
   * - ahb_hresp
     - out
     - 1
     - fabric_clk
     - 1 for ERROR.


Registers
=========

Offsets are byte addresses on ahb_haddr. Bits not listed read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 9 16 14 8 8 45

   * - Offset
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x000
     - THREAD_ENABLE
     - [3:0]
     - 0xF
     - RW
     - Bit t lets thread t take part in the retire split.
   * - 0x004
     - PRIORITY
     - [7:0]
     - 0x00
     - RW
     - Weight of thread t in bits [2t+1:2t]. Weight 3 is served first.
   * - 0x008
     - STATUS
     - [0] SYNC_BUSY
     - 1
     - RO
     - 1 while the core copy of THREAD_ENABLE and PRIORITY may differ from
       the registers, except within four fabric_clk cycles after core_rst_n
       falls (see Configuration delivery). Writes are ignored with an OKAY
       response.

Every offset from 0x00C to 0xFFF is unmapped.


Normal operation
================

Dispatch
--------

A group presented in cycle d is accepted unless one of the drop rules below
applies. It is judged against the thread as the grants and any flush at edge d
leave it, so a group freed by a full grant at edge d can be taken by the
dispatch sampled on that edge. The accepted group takes the thread's tail as
its group number, and the tail moves on by one. Its micro-ops can be completed
from cycle d + 2.

Rename keeps its own copy of each tail and a count of free groups per thread.
It counts one group used for every dispatch it presents with the current
epoch, and one group freed for every cycle in which retire_group_done[t] is
presented. On flush_valid for thread t it sets the tail to flush_group and the
count to GROUPS_PER_THREAD, and flips its epoch. A dispatch that it presents in
the same cycle still carries the old epoch, is dropped, and is not counted.

Completion
----------

A completion presented in cycle n is recorded at edge n + 1 when its epoch
equals the thread's epoch at that edge and its group is allocated then. It
marks the micro-op done. With complete_exception it is also a fault. Each
thread holds one fault, the oldest recorded since its last flush, together with
its slot and cause. A younger fault never replaces an older one.

Retire order
------------

An allocation is made at every edge. The allocation at edge a sees every
completion presented up to cycle a - 3, every grant made up to edge a - 1, and
the core copy of the configuration. A thread is ready at edge a when all of the
following hold:

- its bit in the core copy of THREAD_ENABLE is 1 and it has no flush
  pending,
- it has a head group after the grants up to edge a - 1,
- either every live slot of the head group is done and the held fault is not
  in that group (a full grant of the live micro-ops), or the held fault is in
  the head group and every slot below the fault's slot is done (a partial
  grant of the slots below the fault, which may be none).

Ready threads are ordered by weight, highest first. Threads of equal weight
follow round-robin order, starting at the pointer. The walk grants each ready
thread in that order while its grant fits in what is left of the eight retire
slots. The first grant that does not fit ends the walk, and no later thread is
granted. A thread gets at most one grant per edge. The pointer then moves to
the thread after the last one granted and stays put when nothing is granted.
It is 0 after reset.

A full grant frees the group, so the next group of the thread is its head at
the next allocation. A partial grant sets the thread's flush-pending bit, which
keeps it out of the walk until its flush. A thread whose enable is 0 keeps its
groups, and its completions and faults are still recorded.

The payload of a group never holds its grant back. After a dispatch in cycle
d the earliest completion that is recorded is presented in cycle d + 1, so the
earliest grant of the group is at edge d + 4, and its payload is in place by
then.

Retire and free outputs
-----------------------

The micro-ops granted at edge a are presented in cycle a + 2. They fill retire
slots 0 upward in grant order, and each group's micro-ops in slot order.
retire_group_done[t] is set in the same cycle for every full grant of thread t.
Free slot i carries the old tag of retire slot i when that micro-op has a
destination. A micro-op without a destination still presents the
dispatch_arch_dest and dispatch_new_tag values it was dispatched with on
retire_arch_dest and retire_new_tag, while its free slot stays idle.

Flush
-----

At every edge the flush registers are loaded for the lowest-numbered thread
whose flush-pending bit is set before that edge. A thread granted
partially at edge a is therefore flushed in cycle a + 2, together with the
retire of its older micro-ops, when no lower-numbered thread is pending. Each
lower-numbered pending thread delays it by one cycle. Other threads keep
retiring throughout. flush_group, flush_slot and flush_cause name the fault
that sized the partial grant, as the allocation at edge a saw it.

The edge that loads the flush (edge p - 1 for a flush presented in cycle p)
empties the thread. Every group it holds is released, including groups
accepted but not yet allocated. Head and tail move to flush_group, the held
fault and the pending bit clear, and its epoch flips.

Timing of outputs
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Output
     - Cause
     - Presented in cycle
   * - retire_*, free_*, retire_group_done
     - Head group that wins the allocation as soon as it can, last needed
       completion presented in cycle n
     - n + 5
   * - retire_*, free_*, retire_group_done
     - Next group of the same thread, already complete, no contention
     - one cycle after the previous group of the thread
   * - retire_*, free_*, retire_group_done
     - Group dispatched in cycle d, at the head, completed in cycle d + 2
     - d + 7
   * - flush_* with the older micro-ops
     - Faulting completion at the head, presented in cycle n, older slots done
     - n + 5, plus one cycle for each lower-numbered pending thread
   * - every east output at 0
     - First edge e with core_rst_n low
     - from e + 1 while core_rst_n stays low
   * - ahb_hrdata, ahb_hreadyout, ahb_hresp (OKAY)
     - Address phase in fabric cycle m
     - fabric cycle m + 1
   * - ahb_hreadyout, ahb_hresp (ERROR)
     - Address phase in fabric cycle m
     - fabric cycles m + 1 and m + 2
   * - Core copy of the configuration
     - End of a write's data phase, or the later reset release
     - within 8 fabric_clk cycles plus 8 core_clk cycles
   * - Retire order under a new configuration
     - Core copy changed at edge c
     - allocation at edge c + 1, outputs from cycle c + 3


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Two or more completions of one micro-op in one cycle
     - The micro-op is done. It is a fault when any of them carries
       complete_exception, with the cause of the lowest-numbered faulting port.
   * - A completion of a micro-op that is already done
     - Recorded again. Done stays 1. With complete_exception it is a fault,
       held when it is older than the held fault. See the completion rules
       below for when execution may send it.
   * - Faults of equal age in one cycle
     - The lowest-numbered port wins.
   * - A completion and a dispatch of one group, both in cycle d
     - The completion belongs to the previous use of the group and is
       dropped. The dispatch is accepted as usual.
   * - A completion presented in cycle d + 1 after a dispatch in cycle d,
       which the rules for execution do not allow
     - Recorded like any other. The group retires five cycles after its last
       completion, in cycle d + 6 at the earliest.
   * - A flush and a retire of one thread in one cycle
     - Both are presented. The retire slots hold the micro-ops older than the
       fault, the flush names the fault.
   * - A fault in slot 0 of the head group
     - The partial grant takes no retire slot. The flush is presented with
       retire_group_done[t] at 0.
   * - A partial grant of thread t at edge a, and a fault of t older than the
       one that sized it, presented in cycle a - 2 or later (only possible
       against the repeat rule for execution)
     - No effect. The retire slots carry the micro-ops below the fault that
       sized the grant, and the flush names that fault, also when it waits
       for lower-numbered threads. The flush clears the later fault.
   * - A repeated faulting completion of a micro-op already done, recorded
       at the edge of its group's full grant (only possible against the
       repeat rule for execution)
     - The group retires whole and the fault is discarded. A younger fault
       that the thread held before is discarded with it, so that its group
       retires whole, unless the head window loaded on that edge has already
       taken it for the next group, which is then flushed as usual.
   * - Several threads pending a flush
     - One flush a cycle in thread-number order. Their older micro-ops
       retire with their grants, independent of the flush order.
   * - A dispatch for thread t presented in cycle p - 1, flush of t in
       cycle p
     - Judged after the flush, against the new epoch and an empty thread.
       A dispatch with the old epoch is dropped.
   * - Completions of thread t presented in cycle p - 2 or later with the
       old epoch, flush of t in cycle p
     - No effect. Completions presented earlier are erased by the flush.
   * - A full grant at edge a, and a dispatch to the same full thread
       presented in cycle a
     - The dispatch takes the group that the grant frees. One presented in
       cycle a - 1 is dropped. Rename, which counts from retire_group_done,
       does not use the group before cycle a + 2.
   * - A configuration change and an allocation
     - Every allocation uses one whole configuration. Which allocation first
       uses the new one is free between the earliest edge and the bound given
       under Configuration delivery and Resets.
   * - THREAD_ENABLE cleared for a thread with a flush pending
     - The flush still takes place. Only later allocations skip the thread.
   * - An AHB write followed by a read of the same register in the next
       transfer
     - The read returns the written value.
   * - An AHB read followed by a write of the same register in the next
       transfer
     - The read returns the value before the write.
   * - A write while a send to core_clk is in flight
     - The registers take the write at once. The whole set is sent again after
       the acknowledge, so the core copy may skip the intermediate value but
       ends equal to the registers within the bound.
   * - A read of STATUS with its address phase in the data phase of a write
       to THREAD_ENABLE or PRIORITY, or in the fabric cycle after it
     - SYNC_BUSY reads 1, except within four fabric_clk cycles after
       core_rst_n falls, as given under Configuration delivery.


Drop rules
==========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Transfer
     - Dropped without any effect when
   * - Dispatch in cycle d
     - core_rst_n is low at edge d, or dispatch_epoch differs from the thread's
       epoch after any flush at edge d, or the thread still holds
       GROUPS_PER_THREAD groups after the grants and any flush at edge d.
   * - Completion in cycle n
     - core_rst_n is low at edge n or n + 1, or complete_epoch differs from
       the thread's epoch at edge n + 1, or the group is not allocated at edge
       n + 1 (never dispatched, dispatched in cycle n or later, already
       retired, or a group number of GROUPS_PER_THREAD or more, which is 61
       to 63 by default), or the thread is flushed at edge n + 1.
   * - AHB transfer
     - fabric_rst_n is low, or the address is unmapped, or ahb_hsize is wider
       than 32 bits. The last two get an ERROR response.

A dropped completion is dropped from the fault compare as well as from the
done bits. A dropped dispatch does not move the tail.


Rules for rename and execution
==============================

The block relies on these rules and does not check them.

- dispatch_uop_valid is one of 4'b0001, 4'b0011, 4'b0111 and 4'b1111. The
  group size at retire is decoded from these four patterns only, so any other
  pattern retires a wrong number of micro-ops.
- Rename never dispatches to a thread that holds GROUPS_PER_THREAD groups. It
  keeps the count described under Dispatch.
- Rename flips its epoch of a thread on each flush_valid for that thread, and
  not otherwise.
- A completion is presented no earlier than two cycles after its dispatch
  (cycle d + 2 for a dispatch in cycle d).
- A completion names a live slot of an accepted group that has not yet
  retired, or carries the epoch of a flush that removed it.
- A micro-op already done may be completed again in a later cycle only while
  an older micro-op of its group is still to be completed in that cycle or
  later. The allocation three edges on may otherwise have retired the
  micro-op, and a late fault would then be held for a group that no longer
  exists.
- Execution presents no completion of a flushed micro-op after the cycle in
  which the next flush of its thread is presented, because the one-bit epoch
  would match again.


AHB-Lite responses
==================

- A transfer is taken at a fabric_clk edge at which ahb_hsel,
  ahb_htrans[1] and ahb_hready are all 1. IDLE and BUSY get an OKAY response
  with no wait state.
- A transfer to a mapped offset with ahb_hsize of byte, halfword or word gets
  OKAY with no wait state. The data phase is the next fabric cycle.
- Unmapped offsets and ahb_hsize above 3'b010 get the two-cycle ERROR
  response: ahb_hreadyout 0 with ahb_hresp 1, then ahb_hreadyout 1 with
  ahb_hresp 1. Nothing changes and ahb_hrdata is 0.
- Byte and halfword writes update only the byte lanes that they address. Every
  register bit sits in lane 0, so only a write that includes byte 0 of a word
  changes it. Reads return the whole word whatever the size.
- Transfers must be aligned to their size, as AHB-Lite requires.
- A write takes effect at the end of its data phase. A read in the next
  transfer sees the new value.
- Outside a data phase ahb_hreadyout is 1, ahb_hresp is 0 and ahb_hrdata is 0.


Configuration delivery
======================

THREAD_ENABLE and PRIORITY are sent to a core copy through a request and
acknowledge toggle handshake. The whole set is sent after every write and
whenever the handshake leaves reset. The core copy is loaded on one core_clk
edge and changes only between two allocations.

The core copy equals the registers within 8 fabric_clk cycles plus 8 core_clk
cycles after the data phase of the last write, or after the later of the two
reset releases. Every write to THREAD_ENABLE or PRIORITY that gets OKAY starts
a send, whatever its size and byte lanes.

A written value is never used early. Let edge k be the first core_clk edge at
or after the fabric_clk edge that ends the data phase of the write. The request
of its send reaches the two synchronizer stages on edges k and k + 1 at the
earliest, so the core copy takes the value on edge k + 2 at the earliest, and
the first allocation that can use it is at edge k + 3, with its retire in cycle
k + 5. The promise is one edge less, which leaves margin for a core_clk edge
that falls close to the fabric_clk edge. Every allocation up to edge k + 1 uses
the configuration from before the write, so the retire outputs presented up to
cycle k + 3 follow it. The reset values that a fabric reset puts in the
registers obey the same rule, counted from the first fabric_clk edge at which
fabric_rst_n is low.

SYNC_BUSY is 1 from the data phase of such a write until the acknowledge of the
last send has returned and no send is pending, which is within the same bound.
The request takes three core_clk edges and the acknowledge two fabric_clk edges
to cross, so a read of STATUS whose address phase falls in the data phase of
the write, or in the fabric cycle after it, returns 1, except within four
fabric_clk cycles after core_rst_n falls. SYNC_BUSY also reads 1 from the first
transfer after a fabric reset until the reset values have been delivered, and,
while the core domain is in reset, in every read whose address phase ends more
than four fabric_clk cycles (10 ns) after core_rst_n falls. The core reset
reaches the fabric side through a synchronizer, so an earlier read can return
0, also right behind a write, although the core copy has already gone to its
reset values. That is a read whose address phase ends on the third fabric_clk
edge after core_rst_n falls or earlier, or on the fourth when the first of
those edges samples the fall metastable.


Resets
======

Both clocks run during either reset. A transfer presented in the first cycle
after its own domain's reset is released is accepted.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - Reset
     - Minimum low time
     - While low
     - After release
   * - core_rst_n alone
     - 16 core_clk cycles
     - Every group, pointer, epoch, status bit, held fault, pending flush,
       payload and output register goes to its reset value, and so does the
       core copy of the configuration (enables 0xF, weights 0). No dispatch or
       completion is accepted. Every east output is 0 from the cycle after the
       first edge with core_rst_n low. The AHB port keeps working and the AHB
       registers keep their values. SYNC_BUSY reads 1 in every read whose
       address phase ends more than four fabric_clk cycles after core_rst_n
       falls. An earlier read can return 0, also right behind a write.
     - The registers are sent again and reach the core copy within the bound,
       on edge r + 2 at the earliest for a release at edge r, the first edge
       that samples core_rst_n high.
   * - fabric_rst_n alone
     - 8 fabric_clk cycles
     - The AHB registers and port logic reset. No transfer is accepted.
       ahb_hreadyout is 1, ahb_hresp 0 and ahb_hrdata 0. The retire split keeps
       running on its current copy.
     - The reset values are sent and reach the core copy within the bound.
   * - both
     - both of the above
     - The union of the two rows.
     - As for the later release.
