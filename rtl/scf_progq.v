// Program queue of one channel. Descriptors go into a two-entry prefetch buffer
// directly while the SRAM holds none, and through the single-port SRAM otherwise,
// where a push always takes the port and reads use the free cycles. The buffer head
// leaves on the channel port when a credit is available. The unit is not stored: the
// queue counts this channel's units itself, because stripes are filled in ring order.

module scf_progq #(
  parameter CHANNEL = 0
) (
  input             clk,
  input             rst,
  input             port_rst,

  input             push,
  input      [63:0] push_desc,
  output reg        ready,

  output reg        prog_valid,
  output reg [17:0] prog_unit,
  output reg [63:0] prog_desc,
  input             prog_credit,

  input             scan_en,
  input      [15:0] bist_ctl,
  output            bist_fail
);

  // ready leaves room for the two pushes that can follow it
  localparam READY_LIMIT = 8'd126;
  localparam [1:0] CHANNEL_BITS = CHANNEL;

  reg  [6:0]  write_ptr;
  reg  [6:0]  read_ptr;
  reg  [7:0]  stored;
  reg         read_pending;
  reg  [1:0]  buffered;
  reg         buffer_head;
  reg  [63:0] buffer_0;
  reg  [63:0] buffer_1;
  wire [63:0] mem_rdata;

  // Credits
  reg       credit_in;
  reg [3:0] credits;

  always @(posedge clk) begin
    if (port_rst)
      credit_in <= 1'b0;
    else
      credit_in <= prog_credit & ~rst;
  end

  wire send = (buffered != 2'd0) & ((credits != 4'd0) | credit_in);

  always @(posedge clk) begin
    if (rst)
      credits <= 4'd8;
    else
      credits <= credits + {3'd0, credit_in} - {3'd0, send};
  end

  // SRAM port: pushes first
  wire queue_empty = (stored == 8'd0);
  wire [2:0] buffer_after = {1'b0, buffered} - {2'd0, send} + {2'd0, read_pending};
  wire bypass = push & queue_empty & ~read_pending & ((buffered != 2'd2) | send);
  wire mem_write = push & ~bypass;
  wire mem_read = ~queue_empty & ~mem_write & (buffer_after < 3'd2);

  scf_sram_128x64 u_sram (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (mem_write | mem_read),
    .we        (mem_write),
    .addr      (mem_write ? write_ptr : read_ptr),
    .wdata     (push_desc),
    .rdata     (mem_rdata),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail)
  );

  // Stored count and pointers. A push and a read never share a cycle, so they only
  // pick among counts made ahead, and the credit logic behind them meets no carry
  // chain.
  wire [7:0] stored_up = stored + 8'd1;
  wire [7:0] stored_down = stored - 8'd1;
  wire [7:0] stored_next = mem_write ? stored_up : (mem_read ? stored_down : stored);
  wire       ready_next = mem_write ? (stored_up <= READY_LIMIT) : (mem_read ? (stored_down <= READY_LIMIT) : (stored <= READY_LIMIT));

  always @(posedge clk) begin
    if (rst) begin
      write_ptr <= 7'd0;
      read_ptr <= 7'd0;
      stored <= 8'd0;
      read_pending <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (mem_write)
        write_ptr <= write_ptr + 7'd1;
      if (mem_read)
        read_ptr <= read_ptr + 7'd1;
      stored <= stored_next;
      read_pending <= mem_read;
      ready <= ready_next;
    end
  end

  // Prefetch buffer
  wire        fill = read_pending | bypass;
  wire        fill_slot = buffer_head ^ buffered[0];
  wire [63:0] fill_data = read_pending ? mem_rdata : push_desc;
  wire        buffer_0_clk;
  wire        buffer_1_clk;

  scf_clock_gate u_buffer_0_gate (
    .clk         (clk),
    .enable      (fill & ~fill_slot),
    .test_enable (scan_en),
    .gclk        (buffer_0_clk)
  );

  scf_clock_gate u_buffer_1_gate (
    .clk         (clk),
    .enable      (fill & fill_slot),
    .test_enable (scan_en),
    .gclk        (buffer_1_clk)
  );

  always @(posedge buffer_0_clk)
    buffer_0 <= fill_data;

  always @(posedge buffer_1_clk)
    buffer_1 <= fill_data;

  always @(posedge clk) begin
    if (rst) begin
      buffered <= 2'd0;
      buffer_head <= 1'b0;
    end else begin
      buffered <= buffered - {1'b0, send} + {1'b0, fill};
      buffer_head <= buffer_head ^ send;
    end
  end

  // Unit counter: this channel's indexes, then the next stripe
  reg [7:0] stripe;
  reg [7:0] index_high;

  always @(posedge clk) begin
    if (rst) begin
      stripe <= 8'd0;
      index_high <= 8'd0;
    end else if (send) begin
      index_high <= index_high + 8'd1;
      if (index_high == 8'd255)
        stripe <= stripe + 8'd1;
    end
  end

  // Channel port
  wire desc_clk;

  scf_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gclk        (desc_clk)
  );

  always @(posedge clk) begin
    if (port_rst)
      prog_valid <= 1'b0;
    else
      prog_valid <= send;
  end

  always @(posedge desc_clk) begin
    prog_unit <= {stripe, index_high, CHANNEL_BITS};
    prog_desc <= buffer_head ? buffer_1 : buffer_0;
  end

endmodule
