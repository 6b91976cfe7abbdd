// Sizes and payload layout shared by the commit unit modules.
package rob_pkg;

  localparam int THREADS = 4;
  localparam int SLOTS = 4;
  localparam int PORTS = 8;
  localparam int RETIRE_SLOTS = 8;

  // PAYLOAD WORDS
  typedef struct packed {
    logic       dest_valid;
    logic [5:0] arch_dest;
    logic [9:0] new_tag;
    logic [9:0] old_tag;
  } slot_payload_t;

  typedef struct packed {
    logic [3:0]  slot_valid;
    logic [3:0]  store;
    logic [3:0]  branch;
    logic [47:0] pc;
  } group_flags_t;

  typedef struct packed {
    group_flags_t               flags;
    slot_payload_t [SLOTS-1:0]  slots;
  } group_payload_t;

  // GROUP NUMBERS
  function automatic logic [5:0] next_group(input logic [5:0] group, input int groups);
    if (group == 6'(groups - 1)) begin
      return 6'd0;
    end
    return group + 6'd1;
  endfunction

endpackage
