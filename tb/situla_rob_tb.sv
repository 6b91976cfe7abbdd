`timescale 1ns/1ps

module situla_rob_tb;

  localparam int THREADS = 4;
  localparam int GROUPS = 61;
  localparam int STALE_WINDOW = 6;
  localparam real FABRIC_PERIOD = 2.5;

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_ROTATE = 1;
  localparam int TRAFFIC_RANDOM = 2;

  localparam int COMPLETE_AUTO = 0;
  localparam int COMPLETE_HOLD = 1;
  localparam int COMPLETE_GIVEN = 2;

  // CLOCKS
  real  core_period = 1.176;
  logic core_clk = 0;
  logic fabric_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  // The fabric clock starts at an odd offset so that its edges walk across
  // the core cycle.
  initial begin
    #(0.377);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = !fabric_clk;
  end

  // DEVICE UNDER TEST
  logic        core_rst_n;
  logic        fabric_rst_n;
  logic        scan_enable = 0;
  logic        test_mode = 0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  logic        dispatch_valid;
  logic [1:0]  dispatch_thread;
  logic        dispatch_epoch;
  logic [3:0]  dispatch_uop_valid;
  logic [3:0]  dispatch_dest_valid;
  logic [23:0] dispatch_arch_dest;
  logic [39:0] dispatch_new_tag;
  logic [39:0] dispatch_old_tag;
  logic [3:0]  dispatch_branch;
  logic [3:0]  dispatch_store;
  logic [47:0] dispatch_pc;

  logic [7:0]  complete_valid;
  logic [15:0] complete_thread;
  logic [47:0] complete_group;
  logic [15:0] complete_slot;
  logic [7:0]  complete_epoch;
  logic [7:0]  complete_exception;
  logic [39:0] complete_cause;

  logic [7:0]  retire_valid;
  logic [15:0] retire_thread;
  logic [7:0]  retire_dest_valid;
  logic [47:0] retire_arch_dest;
  logic [79:0] retire_new_tag;
  logic [7:0]  retire_branch;
  logic [7:0]  retire_store;
  logic [3:0]  retire_group_done;
  logic [7:0]  free_valid;
  logic [79:0] free_tag;
  logic        flush_valid;
  logic [1:0]  flush_thread;
  logic [5:0]  flush_group;
  logic [1:0]  flush_slot;
  logic [4:0]  flush_cause;
  logic [47:0] flush_pc;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  situla_rob dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .dispatch_valid      (dispatch_valid),
    .dispatch_thread     (dispatch_thread),
    .dispatch_epoch      (dispatch_epoch),
    .dispatch_uop_valid  (dispatch_uop_valid),
    .dispatch_dest_valid (dispatch_dest_valid),
    .dispatch_arch_dest  (dispatch_arch_dest),
    .dispatch_new_tag    (dispatch_new_tag),
    .dispatch_old_tag    (dispatch_old_tag),
    .dispatch_branch     (dispatch_branch),
    .dispatch_store      (dispatch_store),
    .dispatch_pc         (dispatch_pc),
    .complete_valid      (complete_valid),
    .complete_thread     (complete_thread),
    .complete_group      (complete_group),
    .complete_slot       (complete_slot),
    .complete_epoch      (complete_epoch),
    .complete_exception  (complete_exception),
    .complete_cause      (complete_cause),
    .retire_valid        (retire_valid),
    .retire_thread       (retire_thread),
    .retire_dest_valid   (retire_dest_valid),
    .retire_arch_dest    (retire_arch_dest),
    .retire_new_tag      (retire_new_tag),
    .retire_branch       (retire_branch),
    .retire_store        (retire_store),
    .retire_group_done   (retire_group_done),
    .free_valid          (free_valid),
    .free_tag            (free_tag),
    .flush_valid         (flush_valid),
    .flush_thread        (flush_thread),
    .flush_group         (flush_group),
    .flush_slot          (flush_slot),
    .flush_cause         (flush_cause),
    .flush_pc            (flush_pc),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hburst          (ahb_hburst),
    .ahb_hprot           (ahb_hprot),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp)
  );

  // CHECKERS
  int          cycle = 0;
  logic        core_sample = 0;
  logic [11:0] register_image;
  int          ahb_errors;
  int          fabric_cycle;
  int          scoreboard_errors;
  int          first_error_cycle;
  int          groups_held;
  int          scoreboard_retired;
  int          scoreboard_flushes;
  int          worst_latency;

  situla_rob_ahb_master u_ahb (
    .fabric_clk     (fabric_clk),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .register_image (register_image),
    .error_count    (ahb_errors),
    .fabric_cycle   (fabric_cycle)
  );

  situla_rob_scoreboard u_scoreboard (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_sample         (core_sample),
    .cycle               (cycle),
    .core_rst_n          (core_rst_n),
    .fabric_rst_n        (fabric_rst_n),
    .register_image      (register_image),
    .dispatch_valid      (dispatch_valid),
    .dispatch_thread     (dispatch_thread),
    .dispatch_epoch      (dispatch_epoch),
    .dispatch_uop_valid  (dispatch_uop_valid),
    .dispatch_dest_valid (dispatch_dest_valid),
    .dispatch_arch_dest  (dispatch_arch_dest),
    .dispatch_new_tag    (dispatch_new_tag),
    .dispatch_old_tag    (dispatch_old_tag),
    .dispatch_branch     (dispatch_branch),
    .dispatch_store      (dispatch_store),
    .dispatch_pc         (dispatch_pc),
    .complete_valid      (complete_valid),
    .complete_thread     (complete_thread),
    .complete_group      (complete_group),
    .complete_slot       (complete_slot),
    .complete_epoch      (complete_epoch),
    .complete_exception  (complete_exception),
    .complete_cause      (complete_cause),
    .retire_valid        (retire_valid),
    .retire_thread       (retire_thread),
    .retire_dest_valid   (retire_dest_valid),
    .retire_arch_dest    (retire_arch_dest),
    .retire_new_tag      (retire_new_tag),
    .retire_branch       (retire_branch),
    .retire_store        (retire_store),
    .retire_group_done   (retire_group_done),
    .free_valid          (free_valid),
    .free_tag            (free_tag),
    .flush_valid         (flush_valid),
    .flush_thread        (flush_thread),
    .flush_group         (flush_group),
    .flush_slot          (flush_slot),
    .flush_cause         (flush_cause),
    .flush_pc            (flush_pc),
    .error_count         (scoreboard_errors),
    .first_error_cycle   (first_error_cycle),
    .groups_held         (groups_held),
    .retired_uops        (scoreboard_retired),
    .flush_count         (scoreboard_flushes),
    .worst_latency       (worst_latency)
  );

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    logic [31:0] word;
    word = random_word();
    return int'(word % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic chance(int per_mille);
    return random_below(1000) < per_mille;
  endfunction

  // RENAME AND EXECUTION MODEL
  typedef struct packed {
    logic [1:0] thread;
    logic [5:0] group;
    logic [1:0] slot;
    logic       epoch;
    logic       exception;
    logic [4:0] cause;
    int         due;
    int         port;
  } completion_t;

  completion_t completions [$];

  int   core_reset_left;
  int   rename_tail [THREADS];
  int   rename_held [THREADS];
  logic rename_epoch [THREADS];
  int   rename_delay;
  int   rename_apply_cycle [THREADS];
  int   rename_apply_group [THREADS];
  int   stale_until [THREADS];

  logic request_valid;
  int   request_thread;
  int   request_size;
  logic request_forced;
  logic request_stale;
  int   request_mode;
  int   request_delay [4];
  int   request_fault_slot;
  logic [4:0] request_fault_cause;

  int   traffic;
  logic [3:0] traffic_threads;
  int   traffic_rate;
  int   traffic_next;
  int   delay_low;
  int   delay_high;
  int   fault_rate;
  logic full_groups;

  int   sent_size [THREADS][GROUPS];
  int   retired_history [256];
  int   last_group [THREADS];
  int   last_dispatch [THREADS];
  int   last_completion [THREADS];
  int   group_done_count [THREADS];
  int   last_group_done [THREADS];
  int   flush_total [THREADS];
  int   last_flush [THREADS];
  int   last_flush_slot [THREADS];
  int   last_flush_group [THREADS];
  int   flush_log_thread [$];
  int   flush_log_cycle [$];
  int   dispatched_uops;
  int   retired_uops;
  int   retired_now;
  int   bench_errors;
  int   fail_cycle;
  int   watchdog_cycles;
  string test_name;

  function automatic void report(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    bench_errors++;
  endfunction

  function automatic void clear_rename();
    for (int t = 0; t < THREADS; t++) begin
      rename_tail[t] = 0;
      rename_held[t] = 0;
      rename_epoch[t] = 0;
      rename_apply_cycle[t] = -1;
      stale_until[t] = 0;
    end
    completions.delete();
    request_valid = 0;
  endfunction

  initial begin
    core_rst_n = 0;
    core_reset_left = 20;
    rename_delay = 0;
    traffic = TRAFFIC_NONE;
    traffic_threads = 4'hf;
    traffic_rate = 1000;
    traffic_next = 0;
    delay_low = 2;
    delay_high = 6;
    fault_rate = 0;
    full_groups = 1;
    dispatched_uops = 0;
    retired_uops = 0;
    retired_now = 0;
    bench_errors = 0;
    fail_cycle = -1;
    watchdog_cycles = 60000;
    for (int t = 0; t < THREADS; t++) begin
      last_group[t] = 0;
      last_dispatch[t] = -100;
      last_completion[t] = -100;
      group_done_count[t] = 0;
      last_group_done[t] = -100;
      flush_total[t] = 0;
      last_flush[t] = -100;
      last_flush_slot[t] = 0;
      last_flush_group[t] = 0;
    end
    clear_rename();
    drive_dispatch_idle();
    drive_completions_idle();
  end

  // CORE CYCLE
  initial begin
    forever begin
      @(posedge core_clk);
      cycle++;
      #(core_period * 0.15);
      core_sample = 0;
      drive_core();
      #(core_period * 0.7);
      observe_core();
      core_sample = 1;
    end
  end

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge core_sample);
  endtask

  function automatic void drive_core();
    if (core_reset_left > 0) begin
      core_reset_left--;
      core_rst_n = 0;
      drive_noise();
      return;
    end
    core_rst_n = 1;
    drive_dispatch();
    drive_completions();
  endfunction

  // Inputs during reset carry random valid bits, which the block must ignore.
  function automatic void drive_noise();
    drive_dispatch_idle();
    drive_completions_idle();
    dispatch_valid = 1'(random_word());
    dispatch_uop_valid = 4'b0001;
    complete_valid = 8'(random_word());
  endfunction

  function automatic void drive_dispatch_idle();
    dispatch_valid = 0;
    dispatch_thread = 2'(random_word());
    dispatch_epoch = 1'(random_word());
    dispatch_uop_valid = 4'(random_word());
    dispatch_dest_valid = 4'(random_word());
    dispatch_arch_dest = 24'(random_word());
    dispatch_new_tag = {8'(random_word()), random_word()};
    dispatch_old_tag = {8'(random_word()), random_word()};
    dispatch_branch = 4'(random_word());
    dispatch_store = 4'(random_word());
    dispatch_pc = {16'(random_word()), random_word()};
  endfunction

  function automatic void drive_completions_idle();
    complete_valid = 0;
    complete_thread = 16'(random_word());
    complete_group = {16'(random_word()), random_word()};
    complete_slot = 16'(random_word());
    complete_epoch = 8'(random_word());
    complete_exception = 8'(random_word());
    complete_cause = {8'(random_word()), random_word()};
  endfunction

  // DISPATCH
  function automatic void drive_dispatch();
    int t;
    drive_dispatch_idle();

    if (request_valid) begin
      t = request_thread;
      if (request_forced || request_stale || rename_held[t] < GROUPS) begin
        send_group(t, request_size, request_mode, request_forced, request_stale);
        request_valid = 0;
      end
      return;
    end

    case (traffic)
      TRAFFIC_ROTATE: begin
        for (int k = 0; k < THREADS; k++) begin
          t = (traffic_next + k) % THREADS;
          if (traffic_threads[t] && rename_held[t] < GROUPS) begin
            send_group(t, full_groups ? 4 : random_range(1, 4), COMPLETE_AUTO, 0, 0);
            traffic_next = (t + 1) % THREADS;
            break;
          end
        end
      end
      TRAFFIC_RANDOM: begin
        if (chance(traffic_rate) && traffic_threads != 0) begin
          do t = random_below(THREADS); while (!traffic_threads[t]);
          if (rename_held[t] < GROUPS)
            send_group(t, full_groups ? 4 : random_range(1, 4), COMPLETE_AUTO, 0, 0);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void send_group(int t, int size, int mode, logic forced, logic stale);
    int          g;
    logic        e;
    logic [3:0]  live;
    logic        fault;
    logic        dead_fields;
    completion_t item;

    // In about half of the groups a micro-op without a destination still
    // carries a destination and a new tag, which retire must pass on as sent.
    dead_fields = 1'(random_word());
    g = rename_tail[t];
    e = rename_epoch[t] ^ stale;
    live = 4'((1 << size) - 1);
    dispatch_valid = 1;
    dispatch_thread = t[1:0];
    dispatch_epoch = e;
    dispatch_uop_valid = live;
    dispatch_pc = {16'(random_word()), random_word()};
    for (int s = 0; s < 4; s++) begin
      if (live[s]) begin
        dispatch_dest_valid[s] = random_below(4) != 0;
        dispatch_arch_dest[6 * s +: 6] = dispatch_dest_valid[s] || dead_fields ? 6'(random_word()) : 6'd0;
        dispatch_new_tag[10 * s +: 10] = dispatch_dest_valid[s] || dead_fields ? 10'(random_word()) : 10'd0;
        dispatch_old_tag[10 * s +: 10] = 10'(random_word());
        dispatch_branch[s] = 1'(random_word());
        dispatch_store[s] = 1'(random_word());
      end
    end

    last_group[t] = g;
    last_dispatch[t] = cycle;
    if (!forced && !stale) begin
      sent_size[t][g] = size;
      rename_tail[t] = (g + 1) % GROUPS;
      rename_held[t]++;
      dispatched_uops += size;
    end

    for (int s = 0; s < size; s++) begin
      item.thread = t[1:0];
      item.group = g[5:0];
      item.slot = s[1:0];
      item.epoch = e;
      item.port = -1;
      if (mode == COMPLETE_AUTO) begin
        fault = chance(fault_rate);
        item.exception = fault;
        item.cause = fault ? 5'(random_word()) : 5'd0;
        item.due = cycle + random_range(delay_low, delay_high);
        completions.push_back(item);
      end else if (mode == COMPLETE_GIVEN && request_delay[s] >= 0) begin
        item.exception = s == request_fault_slot;
        item.cause = s == request_fault_slot ? request_fault_cause : 5'd0;
        item.due = cycle + request_delay[s];
        completions.push_back(item);
      end
    end
  endfunction

  // COMPLETION PORTS
  function automatic void place(completion_t item, int port);
    complete_valid[port] = 1;
    complete_thread[2 * port +: 2] = item.thread;
    complete_group[6 * port +: 6] = item.group;
    complete_slot[2 * port +: 2] = item.slot;
    complete_epoch[port] = item.epoch;
    complete_exception[port] = item.exception;
    complete_cause[5 * port +: 5] = item.exception ? item.cause : 5'(random_word());
    last_completion[item.thread] = cycle;
  endfunction

  function automatic void drive_completions();
    completion_t waiting [$];
    completion_t item;
    int          port;

    drive_completions_idle();

    // Execution kills a flushed micro-op a few cycles after rename sees the
    // flush, long before the thread can flush again.
    foreach (completions[i]) begin
      item = completions[i];
      if (item.epoch != rename_epoch[item.thread] && cycle > stale_until[item.thread]) continue;
      if (item.due <= cycle && item.port >= 0 && !complete_valid[item.port]) place(item, item.port);
      else waiting.push_back(item);
    end

    completions.delete();
    foreach (waiting[i]) begin
      item = waiting[i];
      if (item.due <= cycle && item.port < 0 && complete_valid != 8'hff) begin
        port = random_below(8);
        while (complete_valid[port]) port = (port + 1) % 8;
        place(item, port);
      end else begin
        completions.push_back(item);
      end
    end
  endfunction

  function automatic void complete(int t, int g, int s, int delay, logic exception = 0, logic [4:0] cause = 0,
                                   int port = -1, int epoch = -1);
    completion_t item;
    item.thread = t[1:0];
    item.group = g[5:0];
    item.slot = s[1:0];
    item.epoch = epoch < 0 ? rename_epoch[t] : epoch[0];
    item.exception = exception;
    item.cause = cause;
    item.due = cycle + delay;
    item.port = port;
    completions.push_back(item);
  endfunction

  // Count a forced dispatch that the block was expected to accept
  function automatic void adopt_group(int t, int size);
    sent_size[t][rename_tail[t]] = size;
    rename_tail[t] = (rename_tail[t] + 1) % GROUPS;
    rename_held[t]++;
  endfunction

  function automatic void complete_whole_group(int t, int g, int delay);
    for (int s = 0; s < sent_size[t][g % GROUPS]; s++) complete(t, g % GROUPS, s, delay);
  endfunction

  // OBSERVATION
  function automatic void observe_core();
    int f;
    if (bench_errors + scoreboard_errors + ahb_errors > 0 && fail_cycle < 0) fail_cycle = cycle;
    if (fail_cycle >= 0 && cycle >= fail_cycle + 8) finish_run("checks failed");
    if (cycle > watchdog_cycles) finish_run("watchdog: the run did not end");

    retired_now = $countones(retire_valid);
    retired_uops += retired_now;
    retired_history[cycle % 256] = retired_now;

    // Rename is held in reset with the block, so the retire still presented
    // in the first reset cycle is not counted.
    if (!core_rst_n) return;
    for (int t = 0; t < THREADS; t++) begin
      if (retire_group_done[t]) begin
        rename_held[t]--;
        group_done_count[t]++;
        last_group_done[t] = cycle;
      end
    end

    if (flush_valid) begin
      f = flush_thread;
      flush_total[f]++;
      last_flush[f] = cycle;
      last_flush_slot[f] = flush_slot;
      last_flush_group[f] = flush_group;
      flush_log_thread.push_back(f);
      flush_log_cycle.push_back(cycle);
      rename_apply_cycle[f] = cycle + rename_delay;
      rename_apply_group[f] = flush_group;
    end

    for (int t = 0; t < THREADS; t++) begin
      if (rename_apply_cycle[t] == cycle) begin
        rename_apply_cycle[t] = -1;
        rename_tail[t] = rename_apply_group[t];
        rename_held[t] = 0;
        rename_epoch[t] = !rename_epoch[t];
        stale_until[t] = cycle + STALE_WINDOW;
      end
    end
  endfunction

  // RUN CONTROL
  function automatic void finish_run(string reason);
    int errors;
    errors = bench_errors + scoreboard_errors + ahb_errors;
    $display("bench: %s cycles %0d retired %0d flushes %0d errors bench %0d scoreboard %0d ahb %0d", test_name,
             cycle, scoreboard_retired, scoreboard_flushes, bench_errors, scoreboard_errors, ahb_errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && reason == "") $display("BENCH PASS");
    else if (reason == "") $display("BENCH FAIL: %0d checks failed, first at cycle %0d", errors, fail_cycle);
    else $display("BENCH FAIL: %s", reason);
    $finish;
  endfunction

  task automatic send(int t, int size, int mode = COMPLETE_HOLD, logic forced = 0, logic stale = 0);
    request_valid = 1;
    request_thread = t;
    request_size = size;
    request_mode = mode;
    request_forced = forced;
    request_stale = stale;
    step();
    while (request_valid) step();
  endtask

  task automatic send_given(int t, int size, int delay0, int delay1, int delay2, int delay3, int fault_slot = -1,
                            logic [4:0] cause = 0);
    request_delay[0] = delay0;
    request_delay[1] = delay1;
    request_delay[2] = delay2;
    request_delay[3] = delay3;
    request_fault_slot = fault_slot;
    request_fault_cause = cause;
    send(t, size, COMPLETE_GIVEN);
  endtask

  task automatic core_reset(int cycles);
    core_reset_left = cycles;
    clear_rename();
    step(cycles);
  endtask

  function automatic int bound_cycles();
    return int'((8.0 * FABRIC_PERIOD + 8.0 * core_period) / core_period) + 4;
  endfunction

  task automatic ahb_settle();
    while (!u_ahb.idle()) step();
    step(bound_cycles());
  endtask

  task automatic set_config(logic [3:0] enable, logic [7:0] weights);
    u_ahb.write(12'h000, {28'd0, enable});
    u_ahb.write(12'h004, {24'd0, weights});
    ahb_settle();
  endtask

  task automatic drain(int limit = 3000);
    int waited;
    traffic = TRAFFIC_NONE;
    waited = 0;
    while ((groups_held != 0 || completions.size() != 0 || request_valid || core_reset_left != 0) &&
           waited < limit) begin
      step();
      waited++;
    end
    step(12);
    if (groups_held != 0)
      report($sformatf("%0d groups never retired", groups_held));
    for (int t = 0; t < THREADS; t++) begin
      if (rename_held[t] != 0)
        report($sformatf("rename still counts %0d groups of thread %0d after the drain", rename_held[t], t));
    end
  endtask

  task automatic wait_retire(int t, int limit, output int at);
    int before_done;
    int before_flush;
    before_done = group_done_count[t];
    before_flush = flush_total[t];
    at = -1;
    for (int k = 0; k < limit; k++) begin
      step();
      if (group_done_count[t] != before_done || flush_total[t] != before_flush) begin
        at = cycle;
        return;
      end
    end
  endtask

  // TESTS
  // Four threads in turn, one full group a cycle
  task automatic test_workload();
    int  start;
    int  retired_start;
    int  dispatched_start;
    int  flight_start;
    int  stop;
    real start_ns;
    real rate;
    real dispatch_rate;

    traffic_threads = 4'hf;
    full_groups = 1;
    delay_low = 2;
    delay_high = 8;
    traffic = TRAFFIC_ROTATE;
    step(1000);

    // Measure between two cycles with equal micro-ops in flight, so that
    // dispatch and retire counts agree.
    start = cycle;
    start_ns = $realtime;
    retired_start = retired_uops;
    dispatched_start = dispatched_uops;
    flight_start = dispatched_uops - retired_uops;
    step(4000);
    while (dispatched_uops - retired_uops > flight_start && cycle < start + 5000) step();
    stop = cycle;
    $display("FIGURE steady_from_ns %0.1f", start_ns);
    $display("FIGURE steady_to_ns %0.1f", $realtime);
    rate = real'(retired_uops - retired_start) / real'(stop - start);
    dispatch_rate = real'(dispatched_uops - dispatched_start) / real'(stop - start);
    drain();

    $display("bench: steady window cycles %0d to %0d, dispatched %0.3f and retired %0.3f micro-ops per cycle",
             start, stop, dispatch_rate, rate);
    $display("FIGURE sustained_uops_per_cycle %0.2f", rate);
    if (rate < 4.0) report($sformatf("sustained rate %0.3f is below 4 micro-ops per cycle", rate));
  endtask

  // Uncontended head groups, whole and faulting
  task automatic test_latency();
    int worst;
    int t;
    int size;
    int fault_slot;
    int g;
    int at;
    int last;
    int order [4];
    int latency;
    int partner;
    logic older;

    worst = 0;
    for (int trial = 0; trial < 96; trial++) begin
      t = trial % THREADS;
      size = 1 + (trial / THREADS) % 4;
      fault_slot = (trial % 3 == 2) ? random_below(size) : -1;

      // Head reached by an advance
      older = trial % 5 == 1;
      if (older) begin
        send(t, 2);
        complete_whole_group(t, last_group[t], 2);
        step(3);
      end

      send(t, size);
      g = last_group[t];
      for (int s = 0; s < 4; s++) order[s] = 2 + random_below(4);
      if (trial % 4 == 0) for (int s = 0; s < 4; s++) order[s] = 3;
      if (trial % 4 == 1) for (int s = 0; s < 4; s++) order[s] = 5 - s;
      for (int s = 0; s < size; s++) begin
        if (fault_slot >= 0 && s > fault_slot && order[s] > order[fault_slot]) continue;
        complete(t, g, s, order[s], s == fault_slot, 5'(trial + 1));
      end

      // Second thread in the same cycles, within eight slots
      if (trial % 6 == 3) begin
        partner = (t + 2) % THREADS;
        send(partner, 4);
        complete_whole_group(partner, last_group[partner], 2);
      end

      if (older) wait_retire(t, 40, at);
      wait_retire(t, 40, at);
      last = last_completion[t];
      latency = at - last;
      if (at < 0) report($sformatf("thread %0d group %0d never retired", t, g));
      else if (latency > 5) report($sformatf("thread %0d group %0d took %0d cycles", t, g, latency));
      if (at >= 0 && latency > worst) worst = latency;
      step(8);
      drain(100);
    end

    $display("FIGURE head_latency_cycles %0d", worst);
  endtask

  // Backlogs released by their head groups in one cycle
  task automatic backlog(logic [3:0] threads, int groups, int size_mode, output int released);
    int first [THREADS];

    for (int t = 0; t < THREADS; t++) first[t] = rename_tail[t];
    for (int k = 0; k < groups; k++) begin
      for (int t = 0; t < THREADS; t++) begin
        if (!threads[t]) continue;
        send(t, size_mode > 0 ? size_mode : random_range(1, 4));
      end
    end
    step(2);
    for (int k = 1; k < groups; k++) begin
      for (int t = 0; t < THREADS; t++) begin
        if (threads[t]) complete_whole_group(t, first[t] + k, 0);
      end
    end
    while (completions.size() != 0) step();
    step(2);
    for (int t = 0; t < THREADS; t++)
      if (threads[t]) complete_whole_group(t, first[t], 1);
    step();
    released = cycle;
  endtask

  task automatic expect_rate(int from, int cycles, int uops, string what);
    int good;
    good = 0;
    while (cycle < from + cycles - 1) step();
    for (int k = from; k < from + cycles; k++)
      if (retired_history[k % 256] == uops) good++;
    if (good != cycles) report($sformatf("%s: %0d of %0d cycles retired %0d micro-ops", what, good, cycles, uops));
  endtask

  task automatic test_peak();
    int released;

    backlog(4'b0011, 16, 4, released);
    expect_rate(released + 5, 16, 8, "two threads, equal weights");
    drain();

    set_config(4'hf, 8'b00_00_01_11);
    backlog(4'b0011, 16, 4, released);
    expect_rate(released + 5, 16, 8, "two threads, weights 3 and 1");
    drain();

    set_config(4'hf, 8'b00_00_00_00);
    backlog(4'b1110, 12, 4, released);
    expect_rate(released + 5, 18, 8, "three threads sharing eight slots");
    drain();

    backlog(4'b1111, 8, 2, released);
    expect_rate(released + 5, 8, 8, "four threads of two micro-ops");
    drain();

    set_config(4'hf, 8'b10_01_11_00);
    backlog(4'b1111, 10, 0, released);
    drain();
    set_config(4'hf, 8'b00_00_00_00);
    backlog(4'b1111, 10, 0, released);
    drain();
  endtask

  task automatic test_stream();
    int released;
    int start;
    int delays [4];

    for (int t = 0; t < THREADS; t++) begin
      backlog(4'(1 << t), 24, 4, released);
      expect_rate(released + 5, 24, 4, $sformatf("thread %0d backlog", t));
      drain();
    end

    // From empty, one bubble before group `gap`
    delays = '{2, 3, 4, 6};
    for (int t = 0; t < THREADS; t++) begin
      for (int gap = 0; gap <= 8; gap++) begin
        for (int d = 0; d < 4; d++) begin
          if ((gap + d + t) % 2 == 1 && gap != 3 && gap != 8) continue;
          start = cycle + 1;
          for (int k = 0; k < 8; k++) begin
            if (k == gap) step();
            send_given(t, 4, delays[d], delays[d], delays[d], delays[d]);
          end
          if (gap == 8 && d == 0) expect_rate(start + 7, 8, 4, "stream from empty");
          drain(200);
        end
      end
    end

    // Completions one cycle after the dispatch
    for (int t = 0; t < THREADS; t++) begin
      send_given(t, 4, 1, 1, 1, 1);
      drain(40);
      for (int k = 0; k < 6; k++) send_given(t, random_range(1, 4), 1, 1, 2, 1);
      drain(60);
    end

    // A long stream with completions in reverse group order
    for (int t = 0; t < THREADS; t++) begin
      start = rename_tail[t];
      for (int k = 0; k < 20; k++) send(t, random_range(1, 4));
      step(2);
      for (int k = 19; k >= 0; k--) begin
        complete_whole_group(t, start + k, 0);
        step();
      end
      drain();
    end
  endtask

  task automatic fault_at_head(int t, int size, int fault_slot, logic [4:0] cause);
    int g;
    int at;
    send(t, size);
    g = last_group[t];
    for (int s = 0; s < size; s++) begin
      if (s < fault_slot) complete(t, g, s, random_range(2, 5));
      else if (s == fault_slot) complete(t, g, s, random_range(2, 5), 1, cause);
      else if (1'(random_word())) complete(t, g, s, 2);
    end
    wait_retire(t, 30, at);
    if (at < 0 || last_flush[t] != at || last_flush_slot[t] != fault_slot)
      report($sformatf("fault in slot %0d of thread %0d did not flush", fault_slot, t));
    step(6);
  endtask

  // Ports 7 and round pair up, and so do the others at equal distance from
  // round, which gives every pair of ports once in seven rounds. Pair j goes to
  // thread j + shift, and order picks the port that carries the older fault.
  task automatic fault_pairs(int round, int shift, int order);
    int         first [THREADS];
    int         old_group [THREADS];
    int         old_slot [THREADS];
    int         young_group [THREADS];
    int         young_slot [THREADS];
    logic [4:0] old_cause [THREADS];
    int         pair [4][2];
    int         t;
    int         log_start;

    pair[0] = '{7, round};
    for (int i = 1; i < 4; i++) pair[i] = '{(round + i) % 7, (round + 7 - i) % 7};

    for (t = 0; t < THREADS; t++) begin
      first[t] = rename_tail[t];
      for (int k = 0; k < 3; k++) send(t, 4);
    end

    for (t = 0; t < THREADS; t++) begin
      old_group[t] = (first[t] + random_below(2)) % GROUPS;
      old_slot[t] = random_below(4);
      if (old_group[t] != first[t]) complete_whole_group(t, first[t], 2);
      for (int s = 0; s < old_slot[t]; s++) complete(t, old_group[t], s, 2);
      if (old_slot[t] < 3 && 1'(random_word())) begin
        young_group[t] = old_group[t];
        young_slot[t] = random_range(old_slot[t] + 1, 3);
      end else begin
        young_group[t] = (old_group[t] + 1 + random_below((first[t] + 2 - old_group[t] + GROUPS) % GROUPS)) % GROUPS;
        young_slot[t] = random_below(4);
      end
      old_cause[t] = 5'(random_word());
    end

    for (int j = 0; j < 4; j++) begin
      t = (j + shift) % THREADS;
      complete(t, old_group[t], old_slot[t], 4, 1, old_cause[t], pair[j][order]);
      complete(t, young_group[t], young_slot[t], 4, 1, ~old_cause[t], pair[j][1 - order]);
    end

    log_start = flush_log_cycle.size();
    step(16);
    if (flush_log_cycle.size() - log_start != THREADS)
      report($sformatf("round %0d: %0d threads faulted, %0d flushes", round, THREADS,
                       flush_log_cycle.size() - log_start));
    for (t = 0; t < THREADS; t++) begin
      if (last_flush_group[t] != old_group[t] || last_flush_slot[t] != old_slot[t])
        report($sformatf("thread %0d flushed g%0d s%0d, the older fault was g%0d s%0d", t, last_flush_group[t],
                         last_flush_slot[t], old_group[t], old_slot[t]));
    end
    drain(100);
  endtask

  task automatic test_faults();
    int g [THREADS];
    int slot [THREADS];
    int log_start;
    int at;

    // A fault in each slot of the head group
    for (int t = 0; t < THREADS; t++)
      for (int s = 0; s < 4; s++) fault_at_head(t, 4, s, 5'(4 * t + s + 1));

    // Two, three and four threads faulting in one cycle
    for (int threads = 2; threads <= 4; threads++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        for (int t = 0; t < threads; t++) begin
          send(t, 4);
          g[t] = last_group[t];
          slot[t] = random_below(4);
          for (int s = 0; s < slot[t]; s++) complete(t, g[t], s, 2);
        end
        step(4);
        for (int t = 0; t < threads; t++) complete(t, g[t], slot[t], 0, 1, 5'(t + 20));
        log_start = flush_log_cycle.size();
        step(8 + threads);
        if (flush_log_cycle.size() - log_start != threads) begin
          report($sformatf("%0d threads faulted, %0d flushes", threads, flush_log_cycle.size() - log_start));
        end else begin
          for (int k = 1; k < threads; k++)
            if (flush_log_cycle[log_start + k] != flush_log_cycle[log_start] + k)
              report("flushes of threads faulting together are not one a cycle");
        end
        drain(100);
      end
    end

    // An older fault of thread 1 after its partial grant, while the flush of
    // thread 0 holds its flush back a cycle. The repeated completion breaks the
    // execution rule on purpose, and the flush still names the fault that sized
    // the grant.
    send(0, 4);
    g[0] = last_group[0];
    send(1, 4);
    g[1] = last_group[1];
    complete(0, g[0], 0, 2);
    complete(1, g[1], 0, 2);
    complete(1, g[1], 1, 2);
    step(4);
    complete(0, g[0], 1, 0, 1, 5'd24);
    complete(1, g[1], 2, 0, 1, 5'd25);
    complete(1, g[1], 1, 2, 1, 5'd26);
    wait_retire(1, 30, at);
    if (at < 0 || last_flush[1] != at || last_flush_slot[1] != 2 || flush_cause != 5'd25)
      report("an older fault after the partial grant changed the flush of thread 1");
    drain(100);

    // Faults out of age order: the younger group faults first
    send(2, 4);
    g[0] = last_group[2];
    send(2, 4);
    g[1] = last_group[2];
    complete(2, g[1], 0, 2, 1, 5'd9);
    complete(2, g[0], 0, 3);
    complete(2, g[0], 1, 3);
    complete(2, g[0], 2, 4, 1, 5'd10);
    wait_retire(2, 30, at);
    if (last_flush[2] != at || flush_log_thread[$] != 2) report("older fault did not win");
    drain(100);

    // Ages across the wrap of the group numbers: the youngest group has the
    // lowest number and faults first.
    for (int t = 0; t < THREADS; t++) begin
      while (rename_tail[t] != GROUPS - 2) send(t, 1, COMPLETE_AUTO);
      drain(100);
      for (int k = 0; k < 4; k++) send(t, 4);
      complete(t, 1, 0, 2, 1, 5'd14);
      complete(t, 0, 3, 2, 1, 5'd15);
      complete(t, GROUPS - 1, 2, 4, 1, 5'd16);
      complete_whole_group(t, GROUPS - 2, 6);
      complete(t, GROUPS - 1, 0, 6);
      complete(t, GROUPS - 1, 1, 7);
      at = flush_total[t];
      for (int k = 0; k < 40 && flush_total[t] == at; k++) step();
      if (last_flush[t] != cycle || flush_group != GROUPS - 1)
        report($sformatf("thread %0d: the fault in group %0d did not win across the wrap", t, GROUPS - 1));
      drain(100);
    end

    // Two faults of one thread in one cycle on every pair of ports. The groups
    // start near the end of the numbering, so some pairs straddle the wrap.
    for (int t = 0; t < THREADS; t++)
      while (rename_tail[t] != GROUPS - 6) send(t, 1, COMPLETE_AUTO);
    drain(100);
    for (int round = 0; round < 7; round++)
      for (int shift = 0; shift < THREADS; shift++)
        for (int order = 0; order < 2; order++) fault_pairs(round, shift, order);

    // Within one group, slot 3 faults before slot 1
    send(3, 4);
    g[0] = last_group[3];
    complete(3, g[0], 3, 2, 1, 5'd3);
    complete(3, g[0], 1, 4, 1, 5'd1);
    complete(3, g[0], 0, 6);
    wait_retire(3, 30, at);
    if (last_flush_slot[3] != 1) report("fault in slot 1 did not replace the younger one");
    drain(100);

    // A younger fault never replaces an older one, and a second fault of the
    // held micro-op keeps the first cause.
    send(1, 4);
    g[0] = last_group[1];
    complete(1, g[0], 1, 2, 1, 5'd11);
    complete(1, g[0], 3, 3, 1, 5'd12);
    complete(1, g[0], 1, 4, 1, 5'd13);
    complete(1, g[0], 2, 4);
    complete(1, g[0], 0, 7);
    wait_retire(1, 30, at);
    if (last_flush_slot[1] != 1) report("a younger fault replaced the held one");
    drain(100);

    // Two completions of one micro-op in one cycle
    send(0, 4);
    g[0] = last_group[0];
    complete(0, g[0], 0, 2, 0, 0, 2);
    complete(0, g[0], 0, 2, 0, 0, 6);
    complete(0, g[0], 1, 2, 1, 5'd7, 5);
    complete(0, g[0], 1, 2, 1, 5'd9, 3);
    complete(0, g[0], 2, 2);
    complete(0, g[0], 3, 2);
    drain(100);

    send(1, 3);
    g[0] = last_group[1];
    complete(1, g[0], 0, 2);
    complete(1, g[0], 1, 3, 0, 0, 1);
    complete(1, g[0], 1, 3, 1, 5'd17, 6);
    complete(1, g[0], 2, 3);
    drain(100);

    send(2, 2);
    g[0] = last_group[2];
    complete(2, g[0], 0, 2, 0, 0, 0);
    complete(2, g[0], 0, 2, 0, 0, 7);
    complete(2, g[0], 1, 2, 0, 0, 4);
    complete(2, g[0], 1, 2, 0, 0, 1);
    drain(100);

    // A fault behind an incomplete older group, while other threads retire
    traffic_threads = 4'b1011;
    full_groups = 0;
    traffic_rate = 500;
    traffic = TRAFFIC_RANDOM;
    send(2, 4);
    g[0] = last_group[2];
    send(2, 4);
    g[1] = last_group[2];
    complete(2, g[1], 2, 2, 1, 5'd21);
    complete(2, g[1], 0, 2);
    complete(2, g[1], 1, 2);
    complete_whole_group(2, g[0], 12);
    step(40);
    drain();

    // Random traffic with faults
    traffic_threads = 4'hf;
    traffic_rate = 800;
    fault_rate = 15;
    delay_low = 2;
    delay_high = 10;
    traffic = TRAFFIC_RANDOM;
    step(3000);
    fault_rate = 0;
    drain();
  endtask

  // Faulting completions with the current epoch to the group below an odd head
  // and to the group at the tail, neither of them allocated. Each port carries
  // both for every thread, once with the thread empty and once with two groups
  // held. A lap of every thread follows, so that a fault held by mistake
  // flushes a later use of its group.
  task automatic faults_outside_window();
    int head [THREADS];
    int outside [2];
    int done_before [THREADS];

    for (int round = 0; round < 16; round++) begin
      for (int t = 0; t < THREADS; t++)
        if (rename_tail[t] % 2 == 0) send(t, 1, COMPLETE_AUTO);
      drain(100);
      for (int t = 0; t < THREADS; t++) begin
        head[t] = rename_tail[t];
        if (round >= 8) begin
          send(t, 4);
          send(t, 2);
        end
      end
      for (int t = 0; t < THREADS; t++) begin
        outside[0] = (head[t] + GROUPS - 1) % GROUPS;
        outside[1] = rename_tail[t];
        for (int kind = 0; kind < 2; kind++)
          complete(t, outside[kind], random_below(4), 0, 1, 5'(random_word()), (2 * t + kind + round) % 8);
      end
      step(3);
      if (round >= 8) begin
        for (int t = 0; t < THREADS; t++) begin
          complete_whole_group(t, head[t], 0);
          complete_whole_group(t, head[t] + 1, 1);
        end
      end
    end
    drain(100);

    traffic_threads = 4'hf;
    full_groups = 0;
    delay_low = 2;
    delay_high = 5;
    for (int t = 0; t < THREADS; t++) done_before[t] = group_done_count[t];
    traffic = TRAFFIC_ROTATE;
    for (int t = 0; t < THREADS; t++)
      while (group_done_count[t] < done_before[t] + GROUPS + 2) step();
    drain();
  endtask

  // Completions with the current epoch that name groups 61 to 63, which do not
  // exist. Every port carries each of them for every thread, with and without
  // an exception, first with the threads empty and then with groups held. The
  // held groups stay incomplete meanwhile, so a done bit set by mistake would
  // retire one early. Their youngest group then faults. Where the window wraps
  // past group 60 that group lies below the head, and a fault recorded for
  // group 61 to 63 would count as older and hide the real one.
  task automatic completions_past_partition();
    int   tail_target [5][THREADS];
    int   held [5];
    int   first [THREADS];
    int   young [THREADS];
    int   fault_slot [THREADS];
    int   fault_port [THREADS];
    logic fault_first [THREADS];
    int   flushes_before [THREADS];
    int   done_before [THREADS];
    int   choice;
    int   t;
    int   g;

    tail_target = '{'{59, 60, 0, 1}, '{57, 58, 59, 60}, '{0, 10, 30, 56}, '{0, 20, 40, 60}, '{60, 59, 58, 60}};
    held = '{0, 5, 5, GROUPS, 2};
    traffic = TRAFFIC_NONE;
    fault_rate = 0;
    delay_low = 2;
    delay_high = 5;

    for (int round = 0; round < 5; round++) begin
      // Tails apart by thread
      for (t = 0; t < THREADS; t++)
        while (rename_tail[t] != tail_target[round][t]) send(t, 1, COMPLETE_AUTO);
      drain(200);

      // Groups held
      for (t = 0; t < THREADS; t++) first[t] = rename_tail[t];
      for (int k = 0; k < held[round]; k++)
        for (t = 0; t < THREADS; t++) send(t, 4);

      // Real fault before or after the others on its port
      for (t = 0; t < THREADS; t++) begin
        young[t] = (first[t] + held[round] - 1) % GROUPS;
        fault_slot[t] = (t + round) % 4;
        fault_port[t] = (2 * t + round) % 8;
        fault_first[t] = (t + round) % 2 == 0;
        flushes_before[t] = flush_total[t];
        if (held[round] > 0 && fault_first[t])
          complete(t, young[t], fault_slot[t], 2, 1, 5'(random_word()), fault_port[t]);
      end

      // Groups 61 to 63 on every port
      for (int k = 0; k < 24; k++) begin
        for (int port = 0; port < 8; port++) begin
          choice = (k + 3 * port) % 24;
          t = choice / 6;
          g = GROUPS + choice % 6 / 2;
          complete(t, g, (k + port) % 4, 2, choice % 2 == 1, 5'(random_word()), port);
        end
      end

      for (t = 0; t < THREADS; t++)
        if (held[round] > 0 && !fault_first[t])
          complete(t, young[t], fault_slot[t], 2, 1, 5'(random_word()), fault_port[t]);
      while (completions.size() != 0) step();
      step(4);
      if (held[round] == 0) continue;

      // Release the held groups
      for (t = 0; t < THREADS; t++) begin
        for (int k = 0; k < held[round] - 1; k++) complete_whole_group(t, first[t] + k, 0);
        for (int s = 0; s < fault_slot[t]; s++) complete(t, young[t], s, 0);
      end
      drain();
      for (t = 0; t < THREADS; t++) begin
        if (flush_total[t] != flushes_before[t] + 1 || last_flush_group[t] != young[t] ||
            last_flush_slot[t] != fault_slot[t])
          report($sformatf("thread %0d: the fault in group %0d slot %0d was not flushed", t, young[t],
                           fault_slot[t]));
      end
    end

    // A lap of every thread with faults
    traffic_threads = 4'hf;
    full_groups = 0;
    fault_rate = 20;
    for (t = 0; t < THREADS; t++) done_before[t] = group_done_count[t];
    traffic = TRAFFIC_ROTATE;
    for (t = 0; t < THREADS; t++)
      while (group_done_count[t] < done_before[t] + GROUPS + 2) step();
    fault_rate = 0;
    drain();
  endtask

  task automatic test_flush_epoch();
    int   g;
    int   young;
    int   at;
    logic old_epoch;

    // Rename acts on the flush 0 to 3 cycles late and dispatches with the old
    // epoch until then. The flush comes seven cycles after the younger group is
    // sent, so the flushed micro-ops below complete around the flush edge.
    for (int late = 0; late < 4; late++) begin
      for (int t = 0; t < THREADS; t++) begin
        rename_delay = late;
        send(t, 4);
        g = last_group[t];
        send(t, 3);
        young = last_group[t];
        old_epoch = rename_epoch[t];
        complete(t, g, 0, 2);
        complete(t, g, 1, 2, 1, 5'(late + 2));
        complete(t, young, 0, 5, 1, 5'd30);
        complete(t, young, 1, 6, 1, 5'd29);
        complete(t, young, 2, 7);
        complete(t, g, 2, 4 + late, 1, 5'd31);
        complete(t, g, 3, 8, 1, 5'd28);
        traffic_threads = 4'(1 << t);
        full_groups = 0;
        traffic_rate = 1000;
        delay_low = 2;
        delay_high = 3;
        traffic = TRAFFIC_RANDOM;
        wait_retire(t, 30, at);
        if (at < 0 || last_flush[t] != at) report($sformatf("thread %0d did not flush", t));
        step(late + 4);
        drain(200);
        rename_delay = 0;
      end
    end

    // Old-epoch completions that name the groups used again after the flush
    for (int t = 0; t < THREADS; t++) begin
      send(t, 4);
      g = last_group[t];
      old_epoch = rename_epoch[t];
      complete(t, g, 0, 2, 1, 5'd5);
      wait_retire(t, 30, at);
      send(t, 4);
      send(t, 2);
      for (int s = 0; s < 4; s++) complete(t, g, s, 0, 0, 0, -1, old_epoch);
      complete(t, (g + 1) % GROUPS, 0, 1, 1, 5'd6, -1, old_epoch);
      complete(t, (g + 1) % GROUPS, 1, 1, 0, 0, -1, old_epoch);
      step(10);
      complete_whole_group(t, g, 0);
      complete_whole_group(t, g + 1, 3);
      drain(100);
    end

    // Completions of groups that are not allocated, with the current epoch
    for (int t = 0; t < THREADS; t++) begin
      send(t, 4);
      g = last_group[t];
      complete(t, (g + 5) % GROUPS, 0, 0);
      complete(t, (g + 5) % GROUPS, 1, 0, 1, 5'd8);
      complete(t, (g + 1) % GROUPS, 0, 0, 1, 5'd8);
      complete(t, (g + GROUPS - 1) % GROUPS, 2, 0, 1, 5'd8);
      step(3);
      complete_whole_group(t, g, 0);
      step(2);
      for (int k = 0; k < 5; k++) send(t, 2);
      step(3);
      for (int k = 1; k <= 5; k++) complete_whole_group(t, g + k, k);
      drain(100);
    end

    faults_outside_window();
    completions_past_partition();

    // A completion presented with the dispatch of its group is dropped
    for (int t = 0; t < THREADS; t++) begin
      g = rename_tail[t];
      complete(t, g, 0, 1);
      complete(t, g, 1, 1, 1, 5'd4);
      send(t, 2);
      step(5);
      complete_whole_group(t, g, 0);
      drain(100);
    end

    // Random traffic with faults and a late rename
    traffic_threads = 4'hf;
    full_groups = 0;
    traffic_rate = 900;
    fault_rate = 25;
    delay_low = 2;
    delay_high = 8;
    for (int k = 0; k < 6; k++) begin
      rename_delay = k % 3;
      traffic = TRAFFIC_RANDOM;
      step(500);
    end
    fault_rate = 0;
    drain();
    rename_delay = 0;
  endtask

  task automatic test_wrap();
    int target;
    int start;
    int held_before;

    // Every thread several laps at full rate
    traffic_threads = 4'hf;
    full_groups = 0;
    delay_low = 2;
    delay_high = 5;
    traffic = TRAFFIC_ROTATE;
    while (group_done_count[0] < 4 * GROUPS + 10) step();

    // Thread 3 goes idle after several laps while the others run on
    target = group_done_count[3] + GROUPS;
    while (group_done_count[3] < target - 4) step();
    traffic_threads = 4'b0111;
    step(300);
    send(3, 1, COMPLETE_AUTO);
    step(100);
    traffic = TRAFFIC_NONE;
    drain();

    // An empty thread whose next group is dispatched on its second lap
    for (int t = 0; t < THREADS; t++) begin
      send(t, 4);
      start = last_group[t];
      step(random_range(0, 2));
      send(t, 4, COMPLETE_AUTO);
      complete_whole_group(t, start, 2);
      step(random_range(0, 3));
    end
    drain();

    // A full partition takes the dispatch sampled on the edge of the grant. The
    // head group completes in cycle n and is granted at edge n + 3.
    start = rename_tail[1];
    for (int k = 0; k < GROUPS; k++) send(1, random_range(1, 4));
    held_before = rename_held[1];
    send(1, 4, COMPLETE_HOLD, 1);
    send(1, 2, COMPLETE_HOLD, 1);
    step(20);
    if (held_before != GROUPS) report("rename did not fill the partition");
    complete_whole_group(1, start, 0);
    step(3);
    send(1, 2, COMPLETE_HOLD, 1);
    adopt_group(1, 2);
    send(1, 3, COMPLETE_HOLD, 1);
    for (int k = 1; k < GROUPS; k++) begin
      complete_whole_group(1, start + k, 0);
      if (k % 2 == 1) step();
    end
    step(2);
    complete_whole_group(1, start, 0);
    drain();
    send(1, 3);
    complete_whole_group(1, last_group[1], 2);
    drain();
  endtask

  task automatic probe_order(int size);
    int g [THREADS];
    for (int t = 0; t < THREADS; t++) begin
      send(t, size);
      g[t] = last_group[t];
    end
    step(2);
    for (int t = 0; t < THREADS; t++) complete_whole_group(t, g[t], 0);
    step(12);
  endtask

  // A backlog of one thread retires a group a cycle while a write clears its
  // enable, alone or right behind a write of PRIORITY whose send is still in
  // flight. The scoreboard requires the old configuration for the allocations
  // up to the second core edge after each write.
  task automatic disable_in_stream(int t, logic behind_weight);
    int released;
    backlog(4'(1 << t), 20, 4, released);
    step(random_range(0, 3));   // phase of the write against the stream
    if (behind_weight) u_ahb.write(12'h004, random_word());
    u_ahb.write(12'h000, {28'd0, 4'hf & ~4'(1 << t)});
    ahb_settle();
    set_config(4'hf, 8'h00);
    drain(200);
  endtask

  task automatic test_config();
    logic [7:0] weights [8];
    int         done_before;

    weights = '{8'b11_10_01_00, 8'b00_01_10_11, 8'b00_00_11_11, 8'b11_00_11_00, 8'b01_01_01_01,
                8'b10_11_00_01, 8'b00_11_00_11, 8'b11_11_11_10};
    foreach (weights[i]) begin
      set_config(4'hf, weights[i]);
      probe_order(4);
      probe_order(4);
      probe_order(1 + i % 2);
      probe_order(3);
      drain(200);
    end

    // Writes that land while one thread streams
    for (int t = 0; t < THREADS; t++)
      for (int k = 0; k < 6; k++) disable_in_stream(t, k % 2 == 1);

    // Round robin among equal weights
    set_config(4'hf, 8'h00);
    for (int k = 0; k < 6; k++) probe_order(4);
    for (int k = 0; k < 3; k++) probe_order(3);
    drain(200);

    // A disabled thread keeps recording completions and resumes when enabled
    set_config(4'b1011, 8'h00);
    done_before = group_done_count[2];
    for (int k = 0; k < 6; k++) send(2, 4, COMPLETE_AUTO);
    traffic_threads = 4'b1011;
    full_groups = 0;
    traffic_rate = 700;
    traffic = TRAFFIC_RANDOM;
    step(100);
    if (group_done_count[2] != done_before) report("disabled thread 2 retired");
    set_config(4'hf, 8'h00);
    step(20);
    if (group_done_count[2] != done_before + 6) report("thread 2 did not resume after it was enabled");
    traffic = TRAFFIC_NONE;
    drain();

    // Enables and weights written over AHB during traffic
    traffic_threads = 4'hf;
    traffic_rate = 900;
    delay_low = 2;
    delay_high = 7;
    traffic = TRAFFIC_RANDOM;
    for (int k = 0; k < 30; k++) begin
      u_ahb.write(12'h000, {28'd0, 4'(random_word() | 32'h1)});
      if (1'(random_word())) u_ahb.write(12'h004, random_word());
      step(random_range(20, 120));
    end
    u_ahb.write(12'h000, 32'hf);
    ahb_settle();
    drain();
  endtask

  task automatic test_ahb();
    real started;

    traffic_threads = 4'hf;
    full_groups = 0;
    traffic_rate = 600;
    traffic = TRAFFIC_RANDOM;

    // Back to back: write then read of one register, STATUS after a write
    u_ahb.write(12'h000, 32'hffff_fff5);
    u_ahb.read(12'h000);
    u_ahb.write(12'h004, 32'h1234_56c9);
    u_ahb.read(12'h004);
    u_ahb.read(12'h008);
    u_ahb.write(12'h000, 32'h0000_000e);
    u_ahb.read(12'h008);
    u_ahb.read(12'h008);
    u_ahb.read(12'h000);
    ahb_settle();

    // STATUS polled until SYNC_BUSY clears
    u_ahb.write(12'h004, 32'h0000_001b);
    while (!u_ahb.idle()) step();
    started = $realtime;
    do begin
      u_ahb.read(12'h008);
      while (!u_ahb.idle()) step();
    end while (u_ahb.last_read_data != 0 && $realtime < started + 100.0);
    $display("bench: SYNC_BUSY cleared %0.1f ns after the write", $realtime - started);

    // Read then write of one register
    u_ahb.read(12'h004);
    u_ahb.write(12'h004, 32'h0000_0027);
    u_ahb.read(12'h004);

    // Subword writes: only lane 0 holds bits
    u_ahb.write(12'h000, 32'ha5c3_5a09, 3'b000);
    u_ahb.read(12'h000, 3'b000);
    u_ahb.write(12'h001, 32'h0000_0f00, 3'b000);
    u_ahb.write(12'h002, 32'h000f_0000, 3'b000);
    u_ahb.write(12'h003, 32'h0f00_0000, 3'b000);
    u_ahb.read(12'h000);
    u_ahb.write(12'h002, 32'h00ff_00f3, 3'b001);
    u_ahb.read(12'h002, 3'b001);
    u_ahb.write(12'h000, 32'hff00_0006, 3'b001);
    u_ahb.read(12'h001, 3'b000);
    u_ahb.write(12'h005, 32'h0000_ff00, 3'b000);
    u_ahb.write(12'h004, 32'hffff_ff3c, 3'b000);
    u_ahb.write(12'h006, 32'h00ff_0000, 3'b001);
    u_ahb.read(12'h004);
    u_ahb.write(12'h008, 32'hffff_ffff);
    u_ahb.read(12'h008);
    u_ahb.read(12'h00b, 3'b000);

    // ERROR on unmapped offsets and wide transfers, back to back
    u_ahb.write(12'h00c, 32'h0000_0001);
    u_ahb.read(12'h00c);
    u_ahb.read(12'h010);
    u_ahb.write(12'h800, 32'h0000_0003);
    u_ahb.read(12'hffc);
    u_ahb.write(12'h000, 32'h0000_0001, 3'b011);
    u_ahb.read(12'h000, 3'b011);
    u_ahb.write(12'h000, 32'h0000_0002, 3'b100);
    u_ahb.write(12'h004, 32'h0000_00ff, 3'b111);
    u_ahb.read(12'h000);
    u_ahb.read(12'h004);

    // IDLE and BUSY with the slave selected, then SEQ
    u_ahb.push(1, 2'b00, 1, 12'h000, 3'b010, 32'h0, 0);
    u_ahb.push(1, 2'b01, 1, 12'h000, 3'b010, 32'h0, 0);
    u_ahb.push(1, 2'b10, 1, 12'h000, 3'b010, 32'hb, 0);
    u_ahb.push(1, 2'b01, 1, 12'h004, 3'b010, 32'h0, 0);
    u_ahb.push(1, 2'b11, 1, 12'h004, 3'b010, 32'h8d, 0);
    u_ahb.push(1, 2'b00, 0, 12'h008, 3'b010, 32'h0, 0);
    u_ahb.read(12'h000);
    u_ahb.read(12'h004);

    // Another slave holds hready low while this slave's transfer waits
    for (int waits = 0; waits < 4; waits++) begin
      u_ahb.push(0, 2'b10, 1, 12'h040, 3'b010, 32'h0000_0000, waits);
      u_ahb.write(12'h000, 32'(waits + 8));
      u_ahb.push(0, 2'b10, 0, 12'h040, 3'b010, 32'h0, waits + 1);
      u_ahb.read(12'h000);
      u_ahb.push(0, 2'b10, 1, 12'h044, 3'b010, 32'hffff_fff0, 2);
      u_ahb.write(12'h004, 32'(waits * 37));
      u_ahb.read(12'h004);
      u_ahb.push(1, 2'b00, 0, 12'h000, 3'b010, 32'h0, 0);
    end

    // A burst of writes while sends are in flight
    for (int k = 0; k < 12; k++) u_ahb.write(12'h000, 32'(random_word() | 1));
    u_ahb.write(12'h004, random_word());
    u_ahb.read(12'h008);
    ahb_settle();
    for (int k = 0; k < 40; k++) begin
      if (1'(random_word())) u_ahb.write(12'h000, 32'(random_word() | 1));
      else if (1'(random_word())) u_ahb.write(12'h004, random_word());
      else u_ahb.read(12'(random_below(4) * 4));
      if (random_below(4) == 0) u_ahb.push(0, 2'b10, 0, 12'h100, 3'b010, 32'h0, random_below(3));
    end
    u_ahb.write(12'h000, 32'hf);
    ahb_settle();
    u_ahb.read(12'h008);
    ahb_settle();
    drain();
  endtask

  // Four groups of two fit in one cycle, so the packing order shows the weights
  task automatic probe_enables(logic [3:0] enable);
    int g [THREADS];
    int done_before [THREADS];
    for (int t = 0; t < THREADS; t++) begin
      send(t, 2);
      g[t] = last_group[t];
      done_before[t] = group_done_count[t];
    end
    step(2);
    for (int t = 0; t < THREADS; t++) complete_whole_group(t, g[t], 0);
    step(10);
    for (int t = 0; t < THREADS; t++) begin
      if ((group_done_count[t] != done_before[t]) != enable[t])
        report($sformatf("thread %0d retire does not follow THREAD_ENABLE %b read over AHB", t, enable));
    end
    u_ahb.write(12'h000, 32'hf);
    ahb_settle();
    drain(400);
  endtask

  task automatic read_enable(output logic [3:0] enable);
    u_ahb.read(12'h000);
    while (!u_ahb.idle()) step();
    enable = u_ahb.last_read_data[3:0];
    u_ahb.read(12'h004);
    while (!u_ahb.idle()) step();
  endtask

  task automatic test_resets();
    logic [3:0] enable;
    int         g;

    // Core reset alone in mid-traffic, then every port in its first cycle
    traffic_threads = 4'hf;
    full_groups = 0;
    traffic_rate = 900;
    fault_rate = 10;
    delay_low = 2;
    delay_high = 8;
    traffic = TRAFFIC_RANDOM;
    step(400);
    u_ahb.write(12'h004, 32'h0000_00e4);
    u_ahb.write(12'h000, 32'h0000_000d);
    step(3);
    u_ahb.read(12'h004);
    u_ahb.read(12'h000);
    core_reset(16);
    request_valid = 1;
    request_thread = 2;
    request_size = 3;
    request_mode = COMPLETE_HOLD;
    request_forced = 0;
    request_stale = 0;
    complete(2, 0, 0, 0);
    complete(2, 0, 1, 0, 1, 5'd3);
    for (int s = 0; s < 3; s++) complete(2, 0, s, 3);
    u_ahb.read(12'h008);
    step(40);
    traffic = TRAFFIC_NONE;
    fault_rate = 0;
    ahb_settle();
    read_enable(enable);
    probe_enables(enable);

    // Fabric reset alone in mid-traffic, then an AHB write in its first cycle
    traffic = TRAFFIC_RANDOM;
    u_ahb.write(12'h000, 32'h0000_0007);
    u_ahb.write(12'h004, 32'h0000_0093);
    for (int k = 0; k < 6; k++) u_ahb.read(12'(4 * (k % 3)));
    step(6);
    u_ahb.reset_fabric(8);
    u_ahb.write(12'h004, 32'h0000_0036);
    u_ahb.read(12'h004);
    u_ahb.read(12'h008);
    step(100);
    traffic = TRAFFIC_NONE;
    ahb_settle();
    read_enable(enable);
    probe_enables(enable);

    // Both resets together from a random state
    traffic = TRAFFIC_RANDOM;
    fault_rate = 20;
    for (int k = 0; k < 4; k++) begin
      u_ahb.write(12'h000, 32'(random_word() | 1));
      u_ahb.write(12'h004, random_word());
      step(random_range(50, 200));
      traffic = TRAFFIC_NONE;
      u_ahb.reset_fabric(8);
      core_reset(16);
      u_ahb.read(12'h000);
      traffic = TRAFFIC_RANDOM;
      step(random_range(20, 100));
    end
    traffic = TRAFFIC_NONE;
    fault_rate = 0;
    ahb_settle();
    read_enable(enable);
    probe_enables(enable);

    // A reset in each cycle of a configuration transfer between the clocks
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 24; offset++) begin
        if (kind == 1 && offset >= 14) continue;
        u_ahb.write(12'h000, 32'(random_word() | 1));
        u_ahb.write(12'h004, random_word());
        while (!u_ahb.idle()) step();
        step(offset);
        if (kind == 0) core_reset(16);
        if (kind == 1) begin
          u_ahb.reset_fabric(8);
          step(8);
        end
        if (kind == 2) begin
          u_ahb.reset_fabric(8);
          step(offset % 5);
          core_reset(16);
        end
        ahb_settle();
        read_enable(enable);
        probe_enables(enable);
      end
    end
    drain();
  endtask

  // MAIN
  initial begin
    int seed;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    for (int k = 0; k < test_name.len(); k++) random_state ^= 64'(test_name[k]) << (8 * (k % 8));
    for (int k = 0; k < 8; k++) void'(random_word());

    while (core_reset_left > 0 || !fabric_rst_n) step();
    step(4);
    ahb_settle();

    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "peak":        test_peak();
      "stream":      test_stream();
      "faults":      test_faults();
      "flush_epoch": test_flush_epoch();
      "wrap":        test_wrap();
      "config":      test_config();
      "ahb":         test_ahb();
      "resets":      test_resets();
      default:       finish_run($sformatf("unknown test %s", test_name));
    endcase

    drain();
    finish_run("");
  end

endmodule
