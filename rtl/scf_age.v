// Age list and fold scheduler.
// Stripes go through open, closed, folding, guard and free in ring order, so the age
// list is just a valid count per stripe (two stripes a word of a 1R1W memory) plus
// pointers. Decrements are read-modify-writes with forwarding, and a close waits in a
// small buffer for a cycle in which the write port is free. While folding, the
// scheduler scans closed stripes in ring order, passes over those with no valid unit,
// counts records for up to three stripes in fold and frees each after its guard.
module scf_age (
  input             clk,
  input             rst,
  input             scan_en,
  output reg        init_done,
  output reg [8:0]  free_stripes,
  input             stripe_open,
  input             close_valid,
  input      [7:0]  close_stripe,
  input      [10:0] close_count,
  input             dec_valid,
  input      [7:0]  dec_stripe,
  output reg        dec_hold,
  input             fold_enable,
  input      [8:0]  fold_low,
  input      [8:0]  fold_high,
  input      [15:0] guard_cycles,
  output reg        scan_valid,
  output reg [7:0]  scan_stripe,
  input             scan_done,
  input             row_taken,
  input             row_end,
  input      [7:0]  row_stripe,
  input      [10:0] row_survivors,
  output            more_rows,
  input             rec_left,
  input      [7:0]  rec_stripe,
  output reg        folding,
  output     [7:0]  head_stripe,
  output     [7:0]  fold_stripe,
  output reg        stripe_freed,
  output reg        stripe_empty,
  input      [15:0] bist_ctl,
  output            bist_fail
);

  localparam FOLD_SLOTS = 3;

  // The next scan waits for row_taken, which always follows scan_done
  wire unused_scan_done = scan_done;

  integer slot;

  // Clear every word after reset
  reg [6:0] init_word;

  always @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
      init_word <= 7'd0;
    end else if (~init_done) begin
      init_word <= init_word + 7'd1;
      if (init_word == 7'd127)
        init_done <= 1'b1;
    end
  end

  // Decrement, record and row reports are registered on entry. Every decrement
  // then reads its word, so the read address is a mux of flops.
  reg        report_valid;
  reg [7:0]  report_stripe;
  reg        record_seen;
  reg [7:0]  record_stripe;
  reg        end_seen;
  reg [7:0]  end_stripe;
  reg [10:0] end_survivors;

  always @(posedge clk) begin
    if (rst) begin
      report_valid <= 1'b0;
      record_seen <= 1'b0;
      end_seen <= 1'b0;
    end else begin
      report_valid <= dec_valid & init_done;
      record_seen <= rec_left;
      end_seen <= row_end;
    end
  end

  always @(posedge clk) begin
    report_stripe <= dec_stripe;
    record_stripe <= rec_stripe;
    end_stripe <= row_stripe;
    end_survivors <= row_survivors;
  end

  // Memory pipeline registers
  wire [63:0] read_data;
  reg         look_valid;
  reg         look_dec;
  reg [7:0]   look_stripe;
  reg         write_valid;
  reg [7:0]   write_stripe;
  reg [10:0]  write_count;
  reg         last_valid;
  reg [7:0]   last_stripe;
  reg [10:0]  last_count;

  // Close buffer. A close is written in the first cycle without a decrement write.
  // Until then decrements of that stripe are taken from its buffered count.
  reg [1:0]   close_held;
  reg [7:0]   held_stripe [0:1];
  reg [10:0]  held_count [0:1];

  wire close_write = init_done & (close_held != 2'd0) & ~write_valid;
  wire dec_with_close = close_valid & (close_stripe == report_stripe);
  wire dec_in_first = (close_held != 2'd0) & (held_stripe[0] == report_stripe) & ~close_write;
  wire dec_in_second = (close_held == 2'd2) & (held_stripe[1] == report_stripe);
  wire dec_absorbed = dec_with_close | dec_in_first | dec_in_second;

  wire [10:0] first_next = held_count[0] - {10'd0, report_valid & dec_in_first};
  wire [10:0] second_next = held_count[1] - {10'd0, report_valid & dec_in_second};
  wire [10:0] close_next = close_count - {10'd0, report_valid & dec_with_close};

  always @(posedge clk) begin
    if (rst)
      close_held <= 2'd0;
    else
      close_held <= close_held + {1'b0, close_valid} - {1'b0, close_write};
  end

  always @(posedge clk) begin
    if (close_write) begin
      held_stripe[0] <= (close_held == 2'd2) ? held_stripe[1] : close_stripe;
      held_count[0] <= (close_held == 2'd2) ? second_next : close_next;
      held_stripe[1] <= close_stripe;
      held_count[1] <= close_next;
    end else begin
      if (close_held == 2'd0) begin
        held_stripe[0] <= close_stripe;
        held_count[0] <= close_next;
      end else
        held_count[0] <= first_next;
      if (close_held == 2'd1) begin
        held_stripe[1] <= close_stripe;
        held_count[1] <= close_next;
      end else
        held_count[1] <= second_next;
    end
  end

  // Read port: a decrement first, else the scheduler's count read
  reg  [7:0] fold_pointer;
  reg        count_ready;
  reg        count_pending;
  reg [8:0]  closed_waiting;
  wire       sched_read = init_done & ~report_valid & (closed_waiting != 9'd0) & ~count_ready & ~count_pending;
  wire       read_enable = report_valid | sched_read;
  wire [7:0] read_stripe = report_valid ? report_stripe : fold_pointer;

  // A decrement taken by the close buffer still reads, but writes nothing
  always @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
      look_dec <= 1'b0;
    end else begin
      look_valid <= sched_read | (report_valid & ~dec_absorbed);
      look_dec <= report_valid & ~dec_absorbed;
    end
  end

  always @(posedge clk) begin
    if (read_enable)
      look_stripe <= read_stripe;
  end

  // Read data with forwarding. A buffered close is the newest value of its stripe,
  // then the write of this cycle, then the write of the cycle before, which the
  // memory read of the same cycle did not see.
  wire [10:0] stored = look_stripe[0] ? read_data[42:32] : read_data[10:0];
  wire        unused_read_bits = |{read_data[63:43], read_data[31:11]};
  wire        look_first = (close_held != 2'd0) & (held_stripe[0] == look_stripe);
  wire        look_second = (close_held == 2'd2) & (held_stripe[1] == look_stripe);
  wire        look_write = write_valid & (write_stripe == look_stripe);
  wire        look_last = last_valid & (last_stripe == look_stripe);
  wire [10:0] look_count = look_first ? held_count[0] : look_second ? held_count[1] : look_write ? write_count : look_last ? last_count : stored;

  always @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= look_valid & look_dec;
  end

  always @(posedge clk) begin
    if (look_valid & look_dec) begin
      write_stripe <= look_stripe;
      write_count <= look_count - 11'd1;
    end
  end

  always @(posedge clk) begin
    if (rst)
      last_valid <= 1'b0;
    else
      last_valid <= write_valid | close_write;
  end

  always @(posedge clk) begin
    if (write_valid | close_write) begin
      last_stripe <= write_valid ? write_stripe : held_stripe[0];
      last_count <= write_valid ? write_count : held_count[0];
    end
  end

  // Write port: clear, decrement result or buffered close
  wire        port_write = ~init_done | write_valid | close_write;
  wire [7:0]  port_stripe = write_valid ? write_stripe : held_stripe[0];
  wire [6:0]  port_word = init_done ? port_stripe[7:1] : init_word;
  wire [10:0] port_count = write_valid ? write_count : held_count[0];
  wire [63:0] port_data = init_done ? {21'd0, port_count, 21'd0, port_count} : 64'd0;
  wire [63:0] port_mask = ~init_done ? {64{1'b1}} : port_stripe[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  scf_sram_rf128x64 u_sram (
    .clk       (clk),
    .scan_en   (scan_en),
    .ren       (read_enable),
    .raddr     (read_stripe[7:1]),
    .rdata     (read_data),
    .wen       (port_write),
    .waddr     (port_word),
    .wdata     (port_data),
    .wmask     (port_mask),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail)
  );

  // Decrement hold. A close or a scheduler read waits for a cycle without a
  // decrement, so the bitmap pauses its reports until the ones in flight have
  // drained; its queues then hold further invalidations back.
  always @(posedge clk) begin
    if (rst)
      dec_hold <= 1'b0;
    else
      dec_hold <= (close_held != 2'd0) | (init_done & (closed_waiting != 9'd0) & ~count_ready & ~count_pending);
  end

  // Fold policy with hysteresis. Starting wins when both limits hold, which
  // only happens with FOLD_LOW above FOLD_HIGH, so folding never toggles.
  always @(posedge clk) begin
    if (rst)
      folding <= 1'b0;
    else if (~init_done | ~fold_enable)
      folding <= 1'b0;
    else if (free_stripes < fold_low)
      folding <= 1'b1;
    else if (free_stripes > fold_high)
      folding <= 1'b0;
  end

  // Stripes in fold, oldest first. Each waits for its row end and for as many
  // records as the row had survivors, then for its guard.
  reg [7:0]  slot_stripe  [0:FOLD_SLOTS-1];
  reg        slot_ended   [0:FOLD_SLOTS-1];
  reg [11:0] slot_pending [0:FOLD_SLOTS-1];
  reg        slot_guarded [0:FOLD_SLOTS-1];
  reg [15:0] slot_guard   [0:FOLD_SLOTS-1];
  reg [1:0]  slots_used;
  reg [7:0]  head_pointer;
  reg [10:0] count_value;
  reg        scan_busy;

  reg [7:0]  next_stripe  [0:FOLD_SLOTS-1];
  reg        next_ended   [0:FOLD_SLOTS-1];
  reg [11:0] next_pending [0:FOLD_SLOTS-1];
  reg        next_guarded [0:FOLD_SLOTS-1];
  reg [15:0] next_guard   [0:FOLD_SLOTS-1];
  reg        slot_live;
  reg        hit_end;
  reg        hit_record;

  wire slots_room = slots_used != FOLD_SLOTS;
  wire count_zero = count_value == 11'd0;
  wire take_ready = folding & count_ready & slots_room;
  wire take_scan = take_ready & ~count_zero & (~scan_busy | row_taken);
  wire take_empty = take_ready & count_zero;
  wire take = take_scan | take_empty;
  wire free_head = (slots_used != 2'd0) & slot_guarded[0] & (slot_guard[0] == 16'd0);
  wire [1:0] append_slot = slots_used - {1'b0, free_head};

  always @* begin
    for (slot = 0; slot < FOLD_SLOTS; slot = slot + 1) begin
      slot_live = slot < slots_used;
      hit_end = slot_live & end_seen & (end_stripe == slot_stripe[slot]);
      hit_record = slot_live & record_seen & (record_stripe == slot_stripe[slot]);
      next_stripe[slot] = slot_stripe[slot];
      next_ended[slot] = slot_ended[slot] | hit_end;
      next_pending[slot] = slot_pending[slot] + (hit_end ? {1'b0, end_survivors} : 12'd0) - {11'd0, hit_record};
      next_guarded[slot] = slot_guarded[slot] | (slot_ended[slot] & (slot_pending[slot] == 12'd0));
      if (~slot_guarded[slot])
        next_guard[slot] = guard_cycles;
      else if (slot_guard[slot] != 16'd0)
        next_guard[slot] = slot_guard[slot] - 16'd1;
      else
        next_guard[slot] = slot_guard[slot];
    end
  end

  always @(posedge clk) begin
    for (slot = 0; slot < FOLD_SLOTS; slot = slot + 1) begin
      if (take & (append_slot == slot[1:0])) begin
        slot_stripe[slot] <= fold_pointer;
        slot_ended[slot] <= take_empty;
        slot_pending[slot] <= 12'd0;
        slot_guarded[slot] <= 1'b0;
        slot_guard[slot] <= guard_cycles;
      end else if (free_head & (slot < FOLD_SLOTS - 1)) begin
        slot_stripe[slot] <= next_stripe[slot + 1];
        slot_ended[slot] <= next_ended[slot + 1];
        slot_pending[slot] <= next_pending[slot + 1];
        slot_guarded[slot] <= next_guarded[slot + 1];
        slot_guard[slot] <= next_guard[slot + 1];
      end else begin
        slot_stripe[slot] <= next_stripe[slot];
        slot_ended[slot] <= next_ended[slot];
        slot_pending[slot] <= next_pending[slot];
        slot_guarded[slot] <= next_guarded[slot];
        slot_guard[slot] <= next_guard[slot];
      end
    end
  end

  // Pointers, counts and events
  always @(posedge clk) begin
    if (rst) begin
      free_stripes <= 9'd256;
      head_pointer <= 8'd0;
      fold_pointer <= 8'd0;
      closed_waiting <= 9'd0;
      slots_used <= 2'd0;
      count_ready <= 1'b0;
      count_pending <= 1'b0;
      scan_busy <= 1'b0;
      scan_valid <= 1'b0;
      stripe_empty <= 1'b0;
      stripe_freed <= 1'b0;
    end else begin
      free_stripes <= free_stripes - {8'd0, stripe_open} + {8'd0, free_head};
      if (free_head)
        head_pointer <= head_pointer + 8'd1;
      if (take)
        fold_pointer <= fold_pointer + 8'd1;
      closed_waiting <= closed_waiting + {8'd0, close_valid} - {8'd0, take};
      slots_used <= slots_used + {1'b0, take} - {1'b0, free_head};
      if (take)
        count_ready <= 1'b0;
      else if (look_valid & ~look_dec)
        count_ready <= 1'b1;
      if (sched_read)
        count_pending <= 1'b1;
      else if (look_valid & ~look_dec)
        count_pending <= 1'b0;
      if (take_scan)
        scan_busy <= 1'b1;
      else if (row_taken)
        scan_busy <= 1'b0;
      scan_valid <= take_scan;
      stripe_empty <= take_empty;
      stripe_freed <= free_head;
    end
  end

  // The prefetched count follows later decrements of its stripe, so a stripe that
  // lost its last valid unit while waiting is still passed over without a scan
  wire count_dec_look = report_valid & (report_stripe == look_stripe);
  wire count_dec_held = report_valid & (report_stripe == fold_pointer);

  always @(posedge clk) begin
    if (look_valid & ~look_dec)
      count_value <= look_count - {10'd0, count_dec_look};
    else if (count_ready & count_dec_held & (count_value != 11'd0))
      count_value <= count_value - 11'd1;
    if (take_scan)
      scan_stripe <= fold_pointer;
  end

  // Another row follows without a stop while folding goes on, a closed stripe is
  // waiting and there is room to take it. A row that is open at the extractor is
  // known there, so it needs no term here.
  assign more_rows = folding & (closed_waiting != 9'd0) & slots_room;

  assign head_stripe = head_pointer;
  assign fold_stripe = fold_pointer;

endmodule
