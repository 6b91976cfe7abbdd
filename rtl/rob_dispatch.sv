// Dispatch input registers, the tail of every thread and the payload stage toward the macros.
module rob_dispatch
  import rob_pkg::*;
#(
  parameter int GROUPS_PER_THREAD = 64
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_enable,

  input  logic                          dispatch_valid,
  input  logic [1:0]                    dispatch_thread,
  input  logic                          dispatch_epoch,
  input  logic [SLOTS-1:0]              dispatch_uop_valid,
  input  logic [SLOTS-1:0]              dispatch_dest_valid,
  input  logic [SLOTS-1:0][5:0]         dispatch_arch_dest,
  input  logic [SLOTS-1:0][9:0]         dispatch_new_tag,
  input  logic [SLOTS-1:0][9:0]         dispatch_old_tag,
  input  logic [SLOTS-1:0]              dispatch_branch,
  input  logic [SLOTS-1:0]              dispatch_store,
  input  logic [47:0]                   dispatch_pc,

  input  logic [THREADS-1:0]            thread_epoch,
  input  logic [THREADS-1:0]            flush_now,
  input  logic [THREADS-1:0][5:0]       head_group,
  input  logic [THREADS-1:0][63:0]      group_valid,

  output logic [THREADS-1:0][5:0]       tail_group,
  output logic [THREADS-1:0]            partition_full,

  // status row write, on the edge after the input registers
  output logic                          write_request,      // valid input, accepted or not
  output logic                          write_valid,
  output logic [1:0]                    write_thread,
  output logic [5:0]                    write_group,
  output logic [SLOTS-1:0]              write_uop_valid,

  output logic [THREADS-1:0]            stage_valid,
  output logic [5:0]                    stage_group,
  output group_payload_t                stage_payload
);

  localparam int SLOT_BITS = $bits(slot_payload_t);

  logic [SLOTS*SLOT_BITS-1:0] arriving_slots;
  group_payload_t            arriving;
  logic                      input_valid;
  logic [1:0]                input_thread;
  logic                      input_epoch;
  group_payload_t            input_payload;
  logic [THREADS-1:0][5:0]   tail;
  logic [THREADS*6-1:0]      tail_flat;
  logic [THREADS*64-1:0]     valid_flat;
  logic [5:0]                input_tail;
  logic                      accept;
  logic                      stage_clk;

  // INPUT REGISTERS
  // The word is packed by concatenation in the field order of group_payload_t. Icarus does not drive
  // struct members assigned one by one through an array index.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign arriving_slots[s * SLOT_BITS +: SLOT_BITS] = {dispatch_dest_valid[s], dispatch_arch_dest[s],
                                                         dispatch_new_tag[s], dispatch_old_tag[s]};
  end

  assign arriving = {dispatch_uop_valid, dispatch_store, dispatch_branch, dispatch_pc, arriving_slots};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= dispatch_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_thread <= dispatch_thread;
    input_epoch <= dispatch_epoch;
    input_payload <= arriving;
  end

  // FULL PARTITIONS
  // The tail row of a full partition is still allocated, so its valid flop tells a full partition apart
  // from an empty one.
  assign valid_flat = group_valid;

  for (genvar t = 0; t < THREADS; t++) begin : g_full
    assign partition_full[t] = valid_flat[{2'(t), tail[t]}];
  end

  // ACCEPT
  // A dispatch on the edge that flushes its thread is squashed, and the epoch that follows drops the rest.
  assign tail_flat = tail;
  assign input_tail = tail_flat[input_thread * 6 +: 6];
  assign accept = input_valid
                & (input_epoch == thread_epoch[input_thread])
                & !partition_full[input_thread]
                & !flush_now[input_thread];

  // TAILS
  for (genvar t = 0; t < THREADS; t++) begin : g_tail
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail[t] <= '0;
      end else if (flush_now[t]) begin
        tail[t] <= head_group[t];
      end else if (accept & (input_thread == 2'(t))) begin
        tail[t] <= next_group(tail[t], GROUPS_PER_THREAD);
      end
    end
  end

  assign tail_group = tail;

  // STATUS ROW
  assign write_request = input_valid;
  assign write_valid = accept;
  assign write_thread = input_thread;
  assign write_group = input_tail;
  assign write_uop_valid = input_payload.flags.slot_valid;

  // PAYLOAD STAGE
  for (genvar t = 0; t < THREADS; t++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[t] <= 1'b0;
      end else begin
        stage_valid[t] <= accept & (input_thread == 2'(t));
      end
    end
  end

  // The stage registers load on every valid input, accepted or not: every reader qualifies them with
  // stage_valid, which is set only by an accept, and an accept implies a valid input on the same edge.
  // Gating by input_valid keeps the partition-full look-up (a 256-way select through the tail) off the
  // gate's enable, whose clock arrives early.
  rob_clock_gate stage_gate (
    .clk         (clk),
    .enable      (input_valid | !rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_group <= write_group;
    stage_payload <= input_payload;
  end

endmodule
