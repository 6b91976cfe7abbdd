module split_grant_rule
  import rob_pkg::*;
(
  input logic                         clk,
  input logic                         rst_n,
  input logic [THREADS-1:0]           thread_enable,
  input logic [THREADS-1:0][1:0]      thread_weight,
  input logic [THREADS-1:0][1:0]      head_valid,
  input logic [THREADS-1:0][1:0][SLOTS-1:0] head_done,
  input logic [THREADS-1:0][1:0]      payload_present,
  input logic [THREADS-1:0][1:0][2:0] payload_size,
  input logic [THREADS-1:0]           fault_valid,
  input logic [THREADS-1:0][5:0]      fault_group,
  input logic [THREADS-1:0][1:0]      fault_slot,
  input logic [THREADS-1:0][4:0]      fault_cause
);

  logic [THREADS-1:0][5:0] head_group;
  logic [THREADS-1:0][5:0] head_next_group;
  logic [THREADS-1:0]      head_may_retire;
  logic [THREADS-1:0]      head_retire;
  logic [THREADS-1:0]      flush_now;
  logic [THREADS-1:0][1:0] pending_slot;
  logic [THREADS-1:0][4:0] pending_cause;
  logic [THREADS-1:0]      alloc_grant;
  logic [THREADS-1:0]      alloc_full;
  logic [THREADS-1:0][3:0] alloc_start;
  logic [THREADS-1:0][2:0] alloc_size;
  logic [THREADS-1:0][5:0] alloc_group;
  logic [THREADS-1:0]      present_seen = '0;
  logic                    reset_seen = 1'b0;

  rob_retire_split #(
    .GROUPS_PER_THREAD (61)
  ) split (
    .clk, .rst_n, .thread_enable, .thread_weight, .head_valid, .head_done, .payload_present, .payload_size,
    .fault_valid, .fault_group, .fault_slot, .fault_cause, .head_group, .head_next_group, .head_may_retire,
    .head_retire, .flush_now, .pending_slot, .pending_cause, .alloc_grant, .alloc_full, .alloc_start,
    .alloc_size, .alloc_group
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    assume (reset_seen || !rst_n);
  end

  // SPLIT RULE
  // The rule that payload_head_return assumes of its environment, on the split as written.
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    always_ff @(posedge clk) begin
      present_seen[t] <= rst_n & !flush_now[t] & (head_retire[t] ? payload_present[t][1] : payload_present[t][0]);
    end

    always_comb begin
      if (reset_seen) begin
        assert (!head_retire[t] || present_seen[t]);
      end
    end
  end

endmodule
