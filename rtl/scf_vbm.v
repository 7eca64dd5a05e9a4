// Validity bitmap: eight banks selected by index[2:0], so a stripe is one 1,024-bit row
// across them. This level registers the invalidation port and holds inv_ready low while
// any bank queue could overflow, steers sets, rechecks and invalidations to their banks,
// and collects the recheck bit, the scan capture and the decrement reports, which it
// serves round-robin one a cycle. A report for a stripe that is opened again is dropped
// here, wherever it is when the open comes.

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
  wire [7:0]  bank_room;
  wire [23:0] queue_count;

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
  wire [7:0]  bank_scan_wait;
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
  wire [7:0]  bank_rck_hit;
  wire [7:0]  dec_request;
  wire [63:0] dec_row;
  wire [7:0]  dec_drop;
  wire [7:0]  dec_pop;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      localparam [2:0] BANK = b;
      localparam CHANNEL = b % 4;

      // Every bank keeps room for an invalidation arriving next cycle, which may go to any
      // bank, besides the one held at the port and the one being taken now. Only the bank
      // decode of the incoming unit sits behind the input port.
      wire       held_here = inv_held & (inv_held_unit[2:0] == BANK);
      wire       push_here = inv_push & (inv_held_unit[2:0] == BANK);
      wire       take_here = inv_take & (inv_unit[2:0] == BANK);
      wire [2:0] level = queue_count[b*3 +: 3] + {2'b00, held_here};
      assign bank_room[b] = take_here ? (level <= 3'd2) : (level <= 3'd3);

      scf_vbm_bank u_bank (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .open_valid      (open_valid),
        .open_slot       (open_slot),
        .open_stripe     (open_stripe),
        .set_valid       (set_valid[CHANNEL] & (set_unit[CHANNEL*18 + 2] == BANK[2])),
        .set_stripe      (set_unit[CHANNEL*18 + 10 +: 8]),
        .set_bit         (set_unit[CHANNEL*18 + 3 +: 7]),
        .retire_valid    (retire_valid),
        .retire_slot     (retire_slot),
        .retire_ack      (retire_ack[b]),
        .win_set_done    (win_set_done[b]),
        .win_set_slot    (win_set_slot[b]),
        .win_set_changed (win_set_changed[b]),
        .win_inv_changed (win_inv_changed[b]),
        .win_inv_slot    (win_inv_slot[b]),
        .inv_push        (push_here),
        .inv_stripe      (inv_held_unit[17:10]),
        .inv_bit         (inv_held_unit[9:3]),
        .queue_count     (queue_count[b*3 +: 3]),
        .dec_request     (dec_request[b]),
        .dec_row         (dec_row[b*8 +: 8]),
        .dec_drop        (dec_drop[b]),
        .dec_pop         (dec_pop[b]),
        .rck_valid       (rck_valid & (rck_unit[2:0] == BANK)),
        .rck_stripe      (rck_unit[17:10]),
        .rck_bit         (rck_unit[9:3]),
        .rck_hit         (bank_rck_hit[b]),
        .scan_valid      (scan_valid),
        .scan_row        (scan_row),
        .scan_wait       (bank_scan_wait[b]),
        .group_sel       (group_sel),
        .group_bits      (group_bits[b*16 +: 16]),
        .bist_ctl        (bist_ctl),
        .bist_fail       (bist_fail[b])
      );
    end
  endgenerate

  // Recheck bit
  // At most one bank flop is set in a cycle, since a recheck goes to one bank and the flops
  // reload every cycle. The OR over the row is not registered again. It shares the fold
  // engine's record cycle, which keeps the map latency at 5 cycles.
  assign rck_hit = |bank_rck_hit;

  // Decrement reports, round-robin
  reg  [2:0]  dec_first;
  reg  [2:0]  dec_pick;
  reg         dec_any;
  integer     offset;

  always @(*) begin
    dec_any = 1'b0;
    dec_pick = dec_first;
    for (offset = 7; offset >= 0; offset = offset - 1) begin
      if (dec_request[dec_first + offset[2:0]] & ~dec_hold) begin
        dec_any = 1'b1;
        dec_pick = dec_first + offset[2:0];
      end
    end
  end

  assign dec_pop = {7'd0, dec_any} << dec_pick;

  reg         dec_loaded;

  // A registered report for the stripe being opened is masked in the open cycle itself,
  // because alloc would otherwise pass it on after the stripe has entered the window.
  assign dec_valid = dec_loaded & ~(open_valid & (dec_stripe == open_stripe));

  always @(posedge clk) begin
    if (rst) begin
      dec_loaded <= 1'b0;
      dec_stripe <= 8'd0;
      dec_first <= 3'd0;
    end else begin
      dec_loaded <= |(dec_pop & ~dec_drop);
      if (dec_any) begin
        dec_stripe <= dec_row[{dec_pick, 3'b000} +: 8];
        dec_first <= dec_pick + 3'd1;
      end
    end
  end

endmodule
