// Runs of scf_tb at the ports: the scan race, CLEAR against counter events,
// and resets that catch a CLEAR

  // ---------------------------------------------------------------------
  // Port counts at every clk edge, the transfers of that edge included

  localparam int COUNT_HISTORY = 16384;
  localparam int COUNT_HOST = 0;
  localparam int COUNT_INV = 1;
  localparam int COUNT_UPDATE = 2;
  localparam int COUNT_DROP = 3;

  longint port_count [COUNT_HISTORY][4];

  // clk_step judges the transfers of edge cyc + 1 at the falling edge, so the
  // counts are taken just after it
  always @(negedge clk) begin
    #0.01;
    port_count[(cyc + 1) % COUNT_HISTORY] = '{model.n_host, model.n_inv, model.n_upd, model.n_drop};
  end

  function automatic longint count_at(int kind, int e);
    if (e <= cyc - COUNT_HISTORY + 2 || e > cyc + 1)
      fail($sformatf("bench: port count of edge %0d asked at cycle %0d", e, cyc));
    return port_count[e % COUNT_HISTORY][kind];
  endfunction

  function automatic bit transfer_at(int kind, int e);
    return count_at(kind, e) != count_at(kind, e - 1);
  endfunction

  // ---------------------------------------------------------------------
  // (11) Scan race: invalidations of a closing stripe, one at every edge from
  // before its close to after its first read-back command

  // A valid unit of stripe s that may be invalidated at edge e, lowest index
  // from first on, or -1
  function automatic int sweep_unit(int s, int first, int e);
    for (int i = first; i < STRIPE_UNITS - 1; i++) begin
      int u = (s << 10) | i;
      if (model.u_inv[u] < 0 && !inv_queued[u] && model.u_prog[u] >= 0 && model.inv_allowed(u, e))
        return u;
    end
    return -1;
  endfunction

  int scan_race_tightest = 1000000;

  task automatic scan_sweep(input int s, input int lead);
    int last_unit = (s << 10) | (STRIPE_UNITS - 1);
    int next_index = 0;
    int close_edge;
    int first_cmd;
    int seen_last = -1000000;
    int next_at;
    int read_first = 1000000;
    cpl_t item;

    prog_hold[last_unit] = 1;
    `WAIT_FOR(model.s_done[s] == STRIPE_UNITS - 1 && held_programs() == 1, 6000,
              $sformatf("stripe %0d to be programmed but its last unit", s))

    // The last completion comes lead edges into the sweep
    close_edge = cyc + 1 + lead;
    for (int c = 0; c < 4; c++)
      while (held_prog[c].size() > 0) begin
        item = held_prog[c].pop_front();
        item.at = close_edge;
        directed[c].push_back(item);
      end
    prog_hold[last_unit] = 0;

    first_cmd = -1;
    next_at = cyc + 4;
    while (first_cmd < 0 || next_at < first_cmd + 4) begin
      int u = sweep_unit(s, next_index, next_at);
      if (u < 0) begin
        fail($sformatf("bench: stripe %0d ran out of units to invalidate", s));
        break;
      end
      inv_queued[u] = 1;
      directed_inv.push_back('{u, model.s_inc[s], next_at});
      next_at++;
      next_index = (u & 1023) + 1;
      @(posedge clk);
      if (first_cmd < 0 && model.s_t_first_seen[s] >= 0)
        first_cmd = model.s_t_first_seen[s];
      if (cyc > close_edge + 3000) begin
        fail($sformatf("stripe %0d closed at %0d and no command followed", s, close_edge));
        break;
      end
    end
    `WAIT_FOR(model.s_last_idx[s] >= next_index || model.s_passed[s], 6000,
              $sformatf("the read-back of stripe %0d past the invalidated units", s))
    if (model.s_t_closed[s] != close_edge)
      fail($sformatf("bench: stripe %0d closed at edge %0d, planned for %0d", s, model.s_t_closed[s], close_edge));

    // Outcome of each invalidation against the first command
    for (int i = 0; i < next_index; i++) begin
      int u = (s << 10) | i;
      int a = model.u_inv[u];
      if (a < close_edge - lead || a < 0)
        continue;
      if (!model.u_cmd[u] && a > seen_last)
        seen_last = a;
      if (model.u_cmd[u] && a < read_first)
        read_first = a;
    end
    $display("scf_tb: scan race, stripe %0d: closed at %0d, first command at %0d, last unit not read back invalidated at %0d, first read back at %0d",
             s, close_edge, first_cmd, seen_last - first_cmd, read_first - first_cmd);
    scan_race_tightest = (first_cmd - seen_last < scan_race_tightest) ? first_cmd - seen_last : scan_race_tightest;
  endtask

  task automatic test_scan_race();
    watchdog_cycles = 60000;

    check_reset_registers("power-up");
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
    prog_lo = 20;
    prog_hi = 60;
    cred_lo = 1;
    cred_hi = 4;
    map_mode = MAP_HIGH;
    host_on = 1;
    host_stop = 6 * STRIPE_UNITS;

    // Fast read-backs leave the scan alone, slow ones bring rechecks into it
    read_lo = 20;
    read_hi = 40;
    scan_sweep(0, 24);
    scan_sweep(1, 40);
    read_lo = 100;
    read_hi = 500;
    scan_sweep(2, 24);
    scan_sweep(3, 8);
    read_lo = 20;
    read_hi = 150;
    scan_sweep(4, 30);
    $display("scf_tb: scan race, least edges from an invalidation not read back to its stripe's first command: %0d",
             scan_race_tightest);
    drain_and_check(40000);
  endtask

  // ---------------------------------------------------------------------
  // (12) CLEAR at the ports. The host gives a unit at every edge, so
  // HOST_UNITS names the clk edge at which a read or a clear cuts the counts.
  // Requests at the reference phase are served at a fixed clk offset, and a
  // read and a write at one ring edge in the same core cycle, so a clear is
  // aimed at an edge by a read that went before it.

  int clear_offset;

  // First edge whose transfers a read at ring edge q does not see
  task automatic timed_count(input int register, output longint value, output int cut);
    int q;
    int base;
    logic [31:0] data;
    repeat (4)
      @(posedge ring_clk);
    @(negedge clk);
    q = phase_edge(24, base);
    timed_access(q, 0, register, 32'd0, data);
    value = data;
    cut = base + clear_offset;
  endtask

  // The cut of a read from HOST_UNITS alone, counting from a clear at a
  // quiet host port
  task automatic find_clear_offset(input longint host_before);
    longint value;
    int cut;
    int found = -1;
    clear_offset = 0;
    timed_count(REG_HOST_UNITS, value, cut);
    cycles(4);
    for (int e = cut - 100; e <= cut + 100 && e <= cyc + 1; e++)
      if (count_at(COUNT_HOST, e - 1) - host_before == value && transfer_at(COUNT_HOST, e) &&
          transfer_at(COUNT_HOST, e - 1))
        found = e;
    if (found < 0)
      fail($sformatf("bench: HOST_UNITS %0d matches no edge around %0d", value, cut));
    clear_offset = found - cut;
    $display("scf_tb: a read at the reference phase cuts the counts %0d clk edges after the last edge before its entry",
             clear_offset);
  endtask

  // HOST_UNITS and the counter that was aimed, read after a clear whose cut
  // was clear_cut
  task automatic check_cleared(input int register, input int kind, input int clear_cut, input string what);
    longint value;
    longint expected;
    int cut;
    for (int pass = 0; pass < 2; pass++) begin
      int r = pass == 0 ? REG_HOST_UNITS : register;
      int k = pass == 0 ? COUNT_HOST : kind;
      timed_count(r, value, cut);
      cycles(4);
      expected = count_at(k, cut - 1) - count_at(k, clear_cut - 1);
      if (value[31:0] != expected[31:0])
        fail($sformatf("%s: register %02h reads %0d, expected %0d from the port transfers since edge %0d",
                       what, r, value, expected, clear_cut));
    end
  endtask

  task automatic test_clear_ports();
    string names [4] = '{"HOST_UNITS", "INVALIDATIONS", "MAP_UPDATES", "MAP_DROPS"};
    int registers [4] = '{REG_HOST_UNITS, REG_INVALIDATIONS, REG_MAP_UPDATES, REG_MAP_DROPS};
    int aimed [4][3];
    longint host_before;
    int trials = 0;
    watchdog_cycles = 150000;

    check_reset_registers("power-up");
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
    traffic_on();
    read_lo = 100;
    read_hi = 400;
    inv_period = 1;
    cycles(4000);

    // Time base: a clear at a quiet host port, then a unit at every edge
    host_on = 0;
    cycles(20);
    reg_write(REG_CLEAR, 32'h1);
    host_before = model.n_host;
    host_on = 1;
    cycles(200);
    find_clear_offset(host_before);

    // Each trial aims one counter's event at the clear's cut, or one edge
    // either side. Records are held at the map port until their edge.
    map_mode = MAP_GATED;
    map_budget = 0;
    for (int k = 0; k < 4; k++)
      foreach (aimed[k][o])
        aimed[k][o] = 0;
    for (trials = 0; trials < 120; trials++) begin
      int offset = trials % 3 - 1;
      int kind;
      int q;
      int base;
      int cut;
      int event_edge;
      int u = -1;
      logic [31:0] data;
      string what;
      bit done = 1;
      for (int k = 1; k < 4; k++)
        foreach (aimed[k][o])
          done &= aimed[k][o] > 0;
      if (done)
        break;

      `WAIT_FOR(map_shown, 2000, "a record at the map port")
      repeat (4)
        @(posedge ring_clk);
      @(negedge clk);
      q = phase_edge(24, base);
      cut = base + clear_offset;
      event_edge = cut + offset;
      if ((trials / 3) % 2 == 0) begin
        kind = COUNT_INV;
        u = sweep_unit(int'((model.host_count >> 10) % STRIPES), 0, event_edge);
        if (u < 0 || model.u_rec[u] >= 0)
          continue;
        inv_queued[u] = 1;
        directed_inv.push_back('{u, model.s_inc[u >> 10], event_edge});
      end else begin
        kind = map_held[63] ? COUNT_UPDATE : COUNT_DROP;
        release_record(event_edge);
      end
      timed_access(q, 1, REG_CLEAR, 32'h1, data);
      `WAIT_FOR(cyc > event_edge + 2, 200, "the aimed event")
      what = $sformatf("CLEAR cut at edge %0d, %s event at %0d", cut, names[kind], event_edge);
      if (!transfer_at(kind, event_edge)) begin
        $display("scf_tb: %s: the event missed its edge", what);
        continue;
      end
      aimed[kind][offset + 1]++;
      if (transfer_at(COUNT_HOST, cut - 1) && transfer_at(COUNT_HOST, cut) && transfer_at(COUNT_HOST, cut + 1))
        aimed[COUNT_HOST][offset + 1]++;
      check_cleared(registers[kind], kind, cut, what);
    end

    $display("scf_tb: CLEAR at the ports, %0d trials; events aimed at the cut -1/0/+1: HOST_UNITS %0d/%0d/%0d, INVALIDATIONS %0d/%0d/%0d, MAP_UPDATES %0d/%0d/%0d, MAP_DROPS %0d/%0d/%0d",
             trials, aimed[0][0], aimed[0][1], aimed[0][2], aimed[1][0], aimed[1][1], aimed[1][2],
             aimed[2][0], aimed[2][1], aimed[2][2], aimed[3][0], aimed[3][1], aimed[3][2]);
    for (int k = 0; k < 4; k++)
      foreach (aimed[k][o])
        if (aimed[k][o] == 0)
          fail($sformatf("%s event never aimed at the clear's cut at offset %0d", names[k], o - 1));

    // The counters have been cleared, so a core reset brings the model back
    // in step before the drain compares them
    map_mode = MAP_RANDOM;
    core_reset(CORE_RESET_CYCLES);
    wait_init();
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
    traffic_on();
    cycles(2000);
    drain_and_check(40000);
  endtask

  // ---------------------------------------------------------------------
  // (13) Resets that catch a CLEAR write

  localparam int CLEARED_COUNT = 7;

  task automatic read_cleared(output logic [31:0] values [CLEARED_COUNT]);
    for (int r = 0; r < CLEARED_COUNT; r++)
      reg_read(REG_HOST_UNITS + r, values[r]);
  endtask

  // The block idles with every counter still: no host unit, no invalidation,
  // no record, no scan and no free to come
  task automatic quiet_counters();
    host_on = 0;
    inv_mode = INV_OFF;
    map_mode = MAP_LOW;
    reg_write(REG_CONTROL, 0);
    `WAIT_FOR(backlog.size() == 0 && directed_inv.size() == 0, 2000, "the invalidation backlog")
    cycles(model.guard + 400);
  endtask

  task automatic traffic_back(input int length);
    reg_write(REG_CONTROL, 1);
    traffic_on();
    cycles(length);
  endtask

  // A ring reset at every ring cycle of a CLEAR write
  task automatic ring_reset_clear();
    int ring_cycles;
    int kind;
    int cleared_runs = 0;
    int kept_runs = 0;
    logic [31:0] data;
    logic [31:0] previous [CLEARED_COUNT];
    logic [31:0] current [CLEARED_COUNT];
    logic [31:0] final_values [CLEARED_COUNT];

    measure_bridge(ring_cycles);
    for (int offset = -RING_RESET_CYCLES; offset <= ring_cycles + 3; offset++) begin
      int entry;
      int clear_kind;
      longint host_mark;
      longint inv_mark;
      bit cleared;
      string what = $sformatf("ring reset %0d ring cycles into a CLEAR", offset);

      traffic_back(2500);
      quiet_counters();
      read_cleared(previous);
      if (previous[0] == 0 || previous[1] == 0 || previous[6] == 0)
        fail($sformatf("bench: %s: HOST_UNITS %0d INVALIDATIONS %0d SCAN_CYCLES_MAX %0d before it", what,
                       previous[0], previous[1], previous[6]));

      // The request enters at ring edge entry and the reset pin falls at
      // entry + offset. ring_step has run just after a falling edge, so a
      // pin set then acts at edge rcyc + 2.
      @(negedge ring_clk);
      #0.01;
      entry = rcyc + 8;
      ring_start(0, 1, REG_CLEAR, 32'h7, entry);
      while (rcyc + 2 < entry + offset) begin
        @(negedge ring_clk);
        #0.01;
      end
      ring_left = RING_RESET_CYCLES;
      ring_wait(0, clear_kind, data);
      if (rq[0].sent != entry)
        fail($sformatf("bench: %s: request entered at ring edge %0d, planned for %0d", what, rq[0].sent, entry));
      while (ring_left > 0 || !ring_rst_n)
        @(posedge ring_clk);

      // The next access, at the first ring edge that the node serves
      ring_start(1, 0, REG_ID, 32'd0, ring_rise + 3);
      ring_wait(1, kind, data);
      if (kind != FLIT_RESPONSE || data !== ID_VALUE)
        fail($sformatf("%s: the next access, a read of ID, gave kind %0d data %08h", what, kind, data));

      // Every written bit cleared, or none
      read_cleared(current);
      cleared = current[0] == 0;
      for (int r = 0; r < CLEARED_COUNT; r++)
        if (current[r] !== (cleared ? 32'd0 : previous[r]))
          fail($sformatf("%s: register %02h reads %0d, %0d before it, and HOST_UNITS %0d", what,
                         REG_HOST_UNITS + r, current[r], previous[r], current[0]));
      reg_read(REG_STATUS, data);
      if (data[12] !== 1'b0)
        fail($sformatf("%s: STATUS %08h", what, data));
      if (clear_kind == FLIT_RESPONSE && !cleared)
        fail($sformatf("%s: answered, but nothing cleared", what));
      cleared_runs += cleared;
      kept_runs += !cleared;

      // No clear takes effect later
      host_mark = model.n_host;
      inv_mark = model.n_inv;
      reg_write(REG_CONTROL, 1);
      host_on = 1;
      host_stop = model.host_count + 300;
      inv_mode = INV_RANDOM;
      cycles(600);
      inv_mode = INV_OFF;
      `WAIT_FOR(backlog.size() == 0 && directed_inv.size() == 0, 2000, "the invalidation backlog")
      cycles(20);
      read_cleared(final_values);
      if (longint'(final_values[0]) != longint'(current[0]) + model.n_host - host_mark ||
          longint'(final_values[1]) != longint'(current[1]) + model.n_inv - inv_mark)
        fail($sformatf("%s: HOST_UNITS %0d and INVALIDATIONS %0d, expected %0d and %0d after %0d units and %0d invalidations",
                       what, final_values[0], final_values[1], longint'(current[0]) + model.n_host - host_mark,
                       longint'(current[1]) + model.n_inv - inv_mark, model.n_host - host_mark, model.n_inv - inv_mark));
      host_stop = -1;
      $display("scf_tb: %s: %s, %s", what, cleared ? "cleared" : "nothing cleared",
               clear_kind == FLIT_RESPONSE ? "answered" : "no response");
    end
    $display("scf_tb: ring reset over a CLEAR write: %0d offsets cleared every bit, %0d cleared none", cleared_runs,
             kept_runs);
  endtask

  // Every counter and the flag at their reset values, with the ports quiet
  // since the reset
  task automatic expect_reset_counts(input string what);
    logic [31:0] values [CLEARED_COUNT];
    logic [31:0] data;
    read_cleared(values);
    for (int r = 0; r < CLEARED_COUNT; r++)
      if (values[r] !== 32'd0)
        fail($sformatf("%s: register %02h reads %0d after the reset", what, REG_HOST_UNITS + r, values[r]));
    reg_read(REG_STATUS, data);
    if (data[12] !== 1'b0)
      fail($sformatf("%s: STATUS %08h after the reset", what, data));
  endtask

  // A core reset at every third clk cycle of a CLEAR write
  task automatic core_reset_clear();
    int ring_cycles;
    int span;
    int kind;
    int errors = 0;
    logic [31:0] data;

    measure_bridge(ring_cycles);
    span = int'(real'(ring_cycles + 2) * ring_period / clk_period) + 4;
    for (int offset = 0; offset <= span; offset += 3) begin
      string what = $sformatf("core reset %0d cycles into a CLEAR", offset);
      traffic_back(300);
      host_on = 0;
      inv_mode = INV_OFF;
      ring_start(0, 1, REG_CLEAR, 32'h7, 0);
      while (rq[0].state == RQ_QUEUED)
        @(posedge clk);
      @(posedge ring_clk);
      cycles(offset);
      rst_left = CORE_RESET_CYCLES;
      ring_wait(0, kind, data);
      if (kind != FLIT_RESPONSE && kind != FLIT_ERROR)
        fail($sformatf("%s: no response", what));
      errors += kind == FLIT_ERROR;
      while (rst_left > 0 || !rst_n)
        @(posedge clk);
      ring_start(0, 0, REG_ID, 0, 0);
      ring_wait(0, kind, data);
      if (!(kind == FLIT_ERROR || (kind == FLIT_RESPONSE && data === ID_VALUE)))
        fail($sformatf("%s: read of ID just after it gave kind %0d data %08h", what, kind, data));
      wait_init();
      expect_reset_counts(what);
      fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
    end
    $display("scf_tb: core reset over a CLEAR write: %0d of the accesses answered with an error", errors);
  endtask

  // Both resets over a CLEAR write, one or the other first
  task automatic both_resets_clear();
    int kind;
    logic [31:0] data;
    for (int round = 0; round < 6; round++) begin
      string what = $sformatf("both resets over a CLEAR, round %0d", round);
      int skew = rnd_range(0, 30);
      traffic_back(rnd_range(300, 1500));
      host_on = 0;
      inv_mode = INV_OFF;
      ring_start(0, 1, REG_CLEAR, 32'h7, 0);
      repeat (rnd_range(0, 8))
        @(posedge ring_clk);
      if (round[0]) begin
        rst_left = CORE_RESET_CYCLES;
        cycles(skew);
        ring_left = RING_RESET_CYCLES;
      end else begin
        ring_left = RING_RESET_CYCLES;
        cycles(skew);
        rst_left = CORE_RESET_CYCLES;
      end
      ring_wait(0, kind, data);
      while (rst_left > 0 || !rst_n || ring_left > 0 || !ring_rst_n)
        @(posedge clk);
      wait_init();
      ring_start(1, 0, REG_ID, 32'd0, rcyc + 1);
      ring_wait(1, kind, data);
      if (kind != FLIT_RESPONSE || data !== ID_VALUE)
        fail($sformatf("%s: the next access, a read of ID, gave kind %0d data %08h", what, kind, data));
      expect_reset_counts(what);
      fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
    end
  endtask

  task automatic test_reset_clear();
    watchdog_cycles = 200000;
    check_reset_registers("power-up");
    fold_settings(FOLD_ALWAYS, FOLD_ALWAYS, 64, 1);
    ring_reset_clear();
    core_reset_clear();
    both_resets_clear();
    traffic_back(2000);
    drain_and_check(40000);
  endtask
