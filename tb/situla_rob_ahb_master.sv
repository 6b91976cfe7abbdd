`timescale 1ns/1ps

module situla_rob_ahb_master (
  input  logic        fabric_clk,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        fabric_rst_n,

  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,

  output logic [11:0] register_image,
  output int          error_count,
  output int          fabric_cycle
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [3:0] ENABLE_RESET = 4'hf;
  localparam logic [7:0] PRIORITY_RESET = 8'h00;

  // One address phase as the bench queues it. A transfer to another slave
  // (select 0) holds the bus in its data phase for `waits` cycles.
  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          waits;
  } transfer_t;

  transfer_t   requests [$];
  transfer_t   address_phase;
  transfer_t   data_phase;
  logic        address_busy;
  logic        data_busy;
  logic        data_taken;        // data phase of a transfer that this slave took
  logic        data_error;
  int          data_error_cycle;
  int          data_waits;
  logic [31:0] data_read_value;
  logic        data_status_one;   // STATUS read that must see SYNC_BUSY 1
  logic        data_status_zero;  // STATUS read that must see SYNC_BUSY 0
  realtime     address_end;

  logic [3:0]  enable_register;
  logic [7:0]  priority_register;
  realtime     sync_deadline;
  realtime     busy_from;
  realtime     busy_until;
  realtime     core_period;
  realtime     core_edge;
  realtime     fabric_period;
  int          reset_cycles;
  int          core_low_edges;
  logic        checks_on;
  logic        reset_now;
  logic        reset_before;
  logic [31:0] last_read_data;
  int          transfers_done;
  logic [63:0] random_state;

  initial begin
    fabric_rst_n = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_hsize = 0;
    ahb_hburst = 0;
    ahb_hprot = 0;
    ahb_hwdata = 0;
    ahb_hready = 1;
    error_count = 0;
    fabric_cycle = 0;
    address_busy = 0;
    data_busy = 0;
    data_taken = 0;
    enable_register = ENABLE_RESET;
    priority_register = PRIORITY_RESET;
    register_image = {PRIORITY_RESET, ENABLE_RESET};
    sync_deadline = 0;
    busy_from = -1;
    busy_until = -1;
    core_period = 1.176;
    core_edge = 0;
    fabric_period = 2.5;
    reset_cycles = 10;
    core_low_edges = 0;
    checks_on = 0;
    reset_before = 0;
    last_read_data = 0;
    transfers_done = 0;
    random_state = 64'h5eed_0f0a_b0b5_1a7e;
  end

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic realtime delivery_bound();
    return 8.0 * fabric_period + 8.0 * core_period;
  endfunction

  // BENCH INTERFACE
  function automatic void push(logic select, logic [1:0] trans, logic write, logic [11:0] address,
                               logic [2:0] size, logic [31:0] wdata, int waits);
    transfer_t request;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.address = address;
    request.size = size;
    request.wdata = wdata;
    request.waits = waits;
    requests.push_back(request);
  endfunction

  function automatic void write(logic [11:0] address, logic [31:0] wdata, logic [2:0] size = 3'b010);
    push(1, NONSEQ, 1, address, size, wdata, 0);
  endfunction

  function automatic void read(logic [11:0] address, logic [2:0] size = 3'b010);
    push(1, NONSEQ, 0, address, size, 0, 0);
  endfunction

  function automatic void reset_fabric(int cycles);
    reset_cycles = cycles;
  endfunction

  function automatic logic idle();
    return requests.size() == 0 && !address_busy && !data_busy && reset_cycles == 0;
  endfunction

  function automatic logic sync_settled();
    return $realtime > sync_deadline && core_low_edges == 0 && fabric_rst_n;
  endfunction

  function automatic void report(string text);
    $display("ERROR fabric cycle %0d (%0t): %s", fabric_cycle, $realtime, text);
    error_count++;
  endfunction

  // CORE RESET SEEN FROM THE FABRIC SIDE
  always @(posedge core_clk) begin
    if (core_edge > 0) core_period = $realtime - core_edge;
    core_edge = $realtime;
    if (!core_rst_n) begin
      core_low_edges++;
      if (sync_deadline < $realtime + core_period + delivery_bound())
        sync_deadline = $realtime + core_period + delivery_bound();
    end else begin
      core_low_edges = 0;
    end
  end

  // REGISTER MODEL
  function automatic logic [31:0] register_word(logic [11:0] address);
    case (address[11:2])
      10'd0: return {28'd0, enable_register};
      10'd1: return {24'd0, priority_register};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic mapped(transfer_t request);
    return request.address < 12'h00c && request.size <= 3'b010;
  endfunction

  function automatic logic lane_zero(transfer_t request);
    case (request.size)
      3'b000: return request.address[1:0] == 2'd0;
      3'b001: return request.address[1] == 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void apply_write(transfer_t request, realtime finished);
    if (sync_deadline < finished + delivery_bound()) sync_deadline = finished + delivery_bound();
    if (!mapped(request)) return;
    if (lane_zero(request)) begin
      if (request.address[11:2] == 10'd0) enable_register = request.wdata[3:0];
      if (request.address[11:2] == 10'd1) priority_register = request.wdata[7:0];
    end
    if (request.address[11:2] <= 10'd1) begin
      busy_from = finished;
      busy_until = finished + fabric_period;
    end
    register_image = {priority_register, enable_register};
  endfunction

  // BUS CYCLE
  // Drive shortly after the edge and check shortly before the next one. All
  // slave outputs are registered, so hready can follow hreadyout directly.
  initial begin
    forever begin
      @(posedge fabric_clk);
      fabric_cycle++;
      #(0.3);
      drive_cycle();
      #(fabric_period * 0.8 - 0.3);
      check_cycle();
    end
  end

  function automatic void drive_cycle();
    logic [31:0] noise;
    noise = random_word();
    reset_now = reset_cycles > 0;
    if (reset_cycles > 0) reset_cycles--;
    fabric_rst_n = !reset_now;

    if (data_busy && data_phase.select) ahb_hready = ahb_hreadyout;
    else if (data_busy) ahb_hready = data_waits == 0;
    else ahb_hready = 1;

    if (!address_busy && !reset_now && requests.size() > 0) begin
      address_phase = requests.pop_front();
      address_busy = 1;
    end

    ahb_hburst = noise[2:0];
    ahb_hprot = noise[6:3];
    if (reset_now) begin
      ahb_hsel = noise[7];
      ahb_htrans = noise[9:8];
      ahb_hwrite = noise[10];
      ahb_haddr = {8'd0, noise[12:11], 2'b00};
      ahb_hsize = 3'b010;
      ahb_hready = 1;
    end else if (address_busy) begin
      ahb_hsel = address_phase.select;
      ahb_htrans = address_phase.trans;
      ahb_hwrite = address_phase.write;
      ahb_haddr = address_phase.address;
      ahb_hsize = address_phase.size;
    end else begin
      ahb_hsel = noise[7];
      ahb_htrans = IDLE;
      ahb_hwrite = noise[10];
      ahb_haddr = noise[31:20];
      ahb_hsize = noise[15:13];
    end

    if (data_busy && data_phase.write) ahb_hwdata = data_phase.wdata;
    else ahb_hwdata = random_word();
  endfunction

  function automatic void check_cycle();
    logic    expect_ready;
    logic    expect_response;
    logic    taken;
    realtime edge_ahead;

    edge_ahead = $realtime + fabric_period * 0.2;

    // response of the data phase in this cycle
    expect_ready = 1;
    expect_response = 0;
    if (data_busy && data_taken && data_error) begin
      expect_ready = data_error_cycle > 0;
      expect_response = 1;
    end
    if (checks_on) begin
      if (ahb_hreadyout !== expect_ready || ahb_hresp !== expect_response)
        report($sformatf("hreadyout %b hresp %b, expected %b %b (address %h write %b)", ahb_hreadyout, ahb_hresp,
                         expect_ready, expect_response, data_phase.address, data_phase.write));
      if (data_busy && data_taken && !data_error && !data_phase.write) begin
        if (data_status_one && ahb_hrdata !== 32'd1)
          report($sformatf("STATUS %h, SYNC_BUSY must read 1 here", ahb_hrdata));
        else if (data_status_zero && ahb_hrdata !== 32'd0)
          report($sformatf("STATUS %h, SYNC_BUSY must be clear within the delivery bound", ahb_hrdata));
        else if (data_phase.address[11:2] == 10'd2 && ahb_hrdata[31:1] != 0)
          report($sformatf("STATUS %h has bits other than SYNC_BUSY", ahb_hrdata));
        else if (data_phase.address[11:2] != 10'd2 && ahb_hrdata !== data_read_value)
          report($sformatf("read of %h gave %h, expected %h", data_phase.address, ahb_hrdata, data_read_value));
      end else if (ahb_hrdata !== 32'd0) begin
        report($sformatf("hrdata %h outside a read data phase", ahb_hrdata));
      end
    end
    if (data_busy && data_taken && !data_phase.write && ahb_hready) last_read_data = ahb_hrdata;

    // end of the data phase
    if (ahb_hready) begin
      if (data_busy && data_taken && data_phase.write) begin
        if (!data_error) apply_write(data_phase, edge_ahead);
        else if (sync_deadline < edge_ahead + delivery_bound()) sync_deadline = edge_ahead + delivery_bound();
      end
      if (data_busy) transfers_done++;
      data_busy = 0;
      if (address_busy && !reset_now) begin
        taken = address_phase.select && address_phase.trans[1] && !reset_now;
        data_phase = address_phase;
        data_busy = address_phase.select || address_phase.trans[1];
        data_taken = taken;
        data_error = taken && !mapped(address_phase);
        data_error_cycle = 0;
        data_waits = address_phase.waits;
        data_read_value = register_word(address_phase.address);
        data_status_one = taken && address_phase.address[11:2] == 10'd2 &&
                          ((edge_ahead >= busy_from - 0.01 && edge_ahead <= busy_until + 0.01) || core_low_edges >= 8);
        data_status_zero = taken && address_phase.address[11:2] == 10'd2 && !reset_now &&
                           edge_ahead > sync_deadline && core_low_edges == 0;
        address_busy = 0;
      end
    end else begin
      if (data_busy && data_taken && data_error) data_error_cycle++;
      if (data_busy && !data_phase.select && data_waits > 0) data_waits--;
    end

    // reset sampled at the coming edge
    if (reset_now) begin
      enable_register = ENABLE_RESET;
      priority_register = PRIORITY_RESET;
      register_image = {PRIORITY_RESET, ENABLE_RESET};
      data_busy = 0;
      data_taken = 0;
      checks_on = 1;
      if (sync_deadline < edge_ahead + fabric_period + delivery_bound())
        sync_deadline = edge_ahead + fabric_period + delivery_bound();
      // The first transfer after the release must still see SYNC_BUSY.
      busy_from = edge_ahead + fabric_period;
      busy_until = edge_ahead + fabric_period;
    end
    reset_before = reset_now;
  endfunction

endmodule
