`timescale 1ns/1ps

module situla_rob_scoreboard (
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_sample,
  input  int          cycle,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,
  input  logic [11:0] register_image,

  input  logic        dispatch_valid,
  input  logic [1:0]  dispatch_thread,
  input  logic        dispatch_epoch,
  input  logic [3:0]  dispatch_uop_valid,
  input  logic [3:0]  dispatch_dest_valid,
  input  logic [23:0] dispatch_arch_dest,
  input  logic [39:0] dispatch_new_tag,
  input  logic [39:0] dispatch_old_tag,
  input  logic [3:0]  dispatch_branch,
  input  logic [3:0]  dispatch_store,
  input  logic [47:0] dispatch_pc,

  input  logic [7:0]  complete_valid,
  input  logic [15:0] complete_thread,
  input  logic [47:0] complete_group,
  input  logic [15:0] complete_slot,
  input  logic [7:0]  complete_epoch,
  input  logic [7:0]  complete_exception,
  input  logic [39:0] complete_cause,

  input  logic [7:0]  retire_valid,
  input  logic [15:0] retire_thread,
  input  logic [7:0]  retire_dest_valid,
  input  logic [47:0] retire_arch_dest,
  input  logic [79:0] retire_new_tag,
  input  logic [7:0]  retire_branch,
  input  logic [7:0]  retire_store,
  input  logic [3:0]  retire_group_done,
  input  logic [7:0]  free_valid,
  input  logic [79:0] free_tag,
  input  logic        flush_valid,
  input  logic [1:0]  flush_thread,
  input  logic [5:0]  flush_group,
  input  logic [1:0]  flush_slot,
  input  logic [4:0]  flush_cause,
  input  logic [47:0] flush_pc,

  output int          error_count,
  output int          first_error_cycle,
  output int          groups_held,
  output int          retired_uops,
  output int          flush_count,
  output int          worst_latency
);

  localparam int THREADS = 4;
  localparam int GROUPS = 61;
  localparam int NEVER = 32'h3fff_ffff;
  localparam logic [11:0] CONFIG_RESET = 12'h00f;   // weights 0, all threads enabled
  localparam int CONFIG_DEPTH = 64;

  // PIN HISTORY
  typedef struct packed {
    logic        valid;
    logic [1:0]  thread;
    logic        epoch;
    logic [3:0]  uop_valid;
    logic [3:0]  dest_valid;
    logic [23:0] arch_dest;
    logic [39:0] new_tag;
    logic [39:0] old_tag;
    logic [3:0]  branch;
    logic [3:0]  store;
    logic [47:0] pc;
  } dispatch_pins_t;

  typedef struct packed {
    logic [7:0]  valid;
    logic [15:0] thread;
    logic [47:0] group;
    logic [15:0] slot;
    logic [7:0]  epoch;
    logic [7:0]  exception;
    logic [39:0] cause;
  } complete_pins_t;

  typedef struct packed {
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
  } east_pins_t;

  dispatch_pins_t dispatch_history [8];
  complete_pins_t complete_history [8];
  logic           reset_history [8];      // core_rst_n as presented
  realtime        edge_history [8];       // time of the edge that opens each cycle

  east_pins_t observed;
  east_pins_t expected;
  east_pins_t matched;

  // MODEL OF THE HELD GROUPS
  logic [3:0]  entry_live       [THREADS][GROUPS];
  logic [3:0]  entry_dest_valid [THREADS][GROUPS];
  logic [23:0] entry_arch_dest  [THREADS][GROUPS];
  logic [39:0] entry_new_tag    [THREADS][GROUPS];
  logic [39:0] entry_old_tag    [THREADS][GROUPS];
  logic [3:0]  entry_branch     [THREADS][GROUPS];
  logic [3:0]  entry_store      [THREADS][GROUPS];
  logic [47:0] entry_pc         [THREADS][GROUPS];
  int          entry_dispatched [THREADS][GROUPS];
  int          entry_done       [THREADS][GROUPS][4];
  int          entry_fault      [THREADS][GROUPS][4];
  logic [4:0]  entry_cause      [THREADS][GROUPS][4];

  int   head [THREADS];
  int   tail [THREADS];
  int   count [THREADS];
  int   fault_records [THREADS];
  logic epoch [THREADS];
  logic model_live;

  // Each bit is one possible {pointer, pending} state of the retire split. A
  // partial grant of no micro-ops is invisible at the pins until its flush, so
  // the pointer and the pending bits can be ambiguous for a few cycles.
  logic [63:0] hypotheses;

  // Per-cycle readiness before enables and pending bits
  logic [3:0] base_ready;
  logic [3:0] base_partial;
  int         base_size [THREADS];
  logic [3:0] has_fault;
  int         fault_group [THREADS];
  int         fault_slot [THREADS];
  int         fault_cycle [THREADS];
  logic [4:0] fault_cause [THREADS];

  // Fault that sized a partial grant seen at the pins, which its flush reports
  logic [3:0] captured;
  int         captured_group [THREADS];
  int         captured_slot [THREADS];
  int         captured_cycle [THREADS];
  logic [4:0] captured_cause [THREADS];

  // CONFIGURATION CANDIDATES
  logic [11:0] config_value [CONFIG_DEPTH];
  realtime     config_time [CONFIG_DEPTH];
  realtime     config_earliest [CONFIG_DEPTH];   // first allocation edge that may use the value
  int          config_entries;
  realtime     config_settle;
  realtime     core_edge;
  realtime     core_period;
  realtime     fabric_edge;
  realtime     fabric_period;
  logic        core_reset_seen;
  logic        fabric_reset_seen;

  initial begin
    error_count = 0;
    first_error_cycle = -1;
    groups_held = 0;
    retired_uops = 0;
    flush_count = 0;
    worst_latency = 0;
    model_live = 0;
    hypotheses = 64'd1;
    config_value[0] = CONFIG_RESET;
    config_time[0] = 0;
    config_earliest[0] = 0;
    config_entries = 1;
    config_settle = 0;
    core_edge = 0;
    core_period = 1.176;
    fabric_edge = 0;
    fabric_period = 2.5;
    core_reset_seen = 0;
    fabric_reset_seen = 0;
    for (int i = 0; i < 8; i++) begin
      reset_history[i] = 0;
      edge_history[i] = 0;
    end
    reset_model();
  end

  function automatic realtime delivery_bound();
    return 8.0 * fabric_period + 8.0 * core_period;
  endfunction

  function automatic void report(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count == 0) first_error_cycle = cycle;
    error_count++;
  endfunction

  function automatic void reset_model();
    for (int t = 0; t < THREADS; t++) begin
      head[t] = 0;
      tail[t] = 0;
      count[t] = 0;
      fault_records[t] = 0;
      epoch[t] = 0;
    end
    captured = '0;
    hypotheses = 64'd1;
  endfunction

  // CLOCK AND RESET TRACKING
  always @(posedge core_clk) begin
    if (core_edge > 0) core_period = $realtime - core_edge;
    core_edge = $realtime;

    if (!core_rst_n) begin
      config_value[0] = CONFIG_RESET;
      config_time[0] = $realtime;
      config_earliest[0] = $realtime;
      config_entries = 1;
      if (config_settle < $realtime + core_period + delivery_bound())
        config_settle = $realtime + core_period + delivery_bound();
      core_reset_seen = 1;
    end else if (core_reset_seen) begin
      core_reset_seen = 0;
      append_config(register_image, $realtime, $realtime + 0.001);
      if (config_settle < $realtime + delivery_bound())
        config_settle = $realtime + delivery_bound();
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_edge > 0) fabric_period = $realtime - fabric_edge;
    fabric_edge = $realtime;

    if (!fabric_rst_n) begin
      fabric_reset_seen = 1;
      if (config_settle < $realtime + fabric_period + delivery_bound())
        config_settle = $realtime + fabric_period + delivery_bound();
    end else if (fabric_reset_seen) begin
      fabric_reset_seen = 0;
      if (config_settle < $realtime + delivery_bound())
        config_settle = $realtime + delivery_bound();
    end
  end

  // The register image changes just before the fabric edge that ends the data
  // phase, so the change is dated at that edge. The first core edge at or after
  // it is edge k, and allocations up to edge k + 1 must still use the old value.
  always @(register_image) begin
    logic [11:0] value;
    value = register_image;
    @(posedge fabric_clk);
    append_config(value, $realtime, $realtime + 2.0 * core_period - 0.0005);
    if (config_settle < $realtime + delivery_bound())
      config_settle = $realtime + delivery_bound();
  end

  function automatic void append_config(logic [11:0] value, realtime stamp, realtime earliest);
    if (config_value[config_entries - 1] == value) return;
    if (config_entries == CONFIG_DEPTH) begin
      for (int i = 1; i < CONFIG_DEPTH; i++) begin
        config_value[i - 1] = config_value[i];
        config_time[i - 1] = config_time[i];
        config_earliest[i - 1] = config_earliest[i];
      end
      config_entries--;
    end
    config_value[config_entries] = value;
    config_time[config_entries] = stamp;
    config_earliest[config_entries] = earliest;
    config_entries++;
  endfunction

  // Keep the configurations that the core copy can hold at an allocation edge.
  // A value stays possible until twice the bound after the next one was written,
  // because a send in flight can still deliver it once.
  function automatic void prune_config(realtime allocation_time);
    if (allocation_time > config_settle && config_entries > 1) begin
      config_value[0] = config_value[config_entries - 1];
      config_time[0] = config_time[config_entries - 1];
      config_earliest[0] = config_earliest[config_entries - 1];
      config_entries = 1;
    end
    while (config_entries > 1 && config_time[1] + 2.0 * delivery_bound() < allocation_time) begin
      for (int i = 1; i < config_entries; i++) begin
        config_value[i - 1] = config_value[i];
        config_time[i - 1] = config_time[i];
        config_earliest[i - 1] = config_earliest[i];
      end
      config_entries--;
    end
  endfunction

  // SAMPLING
  always @(posedge core_sample) begin
    int slot;
    slot = cycle & 7;
    reset_history[slot] = core_rst_n;
    edge_history[slot] = core_edge;
    dispatch_history[slot] = {dispatch_valid, dispatch_thread, dispatch_epoch, dispatch_uop_valid,
                              dispatch_dest_valid, dispatch_arch_dest, dispatch_new_tag, dispatch_old_tag,
                              dispatch_branch, dispatch_store, dispatch_pc};
    complete_history[slot] = {complete_valid, complete_thread, complete_group, complete_slot,
                              complete_epoch, complete_exception, complete_cause};
    observed = {retire_valid, retire_thread, retire_dest_valid, retire_arch_dest, retire_new_tag,
                retire_branch, retire_store, retire_group_done, free_valid, free_tag,
                flush_valid, flush_thread, flush_group, flush_slot, flush_cause, flush_pc};
    score_cycle(cycle);
    groups_held = 0;
    for (int t = 0; t < THREADS; t++) groups_held += count[t];
  end

  // CYCLE CHECK
  function automatic void score_cycle(int c);
    logic [63:0] next_hypotheses;
    logic        found;
    int          first_hypothesis;
    int          result;
    realtime     allocation_time;

    if (!reset_history[(c - 1) & 7]) begin
      if (model_live && observed != '0)
        report($sformatf("east outputs not 0 during core reset:%s", describe(observed)));
      model_live = 1;
      reset_model();
      return;
    end
    if (!model_live) return;

    compute_readiness(c - 5);
    allocation_time = edge_history[(c - 1) & 7];
    prune_config(allocation_time);

    next_hypotheses = '0;
    found = 0;
    first_hypothesis = -1;
    for (int h = 0; h < 64; h++) begin
      if (!hypotheses[h]) continue;
      if (first_hypothesis < 0) first_hypothesis = h;
      for (int k = 0; k < config_entries; k++) begin
        if (k > 0 && config_earliest[k] > allocation_time) continue;
        result = predict(h, config_value[k]);
        if (result >= 0 && expected == observed) begin
          next_hypotheses[result] = 1;
          if (!found) matched = expected;
          found = 1;
        end
      end
    end

    if (!found) begin
      result = predict(first_hypothesis, config_value[config_entries - 1]);
      report($sformatf("east outputs differ from every allocation allowed\n  observed:%s\n  expected:%s\n  %s",
                       describe(observed), describe(expected), describe_state(first_hypothesis)));
      matched = expected;
      next_hypotheses = '0;
      next_hypotheses[result < 0 ? 0 : result] = 1;
    end
    hypotheses = next_hypotheses;

    // A dispatch is judged after the grants and any flush on its own edge, and
    // the flush presented in this cycle was loaded on the edge after it.
    apply_retires(c);
    apply_dispatch(c - 2);
    apply_flush(c);
    apply_completions(c - 2);
  endfunction

  // READINESS
  // Thread state that the hypotheses share: the held fault, the head group and
  // what it would grant if the thread were enabled and not pending. The payload
  // never holds a group back, so the dispatch cycle does not enter.
  function automatic void compute_readiness(int done_by);
    int  g;
    logic ready;

    for (int t = 0; t < THREADS; t++) begin
      base_ready[t] = 0;
      base_partial[t] = 0;
      base_size[t] = 0;
      has_fault[t] = 0;
      if (count[t] == 0) continue;

      if (fault_records[t] > 0) begin
        for (int k = 0; k < count[t] && !has_fault[t]; k++) begin
          g = (head[t] + k) % GROUPS;
          for (int s = 0; s < 4; s++) begin
            if (entry_live[t][g][s] && entry_fault[t][g][s] <= done_by) begin
              has_fault[t] = 1;
              fault_group[t] = g;
              fault_slot[t] = s;
              fault_cycle[t] = entry_fault[t][g][s];
              fault_cause[t] = entry_cause[t][g][s];
              break;
            end
          end
        end
      end

      g = head[t];
      ready = 1;
      if (has_fault[t] && fault_group[t] == g) begin
        for (int s = 0; s < fault_slot[t]; s++)
          if (entry_done[t][g][s] > done_by) ready = 0;
        base_partial[t] = 1;
        base_size[t] = fault_slot[t];
      end else begin
        for (int s = 0; s < 4; s++) begin
          if (entry_live[t][g][s]) begin
            base_size[t]++;
            if (entry_done[t][g][s] > done_by) ready = 0;
          end
        end
      end
      base_ready[t] = ready;
    end
  endfunction

  // ALLOCATION
  // Fills expected with the outputs of one allocation and returns the next
  // {pointer, pending} state, or -1 when the state cannot produce a flush.
  function automatic int predict(int hypothesis, logic [11:0] configuration);
    int         pointer;
    logic [3:0] pending;
    logic [3:0] ready;
    int         used;
    int         last;
    int         t;
    int         g;
    int         k;
    logic       walking;
    logic [1:0] weight;

    pointer = hypothesis >> 4;
    pending = hypothesis[3:0];
    ready = base_ready & configuration[3:0] & ~pending;
    expected = '0;
    used = 0;
    last = -1;
    walking = 1;

    for (int w = 3; w >= 0 && walking; w--) begin
      for (int offset = 0; offset < THREADS && walking; offset++) begin
        t = (pointer + offset) % THREADS;
        weight = configuration[4 + 2 * t +: 2];
        if (weight != w[1:0] || !ready[t]) continue;
        if (used + base_size[t] > 8) begin
          walking = 0;
          continue;
        end
        g = head[t];
        for (int s = 0; s < base_size[t]; s++) begin
          k = used + s;
          expected.retire_valid[k] = 1;
          expected.retire_thread[2 * k +: 2] = t[1:0];
          expected.retire_dest_valid[k] = entry_dest_valid[t][g][s];
          expected.retire_arch_dest[6 * k +: 6] = entry_arch_dest[t][g][6 * s +: 6];
          expected.retire_new_tag[10 * k +: 10] = entry_new_tag[t][g][10 * s +: 10];
          expected.retire_branch[k] = entry_branch[t][g][s];
          expected.retire_store[k] = entry_store[t][g][s];
          expected.free_valid[k] = entry_dest_valid[t][g][s];
          if (entry_dest_valid[t][g][s])
            expected.free_tag[10 * k +: 10] = entry_old_tag[t][g][10 * s +: 10];
        end
        used += base_size[t];
        if (base_partial[t]) pending[t] = 1;
        else expected.retire_group_done[t] = 1;
        last = t;
      end
    end

    if (pending != 0) begin
      for (t = 0; t < THREADS; t++) if (pending[t]) break;
      expected.flush_valid = 1;
      expected.flush_thread = t[1:0];
      if (captured[t]) begin
        expected.flush_group = captured_group[t][5:0];
        expected.flush_slot = captured_slot[t][1:0];
        expected.flush_cause = captured_cause[t];
        expected.flush_pc = entry_pc[t][captured_group[t]];
      end else begin
        if (!has_fault[t]) return -1;
        expected.flush_group = fault_group[t][5:0];
        expected.flush_slot = fault_slot[t][1:0];
        expected.flush_cause = fault_cause[t];
        expected.flush_pc = entry_pc[t][fault_group[t]];
      end
      pending[t] = 0;
    end

    if (last >= 0) pointer = (last + 1) % THREADS;
    return pointer * 16 + int'(pending);
  endfunction

  // MODEL UPDATES
  function automatic void apply_retires(int c);
    int retired [THREADS];
    int t;
    int g;
    int latest;

    for (t = 0; t < THREADS; t++) retired[t] = 0;
    for (int k = 0; k < 8; k++) begin
      if (matched.retire_valid[k]) begin
        retired[matched.retire_thread[2 * k +: 2]]++;
        retired_uops++;
      end
    end

    // A partial grant with micro-ops is seen at the pins, and its flush reports
    // the fault as it stood for that grant even if an older one comes later.
    for (t = 0; t < THREADS; t++) begin
      if (retired[t] == 0 || matched.retire_group_done[t] || !has_fault[t]) continue;
      captured[t] = 1;
      captured_group[t] = fault_group[t];
      captured_slot[t] = fault_slot[t];
      captured_cycle[t] = fault_cycle[t];
      captured_cause[t] = fault_cause[t];
    end

    for (t = 0; t < THREADS; t++) begin
      if (!matched.retire_group_done[t]) continue;
      g = head[t];
      latest = 0;
      for (int s = 0; s < 4; s++)
        if (entry_live[t][g][s] && entry_done[t][g][s] > latest) latest = entry_done[t][g][s];
      if (c - latest > worst_latency) worst_latency = c - latest;
      head[t] = (head[t] + 1) % GROUPS;
      count[t]--;
    end
  endfunction

  function automatic void apply_flush(int c);
    int t;
    int g;
    int slot;
    int latest;

    if (matched.flush_valid) begin
      t = matched.flush_thread;
      g = captured[t] ? captured_group[t] : fault_group[t];
      slot = captured[t] ? captured_slot[t] : fault_slot[t];
      latest = captured[t] ? captured_cycle[t] : fault_cycle[t];
      for (int s = 0; s < slot; s++)
        if (entry_done[t][g][s] > latest) latest = entry_done[t][g][s];
      if (c - latest > worst_latency) worst_latency = c - latest;
      captured[t] = 0;
      head[t] = matched.flush_group;
      tail[t] = matched.flush_group;
      count[t] = 0;
      fault_records[t] = 0;
      epoch[t] = !epoch[t];
      flush_count++;
    end
  endfunction

  function automatic void apply_completions(int n);
    complete_pins_t pins;
    int   t;
    int   g;
    int   s;

    if (n < 0 || !reset_history[n & 7]) return;
    pins = complete_history[n & 7];
    for (int port = 0; port < 8; port++) begin
      if (!pins.valid[port]) continue;
      t = pins.thread[2 * port +: 2];
      g = pins.group[6 * port +: 6];
      s = pins.slot[2 * port +: 2];
      if (pins.epoch[port] != epoch[t]) continue;
      if (g >= GROUPS || (g - head[t] + GROUPS) % GROUPS >= count[t]) continue;
      if (entry_dispatched[t][g] >= n) continue;
      if (!entry_live[t][g][s]) begin
        report($sformatf("bench presented a completion of dead slot t%0d g%0d s%0d", t, g, s));
        continue;
      end
      if (entry_done[t][g][s] == NEVER) entry_done[t][g][s] = n;
      if (pins.exception[port] && entry_fault[t][g][s] == NEVER) begin
        entry_fault[t][g][s] = n;
        entry_cause[t][g][s] = pins.cause[5 * port +: 5];
        fault_records[t]++;
      end
    end
  endfunction

  function automatic void apply_dispatch(int d);
    dispatch_pins_t pins;
    int t;
    int g;

    if (d < 0 || !reset_history[d & 7]) return;
    pins = dispatch_history[d & 7];
    if (!pins.valid) return;
    t = pins.thread;
    if (pins.epoch != epoch[t] || count[t] == GROUPS) return;
    g = tail[t];
    entry_live[t][g] = pins.uop_valid;
    entry_dest_valid[t][g] = pins.dest_valid;
    entry_arch_dest[t][g] = pins.arch_dest;
    entry_new_tag[t][g] = pins.new_tag;
    entry_old_tag[t][g] = pins.old_tag;
    entry_branch[t][g] = pins.branch;
    entry_store[t][g] = pins.store;
    entry_pc[t][g] = pins.pc;
    entry_dispatched[t][g] = d;
    for (int s = 0; s < 4; s++) begin
      entry_done[t][g][s] = NEVER;
      entry_fault[t][g][s] = NEVER;
    end
    tail[t] = (tail[t] + 1) % GROUPS;
    count[t]++;
  endfunction

  // REPORTS
  function automatic string describe(east_pins_t pins);
    string text;
    east_pins_t masked;
    text = "";
    masked = '0;
    for (int k = 0; k < 8; k++) begin
      if (!pins.retire_valid[k]) continue;
      text = {text, $sformatf(" [%0d: t%0d dv%0d ad%0d nt%0d b%0d s%0d fv%0d ft%0d]", k,
                              pins.retire_thread[2 * k +: 2], pins.retire_dest_valid[k],
                              pins.retire_arch_dest[6 * k +: 6], pins.retire_new_tag[10 * k +: 10],
                              pins.retire_branch[k], pins.retire_store[k], pins.free_valid[k],
                              pins.free_tag[10 * k +: 10])};
      masked.retire_valid[k] = 1;
      masked.retire_thread[2 * k +: 2] = pins.retire_thread[2 * k +: 2];
      masked.retire_dest_valid[k] = pins.retire_dest_valid[k];
      masked.retire_arch_dest[6 * k +: 6] = pins.retire_arch_dest[6 * k +: 6];
      masked.retire_new_tag[10 * k +: 10] = pins.retire_new_tag[10 * k +: 10];
      masked.retire_branch[k] = pins.retire_branch[k];
      masked.retire_store[k] = pins.retire_store[k];
      masked.free_valid[k] = pins.free_valid[k];
      masked.free_tag[10 * k +: 10] = pins.free_tag[10 * k +: 10];
    end
    text = {text, $sformatf(" group_done %b", pins.retire_group_done)};
    masked.retire_group_done = pins.retire_group_done;
    if (pins.flush_valid) begin
      text = {text, $sformatf(" flush t%0d g%0d s%0d cause %0d pc %h", pins.flush_thread, pins.flush_group,
                              pins.flush_slot, pins.flush_cause, pins.flush_pc)};
      masked.flush_valid = 1;
      masked.flush_thread = pins.flush_thread;
      masked.flush_group = pins.flush_group;
      masked.flush_slot = pins.flush_slot;
      masked.flush_cause = pins.flush_cause;
      masked.flush_pc = pins.flush_pc;
    end
    if (masked != pins) text = {text, " (nonzero fields in idle slots)"};
    return text;
  endfunction

  function automatic string describe_state(int hypothesis);
    string text;
    text = $sformatf("pointer %0d pending %b config", hypothesis >> 4, hypothesis[3:0]);
    for (int k = 0; k < config_entries; k++) text = {text, $sformatf(" %h", config_value[k])};
    for (int t = 0; t < THREADS; t++) begin
      text = {text, $sformatf("\n  t%0d head %0d held %0d ready %0d size %0d partial %0d", t, head[t], count[t],
                              base_ready[t], base_size[t], base_partial[t])};
      if (count[t] > 0)
        text = {text, $sformatf(" dispatched %0d done %0d %0d %0d %0d live %b", entry_dispatched[t][head[t]],
                                entry_done[t][head[t]][0], entry_done[t][head[t]][1], entry_done[t][head[t]][2],
                                entry_done[t][head[t]][3], entry_live[t][head[t]])};
      if (has_fault[t])
        text = {text, $sformatf(" fault g%0d s%0d at %0d", fault_group[t], fault_slot[t], fault_cycle[t])};
    end
    return text;
  endfunction

endmodule
