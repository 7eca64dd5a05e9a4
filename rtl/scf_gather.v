// Gather extractor: lists the set bits of the captured head row in index order.
// After scan_done the row is read one 128-bit group a cycle (empty groups are
// dropped), each group's set bits are ranked in two stages, and then W survivors of
// consecutive rank are written each cycle as one row of a W-lane queue. The fold
// engine takes one survivor a cycle from the queue, and survivors are numbered into
// 32-unit program units as they leave it.
module scf_gather #(
  parameter W = 8
) (
  input              clk,
  input              rst,
  input              scan_valid,
  input      [7:0]   scan_stripe,
  input              scan_done,
  output     [2:0]   group_sel,
  input      [127:0] group_bits,
  output reg         row_taken,
  output reg         row_end,
  output reg [7:0]   row_stripe,
  output reg [10:0]  row_survivors,
  input              more_rows,
  output reg         surv_valid,
  input              surv_ready,
  output reg [17:0]  surv_unit,
  output reg [5:0]   surv_pu,
  output reg [4:0]   surv_pos,
  output reg         surv_close,
  output reg         scan_cycles_valid,
  output reg [10:0]  scan_cycles
);

  localparam LANE_BITS = (W > 8) ? 4 : ((W > 4) ? 3 : 2);
  localparam STEP_BITS = 7 - LANE_BITS;
  localparam POWER_OF_TWO = (W & (W - 1)) == 0;
  localparam QUEUE_ROWS = 4;
  localparam [7:0] LANES = W[7:0];
  localparam [LANE_BITS:0] ROW_LANES = W[LANE_BITS:0];

  // We ask for the next row when the current one has this many write cycles left.
  // From row_taken to the next row's first write takes eight cycles (scheduler,
  // bank capture, fetch and both rank stages), so rows follow without a gap and
  // the next scan, whose time counts from scan_valid, does not queue behind this one.
  localparam [8:0] TAKE_LEFT = {LANES[5:0], 3'b000};

  integer chunk;
  integer block;
  integer index;
  integer lane;
  genvar bank;
  genvar slice;
  genvar unit;

  // Rows between scan_valid and row_end, at most two
  reg [1:0] rows_open;
  reg [7:0] scan_row_stripe;
  wire      row_finish;

  always @(posedge clk) begin
    if (rst)
      rows_open <= 2'd0;
    else
      rows_open <= rows_open + {1'b0, scan_valid} - {1'b0, row_finish};
  end

  always @(posedge clk) begin
    if (scan_valid)
      scan_row_stripe <= scan_stripe;
  end

  // Group order: group_bits[b*16+k] holds unit 8k+b of the group
  wire [127:0] group_ordered;

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      for (slice = 0; slice < 16; slice = slice + 1) begin : g_slice
        assign group_ordered[slice * 8 + bank] = group_bits[bank * 16 + slice];
      end
    end
  endgenerate

  // Fetch stage
  reg         fetch_active;
  reg [2:0]   select_group;
  reg         fetch_valid;
  reg [127:0] fetch_bits;
  reg [2:0]   fetch_group;
  reg [7:0]   fetch_stripe;
  wire        count_load;

  // The last group always goes on, empty or not, because it carries the row end.
  wire fetch_pass = fetch_valid & ((|fetch_bits) | (fetch_group == 3'd7));
  wire fetch_free = ~fetch_pass | count_load;
  wire fetch_take = (fetch_active | scan_done) & fetch_free;

  assign group_sel = select_group;

  always @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      select_group <= 3'd0;
      fetch_valid <= 1'b0;
    end else begin
      if (fetch_take & (select_group == 3'd7))
        fetch_active <= 1'b0;
      else if (scan_done)
        fetch_active <= 1'b1;
      if (fetch_take)
        select_group <= select_group + 3'd1;
      if (fetch_take)
        fetch_valid <= 1'b1;
      else if (fetch_free)
        fetch_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (fetch_take) begin
      fetch_bits <= group_ordered;
      fetch_group <= select_group;
      fetch_stripe <= scan_row_stripe;
    end
  end

  // Rank stage 1: chunk offsets inside each 32-bit block, block totals, and the
  // count of each chunk's first four units. Offsets and totals are written out as
  // trees of 3:2 counters that end in one carry-propagate add of two rows each,
  // because synthesis builds a running sum of the bits as a chain of adders that
  // misses the 1 GHz cycle.
  function [1:0] count_three;
    input first;
    input second;
    input third;
    begin
      count_three = {(first & second) | (first & third) | (second & third), first ^ second ^ third};
    end
  endfunction

  function [1:0] count_two;
    input first;
    input second;
    begin
      count_two = {first & second, first ^ second};
    end
  endfunction

  reg [47:0] chunk_half;
  reg [59:0] chunk_offset;
  reg [23:0] block_total;
  reg [5:0]  ones;
  reg [31:0] block_bits;
  reg [7:0]  prefix_sum;
  reg [7:0]  prefix_carry;
  reg [1:0]  offset1_sum;
  reg [1:0]  offset1_carry;
  reg [5:0]  offset2_sum;
  reg [5:0]  offset2_carry;
  reg [9:0]  offset3_sum;
  reg [9:0]  offset3_carry;
  reg [25:0] total_sum;
  reg [25:0] total_carry;

  always @* begin
    for (chunk = 0; chunk < 16; chunk = chunk + 1) begin
      ones = 6'd0;
      for (index = 0; index < 4; index = index + 1)
        ones = ones + {5'd0, fetch_bits[chunk * 8 + index]};
      chunk_half[chunk * 3 +: 3] = ones[2:0];
    end

    // In every tree, each weight takes its earliest signals first, so the latest
    // sums pass the fewest counters. A weight left with three signals takes a half
    // adder instead, which leaves two rows for the add and ends the carry ripple.
    for (block = 0; block < 4; block = block + 1) begin
      block_bits = fetch_bits[block * 32 +: 32];

      // First level of the offsets. Its triples are shifted by one unit against
      // those of the block total, so synthesis cannot merge the two first levels and
      // the total's first sums drive only their own tree.
      for (chunk = 0; chunk < 3; chunk = chunk + 1) begin
        {prefix_carry[chunk * 2], prefix_sum[chunk * 2]} = count_three(block_bits[chunk * 8 + 1], block_bits[chunk * 8 + 2], block_bits[chunk * 8 + 3]);
        {prefix_carry[chunk * 2 + 1], prefix_sum[chunk * 2 + 1]} = count_three(block_bits[chunk * 8 + 4], block_bits[chunk * 8 + 5], block_bits[chunk * 8 + 6]);
      end
      {prefix_carry[6], prefix_sum[6]} = count_three(block_bits[0], block_bits[7], block_bits[8]);
      {prefix_carry[7], prefix_sum[7]} = count_three(block_bits[15], block_bits[16], block_bits[23]);

      // Offset of chunk 1: units 0 to 7
      {offset1_carry[0], offset1_sum[0]} = count_three(block_bits[0], block_bits[7], prefix_sum[0]);
      {offset1_carry[1], offset1_sum[1]} = count_two(prefix_carry[0], prefix_carry[1]);
      chunk_offset[block * 15 +: 5] = {2'd0, offset1_carry[1], offset1_sum[1], prefix_sum[1]} + {3'd0, offset1_carry[0], offset1_sum[0]};

      // Offset of chunk 2: units 0 to 15
      {offset2_carry[0], offset2_sum[0]} = count_three(block_bits[15], prefix_sum[0], prefix_sum[1]);
      {offset2_carry[1], offset2_sum[1]} = count_three(prefix_sum[2], prefix_sum[3], prefix_sum[6]);
      {offset2_carry[2], offset2_sum[2]} = count_three(prefix_carry[0], prefix_carry[1], prefix_carry[2]);
      {offset2_carry[3], offset2_sum[3]} = count_three(prefix_carry[3], prefix_carry[6], offset2_carry[0]);
      {offset2_carry[4], offset2_sum[4]} = count_two(offset2_carry[1], offset2_sum[2]);
      {offset2_carry[5], offset2_sum[5]} = count_two(offset2_carry[2], offset2_carry[4]);
      chunk_offset[block * 15 + 5 +: 5] = {1'b0, offset2_carry[5], offset2_carry[3], offset2_sum[4], offset2_sum[0]} + {2'd0, offset2_sum[5], offset2_sum[3], offset2_sum[1]};

      // Offset of chunk 3: units 0 to 23
      {offset3_carry[0], offset3_sum[0]} = count_three(prefix_sum[0], prefix_sum[1], prefix_sum[2]);
      {offset3_carry[1], offset3_sum[1]} = count_three(prefix_sum[3], prefix_sum[4], prefix_sum[5]);
      {offset3_carry[2], offset3_sum[2]} = count_three(prefix_sum[6], prefix_sum[7], offset3_sum[0]);
      {offset3_carry[3], offset3_sum[3]} = count_three(prefix_carry[0], prefix_carry[1], prefix_carry[2]);
      {offset3_carry[4], offset3_sum[4]} = count_three(prefix_carry[3], prefix_carry[4], prefix_carry[5]);
      {offset3_carry[5], offset3_sum[5]} = count_three(prefix_carry[6], prefix_carry[7], offset3_carry[0]);
      {offset3_carry[6], offset3_sum[6]} = count_three(offset3_carry[1], offset3_sum[3], offset3_sum[4]);
      {offset3_carry[7], offset3_sum[7]} = count_two(offset3_carry[2], offset3_sum[5]);
      {offset3_carry[8], offset3_sum[8]} = count_three(offset3_carry[3], offset3_carry[4], offset3_carry[5]);
      {offset3_carry[9], offset3_sum[9]} = count_two(offset3_carry[6], offset3_carry[7]);
      chunk_offset[block * 15 + 10 +: 5] = {1'b0, offset3_carry[8], offset3_sum[8], offset3_sum[6], offset3_sum[1]} + {1'b0, offset3_carry[9], offset3_sum[9], offset3_sum[7], offset3_sum[2]};

      // Block total, first level
      for (chunk = 0; chunk < 4; chunk = chunk + 1) begin
        {total_carry[chunk * 2], total_sum[chunk * 2]} = count_three(block_bits[chunk * 8], block_bits[chunk * 8 + 1], block_bits[chunk * 8 + 2]);
        {total_carry[chunk * 2 + 1], total_sum[chunk * 2 + 1]} = count_three(block_bits[chunk * 8 + 3], block_bits[chunk * 8 + 4], block_bits[chunk * 8 + 5]);
      end
      {total_carry[8], total_sum[8]} = count_three(block_bits[6], block_bits[7], block_bits[14]);
      {total_carry[9], total_sum[9]} = count_three(block_bits[15], block_bits[22], block_bits[23]);

      // Weight 1
      {total_carry[10], total_sum[10]} = count_three(block_bits[30], block_bits[31], total_sum[0]);
      {total_carry[11], total_sum[11]} = count_three(total_sum[1], total_sum[2], total_sum[3]);
      {total_carry[12], total_sum[12]} = count_three(total_sum[4], total_sum[5], total_sum[6]);
      {total_carry[13], total_sum[13]} = count_three(total_sum[7], total_sum[8], total_sum[9]);
      {total_carry[14], total_sum[14]} = count_three(total_sum[10], total_sum[11], total_sum[12]);

      // Weight 2
      {total_carry[15], total_sum[15]} = count_three(total_carry[0], total_carry[1], total_carry[2]);
      {total_carry[16], total_sum[16]} = count_three(total_carry[3], total_carry[4], total_carry[5]);
      {total_carry[17], total_sum[17]} = count_three(total_carry[6], total_carry[7], total_carry[8]);
      {total_carry[18], total_sum[18]} = count_three(total_carry[9], total_carry[10], total_carry[11]);
      {total_carry[19], total_sum[19]} = count_three(total_carry[12], total_carry[13], total_sum[15]);
      {total_carry[20], total_sum[20]} = count_three(total_sum[16], total_sum[17], total_carry[14]);
      {total_carry[21], total_sum[21]} = count_two(total_sum[18], total_sum[19]);

      // Weight 4
      {total_carry[22], total_sum[22]} = count_three(total_carry[15], total_carry[16], total_carry[17]);
      {total_carry[23], total_sum[23]} = count_three(total_carry[18], total_carry[19], total_sum[22]);
      {total_carry[24], total_sum[24]} = count_two(total_carry[20], total_carry[21]);

      // Weights 8 and 16
      {total_carry[25], total_sum[25]} = count_two(total_carry[22], total_carry[23]);
      block_total[block * 6 +: 6] = {total_carry[25], total_sum[25], total_sum[23], total_sum[21], total_sum[13]} + {1'b0, total_carry[24], total_sum[24], total_sum[20], total_sum[14]};
    end
  end

  reg         count_valid;
  reg [127:0] count_bits;
  reg [47:0]  count_half;
  reg [59:0]  count_offset;
  reg [23:0]  count_block;
  reg [2:0]   count_group;
  reg [7:0]   count_stripe;
  wire        emit_load;

  assign count_load = fetch_pass & (~count_valid | emit_load);

  always @(posedge clk) begin
    if (rst)
      count_valid <= 1'b0;
    else if (count_load)
      count_valid <= 1'b1;
    else if (emit_load)
      count_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (count_load) begin
      count_bits <= fetch_bits;
      count_half <= chunk_half;
      count_offset <= chunk_offset;
      count_block <= block_total;
      count_group <= fetch_group;
      count_stripe <= fetch_stripe;
    end
  end

  // Rank stage 2: rank of every chunk's first unit, prefix inside each chunk
  reg [6:0]   block_offset [0:3];
  reg [7:0]   group_count;
  reg [111:0] chunk_base;
  reg [383:0] local_rank;
  reg [1:0]   pair_low;
  reg [1:0]   pair_high;
  reg [2:0]   local_quad;

  always @* begin
    block_offset[0] = 7'd0;
    block_offset[1] = {1'b0, count_block[5:0]};
    block_offset[2] = {1'b0, count_block[5:0]} + {1'b0, count_block[11:6]};
    block_offset[3] = block_offset[2] + {1'b0, count_block[17:12]};
    group_count = {1'b0, block_offset[2]} + {1'b0, {1'b0, count_block[17:12]} + {1'b0, count_block[23:18]}};
    for (chunk = 0; chunk < 16; chunk = chunk + 1) begin
      if (chunk % 4 == 0)
        chunk_base[chunk * 7 +: 7] = block_offset[chunk / 4];
      else
        chunk_base[chunk * 7 +: 7] = block_offset[chunk / 4] + {2'd0, count_offset[(chunk / 4) * 15 + (chunk % 4 - 1) * 5 +: 5]};
      pair_low = {1'b0, count_bits[chunk * 8]} + {1'b0, count_bits[chunk * 8 + 1]};
      pair_high = {1'b0, count_bits[chunk * 8 + 4]} + {1'b0, count_bits[chunk * 8 + 5]};
      local_quad = count_half[chunk * 3 +: 3];
      local_rank[chunk * 24 +: 3] = 3'd0;
      local_rank[chunk * 24 + 3 +: 3] = {2'd0, count_bits[chunk * 8]};
      local_rank[chunk * 24 + 6 +: 3] = {1'b0, pair_low};
      local_rank[chunk * 24 + 9 +: 3] = {1'b0, pair_low} + {2'd0, count_bits[chunk * 8 + 2]};
      local_rank[chunk * 24 + 12 +: 3] = local_quad;
      local_rank[chunk * 24 + 15 +: 3] = local_quad + {2'd0, count_bits[chunk * 8 + 4]};
      local_rank[chunk * 24 + 18 +: 3] = local_quad + {1'b0, pair_high};
      local_rank[chunk * 24 + 21 +: 3] = local_quad + ({1'b0, pair_high} + {2'd0, count_bits[chunk * 8 + 6]});
    end
  end

  // Emit stage
  reg         emit_valid;
  reg [127:0] emit_bits;
  reg [7:0]   emit_left;
  reg         emit_last;
  reg         emit_write;
  reg [2:0]   emit_group;
  reg [7:0]   emit_stripe;
  reg         emit_taken;
  reg         emit_fresh;
  reg [10:0]  row_total;
  reg         queue_full;

  wire emit_held = emit_valid & emit_write & queue_full;
  wire emit_fire = emit_valid & ~emit_held;
  wire emit_end = emit_group == 3'd7;
  wire [LANE_BITS:0] emit_count = emit_last ? emit_left[LANE_BITS:0] : ROW_LANES;

  // A group's count joins the row total in its first emit cycle
  wire [10:0] row_sum = row_total + (emit_fresh ? {3'd0, emit_left} : 11'd0);

  assign emit_load = count_valid & (~emit_valid | (emit_fire & emit_last));
  assign row_finish = emit_fire & emit_last & emit_end;

  always @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
      emit_taken <= 1'b0;
      emit_fresh <= 1'b0;
      row_total <= 11'd0;
    end else begin
      if (emit_load)
        emit_valid <= 1'b1;
      else if (emit_fire & emit_last)
        emit_valid <= 1'b0;
      if (emit_load)
        emit_taken <= 1'b0;
      else if (row_taken)
        emit_taken <= 1'b1;
      emit_fresh <= emit_load;
      row_total <= row_finish ? 11'd0 : row_sum;
    end
  end

  always @(posedge clk) begin
    if (emit_load) begin
      emit_bits <= count_bits;
      emit_group <= count_group;
      emit_stripe <= count_stripe;
    end
  end

  // Write count and end of group are kept in flops, because emit_load fans out
  // to every emit register
  wire [7:0] left_next = emit_left - LANES;

  always @(posedge clk) begin
    if (emit_load) begin
      emit_left <= group_count;
      emit_last <= group_count <= LANES;
      emit_write <= group_count != 8'd0;
    end else if (emit_fire & ~emit_last) begin
      emit_left <= left_next;
      emit_last <= left_next <= LANES;
    end
  end

  // Survivors of this write cycle and their lanes
  wire [127:0]             emit_hit;
  wire [128*LANE_BITS-1:0] emit_lane;

  generate
    if (POWER_OF_TWO) begin : g_shift
      // A unit's rank is its chunk's base plus its local rank. Only the low lane
      // bits of the base are added here, which leaves every unit its lane and a
      // carry into the write cycle, and every chunk the high part of its base.
      localparam CARRY_BITS = (LANE_BITS == 2) ? 2 : 1;
      localparam SUM_BITS = LANE_BITS + CARRY_BITS;

      reg [16*STEP_BITS-1:0] emit_base;
      reg [128*SUM_BITS-1:0] emit_sum;
      reg [STEP_BITS-1:0]    emit_step;
      wire [128*SUM_BITS-1:0] lane_sum;

      for (unit = 0; unit < 128; unit = unit + 1) begin : g_sum
        assign lane_sum[unit * SUM_BITS +: SUM_BITS] = {{(SUM_BITS - LANE_BITS){1'b0}}, chunk_base[(unit / 8) * 7 +: LANE_BITS]} + {{(SUM_BITS - 3){1'b0}}, local_rank[unit * 3 +: 3]};
      end

      always @(posedge clk) begin
        if (emit_load) begin
          emit_sum <= lane_sum;
          for (chunk = 0; chunk < 16; chunk = chunk + 1)
            emit_base[chunk * STEP_BITS +: STEP_BITS] <= chunk_base[chunk * 7 + LANE_BITS +: STEP_BITS];
        end
      end

      always @(posedge clk) begin
        if (emit_load)
          emit_step <= {STEP_BITS{1'b0}};
        else if (emit_fire)
          emit_step <= emit_step + {{(STEP_BITS - 1){1'b0}}, 1'b1};
      end

      for (slice = 0; slice < 16; slice = slice + 1) begin : g_chunk
        wire [STEP_BITS-1:0] lag = emit_step - emit_base[slice * STEP_BITS +: STEP_BITS];
        wire                 near = lag[STEP_BITS-1:CARRY_BITS] == {(STEP_BITS - CARRY_BITS){1'b0}};

        for (bank = 0; bank < 8; bank = bank + 1) begin : g_unit
          localparam UNIT = slice * 8 + bank;
          assign emit_hit[UNIT] = emit_bits[UNIT] & near & (lag[CARRY_BITS-1:0] == emit_sum[UNIT * SUM_BITS + LANE_BITS +: CARRY_BITS]);
          assign emit_lane[UNIT * LANE_BITS +: LANE_BITS] = emit_sum[UNIT * SUM_BITS +: LANE_BITS];
        end
      end
    end else begin : g_count
      // Each write cycle takes W from every rank, so lane = rank while rank < W.
      // Ranks already written wrap to large values and can only meet lanes past
      // emit_count, which are not written.
      reg  [895:0] emit_rank;
      wire [895:0] rank;

      for (unit = 0; unit < 128; unit = unit + 1) begin : g_rank
        assign rank[unit * 7 +: 7] = chunk_base[(unit / 8) * 7 +: 7] + {4'd0, local_rank[unit * 3 +: 3]};
      end

      always @(posedge clk) begin
        if (emit_load)
          emit_rank <= rank;
        else if (emit_fire)
          emit_rank <= rank_step(emit_rank);
      end

      for (unit = 0; unit < 128; unit = unit + 1) begin : g_unit
        assign emit_hit[unit] = emit_bits[unit] & (emit_rank[unit * 7 +: 7] < LANES[6:0]);
        assign emit_lane[unit * LANE_BITS +: LANE_BITS] = emit_rank[unit * 7 +: LANE_BITS];
      end
    end
  endgenerate

  function [895:0] rank_step;
    input [895:0] ranks;
    integer position;
    begin
      for (position = 0; position < 128; position = position + 1)
        rank_step[position * 7 +: 7] = ranks[position * 7 +: 7] - LANES[6:0];
    end
  endfunction

  // Lane index encode
  reg [W*7-1:0] lane_index;

  always @* begin
    lane_index = {(W * 7){1'b0}};
    for (lane = 0; lane < W; lane = lane + 1) begin
      for (index = 0; index < 128; index = index + 1) begin
        if (emit_hit[index] & (emit_lane[index * LANE_BITS +: LANE_BITS] == lane[LANE_BITS-1:0]))
          lane_index[lane * 7 +: 7] = lane_index[lane * 7 +: 7] | index[6:0];
      end
    end
  end

  // Survivor queue: rows of W lanes, lanes 0 to count-1 in use
  reg [W*7-1:0]     queue_index  [0:QUEUE_ROWS-1];
  reg [LANE_BITS:0] queue_count  [0:QUEUE_ROWS-1];
  reg [10:0]        queue_prefix [0:QUEUE_ROWS-1];
  reg [1:0]         queue_write_row;
  reg [1:0]         queue_read_row;
  reg [2:0]         queue_rows;
  reg [LANE_BITS-1:0] queue_lane;
  reg [6:0]         queue_entries;

  wire queue_push = emit_fire & emit_valid & emit_write;

  always @(posedge clk) begin
    if (queue_push) begin
      queue_index[queue_write_row] <= lane_index;
      queue_count[queue_write_row] <= emit_count;
      queue_prefix[queue_write_row] <= {emit_stripe, emit_group};
    end
  end

  // Release and numbering. The newest survivor stays in the queue until another
  // follows it, because only then do we know whether it ends a program unit.
  // With no row open and none coming (more_rows low) it leaves with close set.
  reg  [4:0] next_pos;
  reg  [5:0] next_pu;

  wire [W*7-1:0] head_row = queue_index[queue_read_row];
  wire [6:0]     head_index = head_row[queue_lane * 7 +: 7];
  wire           head_row_last = ({1'b0, queue_lane} + {{LANE_BITS{1'b0}}, 1'b1}) == queue_count[queue_read_row];
  wire           rows_idle = (rows_open == 2'd0) & ~scan_valid;
  wire           stop_close = (queue_entries == 7'd1) & rows_idle & ~more_rows;
  wire           release_head = (~surv_valid | surv_ready) & ((queue_entries > 7'd1) | stop_close);
  wire           close_now = (next_pos == 5'd31) | stop_close;
  wire           row_free = release_head & head_row_last;

  always @(posedge clk) begin
    if (rst) begin
      queue_write_row <= 2'd0;
      queue_read_row <= 2'd0;
      queue_rows <= 3'd0;
      queue_full <= 1'b0;
      queue_lane <= {LANE_BITS{1'b0}};
      queue_entries <= 7'd0;
    end else begin
      if (queue_push)
        queue_write_row <= queue_write_row + 2'd1;
      if (row_free)
        queue_read_row <= queue_read_row + 2'd1;
      queue_rows <= queue_rows + {2'd0, queue_push} - {2'd0, row_free};
      queue_full <= (queue_rows + {2'd0, queue_push} - {2'd0, row_free}) == QUEUE_ROWS;
      if (row_free)
        queue_lane <= {LANE_BITS{1'b0}};
      else if (release_head)
        queue_lane <= queue_lane + {{(LANE_BITS - 1){1'b0}}, 1'b1};
      queue_entries <= queue_entries + (queue_push ? {{(6 - LANE_BITS){1'b0}}, emit_count} : 7'd0) - {6'd0, release_head};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      surv_valid <= 1'b0;
      next_pos <= 5'd0;
      next_pu <= 6'd0;
    end else begin
      if (release_head)
        surv_valid <= 1'b1;
      else if (surv_ready)
        surv_valid <= 1'b0;
      if (release_head) begin
        next_pos <= close_now ? 5'd0 : next_pos + 5'd1;
        next_pu <= close_now ? next_pu + 6'd1 : next_pu;
      end
    end
  end

  always @(posedge clk) begin
    if (release_head) begin
      surv_unit <= {queue_prefix[queue_read_row], head_index};
      surv_pu <= next_pu;
      surv_pos <= next_pos;
      surv_close <= close_now;
    end
  end

  // Row hand-over to the scheduler
  always @(posedge clk) begin
    if (rst) begin
      row_taken <= 1'b0;
      row_end <= 1'b0;
    end else begin
      row_taken <= emit_valid & emit_end & ~emit_taken & ~row_taken & ({1'b0, emit_left} <= TAKE_LEFT);
      row_end <= row_finish;
    end
  end

  always @(posedge clk) begin
    if (row_finish) begin
      row_stripe <= emit_stripe;
      row_survivors <= row_sum;
    end
  end

  // Scan time: cycles from scan_valid to the row's last write, not counting
  // cycles in which the emit stage waited for queue room
  reg [10:0] free_cycles;
  reg [10:0] scan_start_old;
  reg [10:0] scan_start_new;

  always @(posedge clk) begin
    if (rst) begin
      free_cycles <= 11'd0;
      scan_cycles_valid <= 1'b0;
    end else begin
      free_cycles <= free_cycles + {10'd0, ~emit_held};
      scan_cycles_valid <= row_finish;
    end
  end

  // With two rows open the older one ends first
  always @(posedge clk) begin
    if (scan_valid & ((rows_open == 2'd0) | ((rows_open == 2'd1) & row_finish)))
      scan_start_old <= free_cycles;
    else if (row_finish)
      scan_start_old <= scan_start_new;
    if (scan_valid)
      scan_start_new <= free_cycles;
  end

  always @(posedge clk) begin
    if (row_finish)
      scan_cycles <= free_cycles - scan_start_old;
  end

endmodule
