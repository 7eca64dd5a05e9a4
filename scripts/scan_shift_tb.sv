// Scan shift through every chain of the final netlist
//
// Each chain is fed its own pseudo-random stream at 100 MHz with scan_en and test_mode held,
// and its output must return the stream after as many cycles as the chain has flops. Every
// SDFH flop passes its bit on through QN, so a chain of odd length returns it inverted. The
// lockup latches add no cycle. Chain lengths come from the stitching report (+chains=FILE).
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;

  logic clk = 0;
  logic ring_clk = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  scf dut (
    .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .host_valid(1'b0), .host_desc(64'd0), .host_ready(),
    .inv_valid(1'b0), .inv_unit(18'd0), .inv_ready(),
    .map_valid(), .map_ready(1'b0), .map_data(),
    .ch0_prog_valid(), .ch0_prog_unit(), .ch0_prog_desc(), .ch0_prog_credit(1'b0),
    .ch0_cmd_valid(), .ch0_cmd(), .ch0_cmd_credit(1'b0), .ch0_cpl_valid(1'b0), .ch0_cpl(64'd0),
    .ch1_prog_valid(), .ch1_prog_unit(), .ch1_prog_desc(), .ch1_prog_credit(1'b0),
    .ch1_cmd_valid(), .ch1_cmd(), .ch1_cmd_credit(1'b0), .ch1_cpl_valid(1'b0), .ch1_cpl(64'd0),
    .ch2_prog_valid(), .ch2_prog_unit(), .ch2_prog_desc(), .ch2_prog_credit(1'b0),
    .ch2_cmd_valid(), .ch2_cmd(), .ch2_cmd_credit(1'b0), .ch2_cpl_valid(1'b0), .ch2_cpl(64'd0),
    .ch3_prog_valid(), .ch3_prog_unit(), .ch3_prog_desc(), .ch3_prog_credit(1'b0),
    .ch3_cmd_valid(), .ch3_cmd(), .ch3_cmd_credit(1'b0), .ch3_cpl_valid(1'b0), .ch3_cpl(64'd0),
    .ring_node_id(6'd0), .ring_in_valid(1'b0), .ring_in(48'd0), .ring_out_valid(), .ring_out()
  );

  // Both clocks in phase at 10 ns, as the tester gives them in shift
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  int length [CHAINS];
  bit sent [CHAINS][MAX_LENGTH * 3];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int longest;
    int cycles;
    int errors [CHAINS];
    int unknown [CHAINS];
    int failed;
    string line;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift_tb: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_shift_tb: cannot read %s", path);
    for (int c = 0; c < CHAINS; c++) length[c] = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d: %d flops", chain, flops) == 2 && chain >= 0 && chain < CHAINS) length[chain] = flops;
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] <= 0 || length[c] > MAX_LENGTH) $fatal(1, "scan_shift_tb: chain %0d has no usable length in %s", c, path);
      if (length[c] > longest) longest = length[c];
      lfsr[c] = 32'h1234_5678 ^ (c * 32'h0101_0101) | 1;
      errors[c] = 0;
      unknown[c] = 0;
    end

    // Two chain lengths of data: the first fills the chains, the second is checked.
    cycles = 2 * longest + 8;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = step(lfsr[c]);
        sent[c][cycle] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
      // Just before edge 'cycle', the output carries the bit applied at edge cycle - length.
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] && cycle >= longest) begin
          if ($isunknown(scan_out[c])) unknown[c]++;
          else if (scan_out[c] !== (sent[c][cycle - length[c]] ^ length[c][0])) errors[c]++;
        end
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: %4d flops, %0d bits checked, %0d wrong, %0d unknown", c, length[c],
               cycles - longest, errors[c], unknown[c]);
      if (errors[c] != 0 || unknown[c] != 0) failed++;
    end
    if (failed != 0) $error("scan_shift_tb: %0d of %0d chains fail", failed, CHAINS);
    else $display("scan_shift_tb: all %0d chains shift", CHAINS);
    $finish;
  end
endmodule
