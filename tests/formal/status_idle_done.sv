module status_idle_done
  import rob_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic [PORTS-1:0]           complete_valid,
  input logic [PORTS-1:0][1:0]      complete_thread,
  input logic [PORTS-1:0][5:0]      complete_group,
  input logic [PORTS-1:0][1:0]      complete_slot,
  input logic [PORTS-1:0]           complete_epoch,
  input logic [PORTS-1:0]           complete_exception,
  input logic [PORTS-1:0][4:0]      complete_cause,
  input logic [THREADS-1:0]         thread_epoch,
  input logic                       write_request,
  input logic                       write_valid,
  input logic [1:0]                 write_thread,
  input logic [5:0]                 write_group,
  input logic [SLOTS-1:0]           write_uop_valid,
  input logic [THREADS-1:0][5:0]    head_group,
  input logic [THREADS-1:0][5:0]    head_next_group,
  input logic [THREADS-1:0]         head_may_retire,
  input logic [THREADS-1:0]         head_retire,
  input logic [THREADS-1:0]         flush_now,
  input logic [THREADS-1:0]         thread_enable,
  input logic [THREADS-1:0][1:0]    thread_weight,
  input logic [THREADS-1:0][1:0]    payload_present,
  input logic [THREADS-1:0][1:0][2:0] payload_size,
  input logic [THREADS-1:0]         fault_valid,
  input logic [THREADS-1:0][5:0]    fault_group,
  input logic [THREADS-1:0][1:0]    fault_slot,
  input logic [THREADS-1:0][4:0]    fault_cause
);

  localparam int GROUPS = 61;

  // STATUS, AS WRITTEN AND MUTATED
  // Both copies see the same inputs. The head pointers come from the inputs and not from the split, which
  // covers every sequence that the split can give.
  typedef struct packed {
    logic [PORTS-1:0]                   port_valid;
    logic [PORTS-1:0]                   port_epoch;
    logic [PORTS-1:0]                   port_exception;
    logic [PORTS-1:0][1:0]              port_thread;
    logic [PORTS-1:0][5:0]              port_group;
    logic [PORTS-1:0][1:0]              port_slot;
    logic [PORTS-1:0][4:0]              port_cause;
    logic [THREADS-1:0][63:0]           group_valid;
    logic [THREADS-1:0][1:0]            head_valid;
  } status_view_t;

  typedef struct packed {
    logic [THREADS-1:0][5:0]            head_group;
    logic [THREADS-1:0][5:0]            head_next_group;
    logic [THREADS-1:0]                 head_may_retire;
    logic [THREADS-1:0]                 head_retire;
    logic [THREADS-1:0]                 flush_now;
    logic [THREADS-1:0][1:0]            pending_slot;
    logic [THREADS-1:0][4:0]            pending_cause;
    logic [THREADS-1:0]                 alloc_grant;
    logic [THREADS-1:0]                 alloc_full;
    logic [THREADS-1:0][3:0]            alloc_start;
    logic [THREADS-1:0][2:0]            alloc_size;
    logic [THREADS-1:0][5:0]            alloc_group;
  } split_view_t;

  status_view_t                       written_status;
  status_view_t                       mutated_status;
  logic [THREADS-1:0][1:0][SLOTS-1:0] written_done;
  logic [THREADS-1:0][1:0][SLOTS-1:0] mutated_done;
  split_view_t                        written_split;
  split_view_t                        mutated_split;
  logic                               reset_seen = 1'b0;

  rob_status #(
    .GROUPS_PER_THREAD (GROUPS)
  ) written (
    .clk (clk), .rst_n (rst_n), .scan_enable (1'b0),
    .complete_valid, .complete_thread, .complete_group, .complete_slot, .complete_epoch,
    .complete_exception, .complete_cause, .thread_epoch,
    .port_valid (written_status.port_valid), .port_epoch (written_status.port_epoch),
    .port_exception (written_status.port_exception), .port_thread (written_status.port_thread),
    .port_group (written_status.port_group), .port_slot (written_status.port_slot),
    .port_cause (written_status.port_cause),
    .write_request, .write_valid, .write_thread, .write_group, .write_uop_valid,
    .head_group, .head_next_group, .head_may_retire, .head_retire, .flush_now,
    .group_valid (written_status.group_valid), .head_valid (written_status.head_valid),
    .head_done (written_done)
  );

  rob_status_mutant #(
    .GROUPS_PER_THREAD (GROUPS)
  ) mutated (
    .clk (clk), .rst_n (rst_n), .scan_enable (1'b0),
    .complete_valid, .complete_thread, .complete_group, .complete_slot, .complete_epoch,
    .complete_exception, .complete_cause, .thread_epoch,
    .port_valid (mutated_status.port_valid), .port_epoch (mutated_status.port_epoch),
    .port_exception (mutated_status.port_exception), .port_thread (mutated_status.port_thread),
    .port_group (mutated_status.port_group), .port_slot (mutated_status.port_slot),
    .port_cause (mutated_status.port_cause),
    .write_request, .write_valid, .write_thread, .write_group, .write_uop_valid,
    .head_group, .head_next_group, .head_may_retire, .head_retire, .flush_now,
    .group_valid (mutated_status.group_valid), .head_valid (mutated_status.head_valid),
    .head_done (mutated_done)
  );

  // SPLIT OF EACH COPY
  // head_done reaches nothing but rob_retire_split, so its outputs stand for the rest of the block.
  rob_retire_split #(
    .GROUPS_PER_THREAD (GROUPS)
  ) written_allocation (
    .clk (clk), .rst_n (rst_n), .thread_enable, .thread_weight,
    .head_valid (written_status.head_valid), .head_done (written_done),
    .payload_present, .payload_size, .fault_valid, .fault_group, .fault_slot, .fault_cause,
    .head_group (written_split.head_group), .head_next_group (written_split.head_next_group),
    .head_may_retire (written_split.head_may_retire), .head_retire (written_split.head_retire),
    .flush_now (written_split.flush_now), .pending_slot (written_split.pending_slot),
    .pending_cause (written_split.pending_cause), .alloc_grant (written_split.alloc_grant),
    .alloc_full (written_split.alloc_full), .alloc_start (written_split.alloc_start),
    .alloc_size (written_split.alloc_size), .alloc_group (written_split.alloc_group)
  );

  rob_retire_split #(
    .GROUPS_PER_THREAD (GROUPS)
  ) mutated_allocation (
    .clk (clk), .rst_n (rst_n), .thread_enable, .thread_weight,
    .head_valid (mutated_status.head_valid), .head_done (mutated_done),
    .payload_present, .payload_size, .fault_valid, .fault_group, .fault_slot, .fault_cause,
    .head_group (mutated_split.head_group), .head_next_group (mutated_split.head_next_group),
    .head_may_retire (mutated_split.head_may_retire), .head_retire (mutated_split.head_retire),
    .flush_now (mutated_split.flush_now), .pending_slot (mutated_split.pending_slot),
    .pending_cause (mutated_split.pending_cause), .alloc_grant (mutated_split.alloc_grant),
    .alloc_full (mutated_split.alloc_full), .alloc_start (mutated_split.alloc_start),
    .alloc_size (mutated_split.alloc_size), .alloc_group (mutated_split.alloc_group)
  );

  logic [1:0] row_agreed = 2'b00;
  logic [1:0] row_differs;

  assign row_differs[0] = written.g_thread[0].g_block[1].g_group[2].g_row.done
                        != mutated.g_thread[0].g_block[1].g_group[2].g_row.done;
  assign row_differs[1] = written.g_thread[1].g_block[6].g_group[2].g_row.done
                        != mutated.g_thread[1].g_block[6].g_group[2].g_row.done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen) begin
      row_agreed <= row_agreed | ~row_differs;
    end
  end

  always_comb begin
    assume (reset_seen || !rst_n);
  end

  // EQUAL OUTPUTS
  // The mutated rows of rob_status.sv line 164 (thread 0 group 10, thread 1 group 50) collect completions
  // while their valid flop is 0. The covers show done bits that part after agreeing, the assertions that
  // nothing outside the status array sees it.
  always_comb begin
    if (reset_seen) begin
      assert (written_status == mutated_status);
      assert (written_split == mutated_split);
      cover (row_agreed[0] && row_differs[0]);
      cover (row_agreed[1] && row_differs[1]);
    end
  end

endmodule
