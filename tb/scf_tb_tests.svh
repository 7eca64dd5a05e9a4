// Runs of scf_tb, selected with +test=NAME

  // ---------------------------------------------------------------------
  // Helpers

  function automatic int held_reads();
    return held_read[0].size() + held_read[1].size() + held_read[2].size() + held_read[3].size();
  endfunction

  function automatic int held_programs();
    return held_prog[0].size() + held_prog[1].size() + held_prog[2].size() + held_prog[3].size();
  endfunction

  // Completions the channels still owe that are not held back by the test
  function automatic int moving_completions();
    return channels_busy() - held_reads() - held_programs();
  endfunction

  // Units of these stripes still to be invalidated by the stream
  function automatic int units_left(int first, int count);
    int left = 0;
    for (int u = first << 10; u < (first + count) << 10; u++)
      if (model.u_inv[u] < 0 && !inv_keep[u])
        left++;
    return left;
  endfunction

  task automatic print_figure(input string name, input real value);
    if (value == $floor(value))
      $display("FIGURE %s %0d", name, longint'(value));
    else
      $display("FIGURE %s %0.1f", name, value);
  endtask

  // Time in ring cycles from a request to its response, read of ID
  task automatic measure_bridge(output int ring_cycles);
    int kind;
    logic [31:0] data;
    int saved = foreign_pct;
    foreign_pct = 0;
    ring_start(0, 0, REG_ID, 32'd0, 0);
    while (rq[0].state != RQ_DONE && rq[0].state != RQ_LOST && rq[0].state != RQ_IGNORED)
      @(posedge ring_clk);
    ring_cycles = rq[0].answered - rq[0].sent;
    ring_wait(0, kind, data);
    foreign_pct = saved;
    if (kind != FLIT_RESPONSE || data !== ID_VALUE)
      fail($sformatf("read of ID gave kind %0d data %08h", kind, data));
  endtask

  task automatic traffic_on();
    host_on = 1;
    host_pct = 100;
    inv_mode = INV_RANDOM;
    inv_period = 2;
    prog_lo = 20;
    prog_hi = 150;
    read_lo = 20;
    read_hi = 100;
    map_mode = MAP_RANDOM;
    map_pct = 80;
  endtask

  task automatic wait_commands_quiet(input int quiet_cycles, input int limit);
    int last = model.n_cmd;
    int still = 0;
    int waited = 0;
    while (still < quiet_cycles && waited < limit) begin
      @(posedge clk);
      waited++;
      if (model.n_cmd != last) begin
        last = model.n_cmd;
        still = 0;
      end else
        still++;
    end
    if (still < quiet_cycles)
      fail("folding did not stop");
  endtask

  // ---------------------------------------------------------------------
  // Register map and ring node

  task automatic test_registers();
    int kind;
    int kind2;
    logic [31:0] data;
    logic [31:0] data2;


    check_reset_registers("power-up");

    // Unknown addresses and writes to read-only registers
    reg_expect_error(0, 8'h13, 0);
    reg_expect_error(1, 8'h13, 32'h1);
    reg_expect_error(0, 8'hff, 0);
    reg_expect_error(1, REG_ID, 32'h1234);
    reg_expect_error(1, REG_CONFIG, 32'h0);
    reg_expect_error(1, REG_STATUS, 32'h0);
    reg_expect_error(1, REG_HOST_UNITS, 32'h5);
    reg_expect_error(1, REG_BIST_STATUS, 32'h1);
    reg_expect_error(1, REG_BIST_FAIL, 32'h1);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_HOST_UNITS, 0, "HOST_UNITS after a write");

    // Read and write registers keep their fields only
    reg_write(REG_FOLD_LOW, 32'hffff_fe05);
    reg_expect(REG_FOLD_LOW, 32'h0000_0005, "FOLD_LOW field");
    reg_write(REG_FOLD_HIGH, 32'h0000_01ff);
    reg_expect(REG_FOLD_HIGH, 32'h0000_01ff, "FOLD_HIGH field");
    reg_write(REG_GUARD, 32'hdead_0041);
    reg_expect(REG_GUARD, 32'h0000_0041, "GUARD field");
    reg_write(REG_CONTROL, 32'hffff_fffe);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL field");
    reg_expect(REG_CLEAR, 32'h0, "CLEAR reads");
    reg_expect(REG_BIST_CONTROL, 32'h0, "BIST_CONTROL reads");
    reg_read(REG_STATUS, data);
    if (data[8:0] != 256 || data[9] !== 1'b1 || data[10] !== 1'b0 || data[11] !== 1'b0)
      fail($sformatf("STATUS %08h after initialisation", data));
    reg_read(REG_STRIPES, data);
    if (data[7:0] != 0 || data[23:16] != 0)
      fail($sformatf("STRIPES %08h after initialisation", data));

    // A request while the node works on another one gets an error at once
    foreign_pct = 0;
    ring_start(0, 0, REG_GUARD, 0, 0);
    while (rq[0].state == RQ_QUEUED)
      @(posedge ring_clk);
    ring_start(1, 0, REG_ID, 0, 0);
    ring_wait(1, kind2, data2);
    ring_wait(0, kind, data);
    if (kind2 != FLIT_ERROR)
      fail($sformatf("second request while busy answered with kind %0d", kind2));
    if (kind != FLIT_RESPONSE || data !== 32'h41)
      fail($sformatf("first request answered with kind %0d data %08h", kind, data));

    // Responses wait for a gap in forwarded traffic
    foreign_pct = 95;
    reg_expect(REG_GUARD, 32'h41, "GUARD under dense ring traffic");
    foreign_pct = 20;
    reg_write(REG_GUARD, 64);
    reg_write(REG_FOLD_LOW, 16);
    reg_write(REG_FOLD_HIGH, 32);
    reg_write(REG_CONTROL, 1);
  endtask

  // ---------------------------------------------------------------------
  // (1) Sustained workload and latency sweep

  // One sustained window from power-up or a restart. Its fold rate is taken
  // over the slots that were not starved, and held to the command rate, so
  // that a stall of survivor acceptance still shows.
  task automatic sustained_window(input int number, input int window, output int host, output int inv,
                                  output real fold, output int scan_cycles);
    int gather_width;
    int delayed_before;
    int delayed;
    real fold_commands;
    real fold_records;
    logic [31:0] data;

    check_reset_registers(number == 0 ? "power-up" : "restart");
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 0);

    // Prefill closed stripes with the fold off, enough for the window
    host_on = 1;
    inv_mode = INV_QUAD;
    inv_period = 2;
    inv_backlog_max = 16;
    prog_lo = 40;
    prog_hi = 400;
    read_lo = 200;
    read_hi = 200;
    cred_lo = 1;
    cred_hi = 4;
    map_mode = MAP_HIGH;
    `WAIT_FOR(model.host_count >= (10 + 2 * (window - 3000) / STRIPE_UNITS) * STRIPE_UNITS, 20000 + 2 * window,
              "the prefill")

    // Fold from here on. The window opens 1,000 cycles after the first
    // record, past the warm-up in which the record pipeline first parks a
    // completion and from then on runs one record behind.
    reg_write(REG_CLEAR, 32'h2);
    reg_write(REG_CONTROL, 1);
    `WAIT_FOR(records_seen > 0, 2000, "the first map record")
    cycles(800);
    delayed_before = reads_delayed;
    cycles(200);
    win_host = 0;
    win_inv = 0;
    win_rec = 0;
    win_cmd = 0;
    win_starved = 0;
    win_stripes.delete();
    win_signature = 32'h811c_9dc5;
    @(posedge clk);
    win_start = cyc;
    window_on = 1;
    if (number == 0)
      print_figure("power_from_ns", $realtime);
    cycles(window);
    window_on = 0;
    if (number == 0)
      print_figure("power_to_ns", $realtime);
    delayed = reads_delayed - delayed_before;
    host = win_host;
    inv = win_inv;
    fold_commands = 1000.0 * win_cmd / window;
    fold_records = 1000.0 * win_rec / (window - win_starved);
    fold = fold_commands < fold_records ? fold_commands : fold_records;
    $display("scf_tb: window %0d, seed %0d: %0d cycles, %0d host units, %0d invalidations, %0d records from %0d stripes, record signature %08h",
             number + 1, seed, window, win_host, win_inv, win_rec, win_stripes.num(), win_signature);
    $display("scf_tb: window %0d, seed %0d: %0d records, %0d starved slots, %0d commands, %0d delayed read completions",
             number + 1, seed, win_rec, win_starved, win_cmd, delayed);
    $display("scf_tb: window %0d, seed %0d: host %0.1f, invalidations %0.1f, records %0.1f, commands %0.1f per 1,000 cycles, records %0.1f per 1,000 slots not starved",
             number + 1, seed, 1000.0 * win_host / window, 1000.0 * win_inv / window, 1000.0 * win_rec / window,
             fold_commands, fold_records);
    if (win_stripes.num() < 5)
      fail($sformatf("the sustained window spans only %0d stripe boundaries", win_stripes.num() - 1));

    // Every starved slot must come from read completions that the channel
    // model held back behind other completions
    if (win_starved > delayed)
      fail($sformatf("%0d starved record slots in the window, but only %0d delayed read completions in it and the 200 cycles before",
                     win_starved, delayed));

    // A finished scan of n survivors took at least n / W cycles
    reg_read(REG_CONFIG, data);
    gather_width = data[4:0];
    reg_read(REG_SCAN_CYCLES_MAX, data);
    scan_cycles = data[10:0];
    begin
      int widest = 0;
      for (int s = 0; s < STRIPES; s++)
        if (model.s_used[s] && model.s_passed[s] && model.s_cmds[s] > widest)
          widest = model.s_cmds[s];
      if (gather_width == 0 || data[10:0] < (widest + gather_width - 1) / gather_width ||
          data[10:0] > STRIPE_UNITS / gather_width + 32)
        fail($sformatf("SCAN_CYCLES_MAX %0d with W %0d, a row of %0d survivors and a bound of %0d",
                       data[10:0], gather_width, widest, STRIPE_UNITS / gather_width + 32));
    end
  endtask

  // Four read completions sampled at one edge, one a channel, with the map
  // port open and nothing else arriving
  task automatic four_completions();
    cpl_t item;
    int at_cpl = cyc + 1 + 12;
    int units [4];
    int shown [$];
    int seen = records_seen;
    string offsets = "";
    for (int c = 0; c < 4; c++) begin
      if (held_read[c].size() == 0) begin
        fail($sformatf("four completions: no held read-back on ch%0d", c));
        return;
      end
      item = held_read[c].pop_front();
      item.lone = 0;
      item.at = at_cpl;
      units[c] = item.unit;
      directed[c].push_back(item);
    end
    while (shown.size() < 4 && cyc < at_cpl + 40) begin
      @(posedge clk);
      if (records_seen != seen) begin
        seen = records_seen;
        shown.push_back(map_shown_at - at_cpl);
        if (!(last_record_unit inside {units[0], units[1], units[2], units[3]}))
          fail($sformatf("four completions: record for unit %05h, which was not among them", last_record_unit));
      end
    end
    foreach (shown[k])
      offsets = {offsets, $sformatf(" %0d", shown[k])};
    $display("scf_tb: four completions at cycle %0d reach map_valid after%s cycles", at_cpl, offsets);
    if (shown.size() != 4 || shown[0] != 5 || shown[1] != 6 || shown[2] != 7 || shown[3] != 8)
      fail($sformatf("four completions in one cycle reach map_valid after%s cycles, expected 5 6 7 8", offsets));
    cycles(4);
  endtask

  // Invalidations placed around the recheck of lone completions
  task automatic latency_sweep();
    int k_min = -2;
    int k_max = 8;
    int drops [int];
    int trials [int];
    int visible;

    // Hold every read and let the rest drain
    host_stop = ((model.host_count + STRIPE_UNITS - 1) / STRIPE_UNITS) * STRIPE_UNITS;
    inv_mode = INV_OFF;
    `WAIT_FOR(backlog.size() == 0 && model.host_count == host_stop, 5000, "the host to stop")
    read_hold = 1;
    `WAIT_FOR(moving_completions() == 0 && model.pending_records() == 0 && !map_shown && held_reads() >= 60,
              5000, "held read-backs for the latency sweep")
    cycles(20);

    // Sweep the invalidation against the recheck's bank read at c+3
    for (int rep = 0; rep < 2; rep++)
      for (int k = k_min; k <= k_max; k++) begin
        cpl_t item;
        int c;
        int at_cpl;
        int at_inv;
        int found = 0;
        for (int tries = 0; tries < 16 && !found; tries++) begin
          c = rnd_range(0, 3);
          if (held_read[c].size() > 0) begin
            item = held_read[c].pop_front();
            if (model.u_inv[item.unit] < 0)
              found = 1;
            else
              held_read[c].push_back(item);
          end
        end
        if (!found) begin
          fail("latency sweep ran out of held read-backs");
          break;
        end
        at_cpl = cyc + 1 + 12;
        at_inv = at_cpl + 3 - k;
        item.lone = 1;
        item.at = at_cpl;
        directed[c].push_back(item);
        directed_inv.push_back('{item.unit, model.s_inc[item.unit >> 10], at_inv});
        inv_queued[item.unit] = 1;
        inv_accepted_at = -1;
        `WAIT_FOR(cyc > at_cpl + 12 && cyc > at_inv + 2 && !map_shown, 200, "a lone record")
        if (last_record_unit != item.unit)
          fail($sformatf("latency sweep: no record for unit %05h", item.unit));
        else if (inv_accepted_at == at_inv) begin
          if (!trials.exists(k)) begin
            trials[k] = 0;
            drops[k] = 0;
          end
          trials[k]++;
          if (!last_record_update)
            drops[k]++;
        end
        cycles(4);
      end

    // Seen from k on: every trial at k and beyond gave a drop
    visible = k_max + 1;
    for (int k = k_max; k >= k_min; k--) begin
      if (!trials.exists(k))
        continue;
      if (drops[k] != trials[k])
        break;
      visible = k;
    end
    for (int k = k_min; k <= k_max; k++)
      if (trials.exists(k))
        $display("scf_tb: invalidation %0d cycles before the recheck read: %0d of %0d dropped", k, drops[k], trials[k]);
    print_figure("inv_visible_cycles_max", visible);
    print_figure("map_latency_cycles_max", model.lat_max);
  endtask

  // The window is repeated after a restart with the next seeds, and each
  // rate is reported as its lowest over the windows
  task automatic test_workload();
    int window = 3000;
    int windows = 5;
    int host;
    int inv;
    real fold;
    int scan_cycles;
    int host_min = -1;
    int inv_min = -1;
    real fold_min = -1;
    int scan_max = 0;
    int first_seed = seed;
    watchdog_cycles = 60000;
    if ($value$plusargs("window=%d", window))
      watchdog_cycles += 4 * window;
    if ($value$plusargs("windows=%d", windows))
      ;

    for (int number = 0; number < windows; number++) begin
      if (number > 0) begin
        restart(first_seed + number);
        watchdog_cycles = cyc + 60000 + 4 * window;
      end
      sustained_window(number, window, host, inv, fold, scan_cycles);
      if (host_min < 0 || host < host_min)
        host_min = host;
      if (inv_min < 0 || inv < inv_min)
        inv_min = inv;
      if (fold_min < 0 || fold < fold_min)
        fold_min = fold;
      if (scan_cycles > scan_max)
        scan_max = scan_cycles;
      if (number == 0)
        latency_sweep();
      read_hold = 0;
      drain_and_check(40000);
    end
    print_figure("host_per_kcycle", 1000.0 * host_min / window);
    print_figure("inv_per_kcycle", 1000.0 * inv_min / window);
    print_figure("fold_per_kcycle", fold_min);
    print_figure("scan_cycles_max", scan_max);
    print_figure("gather_width", model.gather_width);
  endtask

  // ---------------------------------------------------------------------
  // (2) Races: last set of a stripe (R3), stripes emptied by invalidations
  // in several banks, and invalidations queued behind rechecks

  task automatic test_race();
    int last_unit = 517;
    int meet [3] = '{1024 + 512, 1024 + 514, 1024 + 515};
    int at;
    logic [31:0] before_empty;
    logic [31:0] data;
    cpl_t item;
    int burst [$];
    watchdog_cycles = 60000;

    test_registers();
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 0);
    prog_lo = 20;
    prog_hi = 200;
    read_lo = 20;
    read_hi = 150;
    map_mode = MAP_RANDOM;
    map_pct = 70;

    // Stripe 0 keeps only the unit whose completion comes last
    prog_hold[last_unit] = 1;
    foreach (meet[j])
      prog_hold[meet[j]] = 1;
    for (int s = 0; s < STRIPES; s++)
      inv_pct[s] = 0;
    inv_pct[0] = 100;
    inv_mode = INV_STREAM;
    inv_period = 1;
    inv_backlog_max = 64;
    host_on = 1;
    host_stop = 4 * STRIPE_UNITS;
    `WAIT_FOR(model.host_count == 2 * STRIPE_UNITS && held_programs() == 4 && moving_completions() == 0, 5000,
              "stripes 0 and 1 to be programmed")
    `WAIT_FOR(model.n_inv == STRIPE_UNITS - 1 && backlog.size() == 0, 3000, "stripe 0 to be invalidated")
    cycles(100);
    if (model.host_count != 2 * STRIPE_UNITS)
      fail("host accepted a third window stripe while stripe 0 waited for a completion");

    // Its last completion meets three others of stripe 1 in one cycle
    inv_pct[0] = 0;
    at = cyc + 1 + 10;
    for (int c = 0; c < 4; c++)
      while (held_prog[c].size() > 0) begin
        item = held_prog[c].pop_front();
        item.at = at;
        directed[c].push_back(item);
      end
    prog_hold[last_unit] = 0;
    foreach (meet[j])
      prog_hold[meet[j]] = 0;

    // Stripes 1 and 2 are emptied once they are rows of the SRAM
    `WAIT_FOR(model.s_done[1] == STRIPE_UNITS && model.s_done[2] == STRIPE_UNITS, 8000, "stripes 1 and 2 to close")
    cycles(60);
    inv_pct[1] = 100;
    inv_pct[2] = 100;
    inv_pct[3] = 50;
    for (int s = 1; s <= 2; s++)
      for (int i = 0; i < STRIPE_UNITS; i++)
        if (model.u_inv[(s << 10) | i] < 0)
          pool.push_back('{(s << 10) | i, model.s_inc[s], 0});
    `WAIT_FOR(model.s_done[3] == STRIPE_UNITS && moving_completions() == 0, 8000, "stripe 3 to close")
    `WAIT_FOR(backlog.size() == 0 && pool.size() == 0, 8000, "the invalidations of stripes 1 to 3")
    inv_mode = INV_OFF;
    cycles(20);
    for (int s = 1; s <= 2; s++)
      for (int i = 0; i < STRIPE_UNITS; i++)
        if (model.u_inv[(s << 10) | i] < 0)
          fail($sformatf("bench: unit %05h of an emptied stripe was not invalidated", (s << 10) | i));

    // Fold: stripe 0 gives its one unit, 1 and 2 are passed without a scan
    reg_read(REG_STRIPES_EMPTY, before_empty);
    read_hold_stripe[3] = 1;
    reg_write(REG_CONTROL, 1);
    `WAIT_FOR(model.s_cmds[3] > 0, 5000, "read-backs of stripe 3")
    wait_commands_quiet(200, 5000);
    $display("scf_tb: %0d read-backs held, %0d of stripe 0, %0d of stripe 3, fold at stripe %0d, %0d commands",
             held_reads(), model.s_cmds[0], model.s_cmds[3], model.fold_ptr, model.n_cmd);
    cycles(50);
    if (model.s_cmds[0] != 1)
      fail($sformatf("stripe 0 gave %0d read-backs, expected only unit %05h", model.s_cmds[0], last_unit));
    if (model.s_cmds[1] != 0 || model.s_cmds[2] != 0)
      fail("read-backs for an emptied stripe");

    // Completions of one bank back to back keep its port on rechecks, while
    // invalidations of later units of the burst queue behind them
    map_mode = MAP_HIGH;
    for (int c = 0; c < 4; c++) begin
      cpl_t keep [$];
      while (held_read[c].size() > 0) begin
        item = held_read[c].pop_front();
        if (c == 2 && (item.unit & 7) == 2 && model.u_inv[item.unit] < 0)
          burst.push_back(item.unit);
        keep.push_back(item);
      end
      held_read[c] = keep;
    end
    if (burst.size() < 12)
      fail($sformatf("only %0d read-backs held in bank 2", burst.size()));
    else begin
      int first = cyc + 1 + 10;
      int n = burst.size();
      cpl_t rest [$];
      while (held_read[2].size() > 0) begin
        item = held_read[2].pop_front();
        if ((item.unit & 7) == 2 && model.u_inv[item.unit] < 0) begin
          for (int j = 0; j < n; j++)
            if (burst[j] == item.unit)
              item.at = first + j;
          directed[2].push_back(item);
        end else
          rest.push_back(item);
      end
      held_read[2] = rest;
      `WAIT_FOR(cyc + 1 >= first + 1, 100, "the recheck burst to start")
      for (int j = n - 6; j < n; j++) begin
        directed_inv.push_back('{burst[j], model.s_inc[burst[j] >> 10], -1});
        inv_queued[burst[j]] = 1;
      end
      `WAIT_FOR(directed[2].size() == 0 && directed_inv.size() == 0, 500, "the recheck burst")
      cycles(30);
      for (int j = n - 6; j < n; j++)
        if (model.u_inv[burst[j]] < 0)
          fail($sformatf("bench: queued invalidation of unit %05h was not accepted", burst[j]));
    end

    read_hold_stripe[3] = 0;
    release_all();
    drain_and_check(40000);
    reg_read(REG_STRIPES_EMPTY, data);
    if (data - before_empty != 2)
      fail($sformatf("STRIPES_EMPTY rose by %0d over the fold, expected 2", data - before_empty));
  endtask

  // ---------------------------------------------------------------------
  // (3) Four completions a cycle into both window stripes (R2), and four
  // read completions a cycle into a stalled map port (R6)

  task automatic test_burst();
    int at;
    cpl_t item;
    cpl_t by_unit [int];
    watchdog_cycles = 60000;

    check_reset_registers("power-up");
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
    for (int u = 0; u < 2 * STRIPE_UNITS; u++)
      prog_hold[u] = 1;
    host_on = 1;
    host_stop = 3 * STRIPE_UNITS;
    inv_mode = INV_RANDOM;
    inv_period = 2;
    map_mode = MAP_HIGH;
    `WAIT_FOR(held_programs() == 2 * STRIPE_UNITS, 4000, "both window stripes to be sent")

    // Each channel alternates between the two stripes inside one bank
    for (int c = 0; c < 4; c++) begin
      while (held_prog[c].size() > 0) begin
        item = held_prog[c].pop_front();
        by_unit[item.unit] = item;
      end
    end
    at = cyc + 1 + 10;
    for (int c = 0; c < 4; c++) begin
      int slot = 0;
      for (int half = 0; half < 2; half++) begin
        int bank = c + 4 * half;
        for (int j = 0; j < 128; j++)
          for (int s = 0; s < 2; s++) begin
            int u = (s << 10) | (j << 3) | bank;
            if (!by_unit.exists(u)) begin
              fail($sformatf("bench: no held completion for unit %05h", u));
              continue;
            end
            item = by_unit[u];
            item.at = at + slot;
            directed[c].push_back(item);
            slot++;
          end
      end
    end
    for (int u = 0; u < 2 * STRIPE_UNITS; u++)
      prog_hold[u] = 0;
    `WAIT_FOR(directed[0].size() == 0 && directed[3].size() == 0, 1000, "the completion burst")

    // Hold read-backs, then return four a cycle into a stalled map port
    read_hold = 1;
    wait_commands_quiet(200, 6000);
    $display("scf_tb: %0d read-backs held, stripe 0 closed %0d, stripe 1 closed %0d, %0d commands",
             held_reads(), model.s_done[0], model.s_done[1], model.n_cmd);
    inv_mode = INV_OFF;
    `WAIT_FOR(backlog.size() == 0 && moving_completions() == 0 && model.pending_records() == 0 && !map_shown,
              2000, "a quiet block before the four completions")
    cycles(20);
    four_completions();
    inv_mode = INV_RANDOM;
    map_mode = MAP_LOW;
    at = cyc + 1 + 10;
    for (int c = 0; c < 4; c++) begin
      int slot = 0;
      while (held_read[c].size() > 0) begin
        item = held_read[c].pop_front();
        item.at = at + slot;
        directed[c].push_back(item);
        slot++;
      end
    end
    read_hold = 0;
    `WAIT_FOR(directed[0].size() == 0 && directed[1].size() == 0 && directed[2].size() == 0 &&
              directed[3].size() == 0, 1000, "the read completion burst")
    cycles(300);
    if (model.pending_records() == 0)
      fail("no read completion waited for the stalled map port");
    map_mode = MAP_RANDOM;
    map_pct = 40;
    cycles(1500);
    map_mode = MAP_HIGH;
    drain_and_check(40000);
  endtask

  // ---------------------------------------------------------------------
  // (5) Full cache with the map port stalled, then toggling (R11). The
  // last record of stripe 0 is followed by an invalidation in its guard,
  // queued in its bank behind a train of rechecks while the stripe is freed
  // and opened again, and the new use of that unit must survive a full fold
  // of the stripe (R1, and stale bank work at reuse).

  task automatic test_full();
    int late_unit = 3;
    int bank = late_unit & 7;
    int channel = late_unit & 3;
    int recorded;
    int reused_at;
    int train;
    int blocker;
    cpl_t item;
    cpl_t keep [$];
    logic [31:0] data;
    watchdog_cycles = 420000;

    check_reset_registers("power-up");
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
    prog_lo = 20;
    prog_hi = 200;
    read_lo = 20;
    read_hi = 100;
    map_mode = MAP_LOW;
    for (int s = 0; s < STRIPES; s++)
      inv_pct[s] = (s < 4) ? 50 : 100;
    inv_keep[late_unit] = 1;
    read_hold_unit = late_unit;
    read_hold_stripe[1] = 1;
    inv_mode = INV_STREAM;
    inv_period = 1;
    inv_backlog_max = 64;
    host_on = 1;
    host_stop = STRIPES * STRIPE_UNITS + 2 * STRIPE_UNITS;

    // Every stripe is used and none can be freed
    `WAIT_FOR(model.host_count == STRIPES * STRIPE_UNITS, 300000, "the cache to fill")
    cycles(2000);
    if (model.host_count != STRIPES * STRIPE_UNITS)
      fail("host accepted a unit with no free stripe");
    reg_read(REG_STATUS, data);
    if (data[8:0] != 0)
      fail($sformatf("STATUS shows %0d free stripes in a full cache", data[8:0]));
    if (host_ready !== 1'b0)
      fail("host_ready high in a full cache");

    // Records flow again until stripe 0 waits only for its unit 3
    reg_read(REG_STRIPES_EMPTY, data);
    if (data != 0)
      fail($sformatf("STRIPES_EMPTY %0d before the fold passed stripe 0", data));
    map_mode = MAP_TOGGLE;
    `WAIT_FOR(model.s_passed[0] && model.s_recs[0] == model.s_cmds[0] - 1, 20000, "stripe 0 to drain")
    wait_commands_quiet(200, 5000);
    map_mode = MAP_HIGH;
    inv_pct[0] = 0;
    reg_write(REG_GUARD, 8);
    cycles(50);

    // Stripe 1 read-backs of the same bank, kept for the train
    while (held_read[channel].size() > 0) begin
      item = held_read[channel].pop_front();
      if ((item.unit >> 10) == 1 && (item.unit & 7) == bank)
        keep.push_back(item);
      else if (item.unit == late_unit)
        keep.push_front(item);
      else
        schedule(channel, item, rnd_range(read_lo, read_hi));
    end
    train = keep.size() - 1;
    if (keep.size() == 0 || keep[0].unit != late_unit || train < 24)
      fail($sformatf("bench: %0d stripe 1 read-backs held in bank %0d for the recheck train", train, bank));

    // Last record of stripe 0, then the invalidation and the train
    item = keep.pop_front();
    item.at = cyc + 1 + 4;
    directed[channel].push_back(item);
    prog_fast_unit = late_unit;
    `WAIT_FOR(model.u_rec[late_unit] >= 0, 100, "the last record of stripe 0")
    recorded = model.u_rec[late_unit];

    // An invalidation of a programmed row goes first: it needs the bank
    // port, so the one of stripe 0 waits behind it for the whole train
    blocker = -1;
    for (int i = bank; i < STRIPE_UNITS && blocker < 0; i += 8) begin
      int u = (2 << 10) | i;
      if (model.u_inv[u] < 0 && model.u_prog[u] >= 0 && !model.u_cmd[u] && !inv_queued[u])
        blocker = u;
    end
    if (blocker < 0)
      fail("bench: no valid unit of stripe 2 in the bank to invalidate");
    else begin
      directed_inv.push_back('{blocker, model.s_inc[2], recorded + 5});
      inv_queued[blocker] = 1;
    end
    directed_inv.push_back('{late_unit, model.s_inc[0], recorded + 6});
    inv_queued[late_unit] = 1;
    for (int j = 0; j < train; j++) begin
      item = keep.pop_front();
      item.at = recorded + 2 + j;
      directed[channel].push_back(item);
    end
    `WAIT_FOR(model.s_t_open[0] > recorded, 200, "stripe 0 to be reused")
    reused_at = model.s_t_open[0];
    `WAIT_FOR(directed[channel].size() == 0, 200, "the recheck train")
    $display("scf_tb: stripe 0 last record at %0d, invalidated at %0d, reused at %0d, new unit %05h programmed at %0d, %0d rechecks in bank %0d",
             recorded, inv_accepted_at, reused_at, late_unit, model.u_prog[late_unit], train, bank);
    if (inv_accepted_at != recorded + 6 || inv_accepted_unit != late_unit)
      fail("bench: the invalidation in the guard was not accepted in its cycle");
    if (model.u_prog[late_unit] < 0 || model.u_prog[late_unit] > recorded + 2 + train)
      fail("bench: the new use of the unit was not programmed during the recheck train");
    prog_fast_unit = -1;

    // Stripe 1 drains with the full guard: its last records get
    // invalidations in the last cycles of the guard, then it is reused
    read_hold_stripe[1] = 0;
    read_hold_unit = -1;
    inv_pct[1] = 0;
    release_all();
    reg_write(REG_GUARD, 64);
    map_mode = MAP_TOGGLE;
    `WAIT_FOR(model.stripe_drained(1), 20000, "stripe 1 to drain")
    recorded = model.s_t_last_rec[1];
    begin
      inv_t candidates [$];
      int late = 0;
      for (int i = 0; i < STRIPE_UNITS; i++) begin
        int u = (1 << 10) | i;
        if (model.u_rec[u] >= recorded - 40 && model.u_inv[u] < 0 && !inv_queued[u])
          candidates.push_back('{u, model.s_inc[1], model.u_rec[u] + model.guard - 1});
      end
      candidates.sort() with (item.at);
      foreach (candidates[j])
        if (late < 3 && candidates[j].at > cyc + 2 && (late == 0 || candidates[j].at > directed_inv[directed_inv.size() - 1].at)) begin
          directed_inv.push_back(candidates[j]);
          inv_queued[candidates[j].unit] = 1;
          late++;
        end
      if (late == 0)
        fail("bench: no invalidation placed in the guard of stripe 1");
    end
    `WAIT_FOR(model.s_t_open[1] > recorded, 2000, "stripe 1 to be reused")
    $display("scf_tb: stripe 1 last record at %0d, reused at %0d with a guard of %0d", recorded, model.s_t_open[1], model.guard);

    // Toggling map port for a while, then full speed to reach stripe 0
    cycles(3000);
    map_mode = MAP_HIGH;
    `WAIT_FOR(model.s_used[0] && model.s_done[0] == STRIPE_UNITS && model.s_cmds[0] == STRIPE_UNITS, 100000,
              "a full fold of the reused stripe 0")
    `WAIT_FOR(model.s_used[1] && model.s_done[1] == STRIPE_UNITS && model.s_cmds[1] == STRIPE_UNITS, 100000,
              "a full fold of the reused stripe 1")
    drain_and_check(60000);
    reg_read(REG_STRIPES_EMPTY, data);
    if (data != STRIPES - 4)
      fail($sformatf("STRIPES_EMPTY %0d, expected %0d stripes emptied before the fold reached them", data, STRIPES - 4));

    // The pool empty flag outlasts the drain, and a core reset clears it
    reg_read(REG_STATUS, data);
    if (data[12] !== 1'b1)
      fail($sformatf("STATUS %08h after the drain, pool_empty_seen should still be set", data));
    host_on = 0;
    core_reset(CORE_RESET_CYCLES);
    wait_init();
    reg_expect(REG_STATUS, 32'h0000_0300, "STATUS after a core reset");
  endtask

  // ---------------------------------------------------------------------
  // (6) Fold stops in the middle of a program unit (R9)

  task automatic test_stop();
    int keep [4] = '{40, 45, 32, 70};
    logic [31:0] data;
    int free_now;
    watchdog_cycles = 60000;

    check_reset_registers("power-up");
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 0);
    prog_lo = 20;
    prog_hi = 200;
    read_lo = 20;
    read_hi = 100;
    map_mode = MAP_RANDOM;
    map_pct = 80;

    // Stripes 0 to 3 keep a fixed number of survivors, 4 and 5 about half
    for (int s = 0; s < 4; s++) begin
      int left = keep[s];
      while (left > 0) begin
        int u = (s << 10) | rnd_range(0, STRIPE_UNITS - 1);
        if (!inv_keep[u]) begin
          inv_keep[u] = 1;
          left--;
        end
      end
      inv_pct[s] = 100;
    end
    inv_mode = INV_STREAM;
    inv_period = 1;
    inv_backlog_max = 64;
    host_on = 1;
    host_stop = 6 * STRIPE_UNITS;
    `WAIT_FOR(model.host_count == host_stop && moving_completions() == 0 && backlog.size() == 0 &&
              pool.size() == 0 && mature_q.size() == 0, 20000, "six programmed stripes")
    cycles(40);

    // Stop with the enable while stripe 1 is being read back
    reg_write(REG_CONTROL, 1);
    `WAIT_FOR(model.s_cmds[1] > 0, 5000, "read-backs of stripe 1")
    reg_write(REG_CONTROL, 0);
    wait_commands_quiet(800, 8000);
    `WAIT_FOR(moving_completions() == 0 && model.pending_records() == 0, 3000, "the records before the stop")
    if (!model.last_close)
      fail($sformatf("fold stopped with program unit %0d open", model.exp_pu));
    $display("scf_tb: first stop after stripe %0d, next program unit %0d", model.last_stripe, model.exp_pu);

    // Start again, then stop on the free stripe count
    reg_write(REG_CONTROL, 1);
    cycles(200);
    reg_read(REG_STATUS, data);
    free_now = data[8:0];
    reg_write(REG_FOLD_LOW, free_now + 2);
    reg_write(REG_FOLD_HIGH, free_now + 1);
    wait_commands_quiet(1500, 20000);
    `WAIT_FOR(moving_completions() == 0 && model.pending_records() == 0, 3000, "the records before the second stop")
    if (!model.last_close)
      fail($sformatf("fold stopped on FOLD_HIGH with program unit %0d open", model.exp_pu));
    reg_read(REG_STATUS, data);
    if (data[10] !== 1'b0)
      fail($sformatf("STATUS %08h shows folding after the stop", data));
    $display("scf_tb: second stop after stripe %0d, next program unit %0d", model.last_stripe, model.exp_pu);
    drain_and_check(40000);

    // Full rows: alone, with the extractor held, and two in a row. A held
    // row must read exactly as one alone, and the second of a pair, whose
    // count starts while the first still writes, must stay within the bound.
    begin
      int alone;
      int held;
      int paired;
      int gap;
      int unused_gap;
      int full_row = STRIPE_UNITS / model.gather_width + 5;
      int bound = STRIPE_UNITS / model.gather_width + 32;
      map_mode = MAP_HIGH;
      full_row_scan(1, 0, alone, unused_gap);
      full_row_scan(1, 400, held, gap);
      full_row_scan(2, 0, paired, unused_gap);
      $display("scf_tb: SCAN_CYCLES_MAX %0d for a full row alone, %0d for one held with no command for %0d cycles, %0d for two in a row",
               alone, held, gap, paired);
      if (alone != full_row)
        fail($sformatf("SCAN_CYCLES_MAX %0d for a full row alone, expected 1,024/W + 5 = %0d", alone, full_row));
      if (held != alone)
        fail($sformatf("SCAN_CYCLES_MAX %0d for a full row with the extractor held, %0d without", held, alone));
      if (paired < full_row || paired > bound)
        fail($sformatf("SCAN_CYCLES_MAX %0d for two full rows in a row, expected %0d to %0d", paired, full_row, bound));
      if (gap < 400)
        fail($sformatf("bench: the fold stopped for only %0d cycles during the held scan", gap));
      print_figure("scan_cycles_max", paired > held ? paired : held);
    end
    drain_and_check(40000);
  endtask

  // Fully valid stripes are programmed and then folded with nothing behind
  // them, so that SCAN_CYCLES_MAX holds their scans only. For a hold, the
  // read-backs of the last one are held until every tag is taken, which fills
  // the survivor queue, and released after hold_cycles without a command.
  task automatic full_row_scan(input int rows, input int hold_cycles, output int scan_cycles, output int longest_gap);
    int s = int'(model.host_count >> 10) + rows - 1;
    int last_cmd = -1;
    longint seen;
    logic [31:0] data;

    for (int t = 0; t < STRIPES; t++)
      inv_pct[t] = 0;
    program_stripes(rows, "fully valid stripes");
    reg_write(REG_CLEAR, 32'h2);
    read_hold_stripe[s] = hold_cycles > 0;
    seen = model.n_cmd;
    longest_gap = 0;
    reg_write(REG_CONTROL, 1);
    `WAIT_FOR(model.n_cmd > seen, 2000, "the first read-back of the full row")
    while (model.s_cmds[s] < STRIPE_UNITS && cyc < watchdog_cycles) begin
      @(posedge clk);
      if (model.n_cmd != seen) begin
        if (last_cmd >= 0 && cyc - last_cmd > longest_gap)
          longest_gap = cyc - last_cmd;
        seen = model.n_cmd;
        last_cmd = cyc;
      end
      if (read_hold_stripe[s] && held_reads() >= 4 * 64 && cyc - last_cmd >= hold_cycles) begin
        read_hold_stripe[s] = 0;
        release_all();
      end
    end
    if (model.s_cmds[s] != STRIPE_UNITS)
      fail($sformatf("only %0d of %0d units of a fully valid stripe read back", model.s_cmds[s], STRIPE_UNITS));
    cycles(20);
    reg_read(REG_SCAN_CYCLES_MAX, data);
    scan_cycles = data[10:0];
  endtask

  // ---------------------------------------------------------------------
  // (4) Resets

  // A core reset at every clk cycle of a register access
  task automatic test_reset_core();
    int ring_cycles;
    int span;
    int kind;
    logic [31:0] data;
    logic [31:0] value;
    watchdog_cycles = 200000;

    check_reset_registers("power-up");
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
    traffic_on();
    cycles(3000);
    measure_bridge(ring_cycles);
    span = int'(real'(ring_cycles + 2) * ring_period / clk_period) + 4;
    $display("scf_tb: register read takes %0d ring cycles, core reset swept over %0d cycles", ring_cycles, span);

    for (int offset = 0; offset <= span; offset++) begin
      bit write = offset[0];
      int addr = write ? REG_FOLD_HIGH : REG_FOLD_LOW;
      int reset_value = write ? 32 : 16;
      logic [31:0] new_value = FOLD_ALWAYS + 1 + offset;
      logic [31:0] old_value = FOLD_ALWAYS;

      ring_start(0, write, addr, write ? new_value : 32'd0, 0);
      while (rq[0].state == RQ_QUEUED)
        @(posedge clk);
      @(posedge ring_clk);
      cycles(offset);
      rst_left = CORE_RESET_CYCLES;
      ring_wait(0, kind, data);
      if (kind != FLIT_RESPONSE && kind != FLIT_ERROR)
        fail($sformatf("access caught by a core reset got no response (offset %0d)", offset));
      if (!write && kind == FLIT_RESPONSE && data !== old_value && data !== reset_value)
        fail($sformatf("read caught by a core reset returned %08h (offset %0d)", data, offset));

      // An access in the first cycle after the reset ends
      while (rst_left > 0 || !rst_n)
        @(posedge clk);
      ring_start(0, 0, REG_ID, 0, 0);
      ring_wait(0, kind, data);
      if (!(kind == FLIT_ERROR || (kind == FLIT_RESPONSE && data === ID_VALUE)))
        fail($sformatf("read of ID just after a core reset gave kind %0d data %08h", kind, data));
      wait_init();

      reg_read(addr, value);
      if (write && value !== reset_value && !(kind == FLIT_RESPONSE && value === new_value))
        fail($sformatf("FOLD_HIGH %08h after a write caught by a core reset (offset %0d)", value, offset));
      reg_read(REG_STATUS, data);
      if (data[11] !== 1'b0 || data[9] !== 1'b1)
        fail($sformatf("STATUS %08h after a core reset", data));
      reg_write(REG_FOLD_LOW, FOLD_ALWAYS);
      reg_write(REG_FOLD_HIGH, FOLD_ALWAYS);
      cycles(rnd_range(50, 400));
    end

    // In test mode the pins reset the logic directly, so every port is
    // quiet from the first edge after the pin falls, and the block runs
    // as usual once they rise
    cycles(2000);
    test_mode = 1'b1;
    rst_lag = 1;
    ring_lag = 1;
    cycles(10);
    core_reset(CORE_RESET_CYCLES);
    ring_reset(RING_RESET_CYCLES);
    wait_init();
    check_reset_registers("after a reset in test mode");
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
    cycles(2000);
    test_mode = 1'b0;
    rst_lag = 3;
    ring_lag = 3;

    // Acceptance BIST: March C- on all 18 macros with no stuck bit must pass
    cycles(2000);
    if ($test$plusargs("stuck_macro"))
      fail("bench: the acceptance BIST of this run needs memories without a stuck bit");
    bist_session(-1);
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
    traffic_on();

    // Counters restart with the core
    cycles(3000);
    drain_and_check(40000);
  endtask

  // A ring reset at every ring cycle of a register access, with the core
  // running on
  task automatic test_reset_ring();
    int ring_cycles;
    int kind;
    logic [31:0] data;
    logic [31:0] value;
    watchdog_cycles = 150000;

    check_reset_registers("power-up");
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
    traffic_on();
    cycles(2000);
    measure_bridge(ring_cycles);
    $display("scf_tb: register read takes %0d ring cycles", ring_cycles);

    for (int offset = 0; offset <= ring_cycles + 3; offset++) begin
      logic [31:0] new_value = FOLD_ALWAYS + 1 + offset;
      logic [31:0] later_value = FOLD_ALWAYS + 100 + offset;
      int after = offset % 5;

      reg_write(REG_FOLD_HIGH, FOLD_ALWAYS);
      ring_start(0, 1, REG_FOLD_HIGH, new_value, 0);
      while (rq[0].state == RQ_QUEUED)
        @(posedge ring_clk);
      repeat (offset)
        @(posedge ring_clk);
      ring_left = RING_RESET_CYCLES;
      ring_wait(0, kind, data);
      while (ring_left > 0 || !ring_rst_n)
        @(posedge ring_clk);

      // An access in the cycles just after the ring reset ends
      ring_start(1, 1, REG_FOLD_LOW, later_value, ring_rise + after);
      ring_wait(1, kind, data);
      cycles(400);
      reg_read(REG_FOLD_HIGH, value);
      if (value !== new_value && (kind == FLIT_RESPONSE || value !== FOLD_ALWAYS))
        fail($sformatf("FOLD_HIGH %08h after a write caught by a ring reset (offset %0d)", value, offset));
      reg_read(REG_FOLD_LOW, value);
      if (kind == FLIT_RESPONSE && value !== later_value)
        fail($sformatf("write just after a ring reset answered but FOLD_LOW is %08h", value));
      if (kind != FLIT_RESPONSE && value !== FOLD_ALWAYS)
        fail($sformatf("FOLD_LOW %08h after a write just after a ring reset that got kind %0d", value, kind));
      if (after >= 3 && kind != FLIT_RESPONSE && kind != FLIT_ERROR)
        fail($sformatf("write %0d ring cycles after the ring reset ended got no response", after));
      if (after < 3 && value !== FOLD_ALWAYS)
        fail($sformatf("write %0d ring cycles after the ring reset ended took effect", after));
      reg_write(REG_FOLD_LOW, FOLD_ALWAYS);
    end

    // The core ran on through every ring reset
    reg_read(REG_GUARD, data);
    if (data != 64)
      fail($sformatf("GUARD %08h after ring resets", data));
    drain_and_check(40000);
  endtask

  // Both resets together from random points of traffic and of an access
  task automatic test_reset_both();
    int kind;
    logic [31:0] data;
    watchdog_cycles = 120000;

    check_reset_registers("power-up");
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
    traffic_on();
    for (int round = 0; round < 8; round++) begin
      int skew = rnd_range(0, 30);
      cycles(rnd_range(500, 3000));
      ring_start(0, 1, REG_FOLD_HIGH, FOLD_ALWAYS + 1 + round, 0);
      repeat (rnd_range(0, 12))
        @(posedge ring_clk);
      if (round[0]) begin
        rst_left = CORE_RESET_CYCLES + rnd_range(0, 12);
        cycles(skew);
        ring_left = RING_RESET_CYCLES + rnd_range(0, 4);
      end else begin
        ring_left = RING_RESET_CYCLES + rnd_range(0, 4);
        cycles(skew);
        rst_left = CORE_RESET_CYCLES + rnd_range(0, 12);
      end
      ring_wait(0, kind, data);
      while (rst_left > 0 || !rst_n || ring_left > 0 || !ring_rst_n)
        @(posedge clk);
      wait_init();
      check_reset_registers($sformatf("both resets, round %0d", round), REG_FOLD_HIGH);
      reg_read(REG_FOLD_HIGH, data);
      if (data !== 32 && !(kind < 0 && data === FOLD_ALWAYS + 1 + round))
        fail($sformatf("FOLD_HIGH %08h after both resets caught a write that got kind %0d", data, kind));
      fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
    end
    cycles(2000);
    drain_and_check(40000);
  endtask

  // ---------------------------------------------------------------------
  // (7) BIST with one stuck bit

  function automatic int stuck_macro_bit(string path);
    int n = path.len();
    for (int i = 0; i + 8 <= n; i++) begin
      if (path.substr(i, i + 6) == "g_bank[" && i + 7 < n)
        return path.getc(i + 7) - "0";
      if (path.substr(i, i + 7) == "g_progq[" && i + 8 < n)
        return 8 + path.getc(i + 8) - "0";
      if (path.substr(i, i + 6) == "g_chan[" && i + 7 < n)
        return 13 + path.getc(i + 7) - "0";
    end
    for (int i = 0; i + 5 <= n; i++) begin
      if (path.substr(i, i + 4) == "u_age")
        return 12;
      if (path.substr(i, i + 5) == "u_mapq")
        return 17;
    end
    return -1;
  endfunction

  // BIST from running traffic: the ports stop, the result is read over the
  // ring, a second start repeats it, and only a core reset leaves BIST mode.
  // expect_bit is the BIST_FAIL bit of the stuck macro, or -1 for none.
  task automatic bist_session(input int expect_bit);
    logic [31:0] expect_fail = (expect_bit >= 0) ? 32'd1 << expect_bit : 32'd0;
    logic [31:0] data;
    int polls = 0;
    bit seen_running = 0;

    host_on = 0;
    inv_mode = INV_OFF;
    `WAIT_FOR(moving_completions() == 0 && model.pending_records() == 0 && !map_shown, 5000, "idle traffic")

    // Start, then every port stays stopped while the host keeps offering
    reg_write(REG_BIST_CONTROL, 1);
    bist_quiet = 1;
    model.bist_start(cyc);
    model.scan_emit_known = 0;
    channels_reset();
    ftl_reset();
    host_on = 1;
    reg_read(REG_STATUS, data);
    if (data[11] !== 1'b1)
      fail($sformatf("STATUS %08h does not show BIST mode", data));
    do begin
      reg_read(REG_BIST_STATUS, data);
      if (data[1])
        seen_running = 1;
      polls++;
    end while (!data[0] && polls < 200);
    if (!data[0])
      fail("BIST did not finish");
    if (!seen_running && polls > 1)
      fail("BIST_STATUS never showed running");
    if (data[1])
      fail($sformatf("BIST_STATUS %08h shows running after done", data));
    if (data[2] !== (expect_bit >= 0))
      fail($sformatf("BIST_STATUS %08h, any-fail bit should be %0d", data, expect_bit >= 0));
    // Ten operations on each of 256 words, and the sequencer's first and last cycles
    print_figure("bist_cycles", data[31:16]);
    if (data[31:16] != 10 * 256 + 4)
      fail($sformatf("BIST took %0d cycles, expected %0d", data[31:16], 10 * 256 + 4));
    reg_read(REG_BIST_FAIL, data);
    if (data !== expect_fail)
      fail($sformatf("BIST_FAIL %05h, expected %05h", data, expect_fail));
    reg_expect(REG_BIST_CONTROL, 0, "BIST_CONTROL after BIST");
    reg_expect(REG_ID, ID_VALUE, "ID in BIST mode");

    // A start after done runs it again, and a start while running is ignored
    begin
      logic [31:0] status;
      reg_read(REG_BIST_STATUS, data);
      reg_write(REG_BIST_CONTROL, 1);
      reg_read(REG_BIST_STATUS, status);
      if (status[1] !== 1'b1 || status[0] !== 1'b0)
        fail($sformatf("BIST_STATUS %08h after a second start", status));
      reg_write(REG_BIST_CONTROL, 1);
      polls = 0;
      do begin
        reg_read(REG_BIST_STATUS, status);
        polls++;
      end while (!status[0] && polls < 200);
      if (!status[0] || status[1] || status[31:16] != data[31:16] || status[2] !== data[2])
        fail($sformatf("BIST_STATUS %08h after a second run, %08h after the first", status, data));
      reg_read(REG_BIST_FAIL, data);
      if (data !== expect_fail)
        fail($sformatf("BIST_FAIL %05h after a second run, expected %05h", data, expect_fail));
    end
    cycles(200);

    // Only a core reset leaves BIST mode
    host_on = 0;
    core_reset(CORE_RESET_CYCLES);
    wait_init();
    check_reset_registers("after BIST");
  endtask

  task automatic test_bist();
    string stuck;
    int expect_bit = -1;
    watchdog_cycles = 80000;

    if ($value$plusargs("stuck_macro=%s", stuck)) begin
      expect_bit = stuck_macro_bit(stuck);
      if (expect_bit < 0)
        fail($sformatf("bench: cannot tell the macro of +stuck_macro=%s", stuck));
    end

    check_reset_registers("power-up");
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
    traffic_on();
    cycles(3000);
    bist_session(expect_bit);
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
    traffic_on();
    cycles(3000);
    drain_and_check(40000);
  endtask

  // ---------------------------------------------------------------------
  // (8) An invalidation of a programmed row in every cycle

  // One stripe waits for its last completion until the next one is complete,
  // so the two close back to back into the stream of decrements. Units of the
  // first are invalidated around its close, one in every two offers, and the
  // rest of it later, so it must be passed as empty too.
  task automatic close_meets_decrements(input int stripe, input int late_units);
    int last_unit = (stripe << 10) | (STRIPE_UNITS - 1);
    int released;
    cpl_t item;

    `WAIT_FOR(model.s_done[stripe + 1] == STRIPE_UNITS && held_prog[last_unit & 3].size() == 1, 20000,
              "the stripe after the held one to complete")
    for (int j = 0; j < late_units; j++) begin
      int u = last_unit - late_units + j;
      if (backlog.size() >= 2 * j)
        backlog.insert(2 * j, '{u, model.s_inc[stripe], 0});
      else
        backlog.push_back('{u, model.s_inc[stripe], 0});
      inv_queued[u] = 1;
    end

    // Invalidations take about 40 cycles through the bank and report queues
    // at this rate, so the last completion follows that much later
    cycles(40);
    item = held_prog[last_unit & 3].pop_front();
    released = cyc + 1 + 2;
    item.at = released;
    directed[last_unit & 3].push_back(item);
    prog_hold[last_unit] = 0;

    `WAIT_FOR(cyc > released + INV_AFTER_PROGRAM + 2, 100, "the held unit to mature")
    backlog.push_front('{last_unit, model.s_inc[stripe], 0});
    inv_queued[last_unit] = 1;
    $display("scf_tb: stripe %0d completed at %0d, after stripe %0d", stripe, released, stripe + 1);
  endtask

  // Stripes 9 to 14 lose every unit while the host writes at full rate and
  // folding runs, so the fold must pass them without a scan, and every stripe
  // that closes during the stream must still be folded whole. The count
  // report cases of (9) follow.
  task automatic test_inv_stream();
    int first_target = 9;
    int targets = 6;
    int paired;
    int sparse;
    int late_units = 96;
    int cycles_on = 0;
    int gaps = 0;
    longint closed_before;
    longint inv_before;
    logic [31:0] empty_before;
    logic [31:0] data;
    watchdog_cycles = 200000;

    check_reset_registers("power-up");
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 0);
    prog_lo = 20;
    prog_hi = 200;
    read_lo = 20;
    read_hi = 100;
    cred_lo = 1;
    cred_hi = 4;
    map_mode = MAP_HIGH;
    for (int s = 0; s < STRIPES; s++)
      inv_pct[s] = (s >= first_target && s < first_target + targets) ? 100 : 0;

    // Prefill with the fold off, the host running on
    host_on = 1;
    `WAIT_FOR(model.s_done[first_target + targets - 1] == STRIPE_UNITS, 30000, "the prefill")
    cycles(INV_AFTER_PROGRAM + 4);
    reg_read(REG_STRIPES_EMPTY, empty_before);

    // A stripe four ahead of the host closes next to its successor, after
    // three closes have met the stream without a pause
    paired = int'(model.host_count >> 10) + 4;
    prog_hold[(paired << 10) | (STRIPE_UNITS - 1)] = 1;
    for (int j = 1; j <= late_units + 1; j++)
      inv_keep[(paired << 10) | (STRIPE_UNITS - j)] = 1;
    inv_pct[paired] = 100;

    // Targets in index order, so consecutive invalidations go to consecutive banks
    pool.delete();
    for (int u = first_target << 10; u < (first_target + targets) << 10; u++)
      pool.push_back('{u, model.s_inc[u >> 10], 0});

    // Fold, then the stream
    reg_write(REG_CONTROL, 1);
    closed_before = model.n_closed;
    inv_before = model.n_inv;
    inv_mode = INV_STREAM;
    inv_period = 1;
    inv_backlog_max = 64;
    fork
      close_meets_decrements(paired, late_units);
    join_none
    `WAIT_FOR(inv_valid === 1'b1, 100, "the first invalidation of the stream")
    while (model.n_inv - inv_before < (targets + 1) * STRIPE_UNITS && cycles_on < 30000) begin
      @(posedge clk);
      cycles_on++;
      if (inv_valid !== 1'b1 && model.n_inv - inv_before < targets * STRIPE_UNITS)
        gaps++;
    end
    inv_mode = INV_OFF;
    $display("scf_tb: stream of %0d invalidations over %0d cycles, %0d without an offer before the last target, %0d stripes closed meanwhile",
             model.n_inv - inv_before, cycles_on, gaps, model.n_closed - closed_before);
    if (model.n_inv - inv_before < (targets + 1) * STRIPE_UNITS)
      fail($sformatf("only %0d invalidations of the stream accepted in %0d cycles", model.n_inv - inv_before, cycles_on));
    if (gaps > 0)
      fail($sformatf("bench: the stream left %0d cycles without an invalidation", gaps));
    if (model.n_closed - closed_before < 3)
      fail($sformatf("bench: only %0d stripes closed during the stream", model.n_closed - closed_before));

    // The emptied stripes must not have been taken yet
    cycles(50);
    reg_read(REG_STRIPES, data);
    if (data[23:16] > first_target)
      fail($sformatf("bench: the fold reached stripe %0d before the stream ended", data[23:16]));

    // Sparse stripes whose survivors all sit in bank 4, so that the bank's
    // rechecks run on while the next rows are captured
    sparse = int'(model.host_count >> 10) + 1;
    for (int s = sparse; s < sparse + 8; s++) begin
      int left = 40;
      inv_pct[s] = 100;
      while (left > 0) begin
        int u = (s << 10) | (rnd_range(0, 127) << 3) | 4;
        if (!inv_keep[u]) begin
          inv_keep[u] = 1;
          left--;
        end
      end
    end
    reg_write(REG_GUARD, 8);
    read_lo = 10;
    read_hi = 40;
    inv_mode = INV_STREAM;
    `WAIT_FOR(model.s_done[sparse + 7] == STRIPE_UNITS, 20000, "the sparse stripes")
    `WAIT_FOR(units_left(sparse, 8) == 0, 3000, "the invalidations of the sparse stripes")

    drain_and_check(60000);
    reg_read(REG_STRIPES_EMPTY, data);
    if (data - empty_before != targets + 1)
      fail($sformatf("STRIPES_EMPTY rose by %0d, expected %0d emptied stripes", data - empty_before, targets + 1));

    // Count reports
    reports_round_robin();
    close_meets_own_decrement();
    empty_run(64);
  endtask

  // ---------------------------------------------------------------------
  // (9) Count reports: the round-robin over the banks, a close that meets
  // a decrement of its own stripe, and the invalidation rate while empty
  // stripes are passed one after another

  // Program stripes from the host's next stripe on, invalidating those
  // that inv_pct names as the completions come in
  task automatic program_stripes(input int count, input string what);
    reg_write(REG_CONTROL, 0);
    inv_mode = INV_STREAM;
    inv_period = 1;
    inv_backlog_max = 64;
    host_on = 1;
    host_stop = (model.host_count / STRIPE_UNITS + count) * STRIPE_UNITS;
    `WAIT_FOR(model.host_count == host_stop && moving_completions() == 0, 8000 + 1200 * count, what)
    `WAIT_FOR(backlog.size() == 0 && pool.size() == 0 && mature_q.size() == 0, 3000, {"the invalidations of ", what})
    inv_mode = INV_OFF;
    cycles(20);
  endtask

  // A stream in banks 1, 3, 5 and 7 brings a new report in every cycle.
  // Two invalidations in bank 0 end an otherwise empty stripe. No close or
  // count read is pending, so nothing holds the reports, and the round-robin
  // must serve bank 0 within one turn of the other banks. The count is then
  // zero when the fold starts, at least 20 cycles later and still in
  // mid-stream, and the stripe must be passed without a scan.
  task automatic reports_round_robin();
    int emptied = int'(model.host_count >> 10);
    int busy = emptied + 1;
    int first_unit = emptied << 10;
    int last_unit = (emptied << 10) | 8;
    logic [31:0] empty_before;
    logic [31:0] data;

    for (int s = 0; s < STRIPES; s++)
      inv_pct[s] = (s == emptied) ? 100 : 0;
    inv_keep[first_unit] = 1;
    inv_keep[last_unit] = 1;
    program_stripes(2, "a stripe to empty and a busy one");
    reg_read(REG_STRIPES_EMPTY, empty_before);

    // Read-backs of the busy stripe are held, so that its units stay open
    // to invalidation while it is folded
    read_hold_stripe[busy] = 1;
    for (int j = 0; j < 480; j++) begin
      if (j == 40) begin
        directed_inv.push_back('{first_unit, model.s_inc[emptied], -1});
        directed_inv.push_back('{last_unit, model.s_inc[emptied], -1});
      end
      directed_inv.push_back('{(busy << 10) | (2 * j + 1), model.s_inc[busy], -1});
    end
    foreach (directed_inv[k])
      inv_queued[directed_inv[k].unit] = 1;
    `WAIT_FOR(model.u_inv[last_unit] >= 0, 400, "the last unit of the emptied stripe")
    cycles(20);
    reg_write(REG_CONTROL, 1);
    if (directed_inv.size() < 100)
      fail($sformatf("bench: only %0d invalidations of the stream left when the fold started", directed_inv.size()));
    `WAIT_FOR(directed_inv.size() == 0, 2000, "the stream in odd banks")

    drain_and_check(40000);
    reg_read(REG_STRIPES_EMPTY, data);
    if (data - empty_before != 1)
      fail($sformatf("STRIPES_EMPTY rose by %0d, expected the emptied stripe %0d only", data - empty_before, emptied));
  endtask

  // A stripe closes into a stream of decrements of an older stripe, and one
  // of its own units is invalidated a few cycles after its last completion,
  // so that the decrement can meet the buffered close. The stream starts
  // with two units of one bank, which keeps one report queued from then
  // on, so the retire writes leave no gap in the decrements and the close
  // waits in its buffer.
  task automatic close_trial(input int source, inout int next_index, input int bank, input int offset);
    int s = int'(model.host_count >> 10);
    int last_unit = (s << 10) | (STRIPE_UNITS - 1);
    int late_unit = (s << 10) | (STRIPE_UNITS - 16) | bank;
    int length = 100 + offset;
    int start;
    int release_at;
    longint inv_before;
    cpl_t item;

    for (int t = 0; t < STRIPES; t++)
      inv_pct[t] = (t == s) ? 100 : 0;
    prog_hold[last_unit] = 1;
    inv_keep[late_unit] = 1;
    inv_keep[last_unit] = 1;
    host_on = 1;
    host_stop = longint'(s + 1) * STRIPE_UNITS;
    inv_mode = INV_STREAM;
    `WAIT_FOR(model.host_count == host_stop && held_programs() == 1 && moving_completions() == 0, 8000,
              "a stripe waiting for its last completion")
    `WAIT_FOR(backlog.size() == 0 && units_left(s, 1) == 0, 3000, "the invalidations of that stripe")
    inv_mode = INV_OFF;
    cycles(20);

    // Decrements in every cycle, the last completion 60 cycles in
    start = cyc + 1 + 10;
    release_at = start + 60;
    item = held_prog[last_unit & 3].pop_front();
    item.at = release_at;
    directed[last_unit & 3].push_back(item);
    prog_hold[last_unit] = 0;
    inv_before = model.n_inv;
    for (int j = 0, k = 0; j < length; j++) begin
      int u = late_unit;
      if (start + j != release_at + offset) begin
        // Units 0 and 8 of the block first, then index order
        int i = (k == 0) ? 0 : (k == 1) ? 8 : (k <= 8) ? k - 1 : k;
        u = (source << 10) | (next_index + i);
        k++;
      end
      directed_inv.push_back('{u, model.s_inc[u >> 10], start + j});
      inv_queued[u] = 1;
    end
    next_index += (length + 15) & ~15;
    `WAIT_FOR(directed_inv.size() == 0, length + 100, "the stream of decrements")
    if (model.n_inv - inv_before != length || model.u_inv[late_unit] != release_at + offset)
      fail($sformatf("bench: %0d of %0d invalidations of the stream taken, unit %05h at %0d instead of %0d",
                     model.n_inv - inv_before, length, late_unit, model.u_inv[late_unit], release_at + offset));

    cycles(INV_AFTER_PROGRAM + 4);
    directed_inv.push_back('{last_unit, model.s_inc[s], -1});
    inv_queued[last_unit] = 1;
    `WAIT_FOR(directed_inv.size() == 0, 200, "the invalidation of the last unit")
  endtask

  task automatic close_meets_own_decrement();
    int source = int'(model.host_count >> 10);
    int next_index = 0;
    int trials = 0;
    logic [31:0] empty_before;
    logic [31:0] data;

    for (int s = 0; s < STRIPES; s++)
      inv_pct[s] = 0;
    program_stripes(1, "the stripe of the decrement stream");
    reg_read(REG_STRIPES_EMPTY, empty_before);

    // The own decrement in bank 3 or 4, 5 to 8 cycles after the last
    // completion. The retire writes and the close fall in this span, so
    // some of these decrements reach the age list while the close waits.
    for (int bank = 3; bank <= 4; bank++)
      for (int offset = 5; offset <= 8; offset++) begin
        close_trial(source, next_index, bank, offset);
        trials++;
      end

    drain_and_check(40000);
    reg_read(REG_STRIPES_EMPTY, data);
    if (data - empty_before != trials)
      fail($sformatf("STRIPES_EMPTY rose by %0d over %0d emptied stripes that closed into decrements",
                     data - empty_before, trials));
  endtask

  // Empty stripes are passed every few cycles, and each pass reads a count,
  // which pauses the count reports. Invalidations of programmed rows offered
  // one every two cycles meanwhile must still be taken at that rate.
  task automatic empty_run(input int empties);
    int first = int'(model.host_count >> 10);
    int busy = first + empties;
    int opened;
    int closed;
    int taken = 0;
    logic [31:0] empty_before;
    logic [31:0] data;

    for (int s = 0; s < STRIPES; s++)
      inv_pct[s] = (s >= first && s < busy) ? 100 : 0;
    program_stripes(empties + 2, "a run of emptied stripes");
    reg_read(REG_STRIPES_EMPTY, empty_before);

    // With GUARD 0 a passed stripe is freed at once, so the passes follow
    // each other as fast as the counts are read
    inv_mode = INV_RANDOM;
    inv_period = 2;
    inv_backlog_max = 16;
    for (int u = busy << 10; u < (busy + 2) << 10; u++)
      pool.push_back('{u, model.s_inc[u >> 10], 0});
    reg_write(REG_GUARD, 0);
    cycles(200);
    reg_write(REG_CONTROL, 1);
    opened = cyc;

    // Until 20 cycles before the first read-back of the busy stripes
    `WAIT_FOR(model.s_t_first_seen[busy] >= 0, 3000, "the fold to reach the busy stripes")
    closed = model.s_t_first_seen[busy] - 20;
    for (int u = busy << 10; u < (busy + 2) << 10; u++)
      if (model.u_inv[u] >= opened && model.u_inv[u] < closed)
        taken++;
    $display("scf_tb: %0d invalidations taken in %0d cycles while %0d empty stripes were passed",
             taken, closed - opened, empties);
    if (closed - opened < 150)
      fail($sformatf("bench: %0d empty stripes passed in only %0d cycles", empties, closed - opened));
    if (taken < (closed - opened) / 2 - inv_burst)
      fail($sformatf("%0d invalidations taken in %0d cycles of empty stripes, offered one every two cycles",
                     taken, closed - opened));

    inv_mode = INV_OFF;
    reg_write(REG_GUARD, 64);
    drain_and_check(40000);
    reg_read(REG_STRIPES_EMPTY, data);
    if (data - empty_before != empties)
      fail($sformatf("STRIPES_EMPTY rose by %0d over a run of %0d emptied stripes", data - empty_before, empties));
  endtask

  // ---------------------------------------------------------------------
  // Random mix of every port

  task automatic test_random();
    logic [31:0] data;
    watchdog_cycles = 120000;

    test_registers();
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, rnd_range(8, 100), 1);
    traffic_on();
    for (int phase = 0; phase < 12; phase++) begin
      host_pct = rnd_range(30, 100);
      inv_mode = rnd_range(0, 1) ? INV_RANDOM : INV_QUAD;
      inv_period = rnd_range(1, 4);
      prog_lo = rnd_range(1, 100);
      prog_hi = prog_lo + rnd_range(0, 800);
      read_lo = rnd_range(1, 100);
      read_hi = read_lo + rnd_range(0, 400);
      cred_lo = rnd_range(1, 4);
      cred_hi = cred_lo + (rnd_range(0, 2) == 0 ? rnd_range(100, 600) : rnd_range(0, 30));
      map_mode = rnd_range(0, 3);
      map_pct = rnd_range(10, 95);
      foreign_pct = rnd_range(0, 60);
      if (rnd_range(0, 3) == 0)
        reg_write(REG_CONTROL, 0);
      else
        reg_write(REG_CONTROL, 1);
      case (rnd_range(0, 3))
        0: reg_write(REG_FOLD_LOW, rnd_range(200, 256));
        1: reg_write(REG_FOLD_HIGH, rnd_range(240, 260));
        default: begin
          reg_write(REG_FOLD_LOW, FOLD_ALWAYS);
          reg_write(REG_FOLD_HIGH, FOLD_ALWAYS);
        end
      endcase
      cycles(rnd_range(1000, 4000));
      reg_read(REG_STATUS, data);
      reg_read(REG_STRIPES, data);
    end

    // Counters clear at a quiet point
    drain_and_check(60000);
    reg_write(REG_CLEAR, 32'h3);
    reg_expect(REG_HOST_UNITS, 0, "HOST_UNITS after CLEAR");
    reg_expect(REG_MAP_UPDATES, 0, "MAP_UPDATES after CLEAR");
    reg_expect(REG_MAP_DROPS, 0, "MAP_DROPS after CLEAR");
    reg_expect(REG_INVALIDATIONS, 0, "INVALIDATIONS after CLEAR");
    reg_expect(REG_STRIPES_FREED, 0, "STRIPES_FREED after CLEAR");
    reg_expect(REG_STRIPES_EMPTY, 0, "STRIPES_EMPTY after CLEAR");
    reg_expect(REG_SCAN_CYCLES_MAX, 0, "SCAN_CYCLES_MAX after CLEAR");
  endtask

  // ---------------------------------------------------------------------
  // (11) Recheck of lone completions in every bank, against invalidations of
  // the unit and of another unit of its row placed from the recheck's issue
  // cycle x. Offset -3 leaves the row's pending word to be written back in
  // x + 1, and offsets -2 and -1 leave the unit's invalidation queued, so the
  // recheck must kill it, while one at x is not seen.

  localparam int NO_INV = 99;

  task automatic test_recheck();
    int own [8] = '{-4, -3, -2, -1, NO_INV, -2, 0, 1};
    int other [8] = '{NO_INV, NO_INV, NO_INV, NO_INV, -3, -3, NO_INV, NO_INV};
    int checked = 0;
    watchdog_cycles = 40000;

    // One stripe programmed, then folded with every read-back held
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 0);
    host_on = 1;
    host_stop = STRIPE_UNITS;
    read_hold = 1;
    `WAIT_FOR(model.host_count == host_stop && model.queued_programs() == 0 && model.n_prog_done == model.n_prog_sent,
              8000, "stripe 0 to be programmed")
    reg_write(REG_CONTROL, 1);
    `WAIT_FOR(held_reads() > 0, 3000, "read-backs of stripe 0")
    wait_commands_quiet(200, 5000);
    cycles(20);

    for (int bank = 0; bank < 8; bank++) begin
      int c = bank & 3;
      cpl_t rest [$];
      cpl_t picked [$];

      // Units of this bank, each rechecked once and the spares invalidated
      while (held_read[c].size() > 0) begin
        cpl_t item = held_read[c].pop_front();
        if ((item.unit & 7) == bank && model.u_inv[item.unit] < 0 && picked.size() < 10)
          picked.push_back(item);
        else
          rest.push_back(item);
      end
      held_read[c] = rest;
      if (picked.size() < 10) begin
        fail($sformatf("recheck: only %0d read-backs held in bank %0d", picked.size(), bank));
        foreach (picked[k])
          held_read[c].push_back(picked[k]);
        continue;
      end

      foreach (own[k]) begin
        cpl_t item = picked.pop_front();
        int at_cpl = cyc + 1 + 12;
        int x = at_cpl + 2;
        int spare = -1;
        bit drop = own[k] < 0;
        string what;
        item.lone = 1;
        item.at = at_cpl;
        directed[c].push_back(item);
        if (other[k] != NO_INV) begin
          cpl_t row_unit = picked.pop_back();
          spare = row_unit.unit;
          held_read[c].push_back(row_unit);
          directed_inv.push_back('{spare, model.s_inc[spare >> 10], x + other[k]});
          inv_queued[spare] = 1;
        end
        if (own[k] != NO_INV) begin
          directed_inv.push_back('{item.unit, model.s_inc[item.unit >> 10], x + own[k]});
          inv_queued[item.unit] = 1;
        end
        `WAIT_FOR(cyc > x + 12 && !map_shown, 200, "a lone record")
        what = $sformatf("recheck of unit %05h in bank %0d issued in %0d", item.unit, bank, x);
        if (own[k] != NO_INV)
          what = {what, $sformatf(", its invalidation at x%s%0d", own[k] < 0 ? "-" : "+", own[k] < 0 ? -own[k] : own[k])};
        if (other[k] != NO_INV)
          what = {what, $sformatf(", unit %05h of its row invalidated at x-%0d", spare, -other[k])};
        if (spare >= 0 && model.u_inv[spare] != x + other[k])
          fail($sformatf("bench: %s, but the row's invalidation was taken at %0d", what, model.u_inv[spare]));
        if (own[k] != NO_INV && model.u_inv[item.unit] != x + own[k])
          fail($sformatf("bench: %s, but the unit's invalidation was taken at %0d", what, model.u_inv[item.unit]));
        if (last_record_unit != item.unit)
          fail($sformatf("%s: no record", what));
        else if (last_record_update == drop)
          fail($sformatf("%s: %s", what, drop ? "an update, expected a drop" : "a drop, expected an update"));
        else
          checked++;
        cycles(4);
      end
      foreach (picked[k])
        held_read[c].push_back(picked[k]);
    end
    $display("scf_tb: %0d rechecks of lone completions gave the expected record", checked);
    drain_and_check(40000);
  endtask

  // ---------------------------------------------------------------------
  // (10) STATUS.pool_empty_seen: the pool runs empty with folding off, then
  // reads and clears are placed on the core cycles around a count that is 0
  // for one cycle, then the resets and BIST

  // STATUS with init_done set and no BIST mode; folding is not judged
  task automatic expect_status(input logic [31:0] data, input int count, input bit flag, input string what);
    if (data[8:0] != count || data[9] !== 1'b1 || data[11] !== 1'b0 || data[12] !== flag || data[31:13] != 0)
      fail($sformatf("%s: STATUS %08h, expected %0d free stripes and pool_empty_seen %0d", what, data, count, flag));
  endtask

  task automatic read_status(input int count, input bit flag, input string what);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    expect_status(data, count, flag, what);
  endtask

  // The stripe that the host opens next, with the host at a stripe boundary
  function automatic int next_open();
    return int'((model.host_count >> 10) % STRIPES);
  endfunction

  // The host writes one stripe, its first unit sampled at edge at
  function automatic void open_at(int at);
    host_from = at;
    host_stop = model.host_count + STRIPE_UNITS;
    host_on = 1;
  endfunction

  // One record leaves through the map port, at edge at
  function automatic void release_record(int at);
    map_gate_at = at;
    map_budget = 1;
  endfunction

  task automatic wait_free(input string what);
    logic [31:0] data;
    int polls = 0;
    do begin
      reg_read(REG_STATUS, data);
      polls++;
    end while (data[8:0] == 0 && polls < 40);
    if (data[8:0] != 1)
      fail($sformatf("%s: STATUS %08h, expected one free stripe", what, data));
  endtask

  // Read-backs of stripe s go back to the channels' schedule
  function automatic void release_reads_of(int s);
    read_hold_stripe[s] = 0;
    for (int c = 0; c < 4; c++) begin
      cpl_t keep [$];
      while (held_read[c].size() > 0) begin
        cpl_t item = held_read[c].pop_front();
        if ((item.unit >> 10) == s)
          schedule(c, item, rnd_range(read_lo, read_hi));
        else
          keep.push_back(item);
      end
      held_read[c] = keep;
    end
  endfunction

  // The host has filled its stripe, and the record of stripe s waits at the
  // map port. Records leave in the order of their read completions, so each
  // stripe's read-back is held until its record is wanted.
  task automatic wait_record_of(input int s);
    release_reads_of(s);
    `WAIT_FOR(model.host_count == host_stop && map_shown && map_held[49:42] == s, 4000,
              $sformatf("the record of stripe %0d", s))
    host_on = 0;
  endtask

  // With a stripe free and the host held, a clear takes
  task automatic clear_with_free(input string what);
    reg_write(REG_CLEAR, 32'h4);
    read_status(1, 0, what);
  endtask

  // A STATUS read placed against the open of the next stripe, or against the
  // free of the stripe whose record waits, at offset d from the last clk
  // edge before the read's entry. For a free, d counts to the end of the
  // guard after the record.
  task automatic placed_read(input bit open, input int d, output logic [31:0] data);
    int s = next_open();
    int q;
    int base;
    int at;
    repeat (30)
      @(posedge ring_clk);
    @(negedge clk);
    q = phase_edge(24, base);
    at = open ? base + d : base + d - model.guard;
    if (open)
      open_at(at);
    else
      release_record(at);
    timed_access(q, 0, REG_STATUS, 32'd0, data);
    `WAIT_FOR(cyc > at + 1, 200, "the placed event")
    if (open && model.s_t_open[s] != at)
      fail($sformatf("bench: stripe %0d opened at edge %0d, planned for %0d", s, model.s_t_open[s], at));
    if (!open && model.s_t_last_rec[s] != at)
      fail($sformatf("bench: last record of stripe %0d at edge %0d, planned for %0d", s, model.s_t_last_rec[s], at));
  endtask

  // The next stripe is free and the record of the one after it waits. The
  // open and that record are placed so that the count is 0 in exactly one
  // cycle, and a read or a clear of the flag so that it is served offset
  // cycles after that one.
  task automatic one_cycle_trial(input bit clear, input int offset, input int open_seen, input int free_seen);
    int s = next_open();
    int q;
    int base;
    int open_edge;
    int record_edge;
    logic [31:0] data;
    string what;
    if (clear)
      what = $sformatf("clear %0d cycles from the count's one cycle at 0", offset);
    else
      what = $sformatf("read %0d cycles from the count's one cycle at 0", offset);

    clear_with_free({what, ", before"});
    repeat (30)
      @(posedge ring_clk);
    @(negedge clk);
    q = phase_edge(24, base);
    open_edge = base + open_seen - offset;
    record_edge = base + free_seen - model.guard - offset + 1;
    open_at(open_edge);
    release_record(record_edge);
    timed_access(q, clear, clear ? REG_CLEAR : REG_STATUS, clear ? 32'h4 : 32'd0, data);
    `WAIT_FOR(cyc > open_edge + 1 && cyc > record_edge + 1, 200, "the placed events")
    if (model.s_t_open[s] != open_edge)
      fail($sformatf("bench: %s: stripe %0d opened at edge %0d, planned for %0d", what, s, model.s_t_open[s], open_edge));
    if (model.s_t_last_rec[(s + 1) % STRIPES] != record_edge)
      fail($sformatf("bench: %s: last record of stripe %0d at edge %0d, planned for %0d", what, (s + 1) % STRIPES,
                     model.s_t_last_rec[(s + 1) % STRIPES], record_edge));
    if (!clear) begin
      expect_status(data, offset == 0 ? 0 : 1, offset > 0, what);
      $display("scf_tb: %s: STATUS %08h", what, data);
    end else begin
      repeat (30)
        @(posedge ring_clk);
      reg_read(REG_STATUS, data);
      expect_status(data, 1, offset <= 0, what);
      $display("scf_tb: %s: STATUS %08h after it", what, data);
    end
    wait_record_of((s + 2) % STRIPES);
  endtask

  task automatic test_pool_empty();
    int open_seen = -64;
    int open_unseen = 64;
    int free_seen = -64;
    int free_unseen = 64;
    int offsets [7] = '{0, 1, -1, -1, 0, 1, 0};
    bit clears [7] = '{0, 0, 0, 1, 1, 1, 0};
    int ring_cycles;
    int polls;
    logic [31:0] data;
    watchdog_cycles = 420000;

    check_reset_registers("power-up");
    read_status(STRIPES, 0, "after initialisation");
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 16, 0);
    prog_lo = 20;
    prog_hi = 200;
    read_lo = 20;
    read_hi = 100;
    map_mode = MAP_GATED;
    map_budget = 0;

    // One survivor in every stripe
    for (int s = 0; s < STRIPES; s++) begin
      inv_pct[s] = 100;
      inv_keep[(s << 10) | rnd_range(0, STRIPE_UNITS - 1)] = 1;
    end
    inv_mode = INV_STREAM;
    inv_period = 1;
    inv_backlog_max = 64;

    // (a) The pool runs empty with folding off
    host_on = 1;
    host_stop = (STRIPES - 2) * STRIPE_UNITS + STRIPE_UNITS / 2;
    `WAIT_FOR(model.host_count == host_stop, 280000, "the host to reach the last stripe but one")
    read_status(1, 0, "one stripe left");
    host_stop = (STRIPES + 1) * STRIPE_UNITS;
    `WAIT_FOR(model.host_count == STRIPES * STRIPE_UNITS, 5000, "the pool to run empty")
    cycles(2000);
    if (model.host_count != STRIPES * STRIPE_UNITS)
      fail("host accepted a unit with no free stripe");
    if (host_ready !== 1'b0)
      fail("host_ready high with no free stripe");
    host_on = 0;
    host_stop = model.host_count;
    reg_expect(REG_STATUS, 32'h0000_1200, "STATUS with the pool empty");
    reg_write(REG_CLEAR, 32'h4);
    reg_expect(REG_STATUS, 32'h0000_1200, "STATUS after a clear with the pool empty");
    reg_write(REG_CLEAR, 32'hffff_fffa);
    reg_expect(REG_STATUS, 32'h0000_1200, "STATUS after a CLEAR write without bit 2");
    `WAIT_FOR(moving_completions() == 0 && backlog.size() == 0 && pool.size() == 0 && mature_q.size() == 0, 5000,
              "the last completions and invalidations")
    inv_mode = INV_OFF;

    // (b) Calibration by halving: the last offsets at which a read still
    // sees the open, and the free
    foreign_pct = 0;
    measure_bridge(ring_cycles);
    for (int s = 0; s < STRIPES; s++)
      read_hold_stripe[s] = 1;
    reg_write(REG_CONTROL, 1);
    wait_record_of(next_open());
    while (open_unseen - open_seen > 1 || free_unseen - free_seen > 1) begin
      int s = next_open();
      int d;
      if (free_unseen - free_seen > 1) begin
        d = (free_seen + free_unseen) / 2;
        placed_read(0, d, data);
        if (data[8:0] == 1)
          free_seen = d;
        else
          free_unseen = d;
      end else
        release_record(cyc + 2);
      wait_free($sformatf("stripe %0d freed", s));
      clear_with_free($sformatf("clear with stripe %0d free", s));
      if (open_unseen - open_seen > 1) begin
        d = (open_seen + open_unseen) / 2;
        placed_read(1, d, data);
        if (data[8:0] == 0)
          open_seen = d;
        else
          open_unseen = d;
      end else
        open_at(cyc + 2);
      wait_record_of((s + 1) % STRIPES);
    end
    $display("scf_tb: a request entering %0d ring cycles before its response is served in the core cycle that shows an open sampled %0d clk edges after the last clk edge before its entry, and a guard ending %0d edges after it",
             ring_cycles, open_seen, free_seen);
    if (open_seen == -64 || open_unseen == 64 || free_seen == -64 || free_unseen == 64)
      fail("bench: the read offsets lie outside the calibrated range");

    // A stripe is free, and the record of the next waits
    release_record(cyc + 2);
    wait_free("before the trials");
    wait_record_of((next_open() + 1) % STRIPES);
    for (int k = 0; k < 7; k++)
      one_cycle_trial(clears[k], offsets[k], open_seen, free_seen);

    // (d) A ring reset alone keeps the flag
    ring_reset(RING_RESET_CYCLES);
    repeat (5)
      @(posedge ring_clk);
    read_status(1, 1, "after a ring reset");

    // (e) BIST mode keeps the flag, and CLEAR bit 2 still clears it
    reg_write(REG_CONTROL, 0);
    map_mode = MAP_HIGH;
    for (int s = 0; s < STRIPES; s++)
      read_hold_stripe[s] = 0;
    release_all();
    cycles(500);
    `WAIT_FOR(moving_completions() == 0 && model.pending_records() == 0 && !map_shown, 5000, "idle ports before BIST")
    reg_write(REG_BIST_CONTROL, 1);
    bist_quiet = 1;
    model.bist_start(cyc);
    model.scan_emit_known = 0;
    channels_reset();
    ftl_reset();
    reg_read(REG_STATUS, data);
    if (data[12] !== 1'b1 || data[11] !== 1'b1 || data[8:0] != STRIPES)
      fail($sformatf("STATUS %08h in BIST mode, expected 256 free stripes and pool_empty_seen kept at 1", data));
    polls = 0;
    do begin
      reg_read(REG_BIST_STATUS, data);
      polls++;
    end while (!data[0] && polls < 200);
    if (!data[0])
      fail("BIST did not finish");
    reg_write(REG_CLEAR, 32'hffff_fffb);
    reg_read(REG_STATUS, data);
    if (data[12] !== 1'b1)
      fail($sformatf("STATUS %08h after a CLEAR without bit 2 in BIST mode", data));
    reg_write(REG_CLEAR, 32'h4);
    reg_read(REG_STATUS, data);
    if (data[12] !== 1'b0 || data[11] !== 1'b1 || data[8:0] != STRIPES)
      fail($sformatf("STATUS %08h after a clear in BIST mode", data));

    // (d) The core reset that ends BIST mode
    core_reset(CORE_RESET_CYCLES);
    wait_init();
    check_reset_registers("after BIST");
    reg_expect(REG_STATUS, 32'h0000_0300, "STATUS after the core reset that ends BIST mode");
  endtask

  // ---------------------------------------------------------------------
  // (13) Completions in the initialisation after a core reset. A read
  // completion with a tag that was in flight before the reset, and a program
  // completion on another channel, are sent at offsets from the edge that
  // first samples rst_n high to just before the ports open. Neither may give
  // a record or leave anything that a clean reset does not.

  task automatic test_init_completions();
    int offsets [$];
    watchdog_cycles = 200000;

    for (int j = 0; j < 12; j++)
      offsets.push_back(j);
    for (int j = 12; j <= 126; j += 6)
      offsets.push_back(j);

    check_reset_registers("power-up");
    foreach (offsets[k]) begin
      int j = offsets[k];
      int channel = k % 4;
      int prog_channel = (channel + 1 + (k / 4) % 3) % 4;
      int prog_offset = (j + 61) % 127;
      int tag;
      int unit;
      int released;
      int seen;
      int busy [$];
      stray_t read_item;
      stray_t prog_item;
      string what;

      // Traffic with read-backs in flight
      fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
      traffic_on();
      read_lo = 40;
      read_hi = 200;
      `WAIT_FOR(model.n_cmd >= 128 && model.outstanding_tags() >= 16, 8000, "read-backs in flight")
      cycles(rnd_range(0, 100));

      // A tag in flight on one channel, and a unit of another
      busy.delete();
      for (int t = 0; t < 64; t++)
        if (model.tags[channel][t].busy)
          busy.push_back(t);
      tag = busy.size() > 0 ? busy[rnd_range(0, busy.size() - 1)] : rnd_range(0, 63);
      unit = (int'((model.host_count - 1) % UNITS) & ~3) | prog_channel;

      // Core reset at its minimum length, the map port open
      host_on = 0;
      inv_mode = INV_OFF;
      map_mode = MAP_HIGH;
      rst_left = CORE_RESET_CYCLES;
      while (rst_n === 1'b1)
        @(posedge clk);
      released = rst_fall + CORE_RESET_CYCLES;

      read_item.at = released + j;
      read_item.channel = channel;
      read_item.word = rnd64();
      read_item.word[63] = 1'b1;
      read_item.word[37:32] = tag[5:0];
      read_item.word[31:0] = 32'hbad0_0000 | j;
      prog_item.at = released + prog_offset;
      prog_item.channel = prog_channel;
      prog_item.word = rnd64();
      prog_item.word[63] = 1'b0;
      prog_item.word[17:0] = unit[17:0];
      if (prog_offset < j) begin
        stray_q.push_back(prog_item);
        stray_q.push_back(read_item);
      end else begin
        stray_q.push_back(read_item);
        stray_q.push_back(prog_item);
      end
      what = $sformatf("read completion of ch%0d tag %0d at R + %0d, program completion of unit %05h on ch%0d at R + %0d",
                       channel, tag, j, unit, prog_channel, prog_offset);

      `WAIT_FOR(cyc > rst_fall + rst_lag, 100, "the core logic to enter reset")
      seen = records_seen;
      `WAIT_FOR(cyc > released + INIT_CYCLES + 40, 400, "the initialisation")
      if (rst_rise != released)
        fail($sformatf("bench: rst_n first sampled high at edge %0d, planned for %0d", rst_rise, released));
      if (records_seen != seen)
        fail($sformatf("%s, in the initialisation after a core reset (R = edge %0d): %0d map records",
                       what, released, records_seen - seen));

      // Everything as after a clean reset
      wait_init();
      check_reset_registers(what);
      reg_expect(REG_STATUS, 32'h0000_0300, what);
      reg_expect(REG_STRIPES, 32'd0, what);
      reg_expect(REG_STRIPES_FREED, 32'd0, what);
      reg_expect(REG_SCAN_CYCLES_MAX, 32'd0, what);
      check_counters(what);
    end
    $display("scf_tb: %0d core resets, each with a read and a program completion in the initialisation after it",
             offsets.size());

    // The traffic after the last one
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
    traffic_on();
    cycles(3000);
    drain_and_check(40000);
  endtask

  // ---------------------------------------------------------------------
  // (14) A full row scanned behind a burst of rechecks in one bank. The
  // first of two rows keeps only units of one bank, whose read completions
  // then recheck that bank back to back while the fully valid second row
  // is captured. Its scan must still meet 1,024/W + 32 cycles, and the
  // register may read one cycle more.

  task automatic scan_behind_rechecks(input int keep_mask, input int keep_value, input int latency_lo,
                                      input int latency_hi, output int scan_cycles);
    int first = int'(model.host_count >> 10);
    int kept = 0;
    int bound = STRIPE_UNITS / model.gather_width + 32;
    logic [31:0] data;
    string what;

    fold_settings(511, 511, 64, 0);
    for (int s = 0; s < STRIPES; s++)
      inv_pct[s] = (s == first) ? 100 : 0;
    for (int i = 0; i < STRIPE_UNITS; i++)
      if ((i & keep_mask) == keep_value) begin
        inv_keep[(first << 10) | i] = 1;
        kept++;
      end
    prog_lo = 20;
    prog_hi = 100;
    read_lo = latency_lo;
    read_hi = latency_hi;
    cred_lo = 1;
    cred_hi = 1;
    map_mode = MAP_HIGH;
    program_stripes(2, "a sparse row and a full one");

    reg_write(REG_CLEAR, 32'h2);
    reg_write(REG_CONTROL, 1);
    cycles(2500);
    reg_read(REG_SCAN_CYCLES_MAX, data);
    scan_cycles = data[10:0];
    if (latency_lo == latency_hi)
      what = $sformatf("%0d survivors at index %0d modulo %0d, read round trip %0d cycles",
                       kept, keep_value, keep_mask + 1, latency_lo);
    else
      what = $sformatf("%0d survivors at index %0d modulo %0d, read round trips of %0d to %0d cycles",
                       kept, keep_value, keep_mask + 1, latency_lo, latency_hi);
    $display("scf_tb: full row behind %s: SCAN_CYCLES_MAX %0d", what, scan_cycles);
    if (model.s_cmds[first] != kept || model.s_cmds[first + 1] != STRIPE_UNITS)
      fail($sformatf("bench: %0d and %0d read-backs of the two rows, expected %0d and %0d",
                     model.s_cmds[first], model.s_cmds[first + 1], kept, STRIPE_UNITS));
    if (scan_cycles > bound + 1)
      fail($sformatf("SCAN_CYCLES_MAX %0d for a full row behind %s, above 1,024/W + 32 = %0d and its one cycle more",
                     scan_cycles, what, bound));
    drain_and_check(40000);
  endtask

  task automatic test_scan_rechecks();
    int masks [6] = '{15, 15, 15, 7, 7, 7};
    int values [6] = '{3, 3, 3, 0, 5, 6};
    int lows [6] = '{1, 1, 1, 20, 33, 52};
    int highs [6] = '{12, 12, 12, 20, 33, 52};
    int worst = 0;
    watchdog_cycles = 100000;

    check_reset_registers("power-up");
    foreach (masks[k]) begin
      int scan_cycles;
      scan_behind_rechecks(masks[k], values[k], lows[k], highs[k], scan_cycles);
      if (scan_cycles > worst)
        worst = scan_cycles;
    end
    print_figure("scan_cycles_max", worst);
  endtask

  // ---------------------------------------------------------------------
  // (15) One fold a cycle with every channel inside its contract, until one
  // read completion comes a cycle late and meets another one. From then on a
  // new read completion arrives in every cycle, so a completion parked for
  // a cycle without one would wait for as long as the fold runs.

  int quad_survivors;

  // Of the aligned groups of four units from 0 to units - 1, pct percent are
  // invalidated, each unit at a random 16 to 300 cycles after its program
  // completion. Groups in closed stripes that stay valid are counted.
  task automatic timed_quad_invalidations(input int units, input int pct);
    int due [int][$];
    int next_quad = 0;
    int closed_units = (units / STRIPE_UNITS) * STRIPE_UNITS;
    quad_survivors = 0;
    while (next_quad * 4 < units || due.size() > 0) begin
      int e;
      @(posedge clk);
      e = model.now;
      while (next_quad * 4 + 3 < units && next_quad * 4 + 3 < model.host_count &&
             model.u_prog[next_quad * 4] >= 0 && model.u_prog[next_quad * 4 + 1] >= 0 &&
             model.u_prog[next_quad * 4 + 2] >= 0 && model.u_prog[next_quad * 4 + 3] >= 0) begin
        if (rnd_range(1, 100) <= pct) begin
          for (int j = 0; j < 4; j++) begin
            int u = next_quad * 4 + j;
            due[model.u_prog[u] + rnd_range(16, 300)].push_back(u);
          end
        end else if (next_quad * 4 < closed_units)
          quad_survivors += 4;
        next_quad++;
      end
      if (due.exists(e + 1)) begin
        int units_due [$] = due[e + 1];
        foreach (units_due[k])
          inv_push('{units_due[k], model.s_inc[units_due[k] >> 10], 0});
        due.delete(e + 1);
      end
    end
  endtask

  // One read completion of channel from, due at edge earliest or later, is
  // moved a cycle later onto the edge of the next read completion of channel
  // onto. Returns that edge, or -1 while no such pair is scheduled.
  function automatic int delay_read_completion(int from, int onto, int earliest);
    for (int x = earliest; x < earliest + 64; x++) begin
      int slot = from * WHEEL + (x % WHEEL);
      int next = from * WHEEL + ((x + 1) % WHEEL);
      int other = onto * WHEEL + ((x + 1) % WHEEL);
      bit meets = 0;
      foreach (wheel[other][k])
        if (wheel[other][k].read && wheel[other][k].at == x + 1)
          meets = 1;
      if (!meets || wheel[next].size() > 0 || ready_q[from].size() > 0 || ready_q[onto].size() > 0)
        continue;
      foreach (wheel[slot][k])
        if (wheel[slot][k].read && wheel[slot][k].at == x) begin
          cpl_t item = wheel[slot][k];
          wheel[slot].delete(k);
          item.at = x + 1;
          wheel[next].push_back(item);
          return x + 1;
        end
    end
    return -1;
  endfunction

  task automatic test_parked_completion();
    int host_units = 20000;
    int window = 1000;
    // While a read completion is parked, one enters the record pipeline at
    // least every 17th cycle. Only one is parked at a time here, so none may
    // show its record later than a lone completion's 5 cycles and 17 more.
    int record_bound = 22;
    int filled;
    int fold_from;
    int window_start;
    longint window_cmds;
    longint last_cmds;
    int last_cmd_edge;
    int windows = 0;
    int worst = window;
    int worst_start = -1;
    int late_at = -1;
    int wait_worst = 0;
    int wait_cpl = -1;
    int gap_worst = 0;
    int parked_most = 0;
    int inv_count = 0;
    int inv_latest = 0;
    string counts = "";
    watchdog_cycles = 100000;

    check_reset_registers("power-up");
    fold_settings(511, 511, 64, 0);
    prog_lo = 600;
    prog_hi = 600;
    read_lo = 150;
    read_hi = 150;
    cred_lo = 24;
    cred_hi = 24;
    cmd_cred_fixed = 48;
    map_mode = MAP_HIGH;
    inv_mode = INV_OFF;
    inv_period = 1;

    // The fill with folding off, and the invalidations of 70% of the groups
    fork
      timed_quad_invalidations(host_units, 70);
    join_none
    filled = cyc;
    host_on = 1;
    host_stop = host_units;
    `WAIT_FOR(model.host_count == host_stop, host_units + 2000, "the host's units")
    filled = cyc - filled;

    // The fold from here, one command a cycle after 600 cycles
    reg_write(REG_CONTROL, 1);
    cycles(600);
    fold_from = model.now;
    window_start = model.now;
    window_cmds = model.n_cmd;
    last_cmds = model.n_cmd;
    last_cmd_edge = model.now;
    while (!(model.n_cmd >= quad_survivors && model.pending_records() == 0) && model.now < fold_from + 30000) begin
      int e;
      int oldest;
      @(posedge clk);
      e = model.now;

      // One read completion of ch0 a cycle late, once a window has passed
      if (late_at < 0 && windows > 0 && model.n_cmd < quad_survivors - 1000)
        late_at = delay_read_completion(0, 1, e + 4);

      // The oldest read completion still without its record
      if (model.unrecorded.first(oldest) && e - oldest > wait_worst) begin
        wait_worst = e - oldest;
        wait_cpl = oldest;
      end
      if (parked_known && parked > parked_most)
        parked_most = parked;

      // Gaps between commands, and the commands of each window
      if (model.n_cmd != last_cmds) begin
        last_cmds = model.n_cmd;
        last_cmd_edge = e;
      end else if (model.n_cmd < quad_survivors && e - last_cmd_edge > gap_worst)
        gap_worst = e - last_cmd_edge;
      if (e == window_start + window) begin
        if (model.n_cmd < quad_survivors) begin
          windows++;
          counts = {counts, $sformatf(" %0d", model.n_cmd - window_cmds)};
          if (model.n_cmd - window_cmds < worst) begin
            worst = model.n_cmd - window_cmds;
            worst_start = window_start;
          end
        end
        window_start = e;
        window_cmds = model.n_cmd;
      end
    end

    for (int u = 0; u < host_units; u++)
      if (model.u_inv[u] >= 0) begin
        inv_count++;
        if (model.u_inv[u] - model.u_prog[u] > inv_latest)
          inv_latest = model.u_inv[u] - model.u_prog[u];
      end
    $display("scf_tb: %0d host units in %0d cycles, %0d invalidated up to %0d cycles after their program completion, %0d survivors in closed stripes",
             host_units, filled, inv_count, inv_latest, quad_survivors);
    $display("scf_tb: read completion of ch0 moved onto edge %0d; commands in each window of %0d cycles with survivors left:%s; the lowest from edge %0d; longest gap between commands %0d cycles; longest wait for a record %0d cycles, of the read completion sampled at edge %0d; at most %0d parked",
             late_at, window, counts, worst_start, gap_worst, wait_worst, wait_cpl, parked_most);
    if (late_at < 0)
      fail("bench: no read completion of ch0 could be moved onto one of ch1");
    if (windows == 0)
      fail("bench: no whole window of folding while survivors were left");
    if (model.n_cmd < quad_survivors || model.pending_records() != 0)
      fail($sformatf("%0d of %0d survivors read back and %0d records owed after %0d cycles of folding",
                     model.n_cmd, quad_survivors, model.pending_records(), model.now - fold_from));
    if (worst < window)
      fail($sformatf("%0d commands in the %0d cycles from edge %0d while survivors were left, expected one a cycle; the longest gap was %0d cycles",
                     worst, window, worst_start, gap_worst));
    if (wait_worst > record_bound)
      fail($sformatf("read completion sampled at edge %0d waited %0d cycles for its record, more than the %0d of one parked completion",
                     wait_cpl, wait_worst, record_bound));
    print_figure("fold_per_kcycle", 1000.0 * worst / window);
    drain_and_check(60000);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "race": test_race();
      "burst": test_burst();
      "full": test_full();
      "stop": test_stop();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "bist": test_bist();
      "random": test_random();
      "inv_stream": test_inv_stream();
      "pool_empty": test_pool_empty();
      "recheck": test_recheck();
      "scan_race": test_scan_race();
      "clear_ports": test_clear_ports();
      "reset_clear": test_reset_clear();
      "init_completions": test_init_completions();
      "scan_rechecks": test_scan_rechecks();
      "parked_completion": test_parked_completion();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask
