// Commit unit of a four-thread out-of-order core.
module situla_rob
  import rob_pkg::*;
#(
  parameter int GROUPS_PER_THREAD = 61
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_enable,
  input  logic         test_mode,
  // Chains are stitched after placement, which connects scan_in and drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out,

  // DISPATCH
  input  logic         dispatch_valid,
  input  logic [1:0]   dispatch_thread,
  input  logic         dispatch_epoch,
  input  logic [3:0]   dispatch_uop_valid,
  input  logic [3:0]   dispatch_dest_valid,
  input  logic [23:0]  dispatch_arch_dest,
  input  logic [39:0]  dispatch_new_tag,
  input  logic [39:0]  dispatch_old_tag,
  input  logic [3:0]   dispatch_branch,
  input  logic [3:0]   dispatch_store,
  input  logic [47:0]  dispatch_pc,

  // COMPLETION
  input  logic [7:0]   complete_valid,
  input  logic [15:0]  complete_thread,
  input  logic [47:0]  complete_group,
  input  logic [15:0]  complete_slot,
  input  logic [7:0]   complete_epoch,
  input  logic [7:0]   complete_exception,
  input  logic [39:0]  complete_cause,

  // RETIRE
  output logic [7:0]   retire_valid,
  output logic [15:0]  retire_thread,
  output logic [7:0]   retire_dest_valid,
  output logic [47:0]  retire_arch_dest,
  output logic [79:0]  retire_new_tag,
  output logic [7:0]   retire_branch,
  output logic [7:0]   retire_store,
  output logic [3:0]   retire_group_done,

  // FREE LIST
  output logic [7:0]   free_valid,
  output logic [79:0]  free_tag,

  // FLUSH
  output logic         flush_valid,
  output logic [1:0]   flush_thread,
  output logic [5:0]   flush_group,
  output logic [1:0]   flush_slot,
  output logic [4:0]   flush_cause,
  output logic [47:0]  flush_pc,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  // Configuration
  logic [THREADS-1:0]                 thread_enable;
  logic [THREADS-1:0][1:0]            thread_weight;

  // Completion registers
  logic [PORTS-1:0]                   port_valid;
  logic [PORTS-1:0]                   port_epoch;
  logic [PORTS-1:0]                   port_exception;
  logic [PORTS-1:0][1:0]              port_thread;
  logic [PORTS-1:0][5:0]              port_group;
  logic [PORTS-1:0][1:0]              port_slot;
  logic [PORTS-1:0][4:0]              port_cause;

  // Status
  logic [THREADS-1:0][63:0]           group_valid;
  logic [THREADS-1:0][1:0]            head_valid;
  logic [THREADS-1:0][1:0][SLOTS-1:0] head_done;

  // Dispatch
  logic                               write_request;
  logic                               write_valid;
  logic [1:0]                         write_thread;
  logic [5:0]                         write_group;
  logic [SLOTS-1:0]                   write_uop_valid;
  logic [THREADS-1:0][5:0]            tail_group;
  logic [THREADS-1:0]                 partition_full;
  logic [THREADS-1:0]                 stage_valid;
  logic [5:0]                         stage_group;
  group_payload_t                     stage_payload;

  // Payload
  logic [THREADS-1:0][1:0]            payload_present;
  logic [THREADS-1:0][1:0][2:0]       payload_size;
  group_payload_t [THREADS-1:0]       retire_payload;

  // Faults and flushes
  logic [THREADS-1:0]                 thread_epoch;
  logic [THREADS-1:0]                 fault_valid;
  logic [THREADS-1:0][5:0]            fault_group;
  logic [THREADS-1:0][1:0]            fault_slot;
  logic [THREADS-1:0][4:0]            fault_cause;
  logic [THREADS-1:0]                 flush_now;
  logic [THREADS-1:0][1:0]            pending_slot;
  logic [THREADS-1:0][4:0]            pending_cause;

  // Retire split
  logic [THREADS-1:0][5:0]            head_group;
  logic [THREADS-1:0][5:0]            head_next_group;
  logic [THREADS-1:0]                 head_may_retire;
  logic [THREADS-1:0]                 head_retire;
  logic [THREADS-1:0]                 alloc_grant;
  logic [THREADS-1:0]                 alloc_full;
  logic [THREADS-1:0][3:0]            alloc_start;
  logic [THREADS-1:0][2:0]            alloc_size;
  logic [THREADS-1:0][5:0]            alloc_group;

  assign scan_out = '0;

  // REGISTER PORT
  rob_ahb_regs ahb_regs (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_enable        (scan_enable),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .core_thread_enable (thread_enable),
    .core_thread_weight (thread_weight)
  );

  // DISPATCH
  rob_dispatch #(
    .GROUPS_PER_THREAD (GROUPS_PER_THREAD)
  ) dispatch (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_enable         (scan_enable),
    .dispatch_valid      (dispatch_valid),
    .dispatch_thread     (dispatch_thread),
    .dispatch_epoch      (dispatch_epoch),
    .dispatch_uop_valid  (dispatch_uop_valid),
    .dispatch_dest_valid (dispatch_dest_valid),
    .dispatch_arch_dest  (dispatch_arch_dest),
    .dispatch_new_tag    (dispatch_new_tag),
    .dispatch_old_tag    (dispatch_old_tag),
    .dispatch_branch     (dispatch_branch),
    .dispatch_store      (dispatch_store),
    .dispatch_pc         (dispatch_pc),
    .thread_epoch        (thread_epoch),
    .flush_now           (flush_now),
    .head_group          (head_group),
    .group_valid         (group_valid),
    .tail_group          (tail_group),
    .partition_full      (partition_full),
    .write_request       (write_request),
    .write_valid         (write_valid),
    .write_thread        (write_thread),
    .write_group         (write_group),
    .write_uop_valid     (write_uop_valid),
    .stage_valid         (stage_valid),
    .stage_group         (stage_group),
    .stage_payload       (stage_payload)
  );

  // COMPLETION STATUS
  rob_status #(
    .GROUPS_PER_THREAD (GROUPS_PER_THREAD)
  ) status (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_enable),
    .complete_valid     (complete_valid),
    .complete_thread    (complete_thread),
    .complete_group     (complete_group),
    .complete_slot      (complete_slot),
    .complete_epoch     (complete_epoch),
    .complete_exception (complete_exception),
    .complete_cause     (complete_cause),
    .thread_epoch       (thread_epoch),
    .port_valid         (port_valid),
    .port_epoch         (port_epoch),
    .port_exception     (port_exception),
    .port_thread        (port_thread),
    .port_group         (port_group),
    .port_slot          (port_slot),
    .port_cause         (port_cause),
    .write_request      (write_request),
    .write_valid        (write_valid),
    .write_thread       (write_thread),
    .write_group        (write_group),
    .write_uop_valid    (write_uop_valid),
    .head_group         (head_group),
    .head_next_group    (head_next_group),
    .head_may_retire    (head_may_retire),
    .head_retire        (head_retire),
    .flush_now          (flush_now),
    .group_valid        (group_valid),
    .head_valid         (head_valid),
    .head_done          (head_done)
  );

  // EXCEPTION UNIT
  rob_exception #(
    .GROUPS_PER_THREAD (GROUPS_PER_THREAD)
  ) exception (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .port_valid     (port_valid),
    .port_epoch     (port_epoch),
    .port_exception (port_exception),
    .port_thread    (port_thread),
    .port_group     (port_group),
    .port_slot      (port_slot),
    .port_cause     (port_cause),
    .head_group     (head_group),
    .tail_group     (tail_group),
    .partition_full (partition_full),
    .alloc_full     (alloc_full),
    .alloc_group    (alloc_group),
    .flush_now      (flush_now),
    .thread_epoch   (thread_epoch),
    .fault_valid    (fault_valid),
    .fault_group    (fault_group),
    .fault_slot     (fault_slot),
    .fault_cause    (fault_cause)
  );

  // PAYLOAD STORES
  for (genvar t = 0; t < THREADS; t++) begin : g_payload
    rob_payload #(
      .GROUPS_PER_THREAD (GROUPS_PER_THREAD)
    ) payload (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .scan_enable     (scan_enable),
      .stage_valid     (stage_valid[t]),
      .stage_group     (stage_group),
      .stage_payload   (stage_payload),
      .head_group      (head_group[t]),
      .head_next_group (head_next_group[t]),
      .head_retire     (head_retire[t]),
      .flush           (flush_now[t]),
      .present_next    (payload_present[t]),
      .size_next       (payload_size[t]),
      .retire_payload  (retire_payload[t])
    );
  end

  // RETIRE SPLIT
  rob_retire_split #(
    .GROUPS_PER_THREAD (GROUPS_PER_THREAD)
  ) retire_split (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .thread_enable   (thread_enable),
    .thread_weight   (thread_weight),
    .head_valid      (head_valid),
    .head_done       (head_done),
    .payload_present (payload_present),
    .payload_size    (payload_size),
    .fault_valid     (fault_valid),
    .fault_group     (fault_group),
    .fault_slot      (fault_slot),
    .fault_cause     (fault_cause),
    .head_group      (head_group),
    .head_next_group (head_next_group),
    .head_may_retire (head_may_retire),
    .head_retire     (head_retire),
    .flush_now       (flush_now),
    .pending_slot    (pending_slot),
    .pending_cause   (pending_cause),
    .alloc_grant     (alloc_grant),
    .alloc_full      (alloc_full),
    .alloc_start     (alloc_start),
    .alloc_size      (alloc_size),
    .alloc_group     (alloc_group)
  );

  // RETIRE AND FLUSH OUTPUTS
  rob_retire retire (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .alloc_grant       (alloc_grant),
    .alloc_full        (alloc_full),
    .alloc_start       (alloc_start),
    .alloc_size        (alloc_size),
    .retire_payload    (retire_payload),
    .flush_now         (flush_now),
    .head_group        (head_group),
    .pending_slot      (pending_slot),
    .pending_cause     (pending_cause),
    .retire_valid      (retire_valid),
    .retire_thread     (retire_thread),
    .retire_dest_valid (retire_dest_valid),
    .retire_arch_dest  (retire_arch_dest),
    .retire_new_tag    (retire_new_tag),
    .retire_branch     (retire_branch),
    .retire_store      (retire_store),
    .retire_group_done (retire_group_done),
    .free_valid        (free_valid),
    .free_tag          (free_tag),
    .flush_valid       (flush_valid),
    .flush_thread      (flush_thread),
    .flush_group       (flush_group),
    .flush_slot        (flush_slot),
    .flush_cause       (flush_cause),
    .flush_pc          (flush_pc)
  );

endmodule
