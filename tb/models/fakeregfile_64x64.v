// Simulation model of the fakeregfile_64x64 macro
//
// Read data is registered and holds until the next read. A read and a write of
// one word in one cycle read the old word. Plusargs:
//   +stuck_macro=TEXT  every instance whose path contains TEXT reads one bit stuck
//                      (only letters and digits are compared, so u_vbm.g_bank[3]
//                      also finds flattened names such as u_vbm_g_bank_3_)
//   +stuck_word=N      word of the stuck bit (default 0)
//   +stuck_bit=N       bit in the word (default 0)
//   +stuck_value=V     value it reads (default 1)

module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  localparam WORDS = 64;
  localparam ADDR_BITS = 6;
  localparam WIDTH = 64;

  reg [WIDTH-1:0] memory [0:WORDS-1];
  integer index;

  // Stuck bit injection
  localparam TEXT_BYTES = 256;

  reg [8*TEXT_BYTES-1:0] pattern;
  reg [8*TEXT_BYTES-1:0] path;
  reg                    stuck;
  integer                stuck_word;
  integer                stuck_bit;
  integer                stuck_value;
  reg [ADDR_BITS-1:0]    stuck_address;
  reg [WIDTH-1:0]        stuck_keep;
  reg [WIDTH-1:0]        stuck_force;

  // Keeps letters and digits, so the separators of flattened names do not matter
  function [8*TEXT_BYTES-1:0] squeeze;
    input [8*TEXT_BYTES-1:0] text;
    integer position;
    integer kept;
    reg [7:0] character;
    begin
      squeeze = 0;
      kept = 0;
      for (position = 0; position < TEXT_BYTES; position = position + 1) begin
        character = text[8*position +: 8];
        if ((character >= "0" && character <= "9") || (character >= "A" && character <= "Z") || (character >= "a" && character <= "z")) begin
          squeeze[8*kept +: 8] = character;
          kept = kept + 1;
        end
      end
    end
  endfunction

  function integer text_length;
    input [8*TEXT_BYTES-1:0] text;
    integer position;
    begin
      text_length = 0;
      for (position = 0; position < TEXT_BYTES; position = position + 1) begin
        if (text[8*position +: 8] != 8'd0) begin
          text_length = position + 1;
        end
      end
    end
  endfunction

  function contains;
    input [8*TEXT_BYTES-1:0] text;
    input [8*TEXT_BYTES-1:0] part;
    integer text_size;
    integer part_size;
    integer offset;
    integer k;
    reg same;
    begin
      contains = 1'b0;
      text_size = text_length(text);
      part_size = text_length(part);
      if (part_size > 0) begin
        for (offset = 0; offset + part_size <= text_size; offset = offset + 1) begin
          same = 1'b1;
          for (k = 0; k < part_size; k = k + 1) begin
            if (text[8*(offset+k) +: 8] != part[8*k +: 8]) begin
              same = 1'b0;
            end
          end
          if (same) begin
            contains = 1'b1;
          end
        end
      end
    end
  endfunction

  initial begin
    stuck = 1'b0;
    pattern = 0;
    path = 0;
    if (!$value$plusargs("stuck_word=%d", stuck_word)) begin
      stuck_word = 0;
    end
    if (!$value$plusargs("stuck_bit=%d", stuck_bit)) begin
      stuck_bit = 0;
    end
    if (!$value$plusargs("stuck_value=%d", stuck_value)) begin
      stuck_value = 1;
    end
    if ($value$plusargs("stuck_macro=%s", pattern)) begin
      $sformat(path, "%m");
      stuck = contains(squeeze(path), squeeze(pattern));
    end
    if (stuck_word < 0 || stuck_word >= WORDS || stuck_bit < 0 || stuck_bit >= WIDTH) begin
      stuck = 1'b0;
    end
    stuck_address = stuck_word[ADDR_BITS-1:0];
    stuck_keep = {WIDTH{1'b1}};
    stuck_force = {WIDTH{1'b0}};
    if (stuck) begin
      stuck_keep[stuck_bit] = 1'b0;
      stuck_force[stuck_bit] = stuck_value[0];
      $display("%m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_word, stuck_value);
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      if (raddr_in == stuck_address) begin
        rdata_out <= (memory[raddr_in] & stuck_keep) | stuck_force;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {WIDTH{1'bx}};
    end
  end

  // Write port with bit mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (index = 0; index < WORDS; index = index + 1) begin
        memory[index] <= {WIDTH{1'bx}};
      end
    end
  end

endmodule
