// Synchronizer that brings the reset level of the other clock domain into this one.
module rob_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // The stages have no reset of their own. No ASAP7 scan flop has an asynchronous reset, so assertion
  // also reaches the output two edges late.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  // DFT bypass
  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
