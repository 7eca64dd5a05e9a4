// Validity bitmap of the wide derivative: four 256x256 banks selected by index[1:0], so a
// stripe is one 1,024-bit row across them and bank c takes channel c's sets alone. This
// level registers the invalidation port, holds inv_ready low while any bank queue could
// overflow, steers requests to their banks and serves their decrement reports round-robin.
// Its ports are those of the eight-bank bitmap, so the upper four positions of each
// per-bank output are filled in for the units that read them.

module scf_vbm (
  input              clk,
  input              rst,
  input              port_rst,
  input              scan_en,
  input              init_done,

  input              inv_valid,
  output reg         inv_ready,
  input      [17:0]  inv_unit,
  output             inv_accepted,

  input      [3:0]   set_valid,
  input      [71:0]  set_unit,
  input              open_valid,
  input              open_slot,
  input      [7:0]   open_stripe,
  input              retire_valid,
  input              retire_slot,
  output     [7:0]   retire_ack,
  output     [7:0]   win_set_done,
  output     [7:0]   win_set_slot,
  output     [7:0]   win_set_changed,
  output     [7:0]   win_inv_changed,
  output     [7:0]   win_inv_slot,
  output             dec_valid,
  output reg [7:0]   dec_stripe,
  input              dec_hold,

  input              scan_valid,
  input      [7:0]   scan_stripe,
  output reg         scan_done,
  output             scan_hold,
  input      [2:0]   group_sel,
  output     [127:0] group_bits,

  input              rck_valid,
  input      [17:0]  rck_unit,
  output             rck_hit,

  input      [15:0]  bist_ctl,
  output     [7:0]   bist_fail
);

  // Invalidation port
  reg  [17:0] inv_held_unit;
  reg         inv_held;
  wire        inv_take = inv_valid & inv_ready;
  wire [3:0]  bank_room;
  wire [11:0] queue_count;

  assign inv_accepted = inv_held;

  always @(posedge clk) begin
    if (port_rst) begin
      inv_ready <= 1'b0;
      inv_held <= 1'b0;
    end else begin
      inv_ready <= &bank_room & init_done;
      inv_held <= inv_take;
    end
  end

  always @(posedge clk) begin
    if (inv_take)
      inv_held_unit <= inv_unit;
  end

  // Drop a held invalidation of the stripe being opened. It was taken before the open, so
  // it belongs to the previous use.
  wire        inv_push = inv_held & ~(open_valid & (inv_held_unit[17:10] == open_stripe));

  // Scan row
  reg  [7:0]  scan_row;
  reg         scan_active;
  wire [3:0]  bank_scan_wait;
  wire        scan_last = scan_active & ~(|bank_scan_wait);

  always @(posedge clk) begin
    if (scan_valid)
      scan_row <= scan_stripe;
  end

  always @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      scan_active <= scan_valid | (scan_active & ~scan_last);
      scan_done <= scan_last;
    end
  end

  // Scan wait bound
  // Rechecks take a bank's port before a waiting scan read, and rechecks of one bank in a
  // row would hold the read for as long as they last, so a long wait holds the fold
  // engine's entry for a cycle.
  scf_scan_wait u_scan_wait (
    .clk          (clk),
    .rst          (rst),
    .scan_valid   (scan_valid),
    .scan_waiting (scan_active & (|bank_scan_wait)),
    .scan_hold    (scan_hold)
  );

  // Banks
  wire [3:0]   bank_rck_hit;
  wire [3:0]   dec_request;
  wire [31:0]  dec_row;
  wire [3:0]   dec_drop;
  wire [3:0]   dec_pop;
  wire [3:0]   bank_retire_ack;
  wire [3:0]   bank_set_done;
  wire [3:0]   bank_set_slot;
  wire [3:0]   bank_set_changed;
  wire [3:0]   bank_inv_changed;
  wire [3:0]   bank_inv_slot;
  wire [3:0]   bank_fail;
  wire [127:0] bank_group;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      localparam [1:0] BANK = b;

      // Every bank keeps room for an invalidation arriving next cycle, which may go to any
      // bank, besides the one held at the port and the one being taken now. Only the bank
      // decode of the incoming unit sits behind the input port.
      wire       held_here = inv_held & (inv_held_unit[1:0] == BANK);
      wire       push_here = inv_push & (inv_held_unit[1:0] == BANK);
      wire       take_here = inv_take & (inv_unit[1:0] == BANK);
      wire [2:0] level = queue_count[b*3 +: 3] + {2'b00, held_here};
      assign bank_room[b] = take_here ? (level <= 3'd2) : (level <= 3'd3);

      scf_vbm_bank_wide u_bank (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .open_valid      (open_valid),
        .open_slot       (open_slot),
        .open_stripe     (open_stripe),
        .set_valid       (set_valid[b]),
        .set_stripe      (set_unit[b*18 + 10 +: 8]),
        .set_bit         (set_unit[b*18 + 2 +: 8]),
        .retire_valid    (retire_valid),
        .retire_slot     (retire_slot),
        .retire_ack      (bank_retire_ack[b]),
        .win_set_done    (bank_set_done[b]),
        .win_set_slot    (bank_set_slot[b]),
        .win_set_changed (bank_set_changed[b]),
        .win_inv_changed (bank_inv_changed[b]),
        .win_inv_slot    (bank_inv_slot[b]),
        .inv_push        (push_here),
        .inv_stripe      (inv_held_unit[17:10]),
        .inv_bit         (inv_held_unit[9:2]),
        .queue_count     (queue_count[b*3 +: 3]),
        .dec_request     (dec_request[b]),
        .dec_row         (dec_row[b*8 +: 8]),
        .dec_drop        (dec_drop[b]),
        .dec_pop         (dec_pop[b]),
        .rck_valid       (rck_valid & (rck_unit[1:0] == BANK)),
        .rck_stripe      (rck_unit[17:10]),
        .rck_bit         (rck_unit[9:2]),
        .rck_hit         (bank_rck_hit[b]),
        .scan_valid      (scan_valid),
        .scan_row        (scan_row),
        .scan_wait       (bank_scan_wait[b]),
        .group_sel       (group_sel),
        .group_bits      (bank_group[b*32 +: 32]),
        .bist_ctl        (bist_ctl),
        .bist_fail       (bank_fail[b])
      );
    end
  endgenerate

  // Window reports and fail bits at the eight-bank positions
  // The allocator closes a stripe when all eight retire acks are in, so each bank's ack
  // also stands for position b + 4. The upper reports stay 0 because the allocator adds
  // them up.
  assign retire_ack = {bank_retire_ack, bank_retire_ack};
  assign win_set_done = {4'd0, bank_set_done};
  assign win_set_slot = {4'd0, bank_set_slot};
  assign win_set_changed = {4'd0, bank_set_changed};
  assign win_inv_changed = {4'd0, bank_inv_changed};
  assign win_inv_slot = {4'd0, bank_inv_slot};
  assign bist_fail = {4'd0, bank_fail};

  // Group wiring
  // The extractor takes unit 8 * slice + lane of a group at group_bits[lane*16 + slice].
  // That unit is in bank lane % 4, at bit 2 * slice + lane / 4 of the bank's 32-bit group.
  genvar lane;
  genvar slice;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      for (slice = 0; slice < 16; slice = slice + 1) begin : g_slice
        assign group_bits[lane*16 + slice] = bank_group[(lane % 4)*32 + 2*slice + lane/4];
      end
    end
  endgenerate

  // Recheck bit
  // At most one bank flop is set in a cycle, since a recheck goes to one bank and the flops
  // reload every cycle. The OR over the row is not registered again. It shares the fold
  // engine's record cycle, which keeps the map latency at 5 cycles.
  assign rck_hit = |bank_rck_hit;

  // Decrement reports, round-robin
  reg  [1:0]  dec_first;
  reg  [1:0]  dec_pick;
  reg         dec_any;
  integer     offset;

  always @(*) begin
    dec_any = 1'b0;
    dec_pick = dec_first;
    for (offset = 3; offset >= 0; offset = offset - 1) begin
      if (dec_request[dec_first + offset[1:0]] & ~dec_hold) begin
        dec_any = 1'b1;
        dec_pick = dec_first + offset[1:0];
      end
    end
  end

  assign dec_pop = {3'd0, dec_any} << dec_pick;

  reg         dec_loaded;

  // A registered report for the stripe being opened is masked in the open cycle itself,
  // because alloc would otherwise pass it on after the stripe has entered the window.
  assign dec_valid = dec_loaded & ~(open_valid & (dec_stripe == open_stripe));

  always @(posedge clk) begin
    if (rst) begin
      dec_loaded <= 1'b0;
      dec_stripe <= 8'd0;
      dec_first <= 2'd0;
    end else begin
      dec_loaded <= |(dec_pop & ~dec_drop);
      if (dec_any) begin
        dec_stripe <= dec_row[{dec_pick, 3'b000} +: 8];
        dec_first <= dec_pick + 2'd1;
      end
    end
  end

endmodule
