// Single-port SRAM model behind the fakeram models
//
// Read data is registered and holds until the next read. A bit can be made to
// read stuck (sram_stuck_bit.v).

module sram_single_port #(
  parameter WORDS = 256,
  parameter ADDR_BITS = 8,
  parameter WIDTH = 128
) (
  input                      clk,
  input                      ce,
  input                      we,
  input      [ADDR_BITS-1:0] addr,
  input      [WIDTH-1:0]     wd,
  output reg [WIDTH-1:0]     rd
);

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
    if (ce === 1'b1 && we === 1'b1 && ^addr !== 1'bx) begin
      memory[addr] <= wd;
    end else if (ce === 1'b1 && we === 1'b0 && ^addr !== 1'bx) begin
      if (addr == stuck_address) begin
        rd <= (memory[addr] & stuck_keep) | stuck_set;
      end else begin
        rd <= memory[addr];
      end
    end else if (ce !== 1'b0) begin
      rd <= {WIDTH{1'bx}};
      if (we !== 1'b0) begin
        for (index = 0; index < WORDS; index = index + 1) begin
          memory[index] <= {WIDTH{1'bx}};
        end
      end
    end
  end

endmodule
