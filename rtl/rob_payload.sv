// Payload macros of one thread and the buffer that holds its four oldest groups.
module rob_payload
  import rob_pkg::*;
#(
  parameter int GROUPS_PER_THREAD = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic             stage_valid,
  input  logic [5:0]       stage_group,
  input  group_payload_t   stage_payload,

  input  logic [5:0]       head_group,
  input  logic [5:0]       head_next_group,
  input  logic             head_retire,
  input  logic             flush,

  // buffer state after this edge for the head group (0) and the group after it (1)
  output logic [1:0]       present_next,
  output logic [1:0][2:0]  size_next,

  output group_payload_t   retire_payload
);

  localparam int ENTRIES = 4;
  localparam int WORD_BITS = $bits(group_payload_t);

  logic                        stage_load;
  logic [6:0]                  held_count;     // allocated groups past the write registers
  logic [6:0]                  count_up;
  logic [6:0]                  count_down;
  logic [1:0]                  head_entry;
  logic [1:0]                  retire_entry;   // head entry before the last edge
  logic [ENTRIES-1:0]          present;
  logic [ENTRIES*WORD_BITS-1:0] buffer;
  logic [ENTRIES*SLOTS-1:0]    buffer_slot_valid;

  logic                        copy;
  logic [1:0]                  copy_entry;
  logic [ENTRIES-1:0]          copy_into;
  logic [ENTRIES-1:0]          return_into;

  logic                        write_enable;
  logic [5:0]                  write_address;
  group_payload_t              write_payload;
  logic                        write_clk;

  logic                        read_enable;
  logic [5:0]                  read_address;
  logic [1:0]                  read_entry;
  logic                        return_valid;
  logic [1:0]                  return_entry;
  // The upper bits of each macro word are written as zeros and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                 read_tags_low;
  logic [63:0]                 read_tags_high;
  logic [63:0]                 read_flags;
  /* verilator lint_on UNUSEDSIGNAL */
  group_payload_t              read_payload;

  logic [5:0]                  third_group;
  logic [5:0]                  fourth_group;
  logic [ENTRIES*6-1:0]        offset_group;
  logic [ENTRIES*2-1:0]        offset_entry;
  logic [ENTRIES-1:0]          missing;
  logic [1:0]                  missing_first;

  assign stage_load = stage_valid & !flush;

  // WRITE CHANNEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= stage_load;
    end
  end

  rob_clock_gate write_gate (
    .clk         (clk),
    .enable      (stage_load | !rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= stage_group;
    write_payload <= stage_payload;
  end

  // MACROS
  rob_sram_64x64 tags_low (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_tags_low),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({10'd0, write_payload.slots[1:0]})
  );

  rob_sram_64x64 tags_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_tags_high),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({10'd0, write_payload.slots[3:2]})
  );

  rob_sram_64x64 flags (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_flags),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({4'd0, write_payload.flags})
  );

  assign read_payload = {read_flags[59:0], read_tags_high[53:0], read_tags_low[53:0]};

  // BUFFER OCCUPANCY
  // Group g sits in entry head_entry + (g - head), which stays fixed while the head advances.
  // The head retire arrives late from the split, so it only selects between counts formed in advance.
  assign count_up = held_count + 7'd1;
  assign count_down = held_count - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held_count <= '0;
    end else if (stage_load & !head_retire) begin
      held_count <= count_up;
    end else if (!stage_load & head_retire) begin
      held_count <= count_down;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_entry <= '0;
      retire_entry <= '0;
    end else begin
      head_entry <= head_entry + 2'(head_retire);
      retire_entry <= head_entry;
    end
  end

  // COPY OR READ
  // The choice is made on the edge that loads the write registers. A group then among the four oldest is
  // copied from the stage. Any other group joins the four oldest later and is read from the macros after
  // that, which is after its write edge, so a read never meets a write of the same row.
  assign copy = stage_load & (held_count < 7'd4);
  assign copy_entry = head_entry + held_count[1:0];

  assign third_group = next_group(head_next_group, GROUPS_PER_THREAD);
  assign fourth_group = next_group(third_group, GROUPS_PER_THREAD);
  assign offset_group = {fourth_group, third_group, head_next_group, head_group};

  for (genvar j = 0; j < ENTRIES; j++) begin : g_offset
    logic [1:0] entry;

    assign entry = head_entry + 2'(j);
    assign offset_entry[j * 2 +: 2] = entry;
    assign missing[j] = (held_count > 7'(j))
                      & !present[entry]
                      & !(read_enable & (read_entry == entry))
                      & !(return_valid & (return_entry == entry));
  end

  always_comb begin
    missing_first = 2'd0;
    for (int j = ENTRIES - 1; j >= 0; j--) begin
      if (missing[j]) begin
        missing_first = 2'(j);
      end
    end
  end

  // READ CHANNEL
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_enable <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_enable <= |missing;
      return_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= offset_group[missing_first * 6 +: 6];
    read_entry <= offset_entry[missing_first * 2 +: 2];
    return_entry <= read_entry;
  end

  // BUFFER ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic           entry_clk;
    group_payload_t word;

    assign copy_into[e] = copy & (copy_entry == 2'(e));
    assign return_into[e] = return_valid & (return_entry == 2'(e));

    rob_clock_gate entry_gate (
      .clk         (clk),
      .enable      (copy_into[e] | return_into[e] | !rst_n),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= copy_into[e] ? stage_payload : read_payload;
    end

    assign buffer[e * WORD_BITS +: WORD_BITS] = word;
    assign buffer_slot_valid[e * SLOTS +: SLOTS] = word.flags.slot_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      present <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (copy_into[e] | return_into[e]) begin
          present[e] <= 1'b1;
        end else if (head_retire & (head_entry == 2'(e))) begin
          present[e] <= 1'b0;
        end
      end
    end
  end

  // HEAD LOOK-AHEAD
  // The copy and return hits are decoded here by offset and not taken from the entry selects, which drive
  // the whole buffer word and would put that fanout on the path to the window. The size assumes the legal
  // slot-valid patterns 0001, 0011, 0111 and 1111.
  for (genvar k = 0; k < 2; k++) begin : g_look_ahead
    logic [1:0]       entry;
    logic             copy_here;
    logic             return_here;
    logic [SLOTS-1:0] slot_valid;

    assign entry = offset_entry[k * 2 +: 2];
    assign copy_here = copy & (held_count[1:0] == 2'(k));
    assign return_here = return_valid & (return_entry == entry);
    assign present_next[k] = present[entry] | copy_here | return_here;

    assign slot_valid = copy_here ? stage_payload.flags.slot_valid
                      : return_here ? read_payload.flags.slot_valid
                      : buffer_slot_valid[entry * SLOTS +: SLOTS];

    assign size_next[k] = {slot_valid[3],
                           slot_valid[1] & !slot_valid[3],
                           (slot_valid[0] & !slot_valid[1]) | (slot_valid[2] & !slot_valid[3])};
  end

  // RETIRE READ-OUT
  assign retire_payload = buffer[retire_entry * WORD_BITS +: WORD_BITS];

endmodule
