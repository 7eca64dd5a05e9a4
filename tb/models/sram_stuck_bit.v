// Stuck bit of an SRAM model, chosen by plusargs
//   +stuck_macro=TEXT  every instance whose path contains TEXT reads one bit stuck
//                      (only letters and digits are compared, so u_vbm.g_bank[3]
//                      also finds flattened names such as u_vbm_g_bank_3_)
//   +stuck_word=N      word of the stuck bit (default 0)
//   +stuck_bit=N       bit in the word (default 0)
//   +stuck_value=V     value it reads (default 1)
// A read of word address gives (data & keep) | set.

module sram_stuck_bit #(
  parameter WORDS = 64,
  parameter ADDR_BITS = 6,
  parameter WIDTH = 64
) (
  output reg [ADDR_BITS-1:0] address,
  output reg [WIDTH-1:0]     keep,
  output reg [WIDTH-1:0]     set
);

  localparam TEXT_BYTES = 256;

  reg [8*TEXT_BYTES-1:0] pattern;
  reg [8*TEXT_BYTES-1:0] path;
  reg                    stuck;
  integer                stuck_word;
  integer                stuck_bit;
  integer                stuck_value;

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
    address = stuck_word[ADDR_BITS-1:0];
    keep = {WIDTH{1'b1}};
    set = {WIDTH{1'b0}};
    if (stuck) begin
      keep[stuck_bit] = 1'b0;
      set[stuck_bit] = stuck_value[0];
      $display("%m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_word, stuck_value);
    end
  end

endmodule
