// Ring register file: configuration, status, event counters and BIST control.
// An access arrives from the ring bridge as a one-cycle acc_valid pulse. Its address is
// decoded one cycle earlier, from the bridge's held request address into a one-hot select
// that loads at the edge raising acc_valid. Read data and the error flag come from that
// select in the access cycle, and a write takes effect at its end.
// The fold policy registers load rarely, so they sit behind a clock gate.

module scf_regs #(
  parameter GATHER_WIDTH = 8
) (
  input         clk,
  input         rst,
  input         scan_en,

  input         acc_next,
  input  [7:0]  acc_next_addr,
  input         acc_valid,
  input         acc_write,
  input  [31:0] acc_wdata,
  output [31:0] acc_rdata,
  output        acc_error,

  output        fold_enable,
  output [8:0]  fold_low,
  output [8:0]  fold_high,
  output [15:0] guard_cycles,

  input         init_done,
  input  [8:0]  free_stripes,
  input         folding,
  input         bist_mode,
  input  [7:0]  head_stripe,
  input  [7:0]  tail_stripe,
  input  [7:0]  fold_stripe,

  input         host_accepted,
  input         inv_accepted,
  input         rec_left,
  input         rec_update,
  input         stripe_freed,
  input         stripe_empty,
  input         scan_cycles_valid,
  input  [10:0] scan_cycles,

  output        bist_start,
  input         bist_done,
  input         bist_running,
  input  [17:0] bist_fail,
  input  [15:0] bist_cycles
);

  localparam ADDR_ID              = 8'h00;
  localparam ADDR_CONFIG          = 8'h01;
  localparam ADDR_CONTROL         = 8'h02;
  localparam ADDR_FOLD_LOW        = 8'h03;
  localparam ADDR_FOLD_HIGH       = 8'h04;
  localparam ADDR_GUARD           = 8'h05;
  localparam ADDR_STATUS          = 8'h06;
  localparam ADDR_STRIPES         = 8'h07;
  localparam ADDR_HOST_UNITS      = 8'h08;
  localparam ADDR_INVALIDATIONS   = 8'h09;
  localparam ADDR_MAP_UPDATES     = 8'h0A;
  localparam ADDR_MAP_DROPS       = 8'h0B;
  localparam ADDR_STRIPES_FREED   = 8'h0C;
  localparam ADDR_STRIPES_EMPTY   = 8'h0D;
  localparam ADDR_SCAN_CYCLES_MAX = 8'h0E;
  localparam ADDR_CLEAR           = 8'h0F;
  localparam ADDR_BIST_CONTROL    = 8'h10;
  localparam ADDR_BIST_STATUS     = 8'h11;
  localparam ADDR_BIST_FAIL       = 8'h12;

  localparam ID_VALUE = 32'h0053_4346;
  localparam PROGRAM_CREDITS = 8'd8;
  localparam COMMAND_CREDITS = 8'd16;

  // No register has writable bits above 15
  wire unused_wdata = |acc_wdata[31:16];

  // Address decode, one bit a register. An address past BIST_FAIL selects nothing. The
  // select has no reset because it is read only in the access cycle, and it always loads at
  // the edge that starts one.
  reg [18:0] select;

  always @(posedge clk) begin
    if (acc_next) begin
      select <= 19'd1 << acc_next_addr;
    end
  end

  wire write_access = acc_valid & acc_write;
  wire known = |select;
  wire policy_select = select[ADDR_CONTROL] |
                       select[ADDR_FOLD_LOW] |
                       select[ADDR_FOLD_HIGH] |
                       select[ADDR_GUARD];
  wire writable = policy_select |
                  select[ADDR_CLEAR] |
                  select[ADDR_BIST_CONTROL];

  assign acc_error = ~known | (acc_write & ~writable);

  // Fold policy registers
  wire policy_write = write_access & policy_select;
  wire policy_clk;

  scf_clock_gate u_policy_gate (
    .clk         (clk),
    .enable      (rst | policy_write),
    .test_enable (scan_en),
    .gclk        (policy_clk)
  );

  reg        fold_enable_reg;
  reg [8:0]  fold_low_reg;
  reg [8:0]  fold_high_reg;
  reg [15:0] guard_reg;

  always @(posedge policy_clk) begin
    if (rst) begin
      fold_enable_reg <= 1'b1;
      fold_low_reg <= 9'd16;
      fold_high_reg <= 9'd32;
      guard_reg <= 16'd64;
    end else if (write_access) begin
      if (select[ADDR_CONTROL]) begin
        fold_enable_reg <= acc_wdata[0];
      end
      if (select[ADDR_FOLD_LOW]) begin
        fold_low_reg <= acc_wdata[8:0];
      end
      if (select[ADDR_FOLD_HIGH]) begin
        fold_high_reg <= acc_wdata[8:0];
      end
      if (select[ADDR_GUARD]) begin
        guard_reg <= acc_wdata[15:0];
      end
    end
  end

  assign fold_enable = fold_enable_reg;
  assign fold_low = fold_low_reg;
  assign fold_high = fold_high_reg;
  assign guard_cycles = guard_reg;

  // Event inputs are registered before the counters
  reg        host_event;
  reg        inv_event;
  reg        update_event;
  reg        drop_event;
  reg        freed_event;
  reg        empty_event;
  reg        scan_event;
  reg [10:0] scan_length;

  always @(posedge clk) begin
    if (rst) begin
      host_event <= 1'b0;
      inv_event <= 1'b0;
      update_event <= 1'b0;
      drop_event <= 1'b0;
      freed_event <= 1'b0;
      empty_event <= 1'b0;
      scan_event <= 1'b0;
    end else begin
      host_event <= host_accepted;
      inv_event <= inv_accepted;
      update_event <= rec_left & rec_update;
      drop_event <= rec_left & ~rec_update;
      freed_event <= stripe_freed;
      empty_event <= stripe_empty;
      scan_event <= scan_cycles_valid;
    end
    scan_length <= scan_cycles;
  end

  // Counters; an event in the cycle of a clear is counted after it.
  // The clear selects after the increment rather than zeroing its operand, so the decode and
  // its fanout to every counter bit stay off the carry chain.
  wire clear_write = write_access & select[ADDR_CLEAR];
  wire clear_counts = clear_write & acc_wdata[0];
  wire clear_scan = clear_write & acc_wdata[1];

  reg [31:0] host_units;
  reg [31:0] invalidations;
  reg [31:0] map_updates;
  reg [31:0] map_drops;
  reg [31:0] stripes_freed;
  reg [31:0] stripes_empty;
  reg [10:0] scan_cycles_max;

  wire [10:0] scan_base = clear_scan ? 11'd0 : scan_cycles_max;

  always @(posedge clk) begin
    if (rst) begin
      host_units <= 32'd0;
      invalidations <= 32'd0;
      map_updates <= 32'd0;
      map_drops <= 32'd0;
      stripes_freed <= 32'd0;
      stripes_empty <= 32'd0;
    end else if (clear_counts) begin
      host_units <= {31'd0, host_event};
      invalidations <= {31'd0, inv_event};
      map_updates <= {31'd0, update_event};
      map_drops <= {31'd0, drop_event};
      stripes_freed <= {31'd0, freed_event};
      stripes_empty <= {31'd0, empty_event};
    end else begin
      host_units <= host_units + {31'd0, host_event};
      invalidations <= invalidations + {31'd0, inv_event};
      map_updates <= map_updates + {31'd0, update_event};
      map_drops <= map_drops + {31'd0, drop_event};
      stripes_freed <= stripes_freed + {31'd0, freed_event};
      stripes_empty <= stripes_empty + {31'd0, empty_event};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      scan_cycles_max <= 11'd0;
    end else begin
      if (scan_event && scan_length > scan_base) begin
        scan_cycles_max <= scan_length;
      end else begin
        scan_cycles_max <= scan_base;
      end
    end
  end

  // Sticky pool empty flag; a zero count in the cycle of a clear counts after it
  wire clear_flag = clear_write & acc_wdata[2];
  reg  pool_empty_seen;

  always @(posedge clk) begin
    if (rst) begin
      pool_empty_seen <= 1'b0;
    end else begin
      pool_empty_seen <= (free_stripes == 9'd0) | (pool_empty_seen & ~clear_flag);
    end
  end

  // BIST start pulse
  reg bist_start_reg;

  always @(posedge clk) begin
    if (rst) begin
      bist_start_reg <= 1'b0;
    end else begin
      bist_start_reg <= write_access & select[ADDR_BIST_CONTROL] & acc_wdata[0];
    end
  end

  assign bist_start = bist_start_reg;

  // Read data, an AND-OR over the select. CLEAR, BIST_CONTROL and unknown addresses read 0.
  wire [31:0] config_value = {8'd0, COMMAND_CREDITS, PROGRAM_CREDITS, 3'd0, GATHER_WIDTH[4:0]};
  wire [31:0] status_value = {19'd0, pool_empty_seen, bist_mode, folding, init_done, free_stripes};
  wire [31:0] stripes_value = {8'd0, fold_stripe, tail_stripe, head_stripe};
  wire [31:0] bist_status_value = {bist_cycles, 13'd0, |bist_fail, bist_running, bist_done};

  assign acc_rdata = ({32{select[ADDR_ID]}} & ID_VALUE) |
                     ({32{select[ADDR_CONFIG]}} & config_value) |
                     ({32{select[ADDR_CONTROL]}} & {31'd0, fold_enable_reg}) |
                     ({32{select[ADDR_FOLD_LOW]}} & {23'd0, fold_low_reg}) |
                     ({32{select[ADDR_FOLD_HIGH]}} & {23'd0, fold_high_reg}) |
                     ({32{select[ADDR_GUARD]}} & {16'd0, guard_reg}) |
                     ({32{select[ADDR_STATUS]}} & status_value) |
                     ({32{select[ADDR_STRIPES]}} & stripes_value) |
                     ({32{select[ADDR_HOST_UNITS]}} & host_units) |
                     ({32{select[ADDR_INVALIDATIONS]}} & invalidations) |
                     ({32{select[ADDR_MAP_UPDATES]}} & map_updates) |
                     ({32{select[ADDR_MAP_DROPS]}} & map_drops) |
                     ({32{select[ADDR_STRIPES_FREED]}} & stripes_freed) |
                     ({32{select[ADDR_STRIPES_EMPTY]}} & stripes_empty) |
                     ({32{select[ADDR_SCAN_CYCLES_MAX]}} & {21'd0, scan_cycles_max}) |
                     ({32{select[ADDR_BIST_STATUS]}} & bist_status_value) |
                     ({32{select[ADDR_BIST_FAIL]}} & {14'd0, bist_fail});

endmodule
