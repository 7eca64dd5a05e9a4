// Output ports of the RTL in four states: scan_out and undriven outputs
//
// The scan chains are inserted in the layout, so the RTL drives scan_out 0 (the interface
// specification, section Scan). A two-state simulator shows an undriven output as 0 as well,
// so this run is four-state. From time zero on, before, during and after both resets, in the
// functional setting and then with scan_en and test_mode high and scan_in toggling, every
// sample of scan_out must be 16'h0000 and no bit of any output may be z (an output that nothing
// drives). X is not judged here: the final netlist's control outputs after reset are the
// reset check's (reset_x_tb.sv). Inputs are idle; the core clock runs at 1 GHz and the ring
// clock at 200 MHz. The run prints one PASS or FAIL line with its counts.
`timescale 1ns/1ps

module rtl_ports_tb;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = 16'd0;

  wire         host_ready;
  wire         inv_ready;
  wire         map_valid;
  wire [63:0]  map_data;
  wire [3:0]   prog_valid;
  wire [71:0]  prog_unit;
  wire [255:0] prog_desc;
  wire [3:0]   cmd_valid;
  wire [191:0] cmd;
  wire         ring_out_valid;
  wire [47:0]  ring_out;
  wire [15:0]  scan_out;

  scf dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out),
    .host_valid(1'b0), .host_desc(64'd0), .host_ready(host_ready),
    .inv_valid(1'b0), .inv_unit(18'd0), .inv_ready(inv_ready),
    .map_valid(map_valid), .map_ready(1'b1), .map_data(map_data),
    .ch0_prog_valid(prog_valid[0]), .ch0_prog_unit(prog_unit[17:0]), .ch0_prog_desc(prog_desc[63:0]),
    .ch0_prog_credit(1'b0), .ch0_cmd_valid(cmd_valid[0]), .ch0_cmd(cmd[47:0]), .ch0_cmd_credit(1'b0),
    .ch0_cpl_valid(1'b0), .ch0_cpl(64'd0),
    .ch1_prog_valid(prog_valid[1]), .ch1_prog_unit(prog_unit[35:18]), .ch1_prog_desc(prog_desc[127:64]),
    .ch1_prog_credit(1'b0), .ch1_cmd_valid(cmd_valid[1]), .ch1_cmd(cmd[95:48]), .ch1_cmd_credit(1'b0),
    .ch1_cpl_valid(1'b0), .ch1_cpl(64'd0),
    .ch2_prog_valid(prog_valid[2]), .ch2_prog_unit(prog_unit[53:36]), .ch2_prog_desc(prog_desc[191:128]),
    .ch2_prog_credit(1'b0), .ch2_cmd_valid(cmd_valid[2]), .ch2_cmd(cmd[143:96]), .ch2_cmd_credit(1'b0),
    .ch2_cpl_valid(1'b0), .ch2_cpl(64'd0),
    .ch3_prog_valid(prog_valid[3]), .ch3_prog_unit(prog_unit[71:54]), .ch3_prog_desc(prog_desc[255:192]),
    .ch3_prog_credit(1'b0), .ch3_cmd_valid(cmd_valid[3]), .ch3_cmd(cmd[191:144]), .ch3_cmd_credit(1'b0),
    .ch3_cpl_valid(1'b0), .ch3_cpl(64'd0),
    .ring_node_id(6'd4), .ring_in_valid(1'b0), .ring_in(48'd0),
    .ring_out_valid(ring_out_valid), .ring_out(ring_out)
  );

  always #0.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  int floating [string];
  int scan_out_wrong = 0;
  int samples = 0;
  int shift_samples = 0;

  // Counts a sample of one output in which some bit is z: the output has no driver there
  task automatic judge(input string name, input logic [255:0] value, input int width);
    bit z = 0;
    for (int i = 0; i < width; i++)
      if (value[i] === 1'bz) z = 1;
    if (!floating.exists(name)) floating[name] = 0;
    if (z) floating[name]++;
  endtask

  // Sampled just before each rising core clock edge, every output of scf in the order of its
  // port list
  always @(negedge clk) begin
    samples++;
    if (scan_en) shift_samples++;
    judge("host_ready", host_ready, 1);
    judge("inv_ready", inv_ready, 1);
    judge("map_valid", map_valid, 1);
    judge("map_data", map_data, 64);
    for (int c = 0; c < 4; c++) begin
      judge($sformatf("ch%0d_prog_valid", c), prog_valid[c], 1);
      judge($sformatf("ch%0d_prog_unit", c), prog_unit[18*c +: 18], 18);
      judge($sformatf("ch%0d_prog_desc", c), prog_desc[64*c +: 64], 64);
      judge($sformatf("ch%0d_cmd_valid", c), cmd_valid[c], 1);
      judge($sformatf("ch%0d_cmd", c), cmd[48*c +: 48], 48);
    end
    judge("ring_out_valid", ring_out_valid, 1);
    judge("ring_out", ring_out, 48);
    judge("scan_out", scan_out, 16);
    if (scan_out !== 16'h0000) begin
      if (scan_out_wrong < 4) $display("rtl_ports_tb: scan_out is %b at %0t ps", scan_out, $time);
      scan_out_wrong++;
    end
  end

  initial begin
    int failed;

    // Functional setting: both resets asserted, released, then the core's initialization of
    // 128 cycles and idle cycles after it
    repeat (4) @(posedge clk);
    rst_n = 0;
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    rst_n = 1;
    ring_rst_n = 1;
    repeat (200) @(posedge clk);

    // Shift setting: scan_en and test_mode high, scan_in toggling each cycle
    @(posedge clk);
    test_mode = 1;
    scan_en = 1;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(posedge clk);
      scan_in = {16{cycle[0]}} ^ 16'h5a3c;
    end
    scan_en = 0;
    test_mode = 0;
    repeat (8) @(posedge clk);

    failed = (scan_out_wrong != 0) || (samples == 0) || (shift_samples == 0);
    // 27 outputs: four of the core, five of each channel, two of the ring and scan_out
    if (floating.num() != 27) begin
      $display("rtl_ports_tb: %0d outputs judged, not 27", floating.num());
      failed = 1;
    end
    foreach (floating[name]) begin
      if (floating[name] != 0) begin
        $display("rtl_ports_tb: %s has a z bit in %0d of %0d samples", name, floating[name], samples);
        failed = 1;
      end
    end
    if (failed) begin
      $display("FAIL rtl_ports_tb: %0d samples (%0d in shift), scan_out not 0 in %0d", samples,
               shift_samples, scan_out_wrong);
      $error("rtl_ports_tb failed");
    end else begin
      $display("PASS rtl_ports_tb: %0d samples (%0d in shift), scan_out 0 and no output z in each",
               samples, shift_samples);
    end
    $finish;
  end
endmodule
