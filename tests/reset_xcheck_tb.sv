module reset_xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_PERIOD = 1176;
  localparam int FABRIC_PERIOD = 2500;
  localparam int FABRIC_PHASE = 317;        // arbitrary offset, the clocks are asynchronous
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int IDLE_CORE_CYCLES = 64;     // after the later release, beyond the configuration bound
  localparam int OUTPUTS = 20;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         scan_enable = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  logic         dispatch_valid;
  logic [1:0]   dispatch_thread;
  logic         dispatch_epoch;
  logic [3:0]   dispatch_uop_valid;
  logic [3:0]   dispatch_dest_valid;
  logic [23:0]  dispatch_arch_dest;
  logic [39:0]  dispatch_new_tag;
  logic [39:0]  dispatch_old_tag;
  logic [3:0]   dispatch_branch;
  logic [3:0]   dispatch_store;
  logic [47:0]  dispatch_pc;

  logic [7:0]   complete_valid;
  logic [15:0]  complete_thread;
  logic [47:0]  complete_group;
  logic [15:0]  complete_slot;
  logic [7:0]   complete_epoch;
  logic [7:0]   complete_exception;
  logic [39:0]  complete_cause;

  logic [7:0]   retire_valid;
  logic [15:0]  retire_thread;
  logic [7:0]   retire_dest_valid;
  logic [47:0]  retire_arch_dest;
  logic [79:0]  retire_new_tag;
  logic [7:0]   retire_branch;
  logic [7:0]   retire_store;
  logic [3:0]   retire_group_done;
  logic [7:0]   free_valid;
  logic [79:0]  free_tag;
  logic         flush_valid;
  logic [1:0]   flush_thread;
  logic [5:0]   flush_group;
  logic [1:0]   flush_slot;
  logic [4:0]   flush_cause;
  logic [47:0]  flush_pc;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  situla_rob dut (.*);

  string inputs;
  int    seed;
  bit    netlist;
  bit    core_checking = 1'b0;
  bit    fabric_checking = 1'b0;
  bit    core_released = 1'b0;
  bit    fabric_released = 1'b0;
  int    samples = 0;
  int    unknown_in_reset = 0;
  int    unknown_after_release = 0;
  bit    reported [OUTPUTS];

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // INPUTS
  task automatic drive_core(input bit idle);
    if (inputs == "random") begin
      dispatch_valid = 1'($urandom());
      dispatch_thread = 2'($urandom());
      dispatch_epoch = 1'($urandom());
      dispatch_uop_valid = 4'($urandom());
      dispatch_dest_valid = 4'($urandom());
      dispatch_arch_dest = 24'($urandom());
      dispatch_new_tag = {$urandom(), $urandom()};
      dispatch_old_tag = {$urandom(), $urandom()};
      dispatch_branch = 4'($urandom());
      dispatch_store = 4'($urandom());
      dispatch_pc = {$urandom(), $urandom()};
      complete_valid = 8'($urandom());
      complete_thread = 16'($urandom());
      complete_group = {$urandom(), $urandom()};
      complete_slot = 16'($urandom());
      complete_epoch = 8'($urandom());
      complete_exception = 8'($urandom());
      complete_cause = {$urandom(), $urandom()};
      scan_in = 17'($urandom());
    end else begin
      dispatch_valid = 'x;
      dispatch_thread = 'x;
      dispatch_epoch = 'x;
      dispatch_uop_valid = 'x;
      dispatch_dest_valid = 'x;
      dispatch_arch_dest = 'x;
      dispatch_new_tag = 'x;
      dispatch_old_tag = 'x;
      dispatch_branch = 'x;
      dispatch_store = 'x;
      dispatch_pc = 'x;
      complete_valid = 'x;
      complete_thread = 'x;
      complete_group = 'x;
      complete_slot = 'x;
      complete_epoch = 'x;
      complete_exception = 'x;
      complete_cause = 'x;
      scan_in = 'x;
    end
    if (idle) begin
      dispatch_valid = 1'b0;
      complete_valid = '0;
    end
  endtask

  task automatic drive_fabric(input bit idle);
    if (inputs == "random") begin
      ahb_hsel = 1'($urandom());
      ahb_haddr = 12'($urandom());
      ahb_htrans = 2'($urandom());
      ahb_hwrite = 1'($urandom());
      ahb_hsize = 3'($urandom());
      ahb_hburst = 3'($urandom());
      ahb_hprot = 4'($urandom());
      ahb_hwdata = $urandom();
      ahb_hready = 1'($urandom());
    end else begin
      ahb_hsel = 'x;
      ahb_haddr = 'x;
      ahb_htrans = 'x;
      ahb_hwrite = 'x;
      ahb_hsize = 'x;
      ahb_hburst = 'x;
      ahb_hprot = 'x;
      ahb_hwdata = 'x;
      ahb_hready = 'x;
    end
    if (idle) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hready = 1'b1;
    end
  endtask

  always @(negedge core_clk) drive_core(core_released);
  always @(negedge fabric_clk) drive_fabric(fabric_released);

  // RESETS
  // Each reset is released on a falling edge after exactly its minimum count of rising edges.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    fabric_released = 1'b1;
  end

  // OUTPUT CHECK
  task automatic check(input int index, input string name, input logic [79:0] value, input bit in_reset);
    int count;
    count = 0;
    for (int i = 0; i < 80; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) count++;
    end
    samples++;
    if (count == 0) return;
    if (in_reset) unknown_in_reset += count;
    else unknown_after_release += count;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      if (in_reset) $display("reset_xcheck: %s has %0d unknown bits at %0t ps, in reset", name, count, $time);
      else $display("reset_xcheck: %s has %0d unknown bits at %0t ps, after release", name, count, $time);
    end
  endtask

  // Outputs are read in the middle of each cycle of their clock, from the cycle after the first rising edge
  // with the reset low.
  initial begin
    @(posedge core_clk);
    core_checking = 1'b1;
  end

  initial begin
    @(posedge fabric_clk);
    fabric_checking = 1'b1;
  end

  always @(negedge core_clk) begin
    if (core_checking) begin
      check(0, "retire_valid", retire_valid, !core_rst_n);
      check(1, "retire_thread", retire_thread, !core_rst_n);
      check(2, "retire_dest_valid", retire_dest_valid, !core_rst_n);
      check(3, "retire_arch_dest", retire_arch_dest, !core_rst_n);
      check(4, "retire_new_tag", retire_new_tag, !core_rst_n);
      check(5, "retire_branch", retire_branch, !core_rst_n);
      check(6, "retire_store", retire_store, !core_rst_n);
      check(7, "retire_group_done", retire_group_done, !core_rst_n);
      check(8, "free_valid", free_valid, !core_rst_n);
      check(9, "free_tag", free_tag, !core_rst_n);
      check(10, "flush_valid", flush_valid, !core_rst_n);
      check(11, "flush_thread", flush_thread, !core_rst_n);
      check(12, "flush_group", flush_group, !core_rst_n);
      check(13, "flush_slot", flush_slot, !core_rst_n);
      check(14, "flush_cause", flush_cause, !core_rst_n);
      check(15, "flush_pc", flush_pc, !core_rst_n);
      if (!netlist) check(16, "scan_out", scan_out, !core_rst_n);
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checking) begin
      check(17, "ahb_hrdata", ahb_hrdata, !fabric_rst_n);
      check(18, "ahb_hreadyout", ahb_hreadyout, !fabric_rst_n);
      check(19, "ahb_hresp", ahb_hresp, !fabric_rst_n);
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("inputs=%s", inputs)) inputs = "unknown";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    netlist = $test$plusargs("netlist");
    if (inputs != "unknown" && inputs != "random") $fatal(1, "reset_xcheck: +inputs=%s is neither unknown nor random", inputs);
    void'($urandom(seed));
    drive_core(1'b0);
    drive_fabric(1'b0);

    wait (core_released && fabric_released);
    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);

    $display("reset_xcheck: inputs %s, core_rst_n %0d core_clk cycles, fabric_rst_n %0d fabric_clk cycles, %0d idle core_clk cycles",
             inputs, CORE_RESET_CYCLES, FABRIC_RESET_CYCLES, IDLE_CORE_CYCLES);
    $display("reset_xcheck: %0d output samples, %0d unknown bits in reset, %0d after release",
             samples, unknown_in_reset, unknown_after_release);
    // In a netlist scan_out is the last flop of each chain, which holds data without a reset in functional mode.
    if (netlist) $display("reset_xcheck: netlist, scan_out not judged");
    if (unknown_in_reset + unknown_after_release > 0) $fatal(1, "reset_xcheck: FAIL");
    $display("reset_xcheck: PASS");
    $finish;
  end

endmodule
