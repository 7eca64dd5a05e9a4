// Simulation model of the fakeram7_128x64 macro
//
// Read data is registered and holds until the next read. A bit can be made to
// read stuck (sram_stuck_bit.v).

module fakeram7_128x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [6:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  localparam WORDS = 128;
  localparam ADDR_BITS = 7;
  localparam WIDTH = 64;

  reg [WIDTH-1:0] memory [0:WORDS-1];
  integer index;

  // Stuck bit injection
  wire [ADDR_BITS-1:0] stuck_address;
  wire [WIDTH-1:0]     stuck_keep;
  wire [WIDTH-1:0]     stuck_set;

  sram_stuck_bit #(
    .WORDS     (WORDS),
    .ADDR_BITS (ADDR_BITS),
    .WIDTH     (WIDTH)
  ) u_stuck (
    .address (stuck_address),
    .keep    (stuck_keep),
    .set     (stuck_set)
  );

  // An access with unknown controls or address leaves unknown data behind
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      if (addr_in == stuck_address) begin
        rd_out <= (memory[addr_in] & stuck_keep) | stuck_set;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= {WIDTH{1'bx}};
      if (we_in !== 1'b0) begin
        for (index = 0; index < WORDS; index = index + 1) begin
          memory[index] <= {WIDTH{1'bx}};
        end
      end
    end
  end

endmodule
