// Completion input registers and the done and valid flops of every group.
module rob_status
  import rob_pkg::*;
#(
  parameter int GROUPS_PER_THREAD = 64
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_enable,

  input  logic [PORTS-1:0]                   complete_valid,
  input  logic [PORTS-1:0][1:0]              complete_thread,
  input  logic [PORTS-1:0][5:0]              complete_group,
  input  logic [PORTS-1:0][1:0]              complete_slot,
  input  logic [PORTS-1:0]                   complete_epoch,
  input  logic [PORTS-1:0]                   complete_exception,
  input  logic [PORTS-1:0][4:0]              complete_cause,
  input  logic [THREADS-1:0]                 thread_epoch,

  // registered completions for the fault compare
  output logic [PORTS-1:0]                   port_valid,
  output logic [PORTS-1:0]                   port_epoch,
  output logic [PORTS-1:0]                   port_exception,
  output logic [PORTS-1:0][1:0]              port_thread,
  output logic [PORTS-1:0][5:0]              port_group,
  output logic [PORTS-1:0][1:0]              port_slot,
  output logic [PORTS-1:0][4:0]              port_cause,

  // row write of a new group
  input  logic                               write_request,
  input  logic                               write_valid,
  input  logic [1:0]                         write_thread,
  input  logic [5:0]                         write_group,
  input  logic [SLOTS-1:0]                   write_uop_valid,

  input  logic [THREADS-1:0][5:0]            head_group,
  input  logic [THREADS-1:0][5:0]            head_next_group,
  input  logic [THREADS-1:0]                 head_may_retire,
  input  logic [THREADS-1:0]                 head_retire,
  input  logic [THREADS-1:0]                 flush_now,

  output logic [THREADS-1:0][63:0]           group_valid,
  output logic [THREADS-1:0][1:0]            head_valid,
  output logic [THREADS-1:0][1:0][SLOTS-1:0] head_done
);

  localparam int BLOCKS = (GROUPS_PER_THREAD + 7) / 8;
  localparam int LINES = THREADS * 8;

  logic [PORTS*LINES-1:0]         upper_line;         // per port, {thread, group[5:3]}
  logic [PORTS*LINES-1:0]         block_line;         // upper_line without the epoch check
  logic [PORTS*32-1:0]            lower_line;         // per port, {group[2:0], slot}
  logic [LINES-1:0]               completion_block;
  logic [THREADS*64-1:0]          valid_flat;         // {thread, group}
  logic [THREADS*64*SLOTS-1:0]    done_flat;

  // COMPLETION INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= complete_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_thread <= complete_thread;
    port_group <= complete_group;
    port_slot <= complete_slot;
    port_epoch <= complete_epoch;
    port_exception <= complete_exception;
    port_cause <= complete_cause;
  end

  // EPOCH CHECK AND PREDECODE
  // Every line is qualified by the port's valid bit, so an idle port decodes to zero whatever its fields
  // hold. The epoch is compared per thread line, which avoids a thread multiplexer ahead of the decode.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar l = 0; l < LINES; l++) begin : g_upper
      assign block_line[p * LINES + l] = port_valid[p] & ({port_thread[p], port_group[p][5:3]} == 5'(l));
      assign upper_line[p * LINES + l] = block_line[p * LINES + l] & (port_epoch[p] == thread_epoch[l / 8]);
    end

    for (genvar l = 0; l < 32; l++) begin : g_lower
      assign lower_line[p * 32 + l] = ({port_group[p][2:0], port_slot[p]} == 5'(l));
    end
  end

  // A completion of an old epoch also opens its block's clock gate. The rows ignore it, and the epoch
  // compare stays off the gate's enable, whose clock arrives early.
  always_comb begin
    completion_block = '0;
    for (int p = 0; p < PORTS; p++) begin
      completion_block = completion_block | block_line[p * LINES +: LINES];
    end
  end

  // STATUS ROWS
  // Clock gates serve blocks of eight groups. A block is clocked for a completion or row write into it,
  // for a possible head retire in it, and for a flush or reset of its thread.
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
      logic block_address;
      logic block_write;
      logic block_enable;
      logic block_clk;

      // Every valid dispatch opens its block's gate, accepted or not, which keeps the accept decision
      // (a look-up through the tail) off the enable of a gate whose clock arrives early.
      assign block_address = {write_thread, write_group[5:3]} == 5'(t * 8 + b);
      assign block_write = write_valid & block_address;
      assign block_enable = !rst_n
                          | flush_now[t]
                          | (write_request & block_address)
                          | completion_block[t * 8 + b]
                          | (head_may_retire[t] & (head_group[t][5:3] == 3'(b)));

      rob_clock_gate block_gate (
        .clk         (clk),
        .enable      (block_enable),
        .scan_enable (scan_enable),
        .gated_clk   (block_clk)
      );

      for (genvar i = 0; i < 8; i++) begin : g_group
        localparam int GROUP = b * 8 + i;

        if (GROUP < GROUPS_PER_THREAD) begin : g_row
          logic             valid;
          logic [SLOTS-1:0] done;
          logic [SLOTS-1:0] completed;
          logic             row_write;
          logic             row_retire;

          assign row_write = block_write & (write_group[2:0] == 3'(i));
          assign row_retire = head_retire[t] & (head_group[t] == 6'(GROUP));

          always_comb begin
            completed = '0;
            for (int p = 0; p < PORTS; p++) begin
              completed = completed
                        | ({SLOTS{upper_line[p * LINES + t * 8 + b]}} & lower_line[p * 32 + i * 4 +: 4]);
            end
          end

          // The new row takes done set for its empty slots, so a group is complete when all four are set.
          always_ff @(posedge block_clk) begin
            if (!rst_n) begin
              valid <= 1'b0;
            end else if (flush_now[t]) begin
              valid <= 1'b0;
            end else if (row_write) begin
              valid <= 1'b1;
            end else if (row_retire) begin
              valid <= 1'b0;
            end
          end

          // Done bits need no reset, since every use is qualified by the valid flop.
          always_ff @(posedge block_clk) begin
            if (row_write) begin
              done <= ~write_uop_valid;
            end else if (valid) begin
              done <= done | completed;
            end
          end

          assign valid_flat[t * 64 + GROUP] = valid;
          assign done_flat[(t * 64 + GROUP) * SLOTS +: SLOTS] = done;
        end else begin : g_absent
          assign valid_flat[t * 64 + GROUP] = 1'b0;
          assign done_flat[(t * 64 + GROUP) * SLOTS +: SLOTS] = '0;
        end
      end
    end

    for (genvar g = BLOCKS * 8; g < 64; g++) begin : g_unused
      assign valid_flat[t * 64 + g] = 1'b0;
      assign done_flat[(t * 64 + g) * SLOTS +: SLOTS] = '0;
    end

    // HEAD STATUS
    assign head_valid[t][0] = valid_flat[{2'(t), head_group[t]}];
    assign head_valid[t][1] = valid_flat[{2'(t), head_next_group[t]}];
    assign head_done[t][0] = done_flat[{2'(t), head_group[t]} * SLOTS +: SLOTS];
    assign head_done[t][1] = done_flat[{2'(t), head_next_group[t]} * SLOTS +: SLOTS];
  end

  assign group_valid = valid_flat;

endmodule
