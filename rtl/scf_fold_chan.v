// Fold engine channel slice. An accepted survivor takes a free tag and a command
// credit, is written into the in-flight memory at that tag and then leaves as a
// read-back command. A read completion either enters the shared record pipeline at
// once or waits in a two-entry park buffer, from which it can enter in the next
// cycle. In a cycle in which parked entries go first, the slice offers a parked one
// and a new completion parks. The older buffer entry moves its LBA into its own in-flight entry whenever
// the issue side leaves the write port free, and parked tags in the memory are
// visited in circular order.

module scf_fold_chan (
  input             clk,
  input             rst,
  input             port_rst,
  input             scan_en,

  input             take,
  input      [17:0] take_unit,
  input      [5:0]  take_pu,
  input      [4:0]  take_pos,
  input             take_close,
  output            can_take,

  output reg        cmd_valid,
  output     [47:0] cmd,
  input             cmd_credit,

  input             cpl_valid,
  input             cpl_read,
  input      [5:0]  cpl_tag,
  input      [31:0] cpl_lba,
  output reg        set_valid,
  output reg [17:0] set_unit,

  input             room,
  output reg        read_valid,
  output reg [31:0] read_lba,
  output            parked_valid,
  output            parked_stored,
  output     [31:0] held_lba,
  output     [5:0]  entry_tag,
  output     [63:0] entry,
  input             grant_read,
  input             grant_parked,
  input             parked_first,
  input             free_valid,
  input      [5:0]  free_tag,

  input      [15:0] bist_ctl,
  output            bist_fail
);

  // Lowest set bit of a 64-bit vector as {found, index}
  function [6:0] first_set;
    input [63:0] bits;
    integer g;
    integer b;
    reg [7:0]  group_any;
    reg [23:0] group_low;
    reg [2:0]  group;
    begin
      group_low = 24'd0;
      for (g = 0; g < 8; g = g + 1) begin
        group_any[g] = |bits[g*8 +: 8];
        for (b = 7; b >= 0; b = b - 1)
          if (bits[g*8 + b])
            group_low[g*3 +: 3] = b[2:0];
      end
      group = 3'd0;
      for (g = 7; g >= 0; g = g - 1)
        if (group_any[g])
          group = g[2:0];
      first_set = {|group_any, group, group_low[group*3 +: 3]};
    end
  endfunction

  // Port registers
  reg        cpl_prog;
  reg [5:0]  read_tag;
  reg        credit_in;

  always @(posedge clk) begin
    if (port_rst) begin
      read_valid <= 1'b0;
      cpl_prog <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      read_valid <= cpl_valid & cpl_read & ~rst;
      cpl_prog <= cpl_valid & ~cpl_read & ~rst;
      credit_in <= cmd_credit & ~rst;
    end
  end

  always @(posedge clk) begin
    read_tag <= cpl_tag;
    read_lba <= cpl_lba;
  end

  // Program completions
  always @(posedge clk) begin
    if (rst)
      set_valid <= 1'b0;
    else
      set_valid <= cpl_prog;
  end

  always @(posedge clk)
    set_unit <= read_lba[17:0];

  // Command credits
  reg [4:0] credits;
  wire      credit_ok = (credits != 5'd0) | credit_in;

  always @(posedge clk) begin
    if (rst)
      credits <= 5'd16;
    else
      credits <= credits + {4'd0, credit_in} - {4'd0, take};
  end

  // Free tags and the next tag to hand out
  reg  [63:0] free_tags;
  reg         tag_valid;
  reg  [5:0]  tag;
  wire [6:0]  free_first = first_set(free_tags);
  wire        tag_load = take | ~tag_valid;
  wire [63:0] tag_taken = tag_load ? (64'd1 << free_first[5:0]) : 64'd0;
  wire [63:0] tag_returned = free_valid ? (64'd1 << free_tag) : 64'd0;

  always @(posedge clk) begin
    if (rst) begin
      free_tags <= {64{1'b1}};
      tag_valid <= 1'b0;
      tag <= 6'd0;
    end else begin
      free_tags <= (free_tags & ~(free_first[6] ? tag_taken : 64'd0)) | tag_returned;
      if (tag_load) begin
        tag_valid <= free_first[6];
        tag <= free_first[5:0];
      end
    end
  end

  // Park buffer
  // The head is the older entry. It is written into the in-flight memory in a cycle
  // without an issue write, and only a full buffer takes the write port from the
  // issue register, so parking does not hold the command stream.
  reg         head_valid;
  reg  [5:0]  head_tag;
  reg  [31:0] head_lba;
  reg         tail_valid;
  reg  [5:0]  tail_tag;
  reg  [31:0] tail_lba;
  reg         pick_valid;
  reg         issue_valid;
  reg         spill;
  wire        park_now = read_valid & ~grant_read;
  wire        grant_head = grant_parked & ~pick_valid;
  wire        grant_stored = grant_parked & pick_valid;
  wire        pop = spill | grant_head;
  wire        stored_now = spill & ~grant_head;
  wire        head_load = pop | (park_now & ~head_valid);
  wire        tail_load = park_now & head_valid;
  wire        head_from_tail = pop & tail_valid;
  wire        head_clk;
  wire        tail_clk;

  scf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  scf_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gclk        (tail_clk)
  );

  wire head_valid_next = pop ? (tail_valid | park_now) : (head_valid | park_now);
  wire tail_valid_next = pop ? (tail_valid & park_now) : (tail_valid | (head_valid & park_now));

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  always @(posedge head_clk) begin
    head_tag <= head_from_tail ? tail_tag : read_tag;
    head_lba <= head_from_tail ? tail_lba : read_lba;
  end

  always @(posedge tail_clk) begin
    tail_tag <= read_tag;
    tail_lba <= read_lba;
  end

  assign held_lba = head_lba;

  // Issue register
  reg [17:0] issue_unit;
  reg [5:0]  issue_pu;
  reg [4:0]  issue_pos;
  reg        issue_close;
  reg [5:0]  issue_tag;
  wire       issue_write = issue_valid & ~tail_valid;
  wire       issue_clk;

  assign can_take = tag_valid & credit_ok & ~(issue_valid & tail_valid);

  scf_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  wire issue_valid_next = take | (issue_valid & tail_valid);

  always @(posedge clk) begin
    if (rst)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue_valid_next;
  end

  always @(posedge issue_clk) begin
    issue_unit <= take_unit;
    issue_pu <= take_pu;
    issue_pos <= take_pos;
    issue_close <= take_close;
    issue_tag <= tag;
  end

  // Command port
  reg [35:0] cmd_fields;

  always @(posedge clk) begin
    if (port_rst)
      cmd_valid <= 1'b0;
    else
      cmd_valid <= issue_write;
  end

  always @(posedge clk)
    cmd_fields <= {issue_close, issue_pu, issue_pos, issue_tag, issue_unit};

  assign cmd = {12'd0, cmd_fields};

  // Parked tags in the memory and the next one to serve
  reg  [63:0] parked;
  reg  [5:0]  pick_tag;
  wire [63:0] pick_bit = 64'd1 << pick_tag;
  wire [63:0] stored_bit = stored_now ? (64'd1 << head_tag) : 64'd0;
  wire [63:0] search = parked & ~(pick_valid ? pick_bit : 64'd0);
  reg  [63:0] after_pick;
  integer     i;

  always @(*) begin
    for (i = 0; i < 64; i = i + 1)
      after_pick[i] = (i > pick_tag);
  end

  wire [6:0] next_after = first_set(search & after_pick);
  wire [6:0] next_any = first_set(search);
  wire       pick_load = grant_stored | ~pick_valid;
  wire       parked_clk;

  // The parked tags hold their value in most cycles, so they are clocked only to
  // take a spilled entry or serve one, and in reset.
  scf_clock_gate u_parked_gate (
    .clk         (clk),
    .enable      (rst | grant_stored | stored_now),
    .test_enable (scan_en),
    .gclk        (parked_clk)
  );

  always @(posedge parked_clk) begin
    if (rst)
      parked <= 64'd0;
    else
      parked <= (parked & ~(grant_stored ? pick_bit : 64'd0)) | stored_bit;
  end

  always @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_tag <= 6'd0;
    end else begin
      if (pick_load) begin
        pick_valid <= next_any[6] | stored_now;
        if (next_after[6])
          pick_tag <= next_after[5:0];
        else if (next_any[6])
          pick_tag <= next_any[5:0];
        else if (stored_now)
          pick_tag <= head_tag;
      end
    end
  end

  // Stored entries go first, the buffer head when none is left
  assign parked_valid = pick_valid | head_valid;
  assign parked_stored = pick_valid;

  // In-flight memory
  // The head's write is decided a cycle ahead so that the write address and mask
  // come from a flop. The issue and park writes use disjoint halves of the word,
  // so the write mask alone selects between them.
  always @(posedge clk) begin
    if (rst)
      spill <= 1'b0;
    else
      spill <= head_valid_next & (~issue_valid_next | tail_valid_next);
  end

  wire        mem_write = spill | issue_valid;
  wire [5:0]  mem_waddr = spill ? head_tag : issue_tag;
  wire [63:0] mem_wdata = {1'b0, issue_close, issue_pu, issue_pos, 1'b0, issue_unit, head_lba};
  wire [63:0] mem_wmask = spill ? {32'd0, {32{1'b1}}} : {{32{1'b1}}, 32'd0};
  wire        mem_read = read_valid | (parked_valid & room);

  wire offer_parked = parked_valid & (parked_first | ~read_valid);

  assign entry_tag = offer_parked ? (pick_valid ? pick_tag : head_tag) : read_tag;

  scf_sram_rf64x64 u_sram (
    .clk       (clk),
    .scan_en   (scan_en),
    .ren       (mem_read),
    .raddr     (entry_tag),
    .rdata     (entry),
    .wen       (mem_write),
    .waddr     (mem_waddr),
    .wdata     (mem_wdata),
    .wmask     (mem_wmask),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail)
  );

endmodule
