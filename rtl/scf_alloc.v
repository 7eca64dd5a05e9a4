// Allocator: gives every host descriptor the next unit in ring order and sends it to
// its channel's program queue. The programming window holds two stripes, the open
// one and the one before it, each with counters of completions, sets still in a bank
// pipeline and valid units. A stripe leaves the window, oldest first, once all 1,024
// completions are in and counted: its row is retired to the bitmap SRAM and then its
// valid count is closed into the age list.
module scf_alloc (
  input             clk,
  input             rst,
  input             port_rst,
  input             host_valid,
  output reg        host_ready,
  input      [63:0] host_desc,
  output reg [3:0]  progq_push,
  output reg [63:0] progq_desc,
  input      [3:0]  progq_ready,
  input             init_done,
  input      [8:0]  free_stripes,
  output reg        stripe_open,
  input      [3:0]  set_valid,
  input      [71:0] set_unit,
  output reg        open_valid,
  output reg        open_slot,
  output reg [7:0]  open_stripe,
  output reg        retire_valid,
  output reg        retire_slot,
  input      [7:0]  retire_ack,
  input      [7:0]  win_set_done,
  input      [7:0]  win_set_slot,
  input      [7:0]  win_set_changed,
  input      [7:0]  win_inv_changed,
  input      [7:0]  win_inv_slot,
  input             dec_in_valid,
  input      [7:0]  dec_in_stripe,
  output reg        dec_valid,
  output reg [7:0]  dec_stripe,
  output reg        close_valid,
  output reg [7:0]  close_stripe,
  output reg [10:0] close_count,
  output     [7:0]  tail_stripe,
  output reg        host_accepted
);

  integer slot;
  integer lane;

  // Next unit to assign
  reg  [7:0] unit_stripe;
  reg  [9:0] unit_index;
  reg  [7:0] open_pointer;

  // Window slots, one per stripe parity
  reg        slot_active     [0:1];
  reg        slot_retiring   [0:1];
  reg [7:0]  slot_stripe     [0:1];
  reg [10:0] slot_completions [0:1];
  reg [5:0]  slot_in_pipe    [0:1];
  reg [10:0] slot_valid      [0:1];
  reg [7:0]  slot_acks       [0:1];
  reg [7:0]  close_pointer;

  // Host port. host_ready for the next cycle is chosen between the unit now
  // offered and the one after it, so the host input only drives a 2:1 mux.
  wire       accept = host_valid & host_ready;
  wire       stripe_start = unit_index == 10'd0;
  wire       stripe_last = unit_index == 10'd1023;
  wire [1:0] next_channel = unit_index[1:0] + 2'd1;
  wire       room_now = init_done & progq_ready[unit_index[1:0]] & (~stripe_start | (~slot_active[unit_stripe[0]] & (free_stripes != 9'd0)));
  wire       room_next = init_done & progq_ready[next_channel] & (~stripe_last | (~slot_active[~unit_stripe[0]] & (free_stripes != 9'd0)));

  always @(posedge clk) begin
    if (port_rst)
      host_ready <= 1'b0;
    else
      host_ready <= accept ? room_next : room_now;
  end

  always @(posedge clk) begin
    if (rst) begin
      unit_stripe <= 8'd0;
      unit_index <= 10'd0;
      open_pointer <= 8'd0;
      progq_push <= 4'd0;
      host_accepted <= 1'b0;
      open_valid <= 1'b0;
      stripe_open <= 1'b0;
    end else begin
      if (accept) begin
        unit_index <= unit_index + 10'd1;
        if (stripe_last)
          unit_stripe <= unit_stripe + 8'd1;
      end
      if (accept & stripe_start)
        open_pointer <= unit_stripe;
      for (lane = 0; lane < 4; lane = lane + 1)
        progq_push[lane] <= accept & (unit_index[1:0] == lane[1:0]);
      host_accepted <= accept;
      open_valid <= accept & stripe_start;
      stripe_open <= accept & stripe_start;
    end
  end

  // The descriptor is captured every cycle and used only with its push. The
  // open goes out with the stripe's first descriptor, ahead of its program.
  always @(posedge clk) begin
    progq_desc <= host_desc;
    if (accept & stripe_start) begin
      open_slot <= unit_stripe[0];
      open_stripe <= unit_stripe;
    end
  end

  assign tail_stripe = open_pointer;

  // Reports from the completion ports and the banks are registered here first,
  // because they come from the far side of the bank row. Sets and their window
  // reports are delayed alike, so the count of sets in a bank pipeline holds.
  reg [3:0]  set_seen;
  reg [3:0]  set_parity;
  reg [7:0]  done_seen;
  reg [7:0]  done_slot;
  reg [7:0]  done_changed;
  reg [7:0]  inv_seen;
  reg [7:0]  inv_slot;
  reg [7:0]  ack_seen;
  reg        dec_seen;
  reg [7:0]  dec_seen_stripe;

  always @(posedge clk) begin
    if (rst) begin
      set_seen <= 4'd0;
      done_seen <= 8'd0;
      inv_seen <= 8'd0;
      ack_seen <= 8'd0;
      dec_seen <= 1'b0;
    end else begin
      set_seen <= set_valid;
      done_seen <= win_set_done;
      inv_seen <= win_inv_changed;
      ack_seen <= retire_ack;
      dec_seen <= dec_in_valid;
    end
  end

  // A completion's stripe parity picks its slot, since the window holds two
  // consecutive stripes
  wire unused_set_bits = |{set_unit[71:65], set_unit[63:47], set_unit[45:29], set_unit[27:11], set_unit[9:0]};

  always @(posedge clk) begin
    set_parity <= {set_unit[64], set_unit[46], set_unit[28], set_unit[10]};
    done_slot <= win_set_slot;
    done_changed <= win_set_changed;
    inv_slot <= win_inv_slot;
    dec_seen_stripe <= dec_in_stripe;
  end

  // Window reports for each slot
  reg [2:0]  sets_in       [0:1];
  reg [3:0]  sets_done     [0:1];
  reg [3:0]  sets_changed  [0:1];
  reg [3:0]  invs_changed  [0:1];
  reg        dec_here      [0:1];
  reg        slot_leave    [0:1];
  reg        slot_closing  [0:1];
  reg [7:0]  acks_next     [0:1];
  reg [10:0] valid_next    [0:1];
  reg        slot_bit;

  always @* begin
    for (slot = 0; slot < 2; slot = slot + 1) begin
      slot_bit = slot[0];
      sets_in[slot] = 3'd0;
      for (lane = 0; lane < 4; lane = lane + 1)
        sets_in[slot] = sets_in[slot] + {2'd0, set_seen[lane] & (set_parity[lane] == slot_bit)};
      sets_done[slot] = 4'd0;
      sets_changed[slot] = 4'd0;
      invs_changed[slot] = 4'd0;
      for (lane = 0; lane < 8; lane = lane + 1) begin
        sets_done[slot] = sets_done[slot] + {3'd0, done_seen[lane] & (done_slot[lane] == slot_bit)};
        sets_changed[slot] = sets_changed[slot] + {3'd0, done_seen[lane] & done_changed[lane] & (done_slot[lane] == slot_bit)};
        invs_changed[slot] = invs_changed[slot] + {3'd0, inv_seen[lane] & (inv_slot[lane] == slot_bit)};
      end
      dec_here[slot] = dec_seen & slot_active[slot] & slot_retiring[slot] & (dec_seen_stripe == slot_stripe[slot]);
      valid_next[slot] = slot_valid[slot] + {7'd0, sets_changed[slot]} - {7'd0, invs_changed[slot]} - {10'd0, dec_here[slot]};
      acks_next[slot] = slot_acks[slot] | ack_seen;
      slot_leave[slot] = slot_active[slot] & ~slot_retiring[slot] & (slot_stripe[slot] == close_pointer) & (slot_completions[slot] == 11'd1024) & (slot_in_pipe[slot] == 6'd0);
      slot_closing[slot] = slot_active[slot] & slot_retiring[slot] & (acks_next[slot] == 8'hff);
    end
  end

  // A slot is taken with the open of its stripe. It leaves the window when every
  // completion has arrived and no set is left in a bank pipeline, so the last set
  // is counted, and closes once all eight banks have written the row.
  always @(posedge clk) begin
    for (slot = 0; slot < 2; slot = slot + 1) begin
      if (rst) begin
        slot_active[slot] <= 1'b0;
        slot_retiring[slot] <= 1'b0;
      end else if (open_valid & (open_slot == slot[0])) begin
        slot_active[slot] <= 1'b1;
        slot_retiring[slot] <= 1'b0;
      end else if (slot_closing[slot]) begin
        slot_active[slot] <= 1'b0;
        slot_retiring[slot] <= 1'b0;
      end else if (slot_leave[slot])
        slot_retiring[slot] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    for (slot = 0; slot < 2; slot = slot + 1) begin
      if (open_valid & (open_slot == slot[0])) begin
        slot_stripe[slot] <= open_stripe;
        slot_completions[slot] <= 11'd0;
        slot_in_pipe[slot] <= 6'd0;
        slot_valid[slot] <= 11'd0;
        slot_acks[slot] <= 8'd0;
      end else begin
        slot_completions[slot] <= slot_completions[slot] + {8'd0, sets_in[slot]};
        slot_in_pipe[slot] <= slot_in_pipe[slot] + {3'd0, sets_in[slot]} - {2'd0, sets_done[slot]};
        slot_valid[slot] <= valid_next[slot];
        if (slot_retiring[slot])
          slot_acks[slot] <= acks_next[slot];
      end
    end
  end

  // Retire, close and decrement reports. The close goes out the cycle after the
  // slot is freed, from the slot's settled count. A decrement of that stripe in
  // the same cycle is passed on next to it.
  wire retire_any = slot_leave[0] | slot_leave[1];
  wire close_any = slot_closing[0] | slot_closing[1];
  wire dec_kept = dec_here[0] | dec_here[1];
  reg  close_pending;
  reg  close_slot;

  always @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
      close_pending <= 1'b0;
      close_valid <= 1'b0;
      dec_valid <= 1'b0;
      close_pointer <= 8'd0;
    end else begin
      retire_valid <= retire_any;
      close_pending <= close_any;
      close_valid <= close_pending;
      dec_valid <= dec_seen & ~dec_kept;
      if (close_any)
        close_pointer <= close_pointer + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (retire_any)
      retire_slot <= slot_leave[1];
    if (close_any)
      close_slot <= slot_closing[1];
    if (close_pending) begin
      close_stripe <= slot_stripe[close_slot];
      close_count <= slot_valid[close_slot];
    end
    if (dec_seen)
      dec_stripe <= dec_seen_stripe;
  end

endmodule
