// BIST collar of one SRAM macro.
// Every macro input pin gets one 2:1 mux between the functional value and a local flop
// that registers the sequencer's broadcast, so the broadcast wires get a whole cycle.
// Read data goes to the unit untouched. In the cycle after each BIST read the collar
// compares it with the expected background and sets a sticky fail flop on a mismatch.

module scf_bist_collar #(
  parameter WIDTH     = 64,
  parameter ADDR_BITS = 7,
  parameter TWO_PORT  = 0,
  parameter PINS      = TWO_PORT ? 2 + 2 * ADDR_BITS + 2 * WIDTH : 2 + ADDR_BITS + WIDTH
) (
  input             clk,
  input  [15:0]     bist_ctl,
  input  [PINS-1:0] func_pins,
  output [PINS-1:0] macro_pins,
  input  [WIDTH-1:0] read_data,
  output            bist_fail
);

  // Broadcast fields
  wire [7:0] ctl_addr = bist_ctl[7:0];
  wire       ctl_write = bist_ctl[8];
  wire       ctl_read = bist_ctl[9];
  wire       ctl_data = bist_ctl[10];
  wire       ctl_clear = bist_ctl[11];
  wire       select = bist_ctl[12];

  // Bits 15:13 are reserved and driven 0
  wire       unused_reserved = |bist_ctl[15:13];

  // Addresses past the depth are skipped
  wire in_range;

  generate
    if (ADDR_BITS < 8) begin : g_short
      assign in_range = ~|ctl_addr[7:ADDR_BITS];
    end else begin : g_full
      assign in_range = 1'b1;
    end
  endgenerate

  // Local copy of the broadcast
  reg [ADDR_BITS-1:0] bist_addr;
  reg                 bist_access;
  reg                 bist_write;
  reg                 bist_data;

  wire access_next = TWO_PORT ? ctl_read : (ctl_read | ctl_write);

  always @(posedge clk) begin
    bist_addr <= ctl_addr[ADDR_BITS-1:0];
    bist_access <= in_range & access_next;
    bist_write <= in_range & ctl_write;
    bist_data <= ctl_data;
  end

  // BIST pin values, in the order {ce, we, addr, wdata} for a 1RW macro and
  // {ren, raddr, wen, waddr, wdata, wmask} for a 1R1W macro
  wire [PINS-1:0] bist_pins;

  generate
    if (TWO_PORT) begin : g_two_port
      assign bist_pins = {bist_access, bist_addr, bist_write, bist_addr, {WIDTH{bist_data}}, {WIDTH{1'b1}}};
    end else begin : g_one_port
      assign bist_pins = {bist_access, bist_write, bist_addr, {WIDTH{bist_data}}};
    end
  endgenerate

  assign macro_pins = select ? bist_pins : func_pins;

  // Read compare. The wrapper has no reset, so the sequencer holds the clear bit
  // high through core reset and pulses it at every start.
  reg compare;
  reg expected;
  reg fail;

  wire mismatch = |(read_data ^ {WIDTH{expected}});

  always @(posedge clk) begin
    compare <= bist_access & ~bist_write;
    expected <= bist_data;
    fail <= ~ctl_clear & (fail | (compare & mismatch));
  end

  assign bist_fail = fail;

endmodule
