// Wide BIST collar against the base collar at 256 bits: the same macro pins and the same fail
// output in every cycle of random broadcasts, read data and clears
module collar_wide_tb;

  reg          clk = 1'b0;
  reg  [15:0]  bist_ctl;
  reg  [265:0] func_pins;
  reg  [255:0] read_data;
  wire [265:0] pins_wide;
  wire [265:0] pins_base;
  wire         fail_wide;
  wire         fail_base;
  integer      cycle;
  integer      errors = 0;
  integer      fails = 0;

  scf_bist_collar_wide u_wide (
    .clk        (clk),
    .bist_ctl   (bist_ctl),
    .func_pins  (func_pins),
    .macro_pins (pins_wide),
    .read_data  (read_data),
    .bist_fail  (fail_wide)
  );

  scf_bist_collar #(
    .WIDTH     (256),
    .ADDR_BITS (8),
    .TWO_PORT  (0)
  ) u_base (
    .clk        (clk),
    .bist_ctl   (bist_ctl),
    .func_pins  (func_pins),
    .macro_pins (pins_base),
    .read_data  (read_data),
    .bist_fail  (fail_base)
  );

  always #1 clk = ~clk;

  initial begin
    bist_ctl = 16'h0800;
    func_pins = 0;
    read_data = 0;
    for (cycle = 0; cycle < 200000; cycle = cycle + 1) begin
      @(negedge clk);
      // Both collars start unknown until the first clear has passed
      if (cycle > 3 && (pins_wide !== pins_base || fail_wide !== fail_base)) begin
        errors = errors + 1;
        if (errors < 5)
          $display("collar_wide_tb: cycle %0d, fail %b against %b, pins equal %b", cycle, fail_wide, fail_base,
                   pins_wide === pins_base);
      end
      if (fail_base === 1'b1)
        fails = fails + 1;

      // Select on, clear now and then, random data, read, write and address
      bist_ctl = {3'b000, 1'b1, ($urandom % 4) == 0, $urandom_range(0, 1) == 1, $urandom_range(0, 1) == 1,
                  $urandom_range(0, 1) == 1, 8'($urandom)};
      func_pins = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

      // Mostly a background word, now and then one bit off anywhere in the word
      read_data = {256{$urandom_range(0, 1) == 1}};
      if (($urandom % 40) == 0)
        read_data[$urandom % 256] = ~read_data[0];
    end
    $display("collar_wide_tb: %0d cycles, %0d with fail set, %0d differences", cycle, fails, errors);
    if (errors == 0 && fails > 1000)
      $display("PASS collar_wide_tb");
    else
      $error("FAIL collar_wide_tb");
    $finish;
  end

endmodule
