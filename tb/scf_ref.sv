// Reference model of the SCF block state, used by the testbench scoreboard

package scf_ref_pkg;

  localparam int UNITS = 1 << 18;
  localparam int STRIPES = 256;
  localparam int STRIPE_UNITS = 1024;

  // Invalidation to recheck or scan read, as the interface guarantees it
  localparam int VISIBLE_CYCLES = 5;
  // Earliest invalidation after the unit's program completion
  localparam int INV_AFTER_PROGRAM = 16;

  typedef struct {
    bit busy;
    int unit;
    int pu;
    int pos;
    bit close;
    int t_cmd;
  } tag_t;

  typedef struct {
    int unit;
    int pu;
    int pos;
    bit close;
    int t_cpl;
    bit lone;
  } pending_t;

  typedef struct {
    int unit;
    int pu;
    int pos;
    bit close;
    int t_cmd;
  } numbered_t;

  // Commands may leave on different channels out of survivor order, by as
  // much as the fold's per-channel issue registers hold them back
  localparam int REORDER_LIMIT = 4000;

  class scf_ref;

    int errors;
    int bench_errors;
    int max_print = 25;
    int now;

    // Mirror of the GUARD register
    int guard = 64;

    // Gather width from CONFIG, and the emit cycles of the longest scan
    // since SCAN_CYCLES_MAX was last cleared
    int gather_width = 0;
    int scan_emit_max;
    bit scan_emit_known;

    // Per unit, times are clk edge numbers and -1 means never
    int u_prog[UNITS];
    int u_inv[UNITS];
    int u_rec[UNITS];
    bit u_cmd[UNITS];

    // Per stripe, for its latest incarnation since reset
    bit s_used[STRIPES];
    bit s_passed[STRIPES];
    int s_inc[STRIPES];
    int s_done[STRIPES];
    int s_t_closed[STRIPES];
    int s_t_open[STRIPES];
    int s_cmds[STRIPES];
    int s_recs[STRIPES];
    int s_last_idx[STRIPES];
    int s_t_first_cmd[STRIPES];
    int s_t_first_seen[STRIPES];
    int s_t_last_rec[STRIPES];

    // Allocation and fold order
    longint host_count;
    int fold_ptr;
    int exp_pu;
    int exp_pos;
    bit any_cmd;
    bit last_close;
    int last_stripe;
    bit stop_close;

    // Channels and records
    int exp_unit[4][$];
    logic [63:0] exp_desc[4][$];
    tag_t tags[4][64];
    pending_t pending[int unsigned];
    numbered_t waiting[int];

    // Event counts since reset
    longint n_host;
    longint n_inv;
    longint n_upd;
    longint n_drop;
    longint n_cmd;
    longint n_prog_sent;
    longint n_prog_done;
    longint n_closed;
    longint n_passed;
    longint n_pass_nocmd;
    longint n_pass_empty;
    int lat_max;

    function new();
      reset(0);
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= max_print)
        $display("BENCH FAIL cycle %0d: %s", now, msg);
      else if (errors == max_print + 1)
        $display("scf_tb: further failures are counted but not printed");
    endfunction

    // A stimulus that breaks the interface contract is a fault of the bench
    function void bench_fail(string msg);
      bench_errors++;
      fail({"bench stimulus: ", msg});
    endfunction

    function void reset(int t);
      now = t;
      host_count = 0;
      fold_ptr = 0;
      exp_pu = 0;
      exp_pos = 0;
      any_cmd = 0;
      last_close = 0;
      last_stripe = -1;
      stop_close = 0;
      for (int s = 0; s < STRIPES; s++) begin
        s_used[s] = 0;
        s_passed[s] = 0;
        s_done[s] = 0;
        s_cmds[s] = 0;
        s_recs[s] = 0;
      end
      for (int c = 0; c < 4; c++) begin
        exp_unit[c].delete();
        exp_desc[c].delete();
        for (int t = 0; t < 64; t++)
          tags[c][t].busy = 0;
      end
      pending.delete();
      waiting.delete();
      n_host = 0;
      n_inv = 0;
      n_upd = 0;
      n_drop = 0;
      n_cmd = 0;
      n_prog_sent = 0;
      n_prog_done = 0;
      n_closed = 0;
      n_passed = 0;
      n_pass_nocmd = 0;
      n_pass_empty = 0;
      guard = 64;
      scan_emit_max = 0;
      scan_emit_known = 1;
    endfunction

    function int stripe_of(int unit);
      return unit >> 10;
    endfunction

    function int index_of(int unit);
      return unit & 1023;
    endfunction

    // A unit the fold may leave out: invalidated before the reference time
    function bit excused(int unit, int t_ref);
      return u_inv[unit] >= 0 && u_inv[unit] < t_ref;
    endfunction

    // A group of n survivors takes ceil(n / W) emit cycles
    function int scan_emit_cycles(int s);
      int total = 0;
      for (int group = 0; group < 8; group++) begin
        int n = 0;
        for (int i = 128 * group; i < 128 * (group + 1); i++)
          if (u_cmd[(s << 10) | i])
            n++;
        total += (n + gather_width - 1) / gather_width;
      end
      return total;
    endfunction

    // Every unit that was not invalidated before the invalidation's own
    // scan must have been read back
    function void pass_stripe(int s, int t);
      int t_ref;
      bit all_early;
      if (!s_used[s] || s_done[s] != STRIPE_UNITS) begin
        fail($sformatf("fold passed stripe %0d before it closed (%0d completions)", s, s_done[s]));
        s_passed[s] = 1;
        return;
      end
      t_ref = (s_cmds[s] > 0) ? s_t_first_cmd[s] : t;
      for (int i = s_last_idx[s] + 1; i < STRIPE_UNITS; i++) begin
        int u = (s << 10) | i;
        if (!excused(u, t_ref))
          fail($sformatf("valid unit %05h of stripe %0d was never read back", u, s));
      end
      if (s_cmds[s] > 0 && gather_width > 0) begin
        int emit = scan_emit_cycles(s);
        if (emit > scan_emit_max)
          scan_emit_max = emit;
      end
      if (s_cmds[s] == 0) begin
        n_pass_nocmd++;
        all_early = 1;
        for (int i = 0; i < STRIPE_UNITS; i++) begin
          int u = (s << 10) | i;
          if (u_inv[u] < 0 || u_inv[u] + VISIBLE_CYCLES > s_t_closed[s] + 1)
            all_early = 0;
        end
        if (all_early)
          n_pass_empty++;
      end
      s_passed[s] = 1;
      n_passed++;
    endfunction

    // Pass every stripe from the fold pointer up to, not including, stop
    function void advance_to(int stop, int t);
      int steps = 0;
      while (fold_ptr != stop && steps < STRIPES) begin
        if (!s_passed[fold_ptr])
          pass_stripe(fold_ptr, t);
        fold_ptr = (fold_ptr + 1) % STRIPES;
        steps++;
      end
    endfunction

    function void open_stripe(int s, int t);
      int older = (s + STRIPES - 2) % STRIPES;
      if (s_used[older] && s_done[older] != STRIPE_UNITS)
        fail($sformatf("stripe %0d opened while stripe %0d still programs (%0d completions): third window stripe",
                       s, older, s_done[older]));
      if (s_used[s]) begin
        if (!s_passed[s])
          advance_to((s + 1) % STRIPES, t);
        if (s_recs[s] != s_cmds[s])
          fail($sformatf("stripe %0d reused with %0d of %0d records outstanding", s, s_cmds[s] - s_recs[s], s_cmds[s]));
        else if (s_cmds[s] > 0 && t < s_t_last_rec[s] + guard)
          fail($sformatf("stripe %0d reused %0d cycles after its last record, guard %0d", s, t - s_t_last_rec[s], guard));
      end
      s_used[s] = 1;
      s_passed[s] = 0;
      s_inc[s]++;
      s_done[s] = 0;
      s_t_closed[s] = -1;
      s_t_open[s] = t;
      s_cmds[s] = 0;
      s_recs[s] = 0;
      s_last_idx[s] = -1;
      s_t_first_cmd[s] = -1;
      s_t_first_seen[s] = -1;
      s_t_last_rec[s] = -1;
      for (int i = 0; i < STRIPE_UNITS; i++) begin
        int u = (s << 10) | i;
        u_prog[u] = -1;
        u_inv[u] = -1;
        u_rec[u] = -1;
        u_cmd[u] = 0;
      end
    endfunction

    // Host descriptor accepted at edge t: returns its unit
    function int host_accept(int t, logic [63:0] desc);
      int u = int'(host_count % UNITS);
      int s = stripe_of(u);
      int i = index_of(u);
      now = t;
      if (i == 0)
        open_stripe(s, t);
      exp_unit[i & 3].push_back(u);
      exp_desc[i & 3].push_back(desc);
      host_count++;
      n_host++;
      return u;
    endfunction

    function void prog_sent(int ch, int t, int unit, logic [63:0] desc);
      now = t;
      if (exp_unit[ch].size() == 0) begin
        fail($sformatf("ch%0d program descriptor for unit %05h that the host never sent", ch, unit));
        return;
      end
      if (exp_unit[ch][0] != unit || exp_desc[ch][0] !== desc)
        fail($sformatf("ch%0d program descriptor unit %05h desc %016h, expected unit %05h desc %016h",
                       ch, unit, desc, exp_unit[ch][0], exp_desc[ch][0]));
      void'(exp_unit[ch].pop_front());
      void'(exp_desc[ch].pop_front());
      n_prog_sent++;
    endfunction

    function void prog_done(int t, int unit);
      int s = stripe_of(unit);
      u_prog[unit] = t;
      n_prog_done++;
      s_done[s]++;
      if (s_done[s] == STRIPE_UNITS) begin
        s_t_closed[s] = t;
        n_closed++;
      end
    endfunction

    // Whether the interface lets the FTL invalidate this unit at edge t
    function bit inv_allowed(int unit, int t);
      int s = stripe_of(unit);
      if (!s_used[s] || u_prog[unit] < 0 || t < u_prog[unit] + INV_AFTER_PROGRAM)
        return 0;
      if (u_rec[unit] >= 0 && t > u_rec[unit] + guard)
        return 0;
      if (s_passed[s] && !u_cmd[unit])
        return 0;
      return 1;
    endfunction

    function void inv_accept(int t, int unit);
      now = t;
      if (!inv_allowed(unit, t) && u_inv[unit] < 0)
        bench_fail($sformatf("invalidation of unit %05h outside its window", unit));
      if (u_inv[unit] < 0)
        u_inv[unit] = t;
      n_inv++;
    endfunction

    // A command as it leaves its channel port
    function void cmd_seen(int ch, int t, logic [47:0] cmd);
      int u = cmd[17:0];
      int tag = cmd[23:18];
      int pos = cmd[28:24];
      int pu = cmd[34:29];
      bit close = cmd[35];
      int s = stripe_of(u);
      int key = pu * 32 + pos;
      numbered_t item;
      now = t;
      n_cmd++;
      if (cmd[47:36] != 0)
        fail($sformatf("ch%0d command reserved bits %03h", ch, cmd[47:36]));
      if ((index_of(u) & 3) != ch)
        fail($sformatf("command for unit %05h on channel %0d", u, ch));
      if (tags[ch][tag].busy)
        fail($sformatf("ch%0d command reuses tag %0d still outstanding for unit %05h", ch, tag, tags[ch][tag].unit));
      if (s_used[s] && (s_t_first_seen[s] < 0 || t < s_t_first_seen[s]))
        s_t_first_seen[s] = t;
      tags[ch][tag].busy = 1;
      tags[ch][tag].unit = u;
      tags[ch][tag].pu = pu;
      tags[ch][tag].pos = pos;
      tags[ch][tag].close = close;
      tags[ch][tag].t_cmd = t;

      if (waiting.exists(key))
        fail($sformatf("units %05h and %05h both numbered pu %0d pos %0d", waiting[key].unit, u, pu, pos));
      item.unit = u;
      item.pu = pu;
      item.pos = pos;
      item.close = close;
      item.t_cmd = t;
      waiting[key] = item;
      drain_numbered(t);
    endfunction

    // Take commands in numbering order
    function void drain_numbered(int t);
      int key = exp_pu * 32 + exp_pos;
      int oldest_key;
      int oldest_t;
      while (waiting.exists(key)) begin
        numbered_t item = waiting[key];
        waiting.delete(key);
        cmd_in_order(item);
        key = exp_pu * 32 + exp_pos;
      end
      if (waiting.size() == 0)
        return;
      oldest_t = t;
      oldest_key = -1;
      foreach (waiting[k])
        if (waiting[k].t_cmd <= oldest_t) begin
          oldest_t = waiting[k].t_cmd;
          oldest_key = k;
        end
      if (t - oldest_t > REORDER_LIMIT) begin
        fail($sformatf("no command numbered pu %0d pos %0d, while unit %05h (pu %0d pos %0d) waits",
                       exp_pu, exp_pos, waiting[oldest_key].unit, waiting[oldest_key].pu, waiting[oldest_key].pos));
        exp_pu = waiting[oldest_key].pu;
        exp_pos = waiting[oldest_key].pos;
        drain_numbered(t);
      end
    endfunction

    function void cmd_in_order(numbered_t item);
      int u = item.unit;
      int s = stripe_of(u);
      int i = index_of(u);
      int t = item.t_cmd;
      if (!s_used[s] || s_done[s] != STRIPE_UNITS)
        fail($sformatf("command for unit %05h of stripe %0d, which has not closed", u, s));
      else if (s_passed[s])
        fail($sformatf("command for unit %05h of stripe %0d after the fold had left it", u, s));
      else begin
        if (s != fold_ptr)
          advance_to(s, t);
        if (s_cmds[s] == 0)
          s_t_first_cmd[s] = s_t_first_seen[s];
        if (i <= s_last_idx[s])
          fail($sformatf("unit %05h numbered after unit %05h of its stripe", u, (s << 10) | s_last_idx[s]));
        else
          for (int k = s_last_idx[s] + 1; k < i; k++)
            if (!excused((s << 10) | k, s_t_first_cmd[s]))
              fail($sformatf("valid unit %05h skipped before unit %05h", (s << 10) | k, u));
        if (u_inv[u] >= 0 && u_inv[u] + VISIBLE_CYCLES <= s_t_closed[s] + 1)
          fail($sformatf("unit %05h read back though invalidated at %0d, before its stripe closed at %0d",
                         u, u_inv[u], s_t_closed[s]));
        if (i > s_last_idx[s])
          s_last_idx[s] = i;
        s_cmds[s]++;
        u_cmd[u] = 1;
      end

      // Close rules
      if (stop_close && s == last_stripe)
        fail($sformatf("program unit closed at a stop before the last survivor of stripe %0d", s));
      if (item.pos == 31 && !item.close)
        fail($sformatf("unit %05h at position 31 without close", u));
      stop_close = item.close && item.pos != 31;
      last_close = item.close;
      last_stripe = s;
      any_cmd = 1;
      if (item.close || item.pos == 31) begin
        exp_pu = (item.pu + 1) % 64;
        exp_pos = 0;
      end else begin
        exp_pu = item.pu;
        exp_pos = item.pos + 1;
      end
    endfunction

    function void read_done(int ch, int t, int tag, int unsigned lba, bit lone);
      pending_t p;
      if (!tags[ch][tag].busy) begin
        bench_fail($sformatf("ch%0d read completion for idle tag %0d", ch, tag));
        return;
      end
      p.unit = tags[ch][tag].unit;
      p.pu = tags[ch][tag].pu;
      p.pos = tags[ch][tag].pos;
      p.close = tags[ch][tag].close;
      p.t_cpl = t;
      p.lone = lone;
      pending[lba] = p;
      tags[ch][tag].busy = 0;
    endfunction

    // Record taken at edge t, first shown after edge v; returns 1 for an update
    function bit record(int t, int v, logic [63:0] data, output int latency);
      int unsigned lba = data[31:0];
      pending_t p;
      int a;
      int s;
      int threshold;
      bit update = data[63];
      now = t;
      latency = -1;
      if (!pending.exists(lba)) begin
        fail($sformatf("map record %016h has no read completion outstanding (lost LBA or duplicate)", data));
        return update;
      end
      p = pending[lba];
      pending.delete(lba);
      if (data[49:32] != p.unit[17:0] || data[55:51] != p.pos[4:0] || data[61:56] != p.pu[5:0] ||
          data[62] != p.close || data[50] != 1'b0)
        fail($sformatf("map record %016h, expected unit %05h pu %0d pos %0d close %0d",
                       data, p.unit, p.pu, p.pos, p.close));
      a = u_inv[p.unit];
      threshold = p.lone ? p.t_cpl + 4 : v - 1;
      if (update && a >= 0 && a <= p.t_cpl - 2)
        fail($sformatf("update for unit %05h invalidated at %0d, completion at %0d", p.unit, a, p.t_cpl));
      if (!update && (a < 0 || a >= threshold))
        fail($sformatf("drop for unit %05h (invalidated at %0d), completion at %0d, record shown at %0d",
                       p.unit, a, p.t_cpl, v));
      if (p.lone) begin
        latency = v - p.t_cpl;
        if (latency > lat_max)
          lat_max = latency;
      end
      s = stripe_of(p.unit);
      s_recs[s]++;
      s_t_last_rec[s] = t;
      u_rec[p.unit] = t;
      if (update)
        n_upd++;
      else
        n_drop++;
      return update;
    endfunction

    function int pending_records();
      return pending.size();
    endfunction

    function int outstanding_tags();
      int n = 0;
      for (int c = 0; c < 4; c++)
        for (int t = 0; t < 64; t++)
          if (tags[c][t].busy)
            n++;
      return n;
    endfunction

    function int queued_programs();
      return exp_unit[0].size() + exp_unit[1].size() + exp_unit[2].size() + exp_unit[3].size();
    endfunction

    // Whether the stripe's last record has left (the fold has passed it)
    function bit stripe_drained(int s);
      return s_used[s] && s_passed[s] && s_recs[s] == s_cmds[s];
    endfunction

    // After the block has freed every closed stripe
    function void final_check(int t);
      now = t;
      while (s_used[fold_ptr] && !s_passed[fold_ptr] && s_done[fold_ptr] == STRIPE_UNITS)
        advance_to((fold_ptr + 1) % STRIPES, t);
      for (int s = 0; s < STRIPES; s++)
        if (s_used[s] && !s_passed[s] && s_done[s] == STRIPE_UNITS)
          fail($sformatf("stripe %0d closed but never folded", s));
      if (pending.size() != 0)
        fail($sformatf("%0d read completions without a map record", pending.size()));
      if (outstanding_tags() != 0)
        fail($sformatf("%0d commands never completed by the bench", outstanding_tags()));
      if (queued_programs() != 0)
        fail($sformatf("%0d host descriptors never sent to a channel", queued_programs()));
      if (waiting.size() != 0)
        fail($sformatf("%0d commands wait for pu %0d pos %0d, which never came", waiting.size(), exp_pu, exp_pos));
      if (any_cmd && !last_close)
        fail($sformatf("last program unit %0d left open at position %0d", exp_pu, exp_pos - 1));
    endfunction

  endclass

endpackage
