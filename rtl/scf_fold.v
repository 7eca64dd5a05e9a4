// Fold engine. Each survivor goes to the channel slice of its unit, which sends the
// read-back command. One record pipeline serves the four slices: a new read
// completion enters it in the cycle after it is sampled (channel 0 first among those
// of one cycle) and the others park in their slices, while parked entries enter,
// round-robin over the channels, in cycles without a new completion and after new
// completions have gone ahead of them 16 times in a row. A parked entry brings its
// LBA from its slice's park buffer or from its in-flight entry. The
// pipeline reads the in-flight entry (stage 1), sends the recheck (2), waits for the
// bank read (3) and pushes the record with the bit that the bank registered (4).

module scf_fold (
  input          clk,
  input          rst,
  input          port_rst,
  input          scan_en,

  input          surv_valid,
  output         surv_ready,
  input  [17:0]  surv_unit,
  input  [5:0]   surv_pu,
  input  [4:0]   surv_pos,
  input          surv_close,

  output [3:0]   cmd_valid,
  output [191:0] cmd,
  input  [3:0]   cmd_credit,
  input  [3:0]   cpl_valid,
  input  [255:0] cpl,

  output [3:0]   set_valid,
  output [71:0]  set_unit,

  output         rck_valid,
  output [17:0]  rck_unit,
  input          rck_hit,

  output         rec_valid,
  output [63:0]  rec_data,
  input          mapq_room,

  input  [15:0]  bist_ctl,
  output [3:0]   bist_fail
);

  wire [3:0]   can_take;
  wire [3:0]   read_valid;
  wire [127:0] read_lba;
  wire [3:0]   parked_valid;
  wire [3:0]   parked_stored;
  wire [127:0] held_lba;
  wire [23:0]  entry_tag;
  wire [255:0] entry;
  reg  [3:0]   grant_read;
  reg  [3:0]   grant_parked;
  wire         parked_first;

  // Completion bits [62:38] carry nothing for either kind
  wire [99:0] cpl_unused = {cpl[254:230], cpl[190:166], cpl[126:102], cpl[62:38]};

  // Survivor issue
  wire [1:0] surv_chan = surv_unit[1:0];
  wire       take = surv_valid & surv_ready;

  assign surv_ready = can_take[surv_chan];

  // Record pipeline stages
  reg         s1_valid;
  reg  [1:0]  s1_chan;
  reg  [5:0]  s1_tag;
  reg         s1_stored;
  reg  [31:0] s1_lba;
  reg         s2_valid;
  reg  [61:0] s2_record;
  reg         s3_valid;
  reg  [61:0] s3_record;
  reg         s4_valid;
  reg  [61:0] s4_record;

  // Channel slices
  // A tag goes back to its slice as soon as stage 1 holds its entry, three cycles
  // before the record is formed, to give the issue side more tags.
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_chan
      scf_fold_chan u_chan (
        .clk           (clk),
        .rst           (rst),
        .port_rst      (port_rst),
        .scan_en       (scan_en),
        .take          (take & (surv_chan == c)),
        .take_unit     (surv_unit),
        .take_pu       (surv_pu),
        .take_pos      (surv_pos),
        .take_close    (surv_close),
        .can_take      (can_take[c]),
        .cmd_valid     (cmd_valid[c]),
        .cmd           (cmd[c*48 +: 48]),
        .cmd_credit    (cmd_credit[c]),
        .cpl_valid     (cpl_valid[c]),
        .cpl_read      (cpl[c*64 + 63]),
        .cpl_tag       (cpl[c*64 + 32 +: 6]),
        .cpl_lba       (cpl[c*64 +: 32]),
        .set_valid     (set_valid[c]),
        .set_unit      (set_unit[c*18 +: 18]),
        .room          (mapq_room),
        .read_valid    (read_valid[c]),
        .read_lba      (read_lba[c*32 +: 32]),
        .parked_valid  (parked_valid[c]),
        .parked_stored (parked_stored[c]),
        .held_lba      (held_lba[c*32 +: 32]),
        .entry_tag     (entry_tag[c*6 +: 6]),
        .entry         (entry[c*64 +: 64]),
        .grant_read    (grant_read[c]),
        .grant_parked  (grant_parked[c]),
        .parked_first  (parked_first),
        .free_valid    (s1_valid & (s1_chan == c)),
        .free_tag      (s1_tag),
        .bist_ctl      (bist_ctl),
        .bist_fail     (bist_fail[c])
      );
    end
  endgenerate

  // Pipeline entry
  // New completions go first, which keeps a lone completion's latency fixed. With
  // completions arriving every cycle that alone would leave a parked one waiting for
  // as long as they last, so once new completions have gone ahead of parked ones
  // PASS_LIMIT times in a row, the parked ones go first for a cycle. Every slice with
  // parked entries then reads a parked one, and its new completion parks behind it.
  localparam [4:0] PASS_LIMIT = 5'd16;
  reg  [1:0] read_chan;
  reg  [1:0] parked_chan;
  reg  [1:0] parked_last;
  reg  [4:0] passed;
  wire       any_read = |read_valid;
  wire       any_parked = |parked_valid;

  assign parked_first = (passed == PASS_LIMIT);

  wire       serve_parked = mapq_room & any_parked & (~any_read | parked_first);
  wire       serve_read = mapq_room & any_read & ~serve_parked;
  wire [1:0] enter_chan = serve_parked ? parked_chan : read_chan;
  integer    k;

  always @(*) begin
    read_chan = 2'd0;
    for (k = 3; k >= 0; k = k - 1)
      if (read_valid[k])
        read_chan = k[1:0];
  end

  always @(*) begin
    parked_chan = parked_last;
    for (k = 3; k >= 0; k = k - 1)
      if (parked_valid[parked_last + k[1:0] + 2'd1])
        parked_chan = parked_last + k[1:0] + 2'd1;
  end

  always @(*) begin
    grant_read = 4'd0;
    grant_parked = 4'd0;
    if (serve_read)
      grant_read[read_chan] = 1'b1;
    if (serve_parked)
      grant_parked[parked_chan] = 1'b1;
  end

  always @(posedge clk) begin
    if (rst)
      parked_last <= 2'd3;
    else if (serve_parked)
      parked_last <= parked_chan;
  end

  always @(posedge clk) begin
    if (rst | serve_parked | ~any_parked)
      passed <= 5'd0;
    else if (serve_read)
      passed <= passed + 5'd1;
  end

  // Stage 1: entry read
  always @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= serve_read | serve_parked;
  end

  always @(posedge clk) begin
    s1_chan <= enter_chan;
    s1_tag <= entry_tag[enter_chan*6 +: 6];
    s1_stored <= serve_parked & parked_stored[parked_chan];
    s1_lba <= serve_parked ? held_lba[parked_chan*32 +: 32] : read_lba[read_chan*32 +: 32];
  end

  // Stage 2: recheck request
  wire [11:0] s1_numbering = entry[s1_chan*64 + 51 +: 12];
  wire [17:0] s1_unit = entry[s1_chan*64 + 32 +: 18];
  wire [31:0] s1_stored_lba = entry[s1_chan*64 +: 32];

  always @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always @(posedge clk)
    s2_record <= {s1_numbering, s1_unit, s1_stored ? s1_stored_lba : s1_lba};

  assign rck_valid = s2_valid;
  assign rck_unit = s2_record[49:32];

  // Stages 3 and 4: bank read, then the record
  always @(posedge clk) begin
    s3_record <= s2_record;
    s4_record <= s3_record;
  end

  assign rec_valid = s4_valid;
  assign rec_data = {rck_hit, s4_record[61:50], 1'b0, s4_record[49:0]};

endmodule
