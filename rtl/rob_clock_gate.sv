// Latch-based clock gate, mapped onto the kit's integrated clock gate in synthesis.
module rob_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  logic latched;

  always_latch begin
    if (!clk) begin
      latched = enable | scan_enable;
    end
  end

  assign gated_clk = clk & latched;

endmodule
