module formal_clock;
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  `HARNESS harness (.clk(clk));
endmodule
