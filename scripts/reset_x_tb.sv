// Control outputs of the final netlist after reset, in four states
//
// Every flop starts unknown. Both resets are held for their minimum lengths and more, with
// all inputs idle, and from the time the core reset has passed its synchronizer on, no ready,
// valid or credit-related output may be X or Z. +skip_reset leaves the resets released, which
// must fail.
`timescale 1ns/1ps

module reset_x_tb;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;

  wire host_ready;
  wire inv_ready;
  wire map_valid;
  wire [3:0] prog_valid;
  wire [3:0] cmd_valid;
  wire ring_out_valid;

  scf dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(),
    .host_valid(1'b0), .host_desc(64'd0), .host_ready(host_ready),
    .inv_valid(1'b0), .inv_unit(18'd0), .inv_ready(inv_ready),
    .map_valid(map_valid), .map_ready(1'b1), .map_data(),
    .ch0_prog_valid(prog_valid[0]), .ch0_prog_unit(), .ch0_prog_desc(), .ch0_prog_credit(1'b0),
    .ch0_cmd_valid(cmd_valid[0]), .ch0_cmd(), .ch0_cmd_credit(1'b0), .ch0_cpl_valid(1'b0), .ch0_cpl(64'd0),
    .ch1_prog_valid(prog_valid[1]), .ch1_prog_unit(), .ch1_prog_desc(), .ch1_prog_credit(1'b0),
    .ch1_cmd_valid(cmd_valid[1]), .ch1_cmd(), .ch1_cmd_credit(1'b0), .ch1_cpl_valid(1'b0), .ch1_cpl(64'd0),
    .ch2_prog_valid(prog_valid[2]), .ch2_prog_unit(), .ch2_prog_desc(), .ch2_prog_credit(1'b0),
    .ch2_cmd_valid(cmd_valid[2]), .ch2_cmd(), .ch2_cmd_credit(1'b0), .ch2_cpl_valid(1'b0), .ch2_cpl(64'd0),
    .ch3_prog_valid(prog_valid[3]), .ch3_prog_unit(), .ch3_prog_desc(), .ch3_prog_credit(1'b0),
    .ch3_cmd_valid(cmd_valid[3]), .ch3_cmd(), .ch3_cmd_credit(1'b0), .ch3_cpl_valid(1'b0), .ch3_cpl(64'd0),
    .ring_node_id(6'd4), .ring_in_valid(1'b0), .ring_in(48'd0),
    .ring_out_valid(ring_out_valid), .ring_out()
  );

  // Core clock at 900 MHz, ring clock at 200 MHz
  always #0.5555 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  wire [11:0] control = {ring_out_valid, cmd_valid, prog_valid, map_valid, inv_ready, host_ready};

  localparam string NAMES [12] = '{"host_ready", "inv_ready", "map_valid",
    "ch0_prog_valid", "ch1_prog_valid", "ch2_prog_valid", "ch3_prog_valid",
    "ch0_cmd_valid", "ch1_cmd_valid", "ch2_cmd_valid", "ch3_cmd_valid", "ring_out_valid"};
  localparam int RING = 11;

  int unknown [12];
  int samples = 0;
  bit checking = 0;
  bit ring_checking = 0;

  // Outputs are sampled just before each rising core clock edge.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        if (bit_index == RING && !ring_checking) continue;
        if ($isunknown(control[bit_index])) unknown[bit_index]++;
      end
    end
  end

  initial begin
    int failed;
    for (int bit_index = 0; bit_index < 12; bit_index++) unknown[bit_index] = 0;
    repeat (4) @(posedge clk);
    if (!$test$plusargs("skip_reset")) begin
      rst_n = 0;
      ring_rst_n = 0;
    end

    // Three synchronizer stages and one port flop stage after the assertion
    repeat (6) @(posedge clk);
    checking = 1;
    repeat (4) @(posedge ring_clk);
    ring_checking = 1;
    repeat (64) @(posedge clk);
    rst_n = 1;
    repeat (16) @(posedge ring_clk);
    ring_rst_n = 1;

    // Past the age list's clearing, into idle operation
    repeat (400) @(posedge clk);

    failed = 0;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (unknown[bit_index] != 0) begin
        $display("%s unknown in %0d cycles", NAMES[bit_index], unknown[bit_index]);
        failed++;
      end
    end
    if (failed != 0) $error("reset_x_tb: %0d of 12 control outputs unknown after reset", failed);
    else $display("reset_x_tb: no control output unknown in %0d cycles from reset on", samples);
    $finish;
  end
endmodule
