// Scan wait bound against its rule, cycle by cycle over random scans: the hold is 1 in the
// cycle after a scan's 8th cycle with a bank waiting, counted from the scan's issue, and 0
// otherwise
module scan_wait_tb;

  reg     clk = 1'b0;
  reg     rst = 1'b1;
  reg     scan_valid = 1'b0;
  reg     scan_waiting = 1'b0;
  wire    scan_hold;
  integer cycle;
  integer count = 0;
  integer expected = 0;
  integer errors = 0;
  integer holds = 0;
  integer length = 0;

  scf_scan_wait u_dut (
    .clk          (clk),
    .rst          (rst),
    .scan_valid   (scan_valid),
    .scan_waiting (scan_waiting),
    .scan_hold    (scan_hold)
  );

  always #1 clk = ~clk;

  // Reference count of waiting cycles and the hold it gives
  always @(posedge clk) begin
    if (rst) begin
      count <= 0;
      expected <= 0;
    end else begin
      if (scan_valid)
        count <= 0;
      else if (scan_waiting)
        count <= count + 1;
      expected <= scan_waiting && !scan_valid && count == 7;
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
      @(negedge clk);
      if (scan_hold !== expected[0]) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("scan_wait_tb: cycle %0d: hold %b, expected %0d", cycle, scan_hold, expected);
      end
      holds = holds + scan_hold;

      // A new scan every so often; in between a bank waits for a random run of cycles,
      // sometimes with a gap, sometimes for longer than the bound
      if (length == 0 && $urandom_range(0, 3) == 0) begin
        scan_valid = 1'b1;
        scan_waiting = 1'b0;
        length = $urandom_range(1, 14);
      end else begin
        scan_valid = 1'b0;
        scan_waiting = length > 0 && $urandom_range(0, 9) != 0;
        if (length > 0)
          length = length - 1;
      end
    end
    if (errors == 0 && holds > 0)
      $display("PASS scan_wait_tb: %0d cycles, %0d holds", cycle, holds);
    else
      $display("FAIL scan_wait_tb: %0d differences, %0d holds", errors, holds);
    $finish;
  end

endmodule
