// Reset synchronizer whose port reset starts a cycle before the logic reset and ends with it

module scf_reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output port_rst,
  output rst
);

  reg stage1;
  reg stage2;
  reg stage3;

  always @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Tester drives the resets directly in test mode
  assign port_rst = test_mode ? ~rst_n : (stage2 | stage3);
  assign rst = test_mode ? ~rst_n : stage3;

endmodule
