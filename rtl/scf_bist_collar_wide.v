// BIST collar of one 256x256 single-port macro.
// Every macro input pin gets one 2:1 mux between the functional value and a local flop
// that registers the sequencer's broadcast, and read data goes to the bank untouched.
// In the cycle after each BIST read the collar compares the word with the expected
// background, each 32-bit group into its own sticky fail flop, and reports their OR.

module scf_bist_collar_wide (
  input          clk,
  input  [15:0]  bist_ctl,
  input  [265:0] func_pins,
  output [265:0] macro_pins,
  input  [255:0] read_data,
  output         bist_fail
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

  // Local copy of the broadcast
  reg [7:0] bist_addr;
  reg       bist_access;
  reg       bist_write;
  reg       bist_data;

  always @(posedge clk) begin
    bist_addr <= ctl_addr;
    bist_access <= ctl_read | ctl_write;
    bist_write <= ctl_write;
    bist_data <= ctl_data;
  end

  // BIST pin values, in the order {ce, we, addr, wdata}
  wire [265:0] bist_pins = {bist_access, bist_write, bist_addr, {256{bist_data}}};

  assign macro_pins = select ? bist_pins : func_pins;

  // Read compare
  // A 256-bit compare into one flop would add a level to the bank read, the block's worst
  // path. We keep one sticky flop per 32-bit group instead and OR them at the output, so
  // a mismatch is seen at the same edge as in the base collar and done never leads it.
  // The wrapper has no reset, so the sequencer holds the clear bit high through core
  // reset and pulses it at every start.
  reg       compare;
  reg       expected;
  reg [7:0] group_fail;

  always @(posedge clk) begin
    compare <= bist_access & ~bist_write;
    expected <= bist_data;
  end

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_group
      wire mismatch = |(read_data[g*32 +: 32] ^ {32{expected}});

      always @(posedge clk) begin
        group_fail[g] <= ~ctl_clear & (group_fail[g] | (compare & mismatch));
      end
    end
  endgenerate

  assign bist_fail = |group_fail;

endmodule
