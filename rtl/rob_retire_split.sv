// Head window of every thread and the split of the eight retire slots among the ready threads.
module rob_retire_split
  import rob_pkg::*;
#(
  parameter int GROUPS_PER_THREAD = 64
) (
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [THREADS-1:0]                 thread_enable,
  input  logic [THREADS-1:0][1:0]            thread_weight,

  // status of the head group (0) and the group after it (1)
  input  logic [THREADS-1:0][1:0]            head_valid,
  input  logic [THREADS-1:0][1:0][SLOTS-1:0] head_done,
  input  logic [THREADS-1:0][1:0]            payload_present,
  input  logic [THREADS-1:0][1:0][2:0]       payload_size,

  input  logic [THREADS-1:0]                 fault_valid,
  input  logic [THREADS-1:0][5:0]            fault_group,
  input  logic [THREADS-1:0][1:0]            fault_slot,
  input  logic [THREADS-1:0][4:0]            fault_cause,

  output logic [THREADS-1:0][5:0]            head_group,
  output logic [THREADS-1:0][5:0]            head_next_group,
  output logic [THREADS-1:0]                 head_may_retire,
  output logic [THREADS-1:0]                 head_retire,

  output logic [THREADS-1:0]                 flush_now,
  output logic [THREADS-1:0][1:0]            pending_slot,
  output logic [THREADS-1:0][4:0]            pending_cause,

  output logic [THREADS-1:0]                 alloc_grant,
  output logic [THREADS-1:0]                 alloc_full,
  output logic [THREADS-1:0][3:0]            alloc_start,
  output logic [THREADS-1:0][2:0]            alloc_size,
  output logic [THREADS-1:0][5:0]            alloc_group
);

  // Pointer values p for which thread first comes before thread second in round-robin order from p.
  function automatic logic [THREADS-1:0] turn_mask(input int first, input int second);
    logic [THREADS-1:0] mask;
    for (int p = 0; p < THREADS; p++) begin
      mask[p] = ((first - p + THREADS) % THREADS) < ((second - p + THREADS) % THREADS);
    end
    return mask;
  endfunction

  logic [THREADS-1:0]           window_ready;
  logic [THREADS-1:0]           window_partial;
  logic [THREADS-1:0][2:0]      window_size;
  logic [THREADS-1:0][4:0]      window_cause;
  logic [THREADS-1:0]           turn;              // round-robin pointer, one-hot
  logic [THREADS-1:0]           flush_pending;
  logic [THREADS-1:0]           pending_next;

  logic [THREADS-1:0][1:0]      candidate_ready;
  logic [THREADS-1:0][1:0]      candidate_partial;
  logic [THREADS-1:0][1:0][2:0] candidate_size;

  logic [THREADS-1:0]           request;
  logic [THREADS-1:0][THREADS-1:0] ahead;          // [j][t]: j requests and is served before t
  logic [THREADS-1:0]           triple_fits;       // [x]: the three threads other than x fit together
  logic [4:0]                   quad_sum;
  logic                         quad_fits;
  logic [THREADS-1:0]           grant;
  logic [THREADS-1:0][3:0]      grant_start;
  logic [THREADS-1:0]           last_granted;
  logic [THREADS-1:0]           turn_next;

  // CANDIDATES
  // Both candidates are prepared from registered pointers while the split runs, and the grant only picks
  // one of them at the end of the cycle.
  for (genvar t = 0; t < THREADS; t++) begin : g_candidate
    for (genvar k = 0; k < 2; k++) begin : g_offset
      logic [5:0]       group;
      logic             fault_here;
      logic [SLOTS-1:0] older_slots;
      logic             older_done;
      logic             all_done;

      if (k == 0) begin : g_head
        assign group = head_group[t];
      end else begin : g_next
        assign group = head_next_group[t];
      end

      assign fault_here = fault_valid[t] & (fault_group[t] == group);
      assign older_slots = (4'b0001 << fault_slot[t]) - 4'b0001;
      assign older_done = &(head_done[t][k] | ~older_slots);
      assign all_done = &head_done[t][k];

      assign candidate_ready[t][k] = head_valid[t][k]
                                   & payload_present[t][k]
                                   & (fault_here ? older_done : all_done);
      assign candidate_partial[t][k] = fault_here;
      assign candidate_size[t][k] = fault_here ? {1'b0, fault_slot[t]} : payload_size[t][k];
    end
  end

  // REQUESTS
  // The enable is applied here and not in the window, so that one allocation sees exactly one configuration.
  assign request = window_ready & thread_enable;

  // PRIORITY ORDER
  for (genvar j = 0; j < THREADS; j++) begin : g_order_row
    for (genvar t = 0; t < THREADS; t++) begin : g_order_column
      if (j == t) begin : g_self
        assign ahead[j][t] = 1'b0;
      end else begin : g_pair
        localparam logic [THREADS-1:0] TURN_BEFORE = turn_mask(j, t);

        logic above;
        logic level;
        logic earlier_turn;

        assign above = thread_weight[j] > thread_weight[t];
        assign level = thread_weight[j] == thread_weight[t];
        assign earlier_turn = |(turn & TURN_BEFORE);
        assign ahead[j][t] = request[j] & (above | (level & earlier_turn));
      end
    end
  end

  // FIT
  // Two groups always fit in eight slots, so a thread with at most one thread served before it is granted
  // whenever it requests. The sums of every three window sizes and of all four are formed in parallel with
  // the order, which then only selects. Sums grow along the order, so the first group that does not fit
  // also stops every later one.
  for (genvar x = 0; x < THREADS; x++) begin : g_triple
    logic [4:0] sum;

    assign sum = {2'b00, window_size[(x + 1) % THREADS]}
               + {2'b00, window_size[(x + 2) % THREADS]}
               + {2'b00, window_size[(x + 3) % THREADS]};
    assign triple_fits[x] = sum <= 5'd8;
  end

  assign quad_sum = {2'b00, window_size[0]}
                  + {2'b00, window_size[1]}
                  + {2'b00, window_size[2]}
                  + {2'b00, window_size[3]};
  assign quad_fits = quad_sum <= 5'd8;

  for (genvar t = 0; t < THREADS; t++) begin : g_split
    localparam int OTHER0 = (t + 1) % THREADS;
    localparam int OTHER1 = (t + 2) % THREADS;
    localparam int OTHER2 = (t + 3) % THREADS;

    logic [2:0] served_before;
    logic       fits;
    logic [3:0] start0;
    logic [3:0] start1;
    logic [3:0] start2;

    assign served_before = {ahead[OTHER2][t], ahead[OTHER1][t], ahead[OTHER0][t]};

    assign fits = (served_before == 3'b011) ? triple_fits[OTHER2]
                : (served_before == 3'b101) ? triple_fits[OTHER1]
                : (served_before == 3'b110) ? triple_fits[OTHER0]
                : (served_before == 3'b111) ? quad_fits
                : 1'b1;

    assign grant[t] = request[t] & fits;
    assign last_granted[t] = grant[t] & ~|(grant & ahead[t]);
    assign head_retire[t] = grant[t] & !window_partial[t];

    // START SLOT
    assign start0 = served_before[0] ? {1'b0, window_size[OTHER0]} : 4'd0;
    assign start1 = served_before[1] ? {1'b0, window_size[OTHER1]} : 4'd0;
    assign start2 = served_before[2] ? {1'b0, window_size[OTHER2]} : 4'd0;
    assign grant_start[t] = start0 + start1 + start2;
  end

  // ROUND-ROBIN POINTER
  // The pointer moves to the thread after the last one granted.
  assign turn_next = {last_granted[THREADS-2:0], last_granted[THREADS-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 4'b0001;
    end else if (|grant) begin
      turn <= turn_next;
    end
  end

  // WINDOW, HEAD AND FLUSH STATE
  for (genvar t = 0; t < THREADS; t++) begin : g_state
    // A thread granted a partial group loads an empty window because its flush-pending bit is set on the
    // same edge.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window_ready[t] <= 1'b0;
        window_partial[t] <= 1'b0;
        window_size[t] <= '0;
      end else if (grant[t]) begin
        window_ready[t] <= candidate_ready[t][1] & !window_partial[t];
        window_partial[t] <= candidate_partial[t][1];
        window_size[t] <= candidate_size[t][1];
      end else begin
        window_ready[t] <= candidate_ready[t][0] & !flush_pending[t];
        window_partial[t] <= candidate_partial[t][0];
        window_size[t] <= candidate_size[t][0];
      end
    end

    // A flush leaves the head in place, since the faulting group is the head and allocation resumes there.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_group[t] <= 6'd0;
        head_next_group[t] <= 6'd1;
      end else if (head_retire[t]) begin
        head_group[t] <= head_next_group[t];
        head_next_group[t] <= next_group(head_next_group[t], GROUPS_PER_THREAD);
      end
    end

    // The slot and cause are captured from the window with the partial grant, so the flush reports exactly
    // the fault that sized the retire even if a later completion changes the held fault.
    assign pending_next[t] = !flush_now[t] & (flush_pending[t] | (grant[t] & window_partial[t]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_slot[t] <= '0;
        pending_cause[t] <= '0;
      end else if (grant[t] & window_partial[t]) begin
        pending_slot[t] <= window_size[t][1:0];
        pending_cause[t] <= window_cause[t];
      end
    end
  end

  // FLUSH ORDER
  // Pending threads flush one a cycle, lowest thread number first. The choice is registered from the next
  // pending set, so flush_now leaves a flop on its way to every partition.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= '0;
      flush_now <= '0;
    end else begin
      flush_pending <= pending_next;
      flush_now[0] <= pending_next[0];
      flush_now[1] <= pending_next[1] & !pending_next[0];
      flush_now[2] <= pending_next[2] & !(|pending_next[1:0]);
      flush_now[3] <= pending_next[3] & !(|pending_next[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_cause <= '0;
    end else begin
      window_cause <= fault_cause;
    end
  end

  assign head_may_retire = window_ready;

  // ALLOCATION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_grant <= '0;
      alloc_full <= '0;
      alloc_start <= '0;
      alloc_size <= '0;
      alloc_group <= '0;
    end else begin
      alloc_grant <= grant;
      alloc_full <= head_retire;
      alloc_start <= grant_start;
      alloc_size <= window_size;
      alloc_group <= head_group;
    end
  end

endmodule
