module payload_next_copy (
  input logic        clk,
  input logic        core_rst_n,
  input logic        fabric_rst_n,
  input logic [16:0] scan_in,
  input logic        dispatch_valid,
  input logic [1:0]  dispatch_thread,
  input logic        dispatch_epoch,
  input logic [3:0]  dispatch_uop_valid,
  input logic [3:0]  dispatch_dest_valid,
  input logic [23:0] dispatch_arch_dest,
  input logic [39:0] dispatch_new_tag,
  input logic [39:0] dispatch_old_tag,
  input logic [3:0]  dispatch_branch,
  input logic [3:0]  dispatch_store,
  input logic [47:0] dispatch_pc,
  input logic [7:0]  complete_valid,
  input logic [15:0] complete_thread,
  input logic [47:0] complete_group,
  input logic [15:0] complete_slot,
  input logic [7:0]  complete_epoch,
  input logic [7:0]  complete_exception,
  input logic [39:0] complete_cause,
  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic [2:0]  ahb_hburst,
  input logic [3:0]  ahb_hprot,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hready
);

  logic [16:0] scan_out;
  logic [7:0]  retire_valid;
  logic [15:0] retire_thread;
  logic [7:0]  retire_dest_valid;
  logic [47:0] retire_arch_dest;
  logic [79:0] retire_new_tag;
  logic [7:0]  retire_branch;
  logic [7:0]  retire_store;
  logic [3:0]  retire_group_done;
  logic [7:0]  free_valid;
  logic [79:0] free_tag;
  logic        flush_valid;
  logic [1:0]  flush_thread;
  logic [5:0]  flush_group;
  logic [1:0]  flush_slot;
  logic [4:0]  flush_cause;
  logic [47:0] flush_pc;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        reset_seen = 1'b0;

  // The AHB side is cut in the script, so the core copy of the configuration is free in every cycle.
  situla_rob dut (
    .core_clk      (clk),
    .fabric_clk    (1'b0),
    .scan_enable   (1'b0),
    .test_mode     (1'b0),
    .*
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // INPUT RULES
  always_comb begin
    assume (reset_seen || !core_rst_n);
    if (dispatch_valid) begin
      assume (dispatch_uop_valid == 4'b0001 || dispatch_uop_valid == 4'b0011
              || dispatch_uop_valid == 4'b0111 || dispatch_uop_valid == 4'b1111);
    end
  end

  // NEXT GROUP LOOK-AHEAD
  // The term of rob_payload.sv line 248 for the next group (k = 1) in thread 1: a copy into the entry after
  // the head. It can reach the ports only when the split loads that group into a ready window on the same
  // edge. The proof is split into lemmas on the staged group, each proved in a task of its own, and the
  // final task assumes them.
  localparam int THREAD = 1;

  logic       copy_next;
  logic       next_taken;
  logic [5:0] staged;
  logic       stage_legal;
  logic       held_full;

  assign copy_next = dut.g_payload[THREAD].payload.copy && dut.g_payload[THREAD].payload.held_count == 7'd1;
  assign next_taken = dut.retire_split.grant[THREAD] && dut.retire_split.candidate_ready[THREAD][1];
  assign staged = dut.stage_group;
  assign stage_legal = dut.stage_payload.flags.slot_valid == 4'b0001 || dut.stage_payload.flags.slot_valid == 4'b0011
                    || dut.stage_payload.flags.slot_valid == 4'b0111 || dut.stage_payload.flags.slot_valid == 4'b1111;
  assign held_full = {1'b0, dut.g_payload[THREAD].payload.held_count} + 8'(dut.stage_valid[THREAD]) >= 8'd61;

  // Lemmas
  logic next_is_staged;
  logic staged_row_fresh;
  logic staged_row_clean;

  assign next_is_staged = !copy_next || dut.head_next_group[THREAD] == staged;
  assign staged_row_fresh = !dut.stage_valid[THREAD]
                         || (dut.status.valid_flat[THREAD * 64 + staged]
                             && dut.status.done_flat[(THREAD * 64 + staged) * 4 +: 4] == ~dut.stage_payload.flags.slot_valid
                             && stage_legal);
  assign staged_row_clean = !dut.stage_valid[THREAD]
                         || !(dut.fault_valid[THREAD] && dut.fault_group[THREAD] == staged);

  // Invariants that make the next-group lemma inductive: the tail runs ahead of the head by the groups
  // held, a ready window has its head in the buffer, and the buffer's entries, reads and returns lie below
  // the count.
  logic [6:0] held;
  logic [1:0] head_entry;
  logic [7:0] ahead;
  logic       count_kept;
  logic       window_kept;
  logic       buffer_kept;

  assign held = dut.g_payload[THREAD].payload.held_count;
  assign head_entry = dut.g_payload[THREAD].payload.head_entry;
  assign ahead = {2'b00, dut.head_group[THREAD]} + {1'b0, held} + 8'(dut.stage_valid[THREAD]);

  assign count_kept = dut.head_group[THREAD] < 6'd61
                   && {1'b0, held} + 8'(dut.stage_valid[THREAD]) <= 8'd61
                   && {2'b00, dut.dispatch.tail[THREAD]} == (ahead >= 8'd61 ? ahead - 8'd61 : ahead)
                   && dut.head_next_group[THREAD] == (dut.head_group[THREAD] == 6'd60 ? 6'd0 : dut.head_group[THREAD] + 6'd1)
                   && (!dut.stage_valid[THREAD]
                       || {2'b00, staged} == ({2'b00, dut.head_group[THREAD]} + {1'b0, held} >= 8'd61
                                              ? {2'b00, dut.head_group[THREAD]} + {1'b0, held} - 8'd61
                                              : {2'b00, dut.head_group[THREAD]} + {1'b0, held}));
  assign window_kept = (!dut.retire_split.window_ready[THREAD] || !dut.retire_split.flush_pending[THREAD])
                    && (!dut.flush_now[THREAD] || dut.retire_split.flush_pending[THREAD])
                    && (!dut.retire_split.window_ready[THREAD]
                        || (dut.g_payload[THREAD].payload.present[head_entry] && held != 7'd0));

  // The held fault lies among the groups held one edge earlier, counted from the head of that edge, which
  // rob_exception keeps as head_copy. The allocation register names the group granted on that edge.
  logic [7:0] count_prev = '0;
  logic [5:0] head_copy;
  logic [6:0] fault_distance;
  logic [7:0] staged_from;
  logic       fault_kept;

  always_ff @(posedge clk) begin
    count_prev <= {1'b0, held} + 8'(dut.stage_valid[THREAD]);
  end

  assign head_copy = dut.exception.head_copy[THREAD];
  assign fault_distance = dut.fault_group[THREAD] >= head_copy ? 7'(dut.fault_group[THREAD] - head_copy)
                                                              : 7'(dut.fault_group[THREAD]) + 7'd61 - 7'(head_copy);
  assign staged_from = {2'b00, head_copy} + count_prev;
  assign fault_kept = dut.retire_split.alloc_group[THREAD] == head_copy
                   && dut.head_group[THREAD] == (!dut.retire_split.alloc_full[THREAD] ? head_copy
                                                 : head_copy == 6'd60 ? 6'd0 : head_copy + 6'd1)
                   && (!dut.fault_valid[THREAD]
                       || (dut.fault_group[THREAD] < 6'd61 && head_copy < 6'd61 && {1'b0, fault_distance} < count_prev))
                   && (!dut.stage_valid[THREAD]
                       || {2'b00, staged} == (staged_from >= 8'd61 ? staged_from - 8'd61 : staged_from));

  always_comb begin
    buffer_kept = 1'b1;
    for (int e = 0; e < 4; e++) begin
      if (dut.g_payload[THREAD].payload.present[e] && {5'd0, 2'(e - head_entry)} >= held) buffer_kept = 1'b0;
    end
    if (dut.g_payload[THREAD].payload.read_enable
        && {5'd0, 2'(dut.g_payload[THREAD].payload.read_entry - head_entry)} >= held) buffer_kept = 1'b0;
    if (dut.g_payload[THREAD].payload.return_valid
        && {5'd0, 2'(dut.g_payload[THREAD].payload.return_entry - head_entry)} >= held) buffer_kept = 1'b0;
  end

  always_comb begin
    if (reset_seen) begin
`ifdef PARTITION_BOUND
      // The status array is cut in this task. Its partition-full flag is taken to agree with the count of
      // groups that the thread holds, which the valid flops give and this harness does not prove.
      assume (dut.partition_full[THREAD] == held_full);
`endif
`ifdef LEMMA_NEXT
      assert (next_is_staged);
      assert (count_kept);
      assert (window_kept);
      assert (buffer_kept);
`endif
`ifdef LEMMA_ROW
      assert (staged_row_fresh);
`endif
`ifdef LEMMA_FAULT
      assert (staged_row_clean);
      assert (count_kept);
      assert (window_kept);
      assert (buffer_kept);
      assert (fault_kept);
`endif
`ifdef FINAL
      assume (next_is_staged);
      assume (staged_row_fresh);
      assume (staged_row_clean);
      assert (!(copy_next && next_taken));
`endif
`ifdef COVER
      cover (copy_next && dut.retire_split.grant[THREAD]);
`endif
    end
  end

endmodule
