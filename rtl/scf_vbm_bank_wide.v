// Wide validity bitmap bank: the 256x256 SRAM holds one row per stripe (bit = index[9:2]),
// and the two programming stripes live in flop row words that sets and invalidations update
// without the SRAM. Invalidations of programmed rows queue in arrival order, read the row,
// clear the bit into the pending word and write it back when the port is free. Recheck and
// scan reads take the pending word when the rows match and clear the bit of every queued
// invalidation of that row, so the port order never changes what a read returns.

module scf_vbm_bank_wide (
  input          clk,
  input          rst,
  input          scan_en,

  input          open_valid,
  input          open_slot,
  input  [7:0]   open_stripe,
  input          set_valid,
  input  [7:0]   set_stripe,
  input  [7:0]   set_bit,
  input          retire_valid,
  input          retire_slot,
  output reg     retire_ack,
  output reg     win_set_done,
  output reg     win_set_slot,
  output reg     win_set_changed,
  output reg     win_inv_changed,
  output reg     win_inv_slot,

  input          inv_push,
  input  [7:0]   inv_stripe,
  input  [7:0]   inv_bit,
  output [2:0]   queue_count,

  output         dec_request,
  output [7:0]   dec_row,
  output         dec_drop,
  input          dec_pop,

  input          rck_valid,
  input  [7:0]   rck_stripe,
  input  [7:0]   rck_bit,
  output reg     rck_hit,

  input          scan_valid,
  input  [7:0]   scan_row,
  output reg     scan_wait,
  input  [2:0]   group_sel,
  output [31:0]  group_bits,

  input  [15:0]  bist_ctl,
  output         bist_fail
);

  // Invalidation queue
  reg  [7:0]   queue_stripe [0:3];
  reg  [7:0]   queue_bit [0:3];
  reg  [3:0]   queue_valid;
  reg  [3:0]   queue_live;
  reg  [1:0]   head;
  reg  [1:0]   tail;
  reg  [7:0]   head_stripe;
  reg  [7:0]   head_bit;

  wire         head_valid = queue_valid[head];
  wire         head_live = queue_live[head];
  wire [1:0]   head_next = head + 2'd1;

  assign queue_count = {2'b00, queue_valid[0]} + {2'b00, queue_valid[1]} + {2'b00, queue_valid[2]} + {2'b00, queue_valid[3]};

  // Read stage
  reg          read_rck;
  reg          read_scan;
  reg          read_inv;
  reg  [7:0]   read_select;
  reg          read_forward;
  reg          read_kill;
  reg  [3:0]   read_match;

  // Pending write word
  reg          pending_valid;
  reg  [7:0]   pending_tag;
  reg  [255:0] pending_word;

  // Decrement reports
  reg  [7:0]   dec_entry [0:1];
  reg  [1:0]   dec_held;
  reg  [1:0]   dec_dead;
  reg          dec_write;
  reg          dec_read;
  wire         dec_full = &dec_held;

  // Programming window
  wire [1:0]   slot_retire;
  wire [7:0]   slot_tag [0:1];
  wire [255:0] slot_word [0:1];
  wire [1:0]   set_hit;
  wire [1:0]   head_hit;
  wire [1:0]   word_open;
  wire [1:0]   word_load;
  wire [1:0]   inv_clear;

  wire [255:0] set_mask = 256'd1 << set_bit;
  wire [255:0] head_mask = 256'd1 << head_bit;

  wire         window_inv = head_live & ~read_inv & (|head_hit);
  wire         retire_any = |slot_retire;
  wire         retire_sel = ~slot_retire[0];
  wire         retire_go;

  // The retire writes the flop word as it stands. A write in a cycle that also updates
  // the slot does not count and is made again.
  wire         retire_done = retire_go & ~word_load[retire_sel];

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_slot
      localparam [0:0] SLOT = s;
      reg          valid;
      reg          retire;
      reg  [7:0]   tag;
      reg  [255:0] word;
      wire         word_clk;

      assign set_hit[s] = set_valid & valid & (tag == set_stripe);
      assign head_hit[s] = valid & (tag == head_stripe);
      assign inv_clear[s] = window_inv & head_hit[s];
      assign word_open[s] = open_valid & (open_slot == SLOT);
      assign word_load[s] = word_open[s] | set_hit[s] | inv_clear[s];

      assign slot_retire[s] = retire;
      assign slot_tag[s] = tag;
      assign slot_word[s] = word;

      // A set and an invalidation of one unit in one cycle leave it clear (set first)
      wire [255:0] word_next = word_open[s] ? 256'd0 : (word | (set_mask & {256{set_hit[s]}})) & ~(head_mask & {256{inv_clear[s]}});

      scf_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load[s]),
        .test_enable (scan_en),
        .gclk        (word_clk)
      );

      always @(posedge word_clk) begin
        word <= word_next;
      end

      always @(posedge clk) begin
        if (word_open[s])
          tag <= open_stripe;
      end

      always @(posedge clk) begin
        if (rst) begin
          valid <= 1'b0;
          retire <= 1'b0;
        end else begin
          if (word_open[s])
            valid <= 1'b1;
          else if (retire_done & (retire_sel == SLOT))
            valid <= 1'b0;

          if (retire_valid & (retire_slot == SLOT))
            retire <= 1'b1;
          else if (retire_done & (retire_sel == SLOT))
            retire <= 1'b0;
        end
      end
    end
  endgenerate

  // Window reports
  wire [255:0] set_word = set_hit[1] ? slot_word[1] : slot_word[0];
  wire [255:0] head_word = head_hit[1] ? slot_word[1] : slot_word[0];
  wire         head_set_same = (head_hit[1] ? set_hit[1] : set_hit[0]) & (set_bit == head_bit);

  always @(posedge clk) begin
    if (rst) begin
      win_set_done <= 1'b0;
      win_set_slot <= 1'b0;
      win_set_changed <= 1'b0;
      win_inv_changed <= 1'b0;
      win_inv_slot <= 1'b0;
      retire_ack <= 1'b0;
    end else begin
      win_set_done <= |set_hit;
      win_set_slot <= set_hit[1];
      win_set_changed <= (|set_hit) & ~set_word[set_bit];
      win_inv_changed <= window_inv & (head_word[head_bit] | head_set_same);
      win_inv_slot <= window_inv & head_hit[1];
      retire_ack <= retire_done;
    end
  end

  // Port arbitration
  // Order: recheck, scan read, pending write, retire write, invalidation read. The pending
  // write goes before a retire to avoid a late write of a reused stripe's old row landing
  // on the row that the retire has just written.
  wire         head_sram = head_live & ~read_inv & ~(|head_hit) & ~dec_full;
  wire         port_free = ~rck_valid & ~scan_wait;
  wire         scan_go = ~rck_valid & scan_wait;
  wire         pending_go = port_free & pending_valid;
  wire         inv_go = port_free & ~pending_valid & ~retire_any & head_sram;
  assign       retire_go = port_free & ~pending_valid & retire_any;

  wire [7:0]   retire_tag = slot_tag[retire_sel];
  wire [255:0] retire_word = slot_word[retire_sel];

  wire         sram_ce = rck_valid | scan_wait | pending_valid | retire_any | head_sram;
  wire         sram_we = port_free & (pending_valid | retire_any);
  wire [7:0]   sram_addr = rck_valid ? rck_stripe : scan_wait ? scan_row : pending_valid ? pending_tag : retire_any ? retire_tag : head_stripe;
  wire [255:0] sram_wdata = pending_valid ? pending_word : retire_word;
  wire [255:0] sram_rdata;

  scf_sram_256x256 u_sram (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail)
  );

  // Row compares for the next cycle's merge
  // Rechecks and scans are compared apart and picked at the flops. The late recheck
  // request then drives only the final select. An entry whose row is being merged stays
  // in the queue until the merge edge, so a read issued in the merge cycle clears its bit
  // through the queue compares. An invalidation read issues only with the pending word
  // empty and never takes the forward.
  wire [3:0]   scan_match;
  wire [3:0]   unit_match;
  wire [3:0]   queue_stale;
  wire         forward_rck = pending_valid & (pending_tag == rck_stripe);
  wire         forward_scan = pending_valid & (pending_tag == scan_row);

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      assign scan_match[e] = queue_live[e] & (queue_stripe[e] == scan_row);
      assign unit_match[e] = queue_live[e] & (queue_stripe[e] == rck_stripe) & (queue_bit[e] == rck_bit);
      assign queue_stale[e] = open_valid & queue_valid[e] & (queue_stripe[e] == open_stripe);
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      read_rck <= 1'b0;
      read_scan <= 1'b0;
      read_inv <= 1'b0;
    end else begin
      read_rck <= rck_valid;
      read_scan <= scan_go;
      read_inv <= inv_go;
    end
  end

  always @(posedge clk) begin
    read_select <= rck_valid ? rck_bit : head_bit;
    read_forward <= rck_valid ? forward_rck : forward_scan;
    read_kill <= |unit_match;
    read_match <= scan_match;
  end

  // Forwarding merge
  wire [255:0] read_word = read_forward ? pending_word : sram_rdata;
  wire         read_bit = read_word[read_select];

  // Recheck bit
  // The bit is registered next to the macro, after the merge and the kill of the read cycle,
  // so an invalidation or pending write after the read cannot change it. The flop reloads
  // every cycle and needs no reset, because read_rck has one.
  always @(posedge clk)
    rck_hit <= read_rck & read_bit & ~read_kill;

  // Queued entries keep their fields for a cycle after the compare, because a push only
  // fills a slot that was empty then.
  reg  [255:0] queued_mask;
  integer      i;

  always @(*) begin
    queued_mask = 256'd0;
    for (i = 0; i < 4; i = i + 1) begin
      if (read_match[i])
        queued_mask = queued_mask | (256'd1 << queue_bit[i]);
    end
  end

  // Read-modify-write
  // Only a change needs the write. The entry being merged is still the queue head, whose
  // decoder serves here too. A merge for a row that has been opened again since the read
  // was issued is dropped.
  wire         merge_keep = head_live & ~queue_stale[head];
  wire         merge_change = read_inv & read_bit & merge_keep;
  wire         pending_stale = open_valid & (pending_tag == open_stripe);
  wire         pending_clk;

  scf_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (read_inv),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always @(posedge pending_clk) begin
    pending_word <= sram_rdata & ~head_mask;
  end

  always @(posedge clk) begin
    if (read_inv)
      pending_tag <= head_stripe;
  end

  always @(posedge clk) begin
    if (rst)
      pending_valid <= 1'b0;
    else if (read_inv)
      pending_valid <= merge_change;
    else if (pending_go | pending_stale)
      pending_valid <= 1'b0;
  end

  // Queue push and pop
  // A dropped entry leaves when it reaches the head, without using the port
  wire queue_pop = window_inv | read_inv | (head_valid & ~head_live);

  always @(posedge clk) begin
    if (inv_push) begin
      queue_stripe[tail] <= inv_stripe;
      queue_bit[tail] <= inv_bit;
    end
  end

  // Head entry copy
  // The head is kept in its own flops to start the tag compares and bit decoders behind
  // it at a register rather than at the entry mux.
  wire head_from_push = queue_pop ? (inv_push & (tail == head_next)) : (inv_push & ~head_valid);

  always @(posedge clk) begin
    if (head_from_push) begin
      head_stripe <= inv_stripe;
      head_bit <= inv_bit;
    end else if (queue_pop) begin
      head_stripe <= queue_stripe[head_next];
      head_bit <= queue_bit[head_next];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      queue_valid <= 4'd0;
      queue_live <= 4'd0;
      head <= 2'd0;
      tail <= 2'd0;
    end else begin
      queue_live <= queue_live & ~queue_stale;
      if (inv_push) begin
        queue_valid[tail] <= 1'b1;
        queue_live[tail] <= 1'b1;
        tail <= tail + 2'd1;
      end
      if (queue_pop) begin
        queue_valid[head] <= 1'b0;
        queue_live[head] <= 1'b0;
        head <= head + 2'd1;
      end
    end
  end

  // Report queue
  // A report for a row that is opened again stays in place and is marked, and the
  // round-robin drops it when it is served. This keeps the pointers in order.
  wire       dec_push = merge_change;
  wire [1:0] dec_stale;

  assign dec_stale[0] = open_valid & dec_held[0] & (dec_entry[0] == open_stripe);
  assign dec_stale[1] = open_valid & dec_held[1] & (dec_entry[1] == open_stripe);

  assign dec_request = dec_held[dec_read];
  assign dec_row = dec_entry[dec_read];
  assign dec_drop = dec_dead[dec_read] | dec_stale[dec_read];

  // The free entry takes the row at every invalidation merge, and only a push makes it
  // count. This keeps the merge result, which follows the 256:1 select, off the entry's
  // eight load enables. An invalidation read issues only with an entry free, and no other
  // merge falls between its issue and its merge.
  always @(posedge clk) begin
    if (read_inv)
      dec_entry[dec_write] <= head_stripe;
  end

  always @(posedge clk) begin
    dec_dead <= dec_dead | dec_stale;
    if (dec_push)
      dec_dead[dec_write] <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      dec_held <= 2'd0;
      dec_write <= 1'b0;
      dec_read <= 1'b0;
    end else begin
      if (dec_push) begin
        dec_held[dec_write] <= 1'b1;
        dec_write <= ~dec_write;
      end
      if (dec_pop) begin
        dec_held[dec_read] <= 1'b0;
        dec_read <= ~dec_read;
      end
    end
  end

  // Scan capture
  reg  [255:0] capture_word;
  wire         capture_clk;

  scf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_scan),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always @(posedge capture_clk) begin
    capture_word <= read_word & ~queued_mask;
  end

  always @(posedge clk) begin
    if (rst)
      scan_wait <= 1'b0;
    else if (scan_valid)
      scan_wait <= 1'b1;
    else if (scan_go)
      scan_wait <= 1'b0;
  end

  assign group_bits = capture_word[{group_sel, 5'b00000} +: 32];

endmodule
