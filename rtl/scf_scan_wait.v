// Scan wait bound of the validity bitmap: a one-cycle hold of the record pipeline's entry
// once a row scan's bank read has waited SCAN_WAIT_LIMIT cycles behind rechecks

module scf_scan_wait (
  input      clk,
  input      rst,
  input      scan_valid,
  input      scan_waiting,
  output reg scan_hold
);

  // Two cycles after the hold no recheck reaches any bank, so every waiting read goes
  localparam [3:0] SCAN_WAIT_LIMIT = 4'd8;

  reg [3:0] waited;

  always @(posedge clk) begin
    if (rst) begin
      waited <= 4'd0;
      scan_hold <= 1'b0;
    end else begin
      if (scan_valid)
        waited <= 4'd0;
      else if (scan_waiting & (waited != 4'd15))
        waited <= waited + 4'd1;
      scan_hold <= scan_waiting & (waited == SCAN_WAIT_LIMIT - 4'd1);
    end
  end

endmodule
