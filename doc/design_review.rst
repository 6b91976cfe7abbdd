=========================
situla-rob design review
=========================

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it
and recomputed its budgets. R1 to R13 are their findings on the plan. S1 and S2
come from the second review, of the plan as fixed. Every fix below is part of
*situla-rob specification* and *situla-rob interface*.

Bench runs are selected with +test=NAME. The twelve runs (the ten tests, with
faults and flush_epoch again on other seeds) use the default of 61 groups a
thread, and all pass in a run of the sign-off command's lock, design, bench,
coverage and mutant checks on the current RTL. That run covered every line and
115 of 116 branches, and caught 28 of 30 mutants and 18 of 20 control mutants.
Model tests are the pytest cases of the Python reference model.

M1 to M3 are the lines of the surviving mutants. No bench run can catch them,
because the mutated term never reaches the ports. Each is settled by SBY
proofs in tests/formal/ (``make mutant-proofs``) on the RTL with its clock
gates (multiclock), by abc pdr or by k-induction on smtbmc with z3, and a cover
on smtbmc with z3 shows that the mutated term is exercised. Two of them assume
the partition bound, that the partition-full flag of rob_dispatch agrees with
the number of groups the thread holds, which the status array's valid flops
give and no proof here covers. The design is not changed for the mutants, so
they stay in the table as weaknesses of the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Readiness was the AND of four done bits, which a retired group leaves
       set. A thread whose partition is empty, or whose next group was
       dispatched a cycle ago on its second lap, retired and freed the old
       row a second time.
     - high
     - A valid flop per group, set by the dispatch write and cleared by the
       grant. A group is ready only when valid.
     - Bench wrap, including an empty thread whose next group comes on its
       second lap, and workload. Model tests
       test_r1_no_stale_row_retires_after_a_full_lap and
       test_sustained_four_threads_four_uops_per_cycle_past_wrap.
   * - R2
     - The buffer fill was decided at dispatch by occupancy. From group 3 of
       a thread streaming one group a cycle, a group joined the oldest on or
       before its macro write edge and the read returned the previous lap's
       word.
     - high
     - The fill is decided on the edge that loads the write registers. A
       group then among the oldest is copied from them, any other is read
       after it joins.
     - Bench stream, with the macro model's assertion on a read meeting a
       write. Model tests
       test_r2_group_joining_the_oldest_around_its_write_edges and
       test_r2_no_macro_read_meets_a_write_and_payload_is_right.
   * - R3
     - Counted on the pins, C0 to C4 already take five cycles, and a flush one
       cycle after the retire of the older micro-ops took six.
     - high
     - No stage on this route. The flush is loaded at C4 with that retire.
     - Bench latency, which measures 5 cycles (head_latency_cycles). Model
       tests test_latency_is_five_cycles_from_last_completion and
       test_flush_of_faulting_head_comes_with_older_uops_after_five_cycles.
   * - R4
     - Empty slots are marked done at dispatch, so a one-micro-op group
       looked like a full one and the group size had no source.
     - medium
     - Four slot-valid bits in the group word (60 of 64 bits), carried into
       the payload buffer.
     - Bench faults, flush_epoch, wrap, config, ahb and resets, whose random
       traffic uses groups of one to four. Model test
       test_r4_group_sizes_one_to_four_slot_by_slot.
   * - R5
     - The window loaded on the grant edge still showed a partially granted
       thread as ready, so its older micro-ops retired twice or a younger
       group retired after the fault.
     - high
     - A flush-pending bit, set with the partial grant, takes the thread out
       of the split and holds its head. Pending threads flush one a cycle in
       thread order, and the flush edge clears the thread's window.
     - Bench faults, with two to four threads faulting in one cycle. Model
       tests
       test_r5_faults_in_several_threads_flush_one_per_cycle_in_thread_order
       and test_r5_partially_granted_thread_does_not_retire_again_before_its_flush.
   * - R6
     - The flush reaches rename late in its cycle. Groups sent before rename
       saw it were written at the resume point, and rename's mirror of the
       tail was lost.
     - high
     - A one-bit epoch per thread on dispatch_epoch. Stale dispatches are
       dropped, and the flush squashes the thread's groups in the dispatch
       pipeline.
     - Bench flush_epoch, with rename acting on the flush zero to three
       cycles late. Model test
       test_r6_stale_dispatches_around_a_flush_are_dropped.
   * - R7
     - A faulting completion sampled on the flush edge became the held fault
       of the emptied thread and later flushed correct-path work.
     - high
     - Completions carry complete_epoch. Stale ones and those to unallocated
       groups are dropped from the status write and the fault compare, and
       the flush wins on its own edge.
     - Bench flush_epoch. Model test
       test_r7_stale_completions_on_and_after_the_flush_leave_no_fault at
       48, 61 and 64 groups.
   * - R8
     - With toggle registers reset per domain, a core reset after an even
       number of writes left the core on reset values while AHB read back
       the written ones, and a write made during the core reset was lost.
     - high
     - Both halves of the handshake are held in reset while either reset is
       asserted. The whole set is sent from a holding register after every
       write and whenever the handshake leaves reset.
     - Bench resets and config. Each reset alone in mid-traffic and in each
       cycle of a configuration transfer, then the core copy against an AHB
       read.
   * - R9
     - A two-flop reset synchronizer released the port logic two edges after
       its neighbours, so a transfer in the first cycles after reset was
       dropped.
     - high
     - Each reset is released synchronously outside and used directly as a
       synchronous reset. Only the handshake sees the other domain's reset
       through rob_reset_sync.
     - Bench resets, with an access on every port in the first cycle after
       each reset. Model test
       test_core_reset_clears_outputs_and_accepts_dispatch_in_first_cycle.
   * - R10
     - With the bus idle during reset, a register behind a clock gate saw no
       edge and kept its old value.
     - medium
     - Each domain's reset is ORed into every gate enable of that domain.
     - Bench resets, both resets from a random state with the traffic
       stopped. make xcheck (Icarus, unknown inputs, both resets at their
       minimum lengths) finds no unknown output bit after reset, and make
       xcheck-netlist finds none on the final netlist, where an unknown
       enable makes the gated clock unknown.
   * - R11
     - With SDFH clock-to-QN of about 130 ps, 35 ps setup and derate on
       unshared clock, logic gets about 900 ps (20 gates), not 25 to 30
       gates. The exception compare in the middle band needed about 17 levels
       and 60 to 110 um of wire.
     - medium
     - The budget is restated. The compare sits beside the completion input
       registers with a head pointer copy a cycle late.
     - Placement timing at SS with ideal clocks (run first-placement, WNS
       +38.4 ps, TNS 0, exception compare 142 ps of slack), in *First
       placement at 1176 ps*. Sign-off on the routed design (runs final and
       eco, in *Sign-off*): setup -3.8 ps on one clock-gate enable before
       the ECO and +6.8 ps at SS after it. Run eco-2 (*ECO, second round*):
       +4.9 ps at SS, TNS 0. Run release, the design of record (*Release
       run*): +17.9 ps at SS, TNS 0.
   * - R12
     - A 50 ps early macro clock at SS shrinks to about 26 ps at FF against
       the macros' 50 ps hold, which leaves hold repair to buffer most of the
       macro inputs.
     - medium
     - The macro clock is at least 50 ps early at FF, and every macro input
       is driven from a register in its channel.
     - Hold at FF after the tree and on the routed design, and the clock
       report, which fails a macro less than 50 ps ahead at FF and is seen to
       fail on a tree-stage database with one macro branch moved onto a
       register leaf net (*Clock tree, second build*, *Sign-off*, *ECO,
       second round*). After the tree all 12 macros were 60 to 79 ps ahead
       at FF, with 3,689 hold buffers and none on a macro input. On the
       routed design of run final they were 41 to 78 ps ahead:
       g_payload[1].payload.tags_high hung on a 160 um branch from the clock
       port. The ECO's clock stage put repeaters on the four long branches,
       and on run eco-2 the macros are 67.9 to 80.5 ps ahead at FF in both
       modes. Hold passes at every corner. The tree stage now puts repeaters
       on branches over 100 um, and in run rebuild-1 the routed macros are
       62.5 to 96.2 ps ahead at FF with no ECO repeater (*Closure at the
       cause*). In run release, the design of record, the clock report reads
       62.7 to 96.6 ps at FF in both modes (*Release run*).
   * - R13
     - An outline sized from the DFFHQN netlist grows by about 440 um2 when
       the flops become SDFH, and the taps add about 100 um2, which raised the
       starting utilization to about 55%.
     - medium
     - The outline is sized from the scan-swapped area with taps at 52%.
     - scripts/check_floorplan.py in CI and in make signoff, which reads
       52.21% on the placed design of run final.
   * - S1
     - A fabric reset during a send reset the holding register while the core
       half, not yet in reset, was loading its copy from it. The core copy
       could take a value that the registers never held.
     - high
     - The holding register has no reset and loads only on the edge that
       starts a send, after the handshake has left reset. The minimum fabric
       reset of 8 fabric_clk cycles lets the core half enter reset first.
     - Bench resets, with a reset at its minimum length in each cycle of a
       configuration transfer, then the core copy against an AHB read.
   * - S2
     - With a three-group buffer, one thread retiring a group every cycle
       needs the group that joins the buffer at the grant of the previous
       group one cycle before its read data arrives. The head could be
       granted before its payload was there.
     - high
     - The buffer is four groups deep with the copy-or-read rule on the four
       oldest, and a thread is ready only when its head group's payload is in
       the buffer.
     - Bench stream, a backlog on every thread. Model tests
       test_s2_backlog_streams_one_group_per_cycle_through_the_read_path and
       test_s2_three_group_buffer_cannot_stream, which shows the three-group
       buffer draining three groups in four cycles.
   * - M1
     - Mutant of rob_payload.sv line 249: return_valid stuck at 0 in the
       head look-ahead (k = 0) of thread 2. The look-ahead would miss a read
       that returns into the head entry.
     - low
     - None. No read returns into the head entry. A group that is not copied
       joins the four oldest at offset 3, and its read returns two edges
       later, by when it has reached offset 1 at most. The head moves only
       on a grant, which needs the look-ahead of the edge before.
     - Proof payload_head_return: the term is 0 in every state after reset.
       It assumes the split's grant rule, which proof split_grant_rule shows
       on rob_retire_split, and the partition bound.
   * - M2
     - Mutant of rob_payload.sv line 248: the copy term of the next-group
       look-ahead (k = 1) of thread 1 stuck at 0. In a cycle where the
       second group of a thread is copied, the look-ahead shows it absent.
     - low
     - None. On that edge the split can load the group into a window only as
       not ready: its status row was written on the edge before with done
       set for the empty slots alone, and it holds no fault. Only a group of
       4'b0000, which the interface rules out, would be ready then.
     - Proof payload_next_copy, on the whole block: lemmas that the next
       group is the staged one, that its row is fresh and that it holds no
       fault, then the claim from them. The first and third lemmas assume
       the partition bound. The cover shows the copy coinciding with a grant
       of the thread.
   * - M3
     - Mutants of rob_status.sv line 164: the valid flop of thread 0 group 10
       and of thread 1 group 50 stuck at 1 as the condition of
       ``done <= done | completed``. The row then collects completions while
       it is not allocated.
     - low
     - None. Done bits are read only through head_done, which the split
       qualifies with head_valid, and the row write that sets valid also
       reloads done.
     - Proof status_idle_done, for any inputs: the status array and the
       split of each copy give equal outputs. The covers show the done bits
       of both rows parting.


Speed grade review (950 MHz)
============================

The 950 MHz grade (core_clk 1052 ps, *situla-rob specification*, section
Speed grade) was reviewed in the same way, with the requirements, the plan
of the grade and its limits. G1 to G5 are the findings. The trial is
runs/grade-950-trial.rst, and run grade-950 is the grade's routed and
signed-off build (runs/grade-950.rst). Run release-1.1 (runs/release-1.1.rst)
built it again from a clean checkout at commit b1e147f and repeated run
grade-950's figures, so each row's figures hold for release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Synthesis folds the synchronous reset into up to eight levels of
       next-state logic, and the reset also enters the clock-gate enables,
       whose clock is up to about 190 ps early. At 1052 ps the reset paths
       were estimated at -50 ps to the flops and -67 ps to the enables.
     - high
     - core_rst_n keeps its 474 ps budget. The trial at the global-route
       stage reads +13.2 ps to the flops (7 levels) and -0.7 ps to the
       enables with the flow's 20 ps gate margin (+19.3 ps without it), so
       no reset restructuring or planned reset tree was built.
     - Trial, classes core_rst_n to flops and to gate enables. Run grade-950:
       +10.6 ps to the flops and +36.3 ps to the enables at SS
       after the ECO, and sign-off setup +2.5 ps at SS.
   * - G2
     - The logic-depth budget was not recomputed for 1052 ps: about 805 ps
       within a region and 780 ps across branches (17 to 18 LVT gates). The
       retire split loop (19 levels), the configuration copy and the
       dispatch status write were estimated at about 0, -6 and -47 ps.
     - high
     - Budgets recomputed in the specification. The trial lists every class
       with its slack and levels: the loop is 16 levels (+72.4 ps), the
       configuration copy 13 (+15.9 ps) and the status write 21 (+11.3 ps)
       at the global-route stage, so no RTL change was made.
     - Trial, class table. Run grade-950: after the ECO the loop keeps +63.7 ps, the copy
       +92.5 ps and the status write +30.9 ps at SS.
   * - G3
     - Sizing and LVT cannot recover about 110 ps on the completion decode
       (C1) if the status rows are clocked 112 ps before the completion
       registers.
     - high
     - The clock arrivals were measured. At the global-route stage the rows
       are 18.6 ps before the completion registers on average at SS, and the
       decode keeps +10.2 ps over 11 levels, so the tree was left as built.
       The completion registers stay 23 ps after the register mean, within
       the 52.6 ps of the clocks check.
     - Trial, clock arrivals at SS and FF. Run grade-950: the flow's routed database read -17.7 ps at
       SS on four decode endpoints, where a row of thread 0 is clocked 104 ps
       before its completion register. The ECO swapped three cells of those
       paths to LVT, and sign-off reads +2.5 ps on the decode, the grade's
       worst path. Port skew 38.8 ps against 52.6 ps.
   * - G4
     - The limits left core_rst_n's budget and the port drivers and loads to
       the project, so a kinder budget or a stronger driver would pass.
     - medium
     - The grade's limits give core_rst_n 474 ps and BUFx2 drivers with 3 fF
       on the data and reset ports. The cell count is reported against the
       48,000-cell estimate.
     - Sign-off of run grade-950 reads the limits file: SIGNOFF PASS with 29 checks, 42,292 logic cells
       against the 48,000-cell estimate and the 96,000 ceiling.
   * - G5
     - The flow derives the die from the netlist, so a faster synthesis or an
       RTL change would move the die and pins past the 18,267 um2 goal.
     - medium
     - The grade takes release 1.0's die as an input
       (``flow/outline_fixed.tcl``) and logs the start on it. The start area
       is 8,873.9 um2, 51.9% of the fixed core, the same as the 850 MHz
       derivation gives, so the start area has not grown.
     - Floorplan log and ``make check-floorplan GRADE=950`` in run
       grade-950: starting utilization 52.21% (8,921 of 17,087
       um2) on the fixed core, die area 18,267 um2 (goal met).

Spare cells and metal-only change review
========================================

Release 1.2 is the base of both grades with a field of spare cells and a
timing reserve, and release 1.3 makes the first change on it in metal and vias
only: a write transfer to STATUS gets the ERROR response (L1, *situla-rob
specification*, section Spare cells and a metal-only change). The plan of
both releases was reviewed against the project's RTL, bench, flow scripts and
run records, with the requirements. E1 to E4 are the findings. The trial of
the base is runs/base-1.2-trial.rst, and the base runs of release 1.2 are
runs release-1.2-850 and release-1.2-950 (runs/release-1.2.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A new synthesis renames and remaps every gate, and the base's AHB
       response cones were rebuilt by the scan swap, port buffers and
       repairs, so a netlist comparison calls a cone of 15 to 25 cells
       changed, more than spares can build.
     - high
     - The changed registers are those that the equivalence check of the
       base netlist against the new synthesis reports (the two response
       flops). Each keeps its old next-state net and gains one term, the AND
       of fabric_rst_n, ahb_hsel, ahb_htrans[1], ahb_hready, ahb_hwrite and
       ahb_haddr[3]. For 1.2 the base keeps, in the two sets nearest the AHB
       register block, the gates of that term and of both combinations.
     - 1.2: ``make check-spares`` on the placed and final databases of each
       grade, which fails on a set pair beside the AHB block without L1's
       gates (``make check-spares-bad``). 1.3: the change's equivalence check
       against the new synthesis, and the patched bench in reset.
   * - E2
     - Spare flops with a tied clock stop the stitcher (FLW-902), and after
       stitching the floorplan check, scan shift, clock report and
       placed-design check count unchained or unclocked flops as misses.
     - high
     - The spare flops are clocked from the clock net of the nearest flop
       that the clock port drives, so the tree builder puts them on the
       nearest leaf, and they are stitched into the chains with D tied and
       no dont_touch.
     - The placement log (5,900 core_clk flops in 16 chains, 78 of them
       spares), ``make check-floorplan`` on the placed database, and the scan
       shift (5,943 flops in 17 chains) and clock report of runs
       release-1.2-850 and release-1.2-950.
   * - E3
     - A bench changed for L1 expects ERROR on the existing write to 0x008,
       so it fails on the base RTL and netlists, and a new design file would
       point the change's RTL check at the old RTL.
     - high
     - The base keeps release 1.0's RTL and locked bench. L1's RTL, model and
       bench changes will be a patch in eco/ applied to a copy, with a design
       file and sign-off configuration for each grade's change.
     - 1.2: the base runs sign off with the locked bench and unchanged RTL
       (``signoff lock``). 1.3: the patched bench fails on the base.
   * - E4
     - The 950 MHz grade stood at +2.5 ps of setup at SS and both grades at
       +7.5 and +6.6 ps of hold at FF. The worst path ends on a status row
       beside the AHB logic, a metal-only change cannot size or swap VT, and
       an incremental route moves neighbours by up to 7 ps.
     - high
     - Each base closes with at least 10 ps of setup at SS and 10 ps of hold
       at FF. The status rows are clocked no earlier than their completion
       registers, and the completion registers are sized for their load
       ahead of the repairs. The hold margin at global route (18 ps) comes
       from the routed correlation of runs release and release-1.1, after
       the flow's constraints were found to drop the hold uncertainty behind
       every clock gate, and the ECO keeps 13 ps of setup and hold.
     - Runs release-1.2-850 and release-1.2-950: +18.8 and +15.2 ps of
       setup at SS, +12.2 and +13.5 ps of hold at FF (sign-off). 1.3: the
       change's frozen figures.
