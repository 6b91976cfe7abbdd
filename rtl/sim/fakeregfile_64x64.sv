// Simulation model of the 64x64 register file macro, with the pins of its abstract.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  timeunit 1ps;
  timeprecision 1ps;

  // Read data appears after the access time of the Liberty view. The macro clock comes from an earlier branch
  // than the register clock, and a zero-delay output could be sampled a cycle early in gate simulation.
  localparam int ACCESS_TIME = 218;

  logic [63:0] memory [64];

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= #(ACCESS_TIME) memory[raddr_in];
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // ROW CONFLICT
  // The check is armed by the first idle edge, which the reset of the channel registers gives. Before it the
  // enables hold whatever state the registers powered up in, which a random start makes conflict.
  logic armed = 1'b0;

  always @(posedge rclk) begin
    if (ren_in === 1'b0 && wen_in === 1'b0) begin
      armed <= 1'b1;
    end

    if (armed && ren_in === 1'b1 && wen_in === 1'b1) begin
      assert (raddr_in != waddr_in)
      else $error("fakeregfile_64x64 %m: read and write of row %0d on one edge", raddr_in);
    end
  end

endmodule
