module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 17;
  localparam real HALF_PERIOD = 5.0;

  logic              core_clk = 1'b0;
  logic              fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int    cycles;
  int    seed;
  string trace;
  int    handle;

  // Functional inputs are left open, since shift selects SI on every flop.
  situla_rob dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (1'b1),
    .scan_enable  (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // Both clocks run at the shift period in phase. No chain mixes them.
  always #(HALF_PERIOD) core_clk = ~core_clk;
  always #(HALF_PERIOD) fabric_clk = ~fabric_clk;

  // PATTERN AND RECORD
  // Each line holds scan_in as sampled by the rising edge of that cycle and scan_out just after it.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%s", trace)) trace = "scan_shift.trace";
    handle = $fopen(trace, "w");
    if (handle == 0) $fatal(1, "scan_shift_tb: cannot write %s", trace);
    void'($urandom(seed));

    @(negedge core_clk);
    scan_in = CHAINS'($urandom());
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      $fwrite(handle, "%b %b\n", scan_in, scan_out);
      scan_in = CHAINS'($urandom());
    end
    $fclose(handle);
    $display("scan_shift_tb: %0d cycles recorded", cycles);
    $finish;
  end

endmodule
