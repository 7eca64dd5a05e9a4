// Self-checking top-level testbench of scf

module scf_tb;
  import scf_ref_pkg::*;

  // Register addresses
  localparam int REG_ID = 8'h00;
  localparam int REG_CONFIG = 8'h01;
  localparam int REG_CONTROL = 8'h02;
  localparam int REG_FOLD_LOW = 8'h03;
  localparam int REG_FOLD_HIGH = 8'h04;
  localparam int REG_GUARD = 8'h05;
  localparam int REG_STATUS = 8'h06;
  localparam int REG_STRIPES = 8'h07;
  localparam int REG_HOST_UNITS = 8'h08;
  localparam int REG_INVALIDATIONS = 8'h09;
  localparam int REG_MAP_UPDATES = 8'h0a;
  localparam int REG_MAP_DROPS = 8'h0b;
  localparam int REG_STRIPES_FREED = 8'h0c;
  localparam int REG_STRIPES_EMPTY = 8'h0d;
  localparam int REG_SCAN_CYCLES_MAX = 8'h0e;
  localparam int REG_CLEAR = 8'h0f;
  localparam int REG_BIST_CONTROL = 8'h10;
  localparam int REG_BIST_STATUS = 8'h11;
  localparam int REG_BIST_FAIL = 8'h12;
  localparam logic [31:0] ID_VALUE = 32'h0053_4346;

  // Flit kinds
  localparam int FLIT_RESPONSE = 2;
  localparam int FLIT_ERROR = 3;

  // Reset lengths at their minimum
  localparam int CORE_RESET_CYCLES = 48;
  localparam int RING_RESET_CYCLES = 10;
  localparam int INIT_CYCLES = 128;

  // Completion scheduling wheel
  localparam int WHEEL = 2048;

  // Settings that run forever: fold whenever a stripe is closed
  localparam int FOLD_ALWAYS = 300;

  // ---------------------------------------------------------------------
  // Clocks

  real clk_period = 1.111;
  real ring_period = 5.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int cyc = 0;
  int rcyc = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd phase so that its edges drift over clk
  initial begin
    #(0.377);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // Times of the last edges, for requests placed at a chosen phase
  realtime clk_time = 0.0;
  realtime clk_time_before = 0.0;
  realtime ring_time = 0.0;

  always @(posedge clk) begin
    cyc++;
    clk_time_before = clk_time;
    clk_time = $realtime;
  end

  always @(posedge ring_clk) begin
    rcyc++;
    ring_time = $realtime;
  end

  // ---------------------------------------------------------------------
  // Design under test

  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        host_valid = 1'b0;
  wire         host_ready;
  logic [63:0] host_desc = 64'd0;
  logic        inv_valid = 1'b0;
  wire         inv_ready;
  logic [17:0] inv_unit = 18'd0;
  wire         map_valid;
  logic        map_ready = 1'b0;
  wire  [63:0] map_data;

  wire  [3:0]  prog_valid;
  wire  [17:0] prog_unit [4];
  wire  [63:0] prog_desc [4];
  logic [3:0]  prog_credit = 4'd0;
  wire  [3:0]  cmd_valid;
  wire  [47:0] cmd [4];
  logic [3:0]  cmd_credit = 4'd0;
  logic [3:0]  cpl_valid = 4'd0;
  logic [63:0] cpl [4];

  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in = 48'd0;
  wire         ring_out_valid;
  wire  [47:0] ring_out;
  logic [5:0]  ring_node_id = 6'd0;
  logic        test_mode = 1'b0;
  wire  [15:0] scan_out;

  initial
    for (int c = 0; c < 4; c++)
      cpl[c] = 64'd0;

  scf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .host_valid      (host_valid),
    .host_ready      (host_ready),
    .host_desc       (host_desc),
    .inv_valid       (inv_valid),
    .inv_ready       (inv_ready),
    .inv_unit        (inv_unit),
    .map_valid       (map_valid),
    .map_ready       (map_ready),
    .map_data        (map_data),
    .ch0_prog_valid  (prog_valid[0]),
    .ch0_prog_unit   (prog_unit[0]),
    .ch0_prog_desc   (prog_desc[0]),
    .ch0_prog_credit (prog_credit[0]),
    .ch0_cmd_valid   (cmd_valid[0]),
    .ch0_cmd         (cmd[0]),
    .ch0_cmd_credit  (cmd_credit[0]),
    .ch0_cpl_valid   (cpl_valid[0]),
    .ch0_cpl         (cpl[0]),
    .ch1_prog_valid  (prog_valid[1]),
    .ch1_prog_unit   (prog_unit[1]),
    .ch1_prog_desc   (prog_desc[1]),
    .ch1_prog_credit (prog_credit[1]),
    .ch1_cmd_valid   (cmd_valid[1]),
    .ch1_cmd         (cmd[1]),
    .ch1_cmd_credit  (cmd_credit[1]),
    .ch1_cpl_valid   (cpl_valid[1]),
    .ch1_cpl         (cpl[1]),
    .ch2_prog_valid  (prog_valid[2]),
    .ch2_prog_unit   (prog_unit[2]),
    .ch2_prog_desc   (prog_desc[2]),
    .ch2_prog_credit (prog_credit[2]),
    .ch2_cmd_valid   (cmd_valid[2]),
    .ch2_cmd         (cmd[2]),
    .ch2_cmd_credit  (cmd_credit[2]),
    .ch2_cpl_valid   (cpl_valid[2]),
    .ch2_cpl         (cpl[2]),
    .ch3_prog_valid  (prog_valid[3]),
    .ch3_prog_unit   (prog_unit[3]),
    .ch3_prog_desc   (prog_desc[3]),
    .ch3_prog_credit (prog_credit[3]),
    .ch3_cmd_valid   (cmd_valid[3]),
    .ch3_cmd         (cmd[3]),
    .ch3_cmd_credit  (cmd_credit[3]),
    .ch3_cpl_valid   (cpl_valid[3]),
    .ch3_cpl         (cpl[3]),
    .ring_in_valid   (ring_in_valid),
    .ring_in         (ring_in),
    .ring_out_valid  (ring_out_valid),
    .ring_out        (ring_out),
    .ring_node_id    (ring_node_id),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------------
  // Reference model, random numbers, errors

  scf_ref model = new();

  // Two generators, so that the order of the clk and ring_clk processes
  // in one time step cannot change a run
  localparam logic [63:0] RNG_START = 64'h9e37_79b9_7f4a_7c15;
  localparam logic [63:0] RING_RNG_START = 64'h6a09_e667_f3bc_c909;
  logic [63:0] rng_state = RNG_START;
  logic [63:0] ring_rng_state = RING_RNG_START;

  function automatic logic [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int rnd_range(int lo, int hi);
    if (hi <= lo)
      return lo;
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic logic [63:0] rnd64();
    return {rnd(), rnd()};
  endfunction

  function automatic logic [31:0] ring_rnd();
    ring_rng_state = ring_rng_state ^ (ring_rng_state << 13);
    ring_rng_state = ring_rng_state ^ (ring_rng_state >> 7);
    ring_rng_state = ring_rng_state ^ (ring_rng_state << 17);
    return ring_rng_state[47:16];
  endfunction

  // Seeding, also used by a restart, which must leave the generators as a
  // run started with that seed has them
  function automatic void seed_generators(int value);
    rng_state = RNG_START ^ (64'(value) * 64'h2545_f491_4f6c_dd1d);
    ring_rng_state = RING_RNG_START ^ (64'(value) * 64'h9e37_79b9_7f4a_7c15);
    void'(rnd());
    void'(ring_rnd());
    ring_node_id = 6'(rnd_range(1, 62));
  endfunction

  function automatic void fail(string msg);
    model.fail(msg);
  endfunction

  bit    show_gaps = 0;
  int    trace_from = -1;
  int    trace_to = -1;
  string test_name = "workload";
  int seed = 1;
  int watchdog_cycles = 400000;
  int watchdog_from = 0;

  // ---------------------------------------------------------------------
  // Stimulus settings, changed by the tests between cycles

  // Host
  bit  host_on = 0;
  int  host_pct = 100;
  longint host_stop = -1;
  int  host_from = 0;
  logic [63:0] next_desc;
  int  desc_seq = 0;

  // Invalidations
  localparam int INV_OFF = 0;
  localparam int INV_RANDOM = 1;
  localparam int INV_QUAD = 2;
  localparam int INV_STREAM = 3;
  int  inv_mode = INV_OFF;
  int  inv_period = 2;
  int  inv_burst = 8;
  int  inv_tokens = 0;
  int  inv_backlog_max = 16;
  int  inv_pct [STRIPES];
  bit  inv_keep [UNITS];

  // Channels
  int  prog_lo = 20;
  int  prog_hi = 300;
  int  read_lo = 20;
  int  read_hi = 200;
  int  cred_lo = 1;
  int  cred_hi = 6;
  int  cmd_cred_fixed = -1;
  bit  read_hold = 0;
  bit  read_hold_stripe [STRIPES];
  int  read_hold_unit = -1;
  int  prog_fast_unit = -1;
  bit  prog_hold [UNITS];

  // Map port
  localparam int MAP_HIGH = 0;
  localparam int MAP_LOW = 1;
  localparam int MAP_TOGGLE = 2;
  localparam int MAP_RANDOM = 3;
  localparam int MAP_GATED = 4;
  int  map_mode = MAP_HIGH;
  int  map_pct = 50;
  int  map_budget = 0;
  int  map_gate_at = 0;

  // ---------------------------------------------------------------------
  // Channel models

  typedef struct {
    bit read;
    int unit;
    int tag;
    int at;
    bit lone;
  } cpl_t;

  cpl_t wheel [4 * WHEEL][$];
  cpl_t ready_q [4][$];
  cpl_t held_prog [4][$];
  cpl_t held_read [4][$];
  cpl_t directed [4][$];
  cpl_t urgent [4][$];
  int   prog_cred [4];
  int   cmd_cred [4];
  int   prog_ret [4][$];
  int   cmd_ret [4][$];
  int   outstanding [4];
  int unsigned lba_next = 32'h1000_0000;

  // Completions outside the channel contract, driven at their edge and never
  // told to the model, in the order of their edges
  typedef struct {
    int at;
    int channel;
    logic [63:0] word;
  } stray_t;

  stray_t stray_q [$];

  // Invalidation generator
  typedef struct {
    int unit;
    int inc;
    int at;
  } inv_t;

  inv_t mature_q [$];
  inv_t pool [$];
  inv_t backlog [$];
  inv_t directed_inv [$];
  bit   inv_queued [UNITS];
  int   inv_accepted_at = -1;
  int   inv_accepted_unit = -1;

  // Map port state
  bit   map_shown = 0;
  int   map_shown_at = 0;
  logic [63:0] map_held;
  int   records_seen = 0;
  int   last_record_update = 0;
  int   last_record_unit = -1;

  // Reset and BIST state, with the edges from a reset pin's change to the
  // logic seeing it
  int   rst_lag = 3;
  int   ring_lag = 3;
  int   rst_left = CORE_RESET_CYCLES;
  int   rst_fall = 1;
  int   rst_rise = -1000000;
  bit   core_down = 1;
  bit   bist_quiet = 0;
  bit   out_of_power_up = 0;

  // Window counters of the sustained workload
  bit   window_on = 0;
  int   win_host = 0;
  int   win_inv = 0;
  int   win_rec = 0;
  int   win_cmd = 0;
  int   win_starved = 0;
  bit   win_stripes [int];
  // FNV-1a over each record's cycle in the window and its fields above the
  // LBA, so that a window can be matched with a run of the same seed
  int   win_start = 0;
  logic [31:0] win_signature;

  // Read completions due at each port, the port cycles in which one was due
  // but the port sent another completion or none, and whether that happened
  // at each of the last 64 edges
  int   ready_reads [4];
  int   reads_delayed = 0;
  bit   read_held [64];

  // Record pipeline entry as the ports show it: the read completions parked,
  // the cycles in a row in which a new one went ahead of them, and whether
  // the two are known. Parked ones go first after 16 such cycles.
  localparam int PARKED_PASSES = 16;
  int   parked = 0;
  int   passes = 0;
  bit   parked_known = 1;

  function automatic void channels_reset();
    for (int c = 0; c < 4; c++) begin
      ready_q[c].delete();
      held_prog[c].delete();
      held_read[c].delete();
      directed[c].delete();
      urgent[c].delete();
      prog_ret[c].delete();
      cmd_ret[c].delete();
      ready_reads[c] = 0;
      prog_cred[c] = 8;
      cmd_cred[c] = 16;
      outstanding[c] = 0;
    end
    for (int w = 0; w < 4 * WHEEL; w++)
      wheel[w].delete();
  endfunction

  function automatic void ftl_reset();
    foreach (backlog[k])
      inv_queued[backlog[k].unit] = 0;
    foreach (directed_inv[k])
      inv_queued[directed_inv[k].unit] = 0;
    backlog.delete();
    directed_inv.delete();
    mature_q.delete();
    pool.delete();
  endfunction

  function automatic void schedule(int c, cpl_t item, int delay);
    if (delay >= WHEEL)
      delay = WHEEL - 1;
    if (delay < 1)
      delay = 1;
    item.at = cyc + 1 + delay;
    wheel[c * WHEEL + (item.at % WHEEL)].push_back(item);
  endfunction

  function automatic void take_prog(int c, int e, int unit);
    cpl_t item;
    item.read = 0;
    item.unit = unit;
    item.tag = 0;
    item.lone = 0;
    prog_ret[c].push_back(e + rnd_range(cred_lo, cred_hi));
    outstanding[c]++;
    if (prog_hold[unit])
      held_prog[c].push_back(item);
    else if (unit == prog_fast_unit)
      urgent[c].push_back(item);
    else
      schedule(c, item, rnd_range(prog_lo, prog_hi));
  endfunction

  function automatic void take_cmd(int c, int e, logic [47:0] command);
    cpl_t item;
    item.read = 1;
    item.unit = command[17:0];
    item.tag = command[23:18];
    item.lone = 0;
    if (cmd_cred_fixed >= 0)
      cmd_ret[c].push_back(e + cmd_cred_fixed);
    else
      cmd_ret[c].push_back(e + rnd_range(cred_lo, cred_hi));
    outstanding[c]++;
    if (read_hold || read_hold_stripe[item.unit >> 10] || item.unit == read_hold_unit)
      held_read[c].push_back(item);
    else
      schedule(c, item, rnd_range(read_lo, read_hi));
  endfunction

  function automatic void send_completion(int c, int e, cpl_t item);
    logic [63:0] word = rnd64();
    cpl_valid[c] = 1'b1;
    outstanding[c]--;
    if (item.read) begin
      word[63] = 1'b1;
      word[37:32] = item.tag[5:0];
      word[31:0] = lba_next;
      model.read_done(c, e, item.tag, lba_next, item.lone);
      lba_next++;
    end else begin
      word[63] = 1'b0;
      word[17:0] = item.unit[17:0];
      model.prog_done(e, item.unit);
      mature_q.push_back('{item.unit, model.s_inc[item.unit >> 10], e});
    end
    cpl[c] = word;
  endfunction

  // ---------------------------------------------------------------------
  // Invalidation generator

  function automatic bit inv_target_ok(inv_t x, int e);
    int s = x.unit >> 10;
    if (model.s_inc[s] != x.inc)
      return 0;
    if (model.u_inv[x.unit] >= 0 || inv_queued[x.unit])
      return 0;
    if (model.u_rec[x.unit] >= 0 || model.u_prog[x.unit] < 0)
      return 0;
    return model.inv_allowed(x.unit, e);
  endfunction

  function automatic void inv_push(inv_t x);
    inv_queued[x.unit] = 1;
    backlog.push_back(x);
  endfunction

  function automatic void inv_generate(int e);
    inv_t x;
    if (e % inv_period == 0 && inv_tokens < inv_burst)
      inv_tokens++;
    while (mature_q.size() > 0 && mature_q[0].at + INV_AFTER_PROGRAM + 1 <= e)
      pool.push_back(mature_q.pop_front());
    if (inv_mode == INV_OFF)
      return;

    // Stream: every unit is judged once, in completion order
    if (inv_mode == INV_STREAM) begin
      while (pool.size() > 0 && backlog.size() < inv_backlog_max) begin
        x = pool.pop_front();
        if (inv_target_ok(x, e) && !inv_keep[x.unit] && rnd_range(1, 100) <= inv_pct[x.unit >> 10])
          inv_push(x);
      end
      return;
    end

    // Random picks, single units or whole groups of four channels
    for (int tries = 0; tries < 8 && pool.size() > 0 && backlog.size() < inv_backlog_max; tries++) begin
      int k = int'(rnd() % pool.size());
      x = pool[k];
      pool[k] = pool[pool.size() - 1];
      void'(pool.pop_back());
      if (!inv_target_ok(x, e) || inv_keep[x.unit])
        continue;
      if (inv_mode == INV_QUAD) begin
        bit all_ok = 1;
        bit later = 0;
        inv_t group [4];
        for (int j = 0; j < 4; j++) begin
          group[j] = x;
          group[j].unit = (x.unit & ~3) | j;
          if (!inv_target_ok(group[j], e) || inv_keep[group[j].unit])
            all_ok = 0;
          if (model.u_prog[group[j].unit] < 0 || model.u_prog[group[j].unit] + INV_AFTER_PROGRAM + 1 > e)
            later = 1;
        end
        if (!all_ok) begin
          if (later)
            pool.push_back(x);
          continue;
        end
        for (int j = 0; j < 4; j++)
          inv_push(group[j]);
      end else begin
        inv_push(x);
      end
    end
  endfunction

  function automatic void inv_drive(int e);
    inv_valid = 1'b0;
    inv_unit = rnd() & 18'h3ffff;
    while (directed_inv.size() > 0 && directed_inv[0].at >= 0 && directed_inv[0].at < e) begin
      inv_queued[directed_inv[0].unit] = 0;
      void'(directed_inv.pop_front());
    end
    if (directed_inv.size() > 0) begin
      if (directed_inv[0].at < 0 || directed_inv[0].at == e) begin
        inv_valid = 1'b1;
        inv_unit = directed_inv[0].unit[17:0];
      end
      return;
    end
    while (backlog.size() > 0 && !model.inv_allowed(backlog[0].unit, e + 1)) begin
      inv_queued[backlog[0].unit] = 0;
      void'(backlog.pop_front());
    end
    if (backlog.size() > 0 && inv_tokens > 0) begin
      inv_valid = 1'b1;
      inv_unit = backlog[0].unit[17:0];
    end
  endfunction

  function automatic void inv_taken(int e);
    int unit = inv_unit;
    if (directed_inv.size() > 0) begin
      inv_accepted_at = e;
      inv_accepted_unit = unit;
      void'(directed_inv.pop_front());
    end else if (backlog.size() > 0) begin
      void'(backlog.pop_front());
      inv_tokens--;
    end
    inv_queued[unit] = 0;
    model.inv_accept(e, unit);
    if (window_on)
      win_inv++;
  endfunction

  // ---------------------------------------------------------------------
  // Core clock step: every input changes at the falling edge, and every
  // transfer is judged for the rising edge that follows

  function automatic void check_quiet(int e, string why);
    if (host_ready !== 1'b0 || inv_ready !== 1'b0 || map_valid !== 1'b0 ||
        prog_valid !== 4'd0 || cmd_valid !== 4'd0)
      fail($sformatf("port active during %s: host_ready %b inv_ready %b map_valid %b prog_valid %b cmd_valid %b",
                     why, host_ready, inv_ready, map_valid, prog_valid, cmd_valid));
  endfunction

  function automatic bit map_ready_policy(int e);
    case (map_mode)
      MAP_HIGH: return 1;
      MAP_LOW: return 0;
      MAP_TOGGLE: return e[0];
      MAP_GATED: return map_budget > 0 && e >= map_gate_at;
      default: return rnd_range(1, 100) <= map_pct;
    endcase
  endfunction

  function automatic void clk_step();
    int e = cyc + 1;
    bit quiet;
    bit recorded = 0;
    bit displaced [4] = '{4{1'b0}};
    model.now = e;

    // Core reset pin
    if (rst_left > 0) begin
      if (rst_n)
        rst_fall = e;
      rst_n = 1'b0;
      rst_left--;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      rst_rise = e;
    end

    if (!rst_n && e == rst_fall + rst_lag) begin
      model.reset(e);
      channels_reset();
      ftl_reset();
      core_down = 1;
      bist_quiet = 0;
      map_shown = 0;
    end
    if (rst_n && e >= rst_rise + rst_lag)
      core_down = 0;
    if (rst_n && e >= rst_rise + rst_lag)
      out_of_power_up = 1;

    // Ports stay quiet in reset and in BIST mode. Before the first reset has
    // acted the flops hold whatever they powered up with, so nothing is judged.
    quiet = (!rst_n && e >= rst_fall + rst_lag) || (!out_of_power_up && rst_rise < 0);
    if (!rst_n && e >= rst_fall + rst_lag)
      check_quiet(e, "core reset");
    else if (bist_quiet)
      check_quiet(e, "BIST mode");
    if (rst_n && e < rst_rise + INIT_CYCLES && (host_ready !== 1'b0 || inv_ready !== 1'b0))
      fail($sformatf("host_ready %b inv_ready %b within %0d cycles of the reset release",
                     host_ready, inv_ready, INIT_CYCLES));
    if (out_of_power_up && (^{host_ready, inv_ready, map_valid, prog_valid, cmd_valid} === 1'bx))
      fail("control output unknown after reset");

    // Program descriptors and read-back commands
    for (int c = 0; c < 4; c++) begin
      if (prog_valid[c] === 1'b1 && !quiet) begin
        if (prog_cred[c] <= 0)
          fail($sformatf("ch%0d program descriptor without a credit", c));
        prog_cred[c]--;
        model.prog_sent(c, e, prog_unit[c], prog_desc[c]);
        take_prog(c, e, prog_unit[c]);
      end
      if (cmd_valid[c] === 1'b1 && e >= trace_from && e <= trace_to)
        $display("scf_tb: %0d ch%0d command unit %05h tag %0d pu %0d pos %0d close %0d", e, c,
                 cmd[c][17:0], cmd[c][23:18], cmd[c][34:29], cmd[c][28:24], cmd[c][35]);
      if (cmd_valid[c] === 1'b1 && !quiet) begin
        if (cmd_cred[c] <= 0)
          fail($sformatf("ch%0d command without a credit", c));
        cmd_cred[c]--;
        model.cmd_seen(c, e, cmd[c]);
        take_cmd(c, e, cmd[c]);
        if (window_on)
          win_cmd++;
      end
    end

    // Map records
    if (map_valid === 1'b1 && !quiet) begin
      if (!map_shown) begin
        map_shown = 1;
        map_shown_at = e - 1;
        map_held = map_data;
      end else if (map_data !== map_held) begin
        fail($sformatf("map_data changed from %016h to %016h while waiting for map_ready", map_held, map_data));
        map_held = map_data;
      end
      map_ready = map_ready_policy(e);
      if (map_ready) begin
        int latency;
        int unit = map_data[49:32];
        last_record_update = model.record(e, map_shown_at, map_data, latency);
        last_record_unit = unit;
        records_seen++;
        if (map_mode == MAP_GATED)
          map_budget--;
        recorded = 1;
        map_shown = 0;
        if (window_on) begin
          win_rec++;
          win_stripes[unit >> 10] = 1;
          win_signature = (win_signature ^ 32'(e - win_start)) * 32'h0100_0193;
          win_signature = (win_signature ^ map_data[63:32]) * 32'h0100_0193;
        end
      end
    end else begin
      if (window_on && show_gaps)
        $display("scf_tb: no record at cycle %0d", e);
      if (map_shown && !quiet && !core_down)
        fail("map_valid fell before map_ready");
      map_shown = 0;
      map_ready = map_ready_policy(e);
    end

    // The map port cycle before edge e is starved when no record left and
    // no read completion sampled at e - 6 or earlier still waits for one.
    // A read completion due at a port by then must have been held back.
    if (window_on && !recorded && !model.waiting_since(e - 6)) begin
      win_starved++;
      if (!read_held[(e - 6) % 64])
        fail($sformatf("starved record slot at cycle %0d, but no read completion was held back at edge %0d",
                       e - 1, e - 6));
    end

    // Credits, completions and the host stop while the channel is reset
    prog_credit = 4'd0;
    cmd_credit = 4'd0;
    cpl_valid = 4'd0;
    for (int c = 0; c < 4; c++)
      cpl[c] = rnd64();
    if (rst_n && !core_down && !bist_quiet) begin
      int unsigned first_lba = lba_next;
      int records_owed = model.pending_records() + recorded;
      int sampled;
      bit parked_first;
      for (int c = 0; c < 4; c++) begin
        if (prog_ret[c].size() > 0 && prog_ret[c][0] <= e) begin
          void'(prog_ret[c].pop_front());
          prog_credit[c] = 1'b1;
          prog_cred[c]++;
        end
        if (cmd_ret[c].size() > 0 && cmd_ret[c][0] <= e) begin
          void'(cmd_ret[c].pop_front());
          cmd_credit[c] = 1'b1;
          cmd_cred[c]++;
        end
        while (wheel[c * WHEEL + (e % WHEEL)].size() > 0) begin
          ready_q[c].push_back(wheel[c * WHEEL + (e % WHEEL)].pop_front());
          ready_reads[c] += ready_q[c][$].read;
        end
        // An urgent completion takes the cycle and pushes directed ones back
        if (urgent[c].size() > 0) begin
          foreach (directed[c][k])
            if (directed[c][k].at >= e) begin
              if (directed[c][k].at == e && directed[c][k].read)
                displaced[c] = 1;
              directed[c][k].at++;
            end
          send_completion(c, e, urgent[c].pop_front());
        end else if (directed[c].size() > 0 && directed[c][0].at <= e) begin
          if (directed[c][0].at < e)
            fail("bench: directed completion missed its cycle");
          send_completion(c, e, directed[c].pop_front());
        end else if (ready_q[c].size() > 0) begin
          ready_reads[c] -= ready_q[c][0].read;
          send_completion(c, e, ready_q[c].pop_front());
        end
      end

      // The records still owed bound the map queue's fill in the cycle before.
      // With none owed nothing is parked. With more than MAP_ROOM owed the queue
      // may have no room, which holds every entry, so the parked count is
      // unknown until none is owed.
      sampled = lba_next - first_lba;
      if (records_owed == 0) begin
        parked = 0;
        passes = 0;
        parked_known = 1;
      end else if (records_owed > MAP_ROOM)
        parked_known = 0;
      parked_first = parked > 0 && passes == PARKED_PASSES;

      // The only read completion of an edge enters at once, unless parked ones go first
      if (sampled == 1 && parked_known && !parked_first)
        model.read_alone(e, first_lba);

      if (parked > 0 && (sampled == 0 || parked_first)) begin
        parked += sampled - 1;
        passes = 0;
      end else if (sampled > 0) begin
        passes = parked > 0 ? passes + 1 : 0;
        parked += sampled - 1;
      end
    end

    // Stray completions, in reset and initialisation too
    while (stray_q.size() > 0 && stray_q[0].at <= e) begin
      stray_t item = stray_q.pop_front();
      if (item.at < e)
        fail("bench: stray completion missed its cycle");
      else if (cpl_valid[item.channel] === 1'b1)
        fail($sformatf("bench: stray completion meets another one on ch%0d", item.channel));
      else begin
        cpl_valid[item.channel] = 1'b1;
        cpl[item.channel] = item.word;
      end
    end

    // Read completions held back at this edge
    read_held[e % 64] = 0;
    for (int c = 0; c < 4; c++)
      if (ready_reads[c] > 0 || displaced[c]) begin
        reads_delayed++;
        read_held[e % 64] = 1;
      end

    // Host descriptors
    host_valid = 1'b0;
    if (host_on && e >= host_from && (host_stop < 0 || model.host_count < host_stop) && rnd_range(1, 100) <= host_pct)
      host_valid = 1'b1;
    host_desc = host_valid ? next_desc : rnd64();
    if (host_valid && host_ready === 1'b1 && !quiet) begin
      void'(model.host_accept(e, host_desc));
      desc_seq++;
      next_desc = {rnd(), desc_seq[31:0]};
      if (window_on)
        win_host++;
    end

    // Invalidations, and a probe at every cycle while the port must refuse
    if (rst_n && !core_down && !bist_quiet)
      inv_generate(e);
    if (!out_of_power_up && rst_rise < 0 && e < rst_fall + rst_lag) begin
      inv_valid = 1'b0;
    end else if (quiet || bist_quiet || (rst_n && e < rst_rise + INIT_CYCLES - 4)) begin
      inv_valid = 1'b1;
      inv_unit = rnd() & 18'h3ffff;
      if (inv_ready === 1'b1)
        fail("invalidation accepted while the core was in reset or initialisation");
    end else begin
      inv_drive(e);
      if (inv_valid && inv_ready === 1'b1 && !quiet)
        inv_taken(e);
    end

    model.tick(e);

    if (e - watchdog_from > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going at cycle %0d", e));
      finish_bench();
    end
  endfunction

  always @(negedge clk)
    clk_step();

  // ---------------------------------------------------------------------
  // Ring side: the rest of the ring drives foreign flits into the node and
  // checks what comes back. The node registers a flit on entry and on exit,
  // so a forwarded flit sampled at edge q is on ring_out after edge q+1.

  typedef struct {
    int due;
    logic [47:0] flit;
    bit maybe;
    bit dropped;
  } fwd_t;

  localparam int RQ_IDLE = 0;
  localparam int RQ_QUEUED = 1;
  localparam int RQ_SENT = 2;
  localparam int RQ_DONE = 3;
  localparam int RQ_LOST = 4;
  localparam int RQ_IGNORED = 5;

  typedef struct {
    int state;
    int not_before;
    bit write;
    int addr;
    logic [31:0] wdata;
    int sent;
    bit maybe;
    bit ignored;
    int kind;
    logic [31:0] rdata;
    int answered;
    int sent_cyc;
  } request_t;

  fwd_t     fwd_q [$];
  request_t rq [2];
  int       ring_left = RING_RESET_CYCLES + 2;
  int       ring_fall = 1;
  int       ring_rise = -1000000;
  bit       ring_settled = 1'b0;
  int       foreign_pct = 20;
  int       ring_timeout = 400;

  function automatic bit ring_unsure(int q);
    return q >= ring_fall && (!ring_rst_n || q < ring_rise + ring_lag);
  endfunction

  // The node ignores ring_in at the first three edges after ring_rst_n rises
  function automatic bit ring_ignores(int q);
    return !test_mode && ring_rst_n && q >= ring_rise && q < ring_rise + 3;
  endfunction

  // Accesses that move the model's pool and flag state. The core serves a
  // request in some cycle between the flit's entry and its response.
  function automatic void access_sent(int slot);
    rq[slot].sent_cyc = cyc;
    if (!rq[slot].write)
      return;
    case (rq[slot].addr)
      REG_CLEAR: if (rq[slot].wdata[2]) model.clear_begin();
      REG_CONTROL: model.control_begin(rq[slot].wdata[0]);
      REG_GUARD: model.guard_begin(rq[slot].wdata[15:0]);
      default: ;
    endcase
  endfunction

  function automatic void access_ended(int slot, bit done);
    if (!rq[slot].write) begin
      if (done && rq[slot].addr == REG_STATUS)
        model.status_read(rq[slot].sent_cyc, cyc, rq[slot].rdata);
      return;
    end
    case (rq[slot].addr)
      REG_CLEAR: if (rq[slot].wdata[2]) model.clear_end(done);
      REG_CONTROL: model.control_end(done, rq[slot].wdata[0]);
      REG_GUARD: model.guard_end(done, rq[slot].wdata[15:0]);
      default: ;
    endcase
  endfunction

  function automatic void ring_response(int q, logic [47:0] flit);
    int kind = flit[47:46];
    int addr = flit[39:32];
    int slot = -1;
    if (kind < FLIT_RESPONSE || flit[45:40] != ring_node_id) begin
      fail($sformatf("ring_out flit %012h is neither a forwarded flit nor a response of this node", flit));
      return;
    end
    for (int s = 0; s < 2; s++)
      if ((rq[s].state == RQ_SENT || rq[s].state == RQ_LOST || rq[s].state == RQ_IGNORED) && rq[s].addr == addr)
        slot = s;
    if (slot < 0) begin
      fail($sformatf("ring response %012h without a request", flit));
      return;
    end
    if (rq[slot].state != RQ_SENT) begin
      fail($sformatf("ring response %012h after the request was lost to a ring reset", flit));
      rq[slot].state = RQ_IDLE;
      return;
    end
    if (rq[slot].ignored)
      fail($sformatf("ring response %012h to a request sampled %0d edges after the ring reset ended",
                     flit, rq[slot].sent - ring_rise));
    if ((kind == FLIT_ERROR || rq[slot].write) && flit[31:0] != 32'd0)
      fail($sformatf("ring response %012h carries data", flit));
    rq[slot].state = RQ_DONE;
    rq[slot].kind = kind;
    rq[slot].rdata = flit[31:0];
    rq[slot].answered = q;
    access_ended(slot, kind == FLIT_RESPONSE);
  endfunction

  function automatic void ring_step();
    int q = rcyc + 1;
    bit got;
    fwd_t f;

    // Ring reset pin
    if (ring_left > 0) begin
      if (ring_rst_n)
        ring_fall = q;
      ring_rst_n = 1'b0;
      ring_left--;
    end else if (!ring_rst_n) begin
      ring_rst_n = 1'b1;
      ring_rise = q;
    end

    // Requests in flight are lost once the node is in reset
    if (!ring_rst_n && q == ring_fall + ring_lag)
      for (int s = 0; s < 2; s++)
        if (rq[s].state == RQ_SENT) begin
          rq[s].state = RQ_LOST;
          access_ended(s, 0);
        end

    if (!ring_rst_n && q >= ring_fall + ring_lag && ring_out_valid !== 1'b0)
      fail("ring_out_valid during ring reset");

    // Outputs mean nothing until the first ring reset has reached the node
    if (!ring_rst_n && q >= ring_fall + ring_lag)
      ring_settled = 1'b1;

    // What the node put out after the last edge
    got = ring_settled && (ring_out_valid === 1'b1);
    if (fwd_q.size() > 0 && fwd_q[0].due == q) begin
      f = fwd_q.pop_front();
      if (f.dropped) begin
        if (got && ring_out === f.flit) begin
          fail($sformatf("flit %012h forwarded, though sampled %0d edges after the ring reset ended",
                         f.flit, q - 2 - ring_rise));
          got = 0;
        end
      end else if (got && ring_out === f.flit)
        got = 0;
      else if (!f.maybe)
        fail($sformatf("flit %012h not forwarded (ring_out_valid %b ring_out %012h)",
                       f.flit, ring_out_valid, ring_out));
    end
    if (got)
      ring_response(q, ring_out);

    for (int s = 0; s < 2; s++)
      if (rq[s].state == RQ_SENT && q > rq[s].sent + (rq[s].maybe ? 80 : ring_timeout)) begin
        if (rq[s].maybe)
          rq[s].state = RQ_IGNORED;
        else begin
          fail($sformatf("no response to the ring %s of address %02h", rq[s].write ? "write" : "read", rq[s].addr));
          rq[s].state = RQ_IGNORED;
        end
        access_ended(s, 0);
      end

    // Next flit into the node
    ring_in_valid = 1'b0;
    ring_in = {ring_rnd(), ring_rnd()};
    for (int s = 0; s < 2; s++)
      if (!ring_in_valid && rq[s].state == RQ_QUEUED && q >= rq[s].not_before) begin
        ring_in_valid = 1'b1;
        ring_in = {rq[s].write ? 2'd1 : 2'd0, ring_node_id, rq[s].addr[7:0], rq[s].write ? rq[s].wdata : 32'd0};
        rq[s].state = RQ_SENT;
        rq[s].sent = q;
        rq[s].maybe = ring_unsure(q);
        rq[s].ignored = ring_ignores(q);
        access_sent(s);
      end
    if (!ring_in_valid && int'(ring_rnd() % 100) < foreign_pct) begin
      logic [47:0] flit = {ring_rnd(), ring_rnd()};
      if (flit[47:46] < 2 && flit[45:40] == ring_node_id)
        flit[45:40] = ring_node_id + 6'd1;
      ring_in_valid = 1'b1;
      ring_in = flit;
      fwd_q.push_back('{q + 2, flit, ring_unsure(q) || ring_unsure(q + 1), ring_ignores(q)});
    end
  endfunction

  always @(negedge ring_clk)
    ring_step();

  // ---------------------------------------------------------------------
  // Register access over the ring

  task automatic ring_start(input int slot, input bit write, input int addr, input logic [31:0] wdata,
                            input int not_before);
    rq[slot].write = write;
    rq[slot].addr = addr;
    rq[slot].wdata = wdata;
    rq[slot].kind = -1;
    rq[slot].rdata = 32'd0;
    rq[slot].not_before = not_before;
    rq[slot].state = RQ_QUEUED;
  endtask

  task automatic ring_wait(input int slot, output int kind, output logic [31:0] rdata);
    while (rq[slot].state == RQ_QUEUED || rq[slot].state == RQ_SENT)
      @(posedge ring_clk);
    kind = (rq[slot].state == RQ_DONE) ? rq[slot].kind : -1;
    rdata = rq[slot].rdata;
    rq[slot].state = RQ_IDLE;
  endtask

  task automatic ring_access(input int slot, input bit write, input int addr, input logic [31:0] wdata,
                             output int kind, output logic [31:0] rdata);
    ring_start(slot, write, addr, wdata, 0);
    ring_wait(slot, kind, rdata);
  endtask

  task automatic reg_read(input int addr, output logic [31:0] data);
    int kind;
    ring_access(0, 0, addr, 32'd0, kind, data);
    if (kind != FLIT_RESPONSE)
      fail($sformatf("register read of %02h answered with kind %0d", addr, kind));
  endtask

  task automatic reg_write(input int addr, input logic [31:0] data);
    int kind;
    logic [31:0] rdata;
    ring_access(0, 1, addr, data, kind, rdata);
    if (kind != FLIT_RESPONSE)
      fail($sformatf("register write of %02h answered with kind %0d", addr, kind));
    if (addr == REG_GUARD)
      model.guard = data[15:0];
    if (addr == REG_CLEAR && data[1])
      model.scan_emit_max = 0;
  endtask

  task automatic reg_expect(input int addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, data, value));
  endtask

  task automatic reg_expect_error(input bit write, input int addr, input logic [31:0] wdata);
    int kind;
    logic [31:0] rdata;
    ring_access(0, write, addr, wdata, kind, rdata);
    if (kind != FLIT_ERROR)
      fail($sformatf("%s of address %02h answered with kind %0d, expected an error",
                     write ? "write" : "read", addr, kind));
  endtask

  // Requests placed at one phase of ring_clk to clk. The bridge then serves
  // each of them the same number of clk edges after the last clk edge before
  // its entry, because at the entry edge and the ring edges that follow it,
  // every clk edge falls in the same place and none close to a ring edge.
  localparam int PHASE_EDGES = 7;
  bit  phase_set = 0;
  int  phase_cells [PHASE_EDGES];

  // At a falling clk edge: the first ring edge at least lead edges ahead
  // at the reference phase, and the number of the last clk edge before it
  function automatic int phase_edge(int lead, output int clk_edge);
    real period = clk_time - clk_time_before;
    for (int q = rcyc + lead; q < rcyc + lead + 4000; q++) begin
      real x = (ring_time + (q - rcyc) * ring_period - clk_time) / period;
      int base = int'($floor(x));
      int cells [PHASE_EDGES];
      real margin = 1.0;
      bit same = 1;
      for (int j = 0; j < PHASE_EDGES; j++) begin
        real y = x + j * ring_period / period;
        real f = y - $floor(y);
        cells[j] = int'($floor(y)) - base;
        if (f < margin)
          margin = f;
        if (1.0 - f < margin)
          margin = 1.0 - f;
        if (phase_set && cells[j] != phase_cells[j])
          same = 0;
      end
      if (!phase_set && margin >= 0.15) begin
        phase_set = 1;
        phase_cells = cells;
      end
      if (same && margin >= 0.05) begin
        clk_edge = cyc + base;
        return q;
      end
    end
    fail("bench: no ring edge at the reference phase");
    clk_edge = cyc;
    return rcyc + lead;
  endfunction

  // An access whose flit enters the node exactly at ring edge q
  task automatic timed_access(input int q, input bit write, input int addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int kind;
    ring_start(0, write, addr, wdata, q);
    ring_wait(0, kind, rdata);
    if (kind != FLIT_RESPONSE)
      fail($sformatf("timed %s of %02h answered with kind %0d", write ? "write" : "read", addr, kind));
    if (rq[0].sent != q)
      fail($sformatf("bench: timed request entered at ring edge %0d, planned for %0d", rq[0].sent, q));
  endtask

  // ---------------------------------------------------------------------
  // Common sequences

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic void finish_bench();
    $display("scf_tb: %0d STATUS reads judged by the model, %0d of them with one possible pool_empty_seen, %0d with one possible count",
             model.n_status, model.n_flag_exact, model.n_count_exact);
    $display("scf_tb: %0d map records judged by the exact recheck rule, %0d by its bounds", model.n_rec_exact, model.n_rec_bounded);
    if (model.errors == 0)
      $display("BENCH PASS");
    else if (model.bench_errors > 0)
      $display("BENCH FAIL %0d errors, %0d of them in the bench's own stimulus", model.errors, model.bench_errors);
    else
      $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endfunction

  // Wait for a condition with a time-out in clk cycles
  `define WAIT_FOR(cond, limit, what) \
    begin \
      int waited_ = 0; \
      while (!(cond) && waited_ < (limit)) begin \
        @(posedge clk); \
        waited_++; \
      end \
      if (!(cond)) \
        fail($sformatf("timed out after %0d cycles waiting for %s", limit, what)); \
    end

  task automatic core_reset(input int length);
    @(posedge clk);
    rst_left = length;
    @(posedge clk);
    while (rst_left > 0 || !rst_n)
      @(posedge clk);
  endtask

  task automatic ring_reset(input int length);
    @(posedge ring_clk);
    ring_left = length;
    @(posedge ring_clk);
    while (ring_left > 0 || !ring_rst_n)
      @(posedge ring_clk);
  endtask

  task automatic wait_init();
    `WAIT_FOR(host_ready === 1'b1 || (!host_on && inv_ready === 1'b1), 2000, "the end of initialisation")
  endtask

  task automatic check_reset_registers(input string what, input int skip = -1);
    logic [31:0] data;
    reg_expect(REG_ID, ID_VALUE, what);
    reg_read(REG_CONFIG, data);
    if (data[15:8] != 8 || data[23:16] != 16 || data[4:0] < 4 || data[4:0] > 16)
      fail($sformatf("%s: CONFIG %08h", what, data));
    model.gather_width = data[4:0];
    reg_expect(REG_CONTROL, 32'd1, what);
    reg_expect(REG_FOLD_LOW, 32'd16, what);
    if (skip != REG_FOLD_HIGH)
      reg_expect(REG_FOLD_HIGH, 32'd32, what);
    reg_expect(REG_GUARD, 32'd64, what);
    reg_read(REG_STATUS, data);
    if (data[11] !== 1'b0)
      fail($sformatf("%s: BIST mode set after reset (STATUS %08h)", what, data));
    reg_expect(REG_BIST_FAIL, 32'd0, what);
  endtask

  task automatic fold_settings(input int low, input int high, input int guard_cycles, input bit enable);
    reg_write(REG_FOLD_LOW, low);
    reg_write(REG_FOLD_HIGH, high);
    reg_write(REG_GUARD, guard_cycles);
    reg_write(REG_CONTROL, {31'd0, enable});
  endtask

  task automatic set_defaults();
    host_on = 0;
    host_pct = 100;
    host_stop = -1;
    host_from = 0;
    inv_mode = INV_OFF;
    inv_period = 2;
    inv_burst = 8;
    inv_backlog_max = 16;
    prog_lo = 20;
    prog_hi = 300;
    read_lo = 20;
    read_hi = 200;
    cred_lo = 1;
    cred_hi = 6;
    cmd_cred_fixed = -1;
    read_hold = 0;
    map_mode = MAP_HIGH;
    map_pct = 50;
    map_budget = 0;
    map_gate_at = 0;
    foreign_pct = 20;
    for (int s = 0; s < STRIPES; s++) begin
      inv_pct[s] = 50;
      read_hold_stripe[s] = 0;
    end
  endtask

  // Release every held completion into the normal schedule
  function automatic void release_all();
    for (int c = 0; c < 4; c++) begin
      while (held_read[c].size() > 0)
        schedule(c, held_read[c].pop_front(), rnd_range(read_lo, read_hi));
      while (held_prog[c].size() > 0)
        schedule(c, held_prog[c].pop_front(), rnd_range(prog_lo, prog_hi));
    end
  endfunction

  function automatic int channels_busy();
    return outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3];
  endfunction

  // Drain: the host stops at a stripe boundary, every completion is
  // returned, and folding runs until every closed stripe is freed; then
  // the model and the counters must agree
  task automatic drain_and_check(input int limit);
    logic [31:0] freed;
    logic [31:0] data;
    int polls = 0;
    host_stop = ((model.host_count + STRIPE_UNITS - 1) / STRIPE_UNITS) * STRIPE_UNITS;
    host_on = 1;
    inv_mode = INV_OFF;
    read_hold = 0;
    for (int s = 0; s < STRIPES; s++)
      read_hold_stripe[s] = 0;
    read_hold_unit = -1;
    release_all();
    if (map_mode == MAP_LOW)
      map_mode = MAP_HIGH;
    reg_write(REG_FOLD_LOW, FOLD_ALWAYS);
    reg_write(REG_FOLD_HIGH, FOLD_ALWAYS);
    reg_write(REG_CONTROL, 1);
    `WAIT_FOR(model.host_count == host_stop && model.queued_programs() == 0, limit, "the host to reach a stripe boundary")
    `WAIT_FOR(model.n_prog_done == model.n_prog_sent, limit, "the last program completions")
    `WAIT_FOR(backlog.size() == 0 && directed_inv.size() == 0, limit, "the invalidation backlog")
    do begin
      cycles(200);
      reg_read(REG_STRIPES_FREED, freed);
      polls++;
    end while (longint'(freed) != model.n_closed && polls * 200 < limit);
    `WAIT_FOR(channels_busy() == 0 && model.pending_records() == 0 && !map_shown, limit, "the last records")
    cycles(50);
    if (longint'(freed) != model.n_closed) begin
      fail($sformatf("STRIPES_FREED %0d after the drain, %0d stripes closed", freed, model.n_closed));
      reg_read(REG_STATUS, data);
      reg_read(REG_STRIPES, freed);
      $display("scf_tb: STATUS %08h STRIPES %08h, fold at stripe %0d with %0d read-backs up to index %0d, %0d records",
               data, freed, model.fold_ptr, model.s_cmds[model.fold_ptr], model.s_last_idx[model.fold_ptr],
               model.s_recs[model.fold_ptr]);
    end
    model.final_check(cyc);
    check_counters("drain");
    check_scan_cycles("drain");
  endtask

  // Every finished scan took at least its emit cycles, and the longest one
  // at most 32 cycles of capture and fill more
  task automatic check_scan_cycles(input string what);
    logic [31:0] data;
    if (!model.scan_emit_known || model.gather_width == 0)
      return;
    reg_read(REG_SCAN_CYCLES_MAX, data);
    $display("scf_tb: SCAN_CYCLES_MAX %0d, longest scan emits for %0d cycles at W %0d",
             data[10:0], model.scan_emit_max, model.gather_width);
    if (data[10:0] < model.scan_emit_max || data[10:0] > model.scan_emit_max + 32)
      fail($sformatf("%s: SCAN_CYCLES_MAX %0d, expected %0d to %0d from the survivors of the longest scan",
                     what, data[10:0], model.scan_emit_max, model.scan_emit_max + 32));
  endtask

  task automatic check_counters(input string what);
    logic [31:0] data;
    reg_expect(REG_HOST_UNITS, model.n_host[31:0], {what, " HOST_UNITS"});
    reg_expect(REG_INVALIDATIONS, model.n_inv[31:0], {what, " INVALIDATIONS"});
    reg_expect(REG_MAP_UPDATES, model.n_upd[31:0], {what, " MAP_UPDATES"});
    reg_expect(REG_MAP_DROPS, model.n_drop[31:0], {what, " MAP_DROPS"});
    reg_read(REG_STRIPES_EMPTY, data);
    if (longint'(data) < model.n_pass_empty || longint'(data) > model.n_pass_nocmd)
      fail($sformatf("%s: STRIPES_EMPTY %0d, expected %0d to %0d", what, data, model.n_pass_empty, model.n_pass_nocmd));
  endtask

  // Power-up: both resets together from whatever state the design holds
  task automatic power_up();
    set_defaults();
    channels_reset();
    next_desc = {32'hd00d_0000, 32'd0};
    while (rst_left > 0 || !rst_n || ring_left > 0 || !ring_rst_n)
      @(posedge clk);
    `WAIT_FOR(inv_ready === 1'b1, 2000, "inv_ready after power-up")
    while (rcyc < ring_rise + 3)
      @(posedge ring_clk);
  endtask

  // Restart: both resets and every stimulus state as at time 0, with the
  // generators seeded anew. The two clocks come back to their phase at time 0
  // every 5,000 clk and 1,111 ring_clk cycles (5,555 ns), so a restart there,
  // after the edges that fall at that instant, repeats a run started with
  // +seed=N cycle by cycle, as far as the block holds no state over a reset.
  localparam int PHASE_CYCLES = 5000;

  task automatic restart(input int new_seed);
    while (rq[0].state != RQ_IDLE || rq[1].state != RQ_IDLE)
      @(posedge ring_clk);
    cycles(20);
    do
      @(negedge clk);
    while (cyc % PHASE_CYCLES != 0);
    #(clk_period * 0.4);

    // Pins at their power-up values
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    host_valid = 1'b0;
    host_desc = 64'd0;
    inv_valid = 1'b0;
    inv_unit = 18'd0;
    map_ready = 1'b0;
    prog_credit = 4'd0;
    cmd_credit = 4'd0;
    cpl_valid = 4'd0;
    for (int c = 0; c < 4; c++)
      cpl[c] = 64'd0;
    ring_in_valid = 1'b0;
    ring_in = 48'd0;
    test_mode = 1'b0;

    // Reset sequencing, counted from here as from time 0
    rst_lag = 3;
    ring_lag = 3;
    rst_left = CORE_RESET_CYCLES;
    rst_fall = cyc + 1;
    rst_rise = -1000000;
    core_down = 1;
    bist_quiet = 0;
    out_of_power_up = 0;
    ring_left = RING_RESET_CYCLES + 2;
    ring_fall = rcyc + 1;
    ring_rise = -1000000;
    ring_settled = 1'b0;
    fwd_q.delete();

    // Stimulus state
    inv_tokens = 0;
    for (int u = 0; u < UNITS; u++) begin
      inv_queued[u] = 0;
      inv_keep[u] = 0;
      prog_hold[u] = 0;
    end
    inv_accepted_at = -1;
    inv_accepted_unit = -1;
    read_hold_unit = -1;
    prog_fast_unit = -1;
    stray_q.delete();
    parked = 0;
    passes = 0;
    parked_known = 1;
    map_shown = 0;
    records_seen = 0;
    window_on = 0;
    desc_seq = 0;
    lba_next = 32'h1000_0000;

    seed = new_seed;
    seed_generators(seed);
    $display("scf_tb: restart at cycle %0d with seed %0d node %0d", cyc, seed, ring_node_id);
    power_up();
  endtask

  `include "scf_tb_tests.svh"
  `include "scf_tb_ports.svh"

  // ---------------------------------------------------------------------
  // Run selection

  // A second test after a restart, as a run of its own would have it
  string then_name = "";

  initial begin
    if ($value$plusargs("seed=%d", seed))
      ;
    seed_generators(seed);
    if ($value$plusargs("max_print=%d", model.max_print))
      ;
    show_gaps = $test$plusargs("show_gaps");
    if ($value$plusargs("trace_from=%d", trace_from) && !$value$plusargs("trace_to=%d", trace_to))
      trace_to = trace_from + 100;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("scf_tb: test %s seed %0d clk %0.3f ns node %0d", test_name, seed, clk_period, ring_node_id);
    power_up();
    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      restart(seed);
      watchdog_from = cyc;
      $display("scf_tb: test %s seed %0d", then_name, seed);
      run_test(then_name);
    end
    finish_bench();
  end

endmodule
