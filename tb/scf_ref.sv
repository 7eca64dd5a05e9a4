// Reference model of the SCF block state, used by the testbench scoreboard

package scf_ref_pkg;

  localparam int UNITS = 1 << 18;
  localparam int STRIPES = 256;
  localparam int STRIPE_UNITS = 1024;

  // Invalidation to recheck or scan read, as the interface guarantees it
  localparam int VISIBLE_CYCLES = 5;
  // Least clk edges from a bank's scan read to a command that the scan leads
  // to: read in cycle r, command sampled at edge r + 10. An invalidation
  // accepted at edge a reaches its bank's queue for the read of cycle a + 1,
  // so one accepted 10 edges or less before the stripe's first command is read back.
  localparam int SCAN_LEAD = 10;
  // Earliest invalidation after the unit's program completion
  localparam int INV_AFTER_PROGRAM = 16;
  // Map queue records at or under which a new read completion is never parked
  localparam int MAP_ROOM = 123;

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
    int recheck_at;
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

  // Free stripe pool. The count shows an open within OPEN_LAG cycles of the
  // stripe's first unit at the host port, and a free no earlier than
  // GUARD_SLACK cycles before the guard after the stripe's last record ends.
  localparam int OPEN_LAG = 8;
  localparam int GUARD_SLACK = 4;
  localparam int HISTORY = 4096;

  // Pool states of a stripe
  localparam int POOL_FREE = 0;
  localparam int POOL_OPENING = 1;
  localparam int POOL_USED = 2;
  localparam int POOL_MAYBE = 3;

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
    // Read completions still without their record, by the edge they were sampled at
    int unrecorded[int];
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

    // Records judged by the exact recheck rule and by its bounds, over the run
    longint n_rec_exact;
    longint n_rec_bounded;

    // Free stripe pool: stripes known free, being opened, in use, or free
    // as far as the model can tell but not yet seen to be
    int p_state[STRIPES];
    int p_opened[STRIPES];
    int s_need[STRIPES];
    int s_seen[STRIPES];
    int s_guard[STRIPES];
    int opening[$];
    int maybe[$];
    int free_next;
    int n_free;
    int n_unsure;
    int last_open;

    // Register writes that move the pool or the flag, while in flight
    bit fold_on;
    int fold_on_last;
    bit guard_writing;
    int guard_next;
    bit clear_open;
    bit clear_zero;
    int clear_last;

    // Bounds of STATUS.pool_empty_seen for the coming cycle
    bit flag_lo;
    bit flag_hi;

    // Per cycle bounds, for reads whose core cycle is known only to a window
    int h_first;
    int h_last;
    int h_lo[HISTORY];
    int h_hi[HISTORY];
    bit h_flag_lo[HISTORY];
    bit h_flag_hi[HISTORY];
    bit h_opening[HISTORY];

    // STATUS reads judged, and those with one possible flag or count
    int n_status;
    int n_flag_exact;
    int n_count_exact;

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
      unrecorded.delete();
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
      pool_reset(t);
      flag_lo = 0;
      flag_hi = 0;
    endfunction

    // BIST holds the units in reset, and the flag keeps its value
    function void bist_start(int t);
      bit lo = flag_lo;
      bit hi = flag_hi;
      reset(t);
      flag_lo = lo;
      flag_hi = hi;
    endfunction

    function void pool_reset(int t);
      for (int s = 0; s < STRIPES; s++) begin
        p_state[s] = POOL_FREE;
        s_need[s] = 0;
        s_seen[s] = 0;
        s_guard[s] = 64;
      end
      opening.delete();
      maybe.delete();
      free_next = 0;
      n_free = STRIPES;
      n_unsure = 0;
      last_open = -1000000;
      fold_on = 1;
      fold_on_last = t;
      guard_writing = 0;
      clear_open = 0;
      clear_last = -1000000;
      h_first = t;
      h_last = t - 1;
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
      t_ref = (s_cmds[s] > 0) ? s_t_first_cmd[s] - SCAN_LEAD : t;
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
      if (p_state[s] == POOL_USED || p_state[s] == POOL_OPENING)
        fail($sformatf("stripe %0d opened again before it could have been freed", s));
      pool_take(s, t);
      s_need[s] = 0;
      s_seen[s] = 0;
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
      if (u_inv[unit] < 0)
        s_need[s]++;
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
      if (u_inv[unit] < 0 && u_prog[unit] >= 0 && u_rec[unit] < 0)
        s_need[stripe_of(unit)]--;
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
      if (s_used[s])
        s_seen[s]++;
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
            if (!excused((s << 10) | k, s_t_first_cmd[s] - SCAN_LEAD))
              fail($sformatf("valid unit %05h skipped before unit %05h", (s << 10) | k, u));
        if (u_inv[u] >= 0 && u_inv[u] < s_t_closed[s])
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
      p.recheck_at = -1;
      pending[lba] = p;
      unrecorded[t]++;
      tags[ch][tag].busy = 0;
    endfunction

    // The only read completion sampled at edge t, with the map queue short of
    // its room limit, enters the record pipeline at once and is rechecked in
    // cycle t + 2
    function void read_alone(int t, int unsigned lba);
      if (pending.exists(lba) && pending[lba].t_cpl == t)
        pending[lba].recheck_at = t + 2;
    endfunction

    // Record taken at edge t, first shown after edge v; returns 1 for an update
    function bit record(int t, int v, logic [63:0] data, output int latency);
      int unsigned lba = data[31:0];
      pending_t p;
      int a;
      int s;
      bit update = data[63];
      now = t;
      latency = -1;
      if (!pending.exists(lba)) begin
        fail($sformatf("map record %016h has no read completion outstanding (lost LBA or duplicate)", data));
        return update;
      end
      p = pending[lba];
      pending.delete(lba);
      if (--unrecorded[p.t_cpl] == 0)
        unrecorded.delete(p.t_cpl);
      if (data[49:32] != p.unit[17:0] || data[55:51] != p.pos[4:0] || data[61:56] != p.pu[5:0] ||
          data[62] != p.close || data[50] != 1'b0)
        fail($sformatf("map record %016h, expected unit %05h pu %0d pos %0d close %0d",
                       data, p.unit, p.pu, p.pos, p.close));
      // An invalidation accepted at edge a is seen by a recheck issued in a + 1
      // and later. Where the ports leave the recheck's cycle open, it lies
      // after the completion's cycle and at least three cycles before the record.
      a = u_inv[p.unit];
      if (p.lone && p.recheck_at < 0)
        bench_fail($sformatf("completion at %0d for unit %05h was meant to be alone", p.t_cpl, p.unit));
      if (p.recheck_at >= 0) begin
        n_rec_exact++;
        if (update && a >= 0 && a < p.recheck_at)
          fail($sformatf("update for unit %05h invalidated at %0d, recheck issued in %0d", p.unit, a, p.recheck_at));
        if (!update && (a < 0 || a >= p.recheck_at))
          fail($sformatf("drop for unit %05h (invalidated at %0d), recheck issued in %0d", p.unit, a, p.recheck_at));
      end else begin
        n_rec_bounded++;
        if (update && a >= 0 && a <= p.t_cpl + 1)
          fail($sformatf("update for unit %05h invalidated at %0d, completion at %0d", p.unit, a, p.t_cpl));
        if (!update && (a < 0 || a >= v - 3))
          fail($sformatf("drop for unit %05h (invalidated at %0d), completion at %0d, record shown at %0d",
                         p.unit, a, p.t_cpl, v));
      end
      if (p.lone) begin
        latency = v - p.t_cpl;
        if (latency > lat_max)
          lat_max = latency;
      end
      s = stripe_of(p.unit);
      s_recs[s]++;
      s_t_last_rec[s] = t;
      if (u_rec[p.unit] < 0 && u_inv[p.unit] < 0)
        s_need[s]--;
      s_guard[s] = (guard_writing && guard_next < guard) ? guard_next : guard;
      u_rec[p.unit] = t;
      if (update)
        n_upd++;
      else
        n_drop++;
      return update;
    endfunction

    // Whether a read completion sampled at edge t or earlier still waits for its record
    function bit waiting_since(int t);
      int first;
      return unrecorded.first(first) && first <= t;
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

    // ---------------------------------------------------------------
    // Free stripe count and STATUS.pool_empty_seen

    function void pool_take(int s, int t);
      case (p_state[s])
        POOL_FREE: n_free--;
        POOL_MAYBE: begin
          n_unsure--;
          foreach (maybe[k])
            if (maybe[k] == s) begin
              maybe.delete(k);
              break;
            end
        end
        POOL_OPENING: begin
          n_unsure--;
          foreach (opening[k])
            if (opening[k] == s) begin
              opening.delete(k);
              break;
            end
        end
        default: ;
      endcase
      p_state[s] = POOL_OPENING;
      p_opened[s] = t;
      n_unsure++;
      opening.push_back(s);
      last_open = t;
    endfunction

    // Whether the block may have freed the stripe by cycle t: it closed while
    // folding could run, every valid unit and every read-back has its record,
    // and the guard after the last record is over
    function bit may_be_free(int s, int t);
      if (!s_used[s] || s_done[s] != STRIPE_UNITS || s_need[s] != 0 || s_recs[s] != s_seen[s])
        return 0;
      if (fold_on_last < s_t_closed[s])
        return 0;
      if (s_recs[s] > 0)
        return t >= s_t_last_rec[s] + s_guard[s] - GUARD_SLACK;
      return 1;
    endfunction

    // Once a cycle, after the events of clk edge t
    function void tick(int t);
      int k = t % HISTORY;
      bit zero_sure;
      bit zero_maybe;
      if (fold_on)
        fold_on_last = t;
      while (opening.size() > 0 && t > p_opened[opening[0]] + OPEN_LAG) begin
        p_state[opening[0]] = POOL_USED;
        n_unsure--;
        void'(opening.pop_front());
      end

      // Stripes are freed in ring order
      for (int steps = 0; steps < STRIPES && p_state[free_next] == POOL_USED && may_be_free(free_next, t); steps++) begin
        p_state[free_next] = POOL_MAYBE;
        n_unsure++;
        maybe.push_back(free_next);
        free_next = (free_next + 1) % STRIPES;
      end

      h_lo[k] = n_free;
      h_hi[k] = n_free + n_unsure;
      h_flag_lo[k] = flag_lo;
      h_flag_hi[k] = flag_hi;
      h_opening[k] = opening.size() > 0;
      h_last = t;

      // The flag takes the count of this cycle, and a set counts after a clear
      zero_sure = (n_free + n_unsure == 0);
      zero_maybe = (n_free == 0);
      if (clear_open) begin
        clear_zero |= zero_maybe;
        flag_lo = zero_sure;
      end else
        flag_lo |= zero_sure;
      flag_hi |= zero_maybe;
    endfunction

    // A write of CLEAR with bit 2, from its request to its response
    function void clear_begin();
      clear_open = 1;
      clear_zero = 0;
    endfunction

    function void clear_end(bit done);
      if (clear_open && done)
        flag_hi = clear_zero;
      clear_open = 0;
      clear_last = now;
    endfunction

    function void control_begin(bit enable);
      if (enable)
        fold_on = 1;
    endfunction

    function void control_end(bit done, bit enable);
      if (done && !enable)
        fold_on = 0;
    endfunction

    function void guard_begin(int value);
      guard_writing = 1;
      guard_next = value;
    endfunction

    function void guard_end(bit done, int value);
      if (done)
        guard = value;
      guard_writing = 0;
    endfunction

    // A STATUS read served in some core cycle from a to b
    function void status_read(int a, int b, logic [31:0] value);
      int first = a - 1;
      int last = b + 1;
      int lo = STRIPES + 1;
      int hi = -1;
      bit can_clear = 0;
      bit can_set = 0;
      bit exact = 1;
      bit opens = 0;
      bit zero_since = 0;
      int count = value[8:0];
      if (first < h_first)
        first = h_first;
      if (last > h_last)
        last = h_last;
      if (last < first || h_last - first >= HISTORY - 1)
        return;
      n_status++;
      for (int t = first; t <= last; t++) begin
        int k = t % HISTORY;
        if (h_lo[k] < lo)
          lo = h_lo[k];
        if (h_hi[k] > hi)
          hi = h_hi[k];
        if (h_lo[k] != h_hi[k] || h_lo[k] != h_lo[first % HISTORY])
          exact = 0;
        if (!h_flag_lo[k])
          can_clear = 1;
        if (h_flag_hi[k])
          can_set = 1;
        if (h_opening[k])
          opens = 1;
      end
      for (int t = first; t <= h_last; t++)
        if (h_lo[t % HISTORY] == 0)
          zero_since = 1;

      if (can_set != can_clear)
        n_flag_exact++;
      if (exact)
        n_count_exact++;
      if (value[12] && !can_set)
        fail($sformatf("STATUS %08h shows pool_empty_seen, but the free stripe count was not 0 since the last clear or reset", value));
      if (!value[12] && !can_clear)
        fail($sformatf("STATUS %08h has pool_empty_seen clear, but the free stripe count was 0 since the last clear", value));
      if (exact && count != lo)
        fail($sformatf("STATUS %08h shows %0d free stripes, expected %0d", value, count, lo));
      else if (count < lo || count > hi)
        fail($sformatf("STATUS %08h shows %0d free stripes, expected %0d to %0d", value, count, lo, hi));

      // What the read tells: stripes freed by then, in ring order, and the flag
      if (!opens && opening.size() == 0 && last_open < first)
        for (int k = count - n_free; k > 0 && maybe.size() > 0; k--) begin
          p_state[maybe[0]] = POOL_FREE;
          n_unsure--;
          n_free++;
          void'(maybe.pop_front());
        end
      if (value[12] && !clear_open && clear_last < first)
        flag_lo = 1;
      if (!value[12] && !zero_since)
        flag_hi = 0;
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
