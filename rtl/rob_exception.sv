// Oldest fault of every thread and the thread epochs.
module rob_exception
  import rob_pkg::*;
#(
  parameter int GROUPS_PER_THREAD = 64
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [PORTS-1:0]        port_valid,
  input  logic [PORTS-1:0]        port_epoch,
  input  logic [PORTS-1:0]        port_exception,
  input  logic [PORTS-1:0][1:0]   port_thread,
  input  logic [PORTS-1:0][5:0]   port_group,
  input  logic [PORTS-1:0][1:0]   port_slot,
  input  logic [PORTS-1:0][4:0]   port_cause,

  input  logic [THREADS-1:0][5:0] head_group,
  input  logic [THREADS-1:0][5:0] tail_group,
  input  logic [THREADS-1:0]      partition_full,
  input  logic [THREADS-1:0]      alloc_full,
  input  logic [THREADS-1:0][5:0] alloc_group,
  input  logic [THREADS-1:0]      flush_now,

  output logic [THREADS-1:0]      thread_epoch,
  output logic [THREADS-1:0]      fault_valid,
  output logic [THREADS-1:0][5:0] fault_group,
  output logic [THREADS-1:0][1:0] fault_slot,
  output logic [THREADS-1:0][4:0] fault_cause
);

  localparam int CANDIDATES = PORTS + 1;   // the held fault, then ports 0 to 7

  logic [THREADS-1:0][5:0]     head_copy;

  // HEAD COPY
  // Age is measured from the head of one cycle earlier, which keeps this compare beside the completion
  // registers. Allocated groups keep their age order while the head advances, so the old head orders them
  // the same way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_copy <= '0;
    end else begin
      head_copy <= head_group;
    end
  end

  // OLDEST FAULT
  // Candidate d is older than candidate c when its key is lower, unless exactly one of the two groups lies
  // before the head, that is, has wrapped. Ties go to the lower candidate, so the held fault keeps its cause
  // and the lowest faulting port wins among equals.
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic                                   held_live;
    logic [CANDIDATES-1:0]                  candidate_valid;
    logic [CANDIDATES-1:0]                  candidate_wrapped;
    logic [CANDIDATES*6-1:0]                candidate_group;
    logic [CANDIDATES*2-1:0]                candidate_slot;
    logic [CANDIDATES*5-1:0]                candidate_cause;
    logic [CANDIDATES-1:0][CANDIDATES-1:0]  beats;
    logic [CANDIDATES-1:0]                  winner;
    logic [5:0]                             winner_group;
    logic [1:0]                             winner_slot;
    logic [4:0]                             winner_cause;

    // A full grant can retire a group whose late duplicate completion has just become the held fault.
    // That fault is dropped here.
    assign held_live = fault_valid[t] & !(alloc_full[t] & (alloc_group[t] == fault_group[t]));

    assign candidate_valid[0] = held_live;
    assign candidate_group[5:0] = fault_group[t];
    assign candidate_slot[1:0] = fault_slot[t];
    assign candidate_cause[4:0] = fault_cause[t];

    // A group is allocated when it lies in [head, tail) of its thread, which is exactly where its valid flop
    // is set. The range test needs only the pointers, so the compare stays out of the status array.
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      logic live;
      logic in_range;
      logic exists;

      assign live = port_valid[p]
                  & port_exception[p]
                  & (port_thread[p] == 2'(t))
                  & (port_epoch[p] == thread_epoch[t]);
      assign in_range = (port_group[p] >= head_group[t])
                      ^ (port_group[p] >= tail_group[t])
                      ^ (tail_group[t] < head_group[t]);
      assign exists = {1'b0, port_group[p]} < 7'(GROUPS_PER_THREAD);
      assign candidate_valid[p + 1] = live & exists & (partition_full[t] | in_range);
      assign candidate_group[(p + 1) * 6 +: 6] = port_group[p];
      assign candidate_slot[(p + 1) * 2 +: 2] = port_slot[p];
      assign candidate_cause[(p + 1) * 5 +: 5] = port_cause[p];
    end

    for (genvar c = 0; c < CANDIDATES; c++) begin : g_wrap
      assign candidate_wrapped[c] = candidate_group[c * 6 +: 6] < head_copy[t];
    end

    for (genvar c = 0; c < CANDIDATES; c++) begin : g_first
      assign beats[c][c] = 1'b1;

      for (genvar d = c + 1; d < CANDIDATES; d++) begin : g_second
        logic key_below;
        logic second_older;

        assign key_below = {candidate_group[d * 6 +: 6], candidate_slot[d * 2 +: 2]}
                         < {candidate_group[c * 6 +: 6], candidate_slot[c * 2 +: 2]};
        assign second_older = key_below ^ candidate_wrapped[c] ^ candidate_wrapped[d];
        assign beats[c][d] = !second_older;
        assign beats[d][c] = second_older;
      end
    end

    for (genvar c = 0; c < CANDIDATES; c++) begin : g_winner
      assign winner[c] = candidate_valid[c] & (&(~candidate_valid | beats[c]));
    end

    always_comb begin
      winner_group = '0;
      winner_slot = '0;
      winner_cause = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        winner_group = winner_group | ({6{winner[c]}} & candidate_group[c * 6 +: 6]);
        winner_slot = winner_slot | ({2{winner[c]}} & candidate_slot[c * 2 +: 2]);
        winner_cause = winner_cause | ({5{winner[c]}} & candidate_cause[c * 5 +: 5]);
      end
    end

    // HELD FAULT
    // A flush wins over any fault accepted on the same edge.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fault_valid[t] <= 1'b0;
        fault_group[t] <= '0;
        fault_slot[t] <= '0;
        fault_cause[t] <= '0;
      end else if (flush_now[t]) begin
        fault_valid[t] <= 1'b0;
      end else begin
        fault_valid[t] <= |winner;
        fault_group[t] <= winner_group;
        fault_slot[t] <= winner_slot;
        fault_cause[t] <= winner_cause;
      end
    end
  end

  // EPOCHS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thread_epoch <= '0;
    end else begin
      thread_epoch <= thread_epoch ^ flush_now;
    end
  end

endmodule
