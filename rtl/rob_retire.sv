// Retire, free and flush output registers on the east edge.
module rob_retire
  import rob_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [THREADS-1:0]                 alloc_grant,
  input  logic [THREADS-1:0]                 alloc_full,
  input  logic [THREADS-1:0][3:0]            alloc_start,
  input  logic [THREADS-1:0][2:0]            alloc_size,
  input  group_payload_t [THREADS-1:0]       retire_payload,

  input  logic [THREADS-1:0]                 flush_now,
  input  logic [THREADS-1:0][5:0]            head_group,
  input  logic [THREADS-1:0][1:0]            pending_slot,
  input  logic [THREADS-1:0][4:0]            pending_cause,

  output logic [RETIRE_SLOTS-1:0]            retire_valid,
  output logic [RETIRE_SLOTS-1:0][1:0]       retire_thread,
  output logic [RETIRE_SLOTS-1:0]            retire_dest_valid,
  output logic [RETIRE_SLOTS-1:0][5:0]       retire_arch_dest,
  output logic [RETIRE_SLOTS-1:0][9:0]       retire_new_tag,
  output logic [RETIRE_SLOTS-1:0]            retire_branch,
  output logic [RETIRE_SLOTS-1:0]            retire_store,
  output logic [THREADS-1:0]                 retire_group_done,

  output logic [RETIRE_SLOTS-1:0]            free_valid,
  output logic [RETIRE_SLOTS-1:0][9:0]       free_tag,

  output logic                               flush_valid,
  output logic [1:0]                         flush_thread,
  output logic [5:0]                         flush_group,
  output logic [1:0]                         flush_slot,
  output logic [4:0]                         flush_cause,
  output logic [47:0]                        flush_pc
);

  localparam int UOPS = THREADS * SLOTS;
  localparam int UOP_BITS = $bits(slot_payload_t);

  logic [UOPS*UOP_BITS-1:0]  uop_payload;    // slot s of thread t at t * SLOTS + s
  logic [UOPS-1:0]           uop_branch;
  logic [UOPS-1:0]           uop_store;
  logic [THREADS*48-1:0]     thread_pc;
  logic [THREADS*6-1:0]      head_group_flat;
  logic [THREADS*2-1:0]      pending_slot_flat;
  logic [THREADS*5-1:0]      pending_cause_flat;

  logic [1:0]                flushing_thread;
  logic [5:0]                flushing_group;
  logic [1:0]                flushing_slot;
  logic [4:0]                flushing_cause;
  logic [47:0]               flushing_pc;

  // SOURCE MICRO-OPS
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign uop_payload[(t * SLOTS + s) * UOP_BITS +: UOP_BITS] = retire_payload[t].slots[s];
      assign uop_branch[t * SLOTS + s] = retire_payload[t].flags.branch[s];
      assign uop_store[t * SLOTS + s] = retire_payload[t].flags.store[s];
    end

    assign thread_pc[t * 48 +: 48] = retire_payload[t].flags.pc;
  end

  // SLOT PACKING
  // Granted groups are packed in grant order, each from its start slot, so every retire slot has at most
  // one source.
  for (genvar i = 0; i < RETIRE_SLOTS; i++) begin : g_retire_slot
    logic [UOPS-1:0] source;
    logic [1:0]      slot_thread;
    slot_payload_t   slot_payload;
    logic            slot_branch;
    logic            slot_store;

    for (genvar t = 0; t < THREADS; t++) begin : g_thread
      for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        if (s <= i) begin : g_reachable
          assign source[t * SLOTS + s] = alloc_grant[t]
                                       & (alloc_size[t] > 3'(s))
                                       & (alloc_start[t] == 4'(i - s));
        end else begin : g_unreachable
          assign source[t * SLOTS + s] = 1'b0;
        end
      end
    end

    always_comb begin
      slot_thread = '0;
      slot_payload = '0;
      slot_branch = 1'b0;
      slot_store = 1'b0;
      for (int u = 0; u < UOPS; u++) begin
        slot_thread = slot_thread | ({2{source[u]}} & 2'(u / SLOTS));
        slot_payload = slot_payload | ({UOP_BITS{source[u]}} & uop_payload[u * UOP_BITS +: UOP_BITS]);
        slot_branch = slot_branch | (source[u] & uop_branch[u]);
        slot_store = slot_store | (source[u] & uop_store[u]);
      end
    end

    // RETIRE AND FREE REGISTERS
    // Unused slots load zeros, so no output holds stale data.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        retire_valid[i] <= 1'b0;
        retire_thread[i] <= '0;
        retire_dest_valid[i] <= 1'b0;
        retire_arch_dest[i] <= '0;
        retire_new_tag[i] <= '0;
        retire_branch[i] <= 1'b0;
        retire_store[i] <= 1'b0;
        free_valid[i] <= 1'b0;
        free_tag[i] <= '0;
      end else begin
        retire_valid[i] <= |source;
        retire_thread[i] <= slot_thread;
        retire_dest_valid[i] <= slot_payload.dest_valid;
        retire_arch_dest[i] <= slot_payload.arch_dest;
        retire_new_tag[i] <= slot_payload.new_tag;
        retire_branch[i] <= slot_branch;
        retire_store[i] <= slot_store;
        free_valid[i] <= slot_payload.dest_valid;
        free_tag[i] <= {10{slot_payload.dest_valid}} & slot_payload.old_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_group_done <= '0;
    end else begin
      retire_group_done <= alloc_full;
    end
  end

  // FLUSH REGISTERS
  assign head_group_flat = head_group;
  assign pending_slot_flat = pending_slot;
  assign pending_cause_flat = pending_cause;

  always_comb begin
    flushing_thread = '0;
    flushing_group = '0;
    flushing_slot = '0;
    flushing_cause = '0;
    flushing_pc = '0;
    for (int t = 0; t < THREADS; t++) begin
      flushing_thread = flushing_thread | ({2{flush_now[t]}} & 2'(t));
      flushing_group = flushing_group | ({6{flush_now[t]}} & head_group_flat[t * 6 +: 6]);
      flushing_slot = flushing_slot | ({2{flush_now[t]}} & pending_slot_flat[t * 2 +: 2]);
      flushing_cause = flushing_cause | ({5{flush_now[t]}} & pending_cause_flat[t * 5 +: 5]);
      flushing_pc = flushing_pc | ({48{flush_now[t]}} & thread_pc[t * 48 +: 48]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
      flush_thread <= '0;
      flush_group <= '0;
      flush_slot <= '0;
      flush_cause <= '0;
      flush_pc <= '0;
    end else begin
      flush_valid <= |flush_now;
      flush_thread <= flushing_thread;
      flush_group <= flushing_group;
      flush_slot <= flushing_slot;
      flush_cause <= flushing_cause;
      flush_pc <= flushing_pc;
    end
  end

endmodule
