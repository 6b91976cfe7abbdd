module payload_head_return
  import rob_pkg::*;
(
  input logic           clk,
  input logic           rst_n,
  input logic           stage_valid,
  input logic [5:0]     stage_group,
  input group_payload_t stage_payload,
  input logic [5:0]     head_group,
  input logic [5:0]     head_next_group,
  input logic           head_retire,
  input logic           flush
);

  logic [1:0]      present_next;
  logic [1:0][2:0] size_next;
  group_payload_t  retire_payload;
  logic            reset_seen = 1'b0;
  logic            present_seen = 1'b0;

  rob_payload #(
    .GROUPS_PER_THREAD (61)
  ) payload (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (1'b0),
    .stage_valid     (stage_valid),
    .stage_group     (stage_group),
    .stage_payload   (stage_payload),
    .head_group      (head_group),
    .head_next_group (head_next_group),
    .head_retire     (head_retire),
    .flush           (flush),
    .present_next    (present_next),
    .size_next       (size_next),
    .retire_payload  (retire_payload)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // SPLIT RULE
  // rob_retire_split grants a head only from the window loaded on the edge before, which needs the
  // payload look-ahead of the group it loads (the head, or the next group after a grant) and is empty
  // after a reset or flush edge.
  always_ff @(posedge clk) begin
    present_seen <= rst_n & !flush & (head_retire ? present_next[1] : present_next[0]);
  end

  // A thread holds at most 61 groups, and rob_dispatch accepts none for a full partition.
  always_comb begin
    assume (reset_seen || !rst_n);
    if (reset_seen) begin
      assume (!head_retire || present_seen);
      assume (!stage_valid || payload.held_count < 7'd61);
    end
  end

  // HEAD LOOK-AHEAD
  // The term of rob_payload.sv line 249 for the head (k = 0): a read that returns into the head entry.
  always_comb begin
    if (reset_seen) begin
      assert (!(payload.return_valid && payload.return_entry == payload.head_entry));
      cover (payload.return_valid && payload.return_entry == payload.head_entry + 2'd1);
    end
  end

endmodule
