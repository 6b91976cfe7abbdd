// Core half of the configuration handshake, holding the core_clk copy of the thread settings.
module rob_config_sync (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       fabric_rst_n,
  input  logic       test_mode,
  input  logic       request,
  input  logic [3:0] holding_enable,
  input  logic [7:0] holding_weight,
  output logic       acknowledge,
  output logic [3:0] core_thread_enable,
  output logic [7:0] core_thread_weight
);

  logic fabric_reset_n;
  logic handshake_rst_n;
  logic request_core;
  logic load;

  // RESETS
  rob_reset_sync fabric_reset_sync (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .reset_in_n  (fabric_rst_n),
    .reset_out_n (fabric_reset_n)
  );

  assign handshake_rst_n = core_rst_n & fabric_reset_n;

  // REQUEST AND ACKNOWLEDGE
  rob_sync request_sync (
    .clk   (core_clk),
    .rst_n (handshake_rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign load = handshake_rst_n & (request_core ^ acknowledge);

  always_ff @(posedge core_clk) begin
    if (!handshake_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  // CORE COPY
  // The holding register is stable from the request toggle until the acknowledge returns, so the copy
  // samples it without a synchronizer.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_thread_enable <= 4'hF;
      core_thread_weight <= 8'h00;
    end else if (load) begin
      core_thread_enable <= holding_enable;
      core_thread_weight <= holding_weight;
    end
  end

endmodule
