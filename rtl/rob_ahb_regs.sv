// AHB-Lite register port for the thread settings, with their handshake into the core clock domain.
module rob_ahb_regs (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // Unread bits: htrans[0], since SEQ and NONSEQ are served alike, hburst and hprot, which do not change
  // the response, and hwdata[31:8], since only byte lane 0 holds register bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [3:0]  core_thread_enable,
  output logic [7:0]  core_thread_weight
);

  localparam logic [9:0] WORD_ENABLE = 10'd0;
  localparam logic [9:0] WORD_WEIGHT = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;

  logic [9:0] word;
  logic       transfer;
  logic       transfer_error;
  logic       lane_zero;
  logic       config_write;
  logic [7:0] read_value;
  logic [7:0] read_data;

  logic       write_enable_register;  // data phase of a write to THREAD_ENABLE lane 0
  logic       write_weight_register;  // data phase of a write to PRIORITY lane 0
  logic       write_config;           // data phase of any write to THREAD_ENABLE or PRIORITY

  logic       register_clk;
  logic [3:0] thread_enable;
  logic [7:0] thread_weight;
  logic [3:0] enable_next;
  logic [7:0] weight_next;

  logic       core_reset_n;
  logic       handshake_rst_n;
  logic       request;
  logic       acknowledge;
  logic       acknowledge_fabric;
  logic       send_pending;
  logic       send_wanted;
  logic       send_in_flight;
  logic       send_start;
  logic       sync_busy;
  logic [3:0] holding_enable;
  logic [7:0] holding_weight;

  // ADDRESS PHASE
  assign word = ahb_haddr[11:2];
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign transfer_error = (word > WORD_STATUS) | ahb_hsize[2] | (ahb_hsize[1:0] == 2'b11);
  assign config_write = transfer & ahb_hwrite & !transfer_error & (word != WORD_STATUS);

  assign lane_zero = (ahb_hsize[1:0] == 2'b10)
                   | ((ahb_hsize[1:0] == 2'b01) & !ahb_haddr[1])
                   | ((ahb_hsize[1:0] == 2'b00) & (ahb_haddr[1:0] == 2'b00));

  // Reads see the value after a write whose data phase ends on the same edge, so a write followed at once
  // by a read of the same register returns the new value without a wait state.
  always_comb begin
    case (word)
      WORD_ENABLE: read_value = {4'h0, enable_next};
      WORD_WEIGHT: read_value = weight_next;
      default:     read_value = {7'h00, sync_busy};
    endcase
  end

  // RESPONSE AND DATA PHASE
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      read_data <= 8'h00;
      write_enable_register <= 1'b0;
      write_weight_register <= 1'b0;
      write_config <= 1'b0;
    end else begin
      ahb_hreadyout <= !(transfer & transfer_error);
      ahb_hresp <= (transfer & transfer_error) | !ahb_hreadyout;
      read_data <= (transfer & !ahb_hwrite & !transfer_error) ? read_value : 8'h00;
      write_enable_register <= config_write & (word == WORD_ENABLE) & lane_zero;
      write_weight_register <= config_write & (word == WORD_WEIGHT) & lane_zero;
      write_config <= config_write;
    end
  end

  assign ahb_hrdata = {24'h000000, read_data};

  // CONFIGURATION REGISTERS
  assign enable_next = write_enable_register ? ahb_hwdata[3:0] : thread_enable;
  assign weight_next = write_weight_register ? ahb_hwdata[7:0] : thread_weight;

  rob_clock_gate register_gate (
    .clk         (fabric_clk),
    .enable      (write_enable_register | write_weight_register | !fabric_rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!fabric_rst_n) begin
      thread_enable <= 4'hF;
      thread_weight <= 8'h00;
    end else begin
      thread_enable <= enable_next;
      thread_weight <= weight_next;
    end
  end

  // HANDSHAKE RESET
  rob_reset_sync core_reset_sync (
    .clk         (fabric_clk),
    .test_mode   (test_mode),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  assign handshake_rst_n = fabric_rst_n & core_reset_n;

  // SEND CONTROL
  rob_sync acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (handshake_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_fabric)
  );

  assign send_in_flight = request ^ acknowledge_fabric;
  assign send_wanted = send_pending | write_config;
  assign send_start = handshake_rst_n & send_wanted & !send_in_flight;
  assign sync_busy = send_wanted | send_in_flight;

  // The pending flag resets to 1, so the whole set is sent again each time the handshake leaves reset.
  always_ff @(posedge fabric_clk) begin
    if (!handshake_rst_n) begin
      request <= 1'b0;
      send_pending <= 1'b1;
    end else begin
      request <= request ^ send_start;
      send_pending <= send_wanted & send_in_flight;
    end
  end

  // HOLDING REGISTER
  // No reset, and a load only on the edge that starts a send. The core can still be sampling the last set
  // while either reset is asserted, and a change then could hand it a mixture of two sets.
  always_ff @(posedge fabric_clk) begin
    if (send_start) begin
      holding_enable <= enable_next;
      holding_weight <= weight_next;
    end
  end

  // CORE HALF
  rob_config_sync config_sync (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .fabric_rst_n       (fabric_rst_n),
    .test_mode          (test_mode),
    .request            (request),
    .holding_enable     (holding_enable),
    .holding_weight     (holding_weight),
    .acknowledge        (acknowledge),
    .core_thread_enable (core_thread_enable),
    .core_thread_weight (core_thread_weight)
  );

endmodule
