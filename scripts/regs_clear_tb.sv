// CLEAR against counter events, scan maxima and the pool empty flag, on scf_regs alone
`timescale 1ns/1ps

module regs_clear_tb;
  localparam int WINDOW = 96;
  localparam int COUNTERS = 6;
  localparam logic [7:0] ADDR_STATUS = 8'h06;
  localparam logic [7:0] ADDR_FIRST_COUNTER = 8'h08;
  localparam logic [7:0] ADDR_SCAN_CYCLES_MAX = 8'h0E;
  localparam logic [7:0] ADDR_CLEAR = 8'h0F;

  // STATUS with init_done set and no folding, as in the register map's example
  localparam logic [31:0] STATUS_200_FREE = 32'h0000_02C8;
  localparam logic [31:0] STATUS_200_FREE_SEEN = 32'h0000_12C8;
  localparam logic [31:0] STATUS_NONE_FREE = 32'h0000_0200;
  localparam logic [31:0] STATUS_NONE_FREE_SEEN = 32'h0000_1200;

  localparam string NAMES [COUNTERS] = '{"HOST_UNITS", "INVALIDATIONS", "MAP_UPDATES",
    "MAP_DROPS", "STRIPES_FREED", "STRIPES_EMPTY"};

  logic clk = 0;
  logic rst = 1;

  logic        acc_next = 0;
  logic [7:0]  acc_next_addr = 0;
  logic        acc_valid = 0;
  logic        acc_write = 0;
  logic [31:0] acc_wdata = 0;
  wire  [31:0] acc_rdata;
  wire         acc_error;

  logic [8:0]  free_stripes = 9'd256;
  logic        scan_cycles_valid = 0;
  logic [10:0] scan_cycles = 0;

  // One event bit a counter, in address order
  logic [COUNTERS-1:0] events = 0;

  scf_regs dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .acc_next          (acc_next),
    .acc_next_addr     (acc_next_addr),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .acc_error         (acc_error),
    .fold_enable       (),
    .fold_low          (),
    .fold_high         (),
    .guard_cycles      (),
    .init_done         (1'b1),
    .free_stripes      (free_stripes),
    .folding           (1'b0),
    .bist_mode         (1'b0),
    .head_stripe       (8'd0),
    .tail_stripe       (8'd0),
    .fold_stripe       (8'd0),
    .host_accepted     (events[0]),
    .inv_accepted      (events[1]),
    .rec_left          (events[2] | events[3]),
    .rec_update        (events[2]),
    .stripe_freed      (events[4]),
    .stripe_empty      (events[5]),
    .scan_cycles_valid (scan_cycles_valid),
    .scan_cycles       (scan_cycles),
    .bist_start        (),
    .bist_done         (1'b0),
    .bist_running      (1'b0),
    .bist_fail         (18'd0),
    .bist_cycles       (16'd0)
  );

  always #0.5 clk = ~clk;

  // Cycle plan of one case
  typedef struct {
    logic [COUNTERS-1:0] events;
    logic [8:0]          free;
    logic                scan_valid;
    logic [10:0]         scan_value;
    logic                access;
    logic                write;
    logic [7:0]          addr;
    logic [31:0]         data;
    logic                check;
    logic [31:0]         expected;
    string               what;
  } cycle_t;

  cycle_t plan [WINDOW];

  int checks = 0;
  int errors = 0;

  task automatic check(string what, logic [31:0] got, logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      $error("%s: read 0x%08h, expected 0x%08h", what, got, expected);
    end
  endtask

  task automatic plan_idle();
    for (int c = 0; c < WINDOW; c++) begin
      plan[c] = '{events: '0, free: 9'd200, scan_valid: 1'b0, scan_value: '0,
                  access: 1'b0, write: 1'b0, addr: '0, data: '0,
                  check: 1'b0, expected: '0, what: ""};
    end
  endtask

  // A fresh block whose six counters each take one event, with a scan result and a zero free
  // count, so that every group that a CLEAR bit acts on holds a value
  task automatic plan_all_set();
    reset_block();
    plan_idle();
    for (int k = 0; k < COUNTERS; k++) plan_event(2 + k, k);
    plan_scan(3, 11'd200);
    plan_free(5, 5, 9'd0);
  endtask

  task automatic plan_event(int c, int counter);
    plan[c].events[counter] = 1'b1;
  endtask

  task automatic plan_write(int c, logic [7:0] addr, logic [31:0] data);
    plan[c].access = 1'b1;
    plan[c].write = 1'b1;
    plan[c].addr = addr;
    plan[c].data = data;
  endtask

  task automatic plan_read(int c, logic [7:0] addr, logic [31:0] expected, string what);
    plan[c].access = 1'b1;
    plan[c].addr = addr;
    plan[c].check = 1'b1;
    plan[c].expected = expected;
    plan[c].what = what;
  endtask

  task automatic plan_free(int first, int last, logic [8:0] free);
    for (int c = first; c <= last; c++) plan[c].free = free;
  endtask

  task automatic plan_scan(int c, logic [10:0] value);
    plan[c].scan_valid = 1'b1;
    plan[c].scan_value = value;
  endtask

  // Reads of all six counters, three cycles apart from cycle first
  task automatic plan_read_counters(int first, int expected [COUNTERS], string when);
    for (int k = 0; k < COUNTERS; k++) begin
      plan_read(first + 3 * k, 8'(ADDR_FIRST_COUNTER + k), expected[k], $sformatf("%s %s", NAMES[k], when));
    end
  endtask

  // Preload: the counter under test takes three events and every other counter one
  task automatic plan_preload(int target);
    for (int c = 2; c <= 6; c += 2) plan_event(c, target);
    for (int k = 0; k < COUNTERS; k++) begin
      if (k != target) plan_event(8 + k, k);
    end
  endtask

  task automatic reset_block();
    @(negedge clk);
    rst = 1'b1;
    events = '0;
    acc_next = 1'b0;
    acc_valid = 1'b0;
    acc_write = 1'b0;
    acc_wdata = '0;
    free_stripes = 9'd256;
    scan_cycles_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // The bridge raises acc_next with the address in the cycle before acc_valid, and the read
  // data and error flag are taken at the end of the access cycle. Inputs change at the falling
  // edge and outputs are sampled a quarter period later, so nothing depends on the order of
  // events at the rising edge.
  task automatic run_plan();
    for (int c = 0; c < WINDOW; c++) begin
      if (plan[c].events[2] && plan[c].events[3]) $fatal(1, "plan has an update and a drop in cycle %0d", c);
      events = plan[c].events;
      free_stripes = plan[c].free;
      scan_cycles_valid = plan[c].scan_valid;
      scan_cycles = plan[c].scan_value;
      acc_valid = plan[c].access;
      acc_write = plan[c].write;
      acc_wdata = plan[c].data;
      acc_next = (c + 1 < WINDOW) && plan[c + 1].access;
      acc_next_addr = (c + 1 < WINDOW) ? plan[c + 1].addr : 8'd0;
      #0.25;
      if (plan[c].access) begin
        check($sformatf("error flag, access to 0x%02h in cycle %0d", plan[c].addr, c), {31'd0, acc_error}, 32'd0);
      end
      if (plan[c].check) begin
        check($sformatf("%s, cycle %0d", plan[c].what, c), acc_rdata, plan[c].expected);
      end
      @(negedge clk);
    end
    events = '0;
    acc_next = 1'b0;
    acc_valid = 1'b0;
    scan_cycles_valid = 1'b0;
  endtask

  localparam int CLEAR_CYCLE = 40;

  initial begin
    int expected [COUNTERS];

    // Counter events around a CLEAR of bit 0. An event is registered before it is counted,
    // so an event at the inputs in cycle t - 1 is the counter's event of access cycle t.
    // It and every later one count after the clear. Events from t - 2 back are cleared.
    for (int target = 0; target < COUNTERS; target++) begin
      for (int offset = -3; offset <= 1; offset++) begin
        reset_block();
        plan_idle();
        plan_preload(target);
        for (int k = 0; k < COUNTERS; k++) expected[k] = (k == target) ? 3 : 1;
        plan_read_counters(14, expected, "before the clear");
        plan_write(CLEAR_CYCLE, ADDR_CLEAR, 32'h0000_0001);
        plan_event(CLEAR_CYCLE + offset, target);
        for (int k = 0; k < COUNTERS; k++) expected[k] = 0;
        expected[target] = (offset >= -1) ? 1 : 0;
        plan_read_counters(CLEAR_CYCLE + 6, expected, $sformatf("event at clear %0d", offset));
        run_plan();
      end
    end

    // Three events in a row across the clear, in cycles t - 2, t - 1 and t
    for (int target = 0; target < COUNTERS; target++) begin
      reset_block();
      plan_idle();
      plan_preload(target);
      plan_write(CLEAR_CYCLE, ADDR_CLEAR, 32'h0000_0001);
      for (int offset = -2; offset <= 0; offset++) plan_event(CLEAR_CYCLE + offset, target);
      for (int k = 0; k < COUNTERS; k++) expected[k] = 0;
      expected[target] = 2;
      plan_read_counters(CLEAR_CYCLE + 6, expected, "burst across the clear");
      run_plan();
    end

    // A counter moves one cycle after its event, and a clear with no event zeroes every counter
    for (int target = 0; target < COUNTERS; target++) begin
      reset_block();
      plan_idle();
      plan_event(10, target);
      plan_read(11, 8'(ADDR_FIRST_COUNTER + target), 0, $sformatf("%s, event in the cycle before", NAMES[target]));
      plan_read(15, 8'(ADDR_FIRST_COUNTER + target), 1, $sformatf("%s, event four cycles before", NAMES[target]));
      plan_event(20, target);
      plan_read(22, 8'(ADDR_FIRST_COUNTER + target), 2, $sformatf("%s, event two cycles before", NAMES[target]));
      plan_write(CLEAR_CYCLE, ADDR_CLEAR, 32'h0000_0001);
      for (int k = 0; k < COUNTERS; k++) expected[k] = 0;
      plan_read_counters(CLEAR_CYCLE + 6, expected, "after a clear with no event");
      run_plan();
    end

    // SCAN_CYCLES_MAX keeps the longest scan since the last clear. Results are placed five
    // cycles away from the clear, because the cycle in which a result meets a clear is not
    // specified for this register.
    reset_block();
    plan_idle();
    plan_scan(4, 11'd100);
    plan_scan(7, 11'd250);
    plan_scan(10, 11'd180);
    plan_read(16, ADDR_SCAN_CYCLES_MAX, 250, "SCAN_CYCLES_MAX, longest of three");
    plan_scan(CLEAR_CYCLE - 5, 11'd300);
    plan_write(CLEAR_CYCLE, ADDR_CLEAR, 32'h0000_0002);
    plan_read(CLEAR_CYCLE + 3, ADDR_SCAN_CYCLES_MAX, 0, "SCAN_CYCLES_MAX after clear");
    plan_scan(CLEAR_CYCLE + 5, 11'd77);
    plan_read(CLEAR_CYCLE + 12, ADDR_SCAN_CYCLES_MAX, 77, "SCAN_CYCLES_MAX, scan after clear");
    plan_scan(CLEAR_CYCLE + 15, 11'd60);
    plan_read(CLEAR_CYCLE + 22, ADDR_SCAN_CYCLES_MAX, 77, "SCAN_CYCLES_MAX, shorter scan");
    run_plan();

    // Each CLEAR bit acts on its own registers only, and bits 3 and up are ignored
    plan_all_set();
    plan_read(12, ADDR_STATUS, STATUS_200_FREE_SEEN, "STATUS, flag set by a zero count");
    plan_write(15, ADDR_CLEAR, 32'h0000_FFF8);
    plan_write(18, ADDR_CLEAR, 32'h0000_0002);
    plan_read(21, ADDR_SCAN_CYCLES_MAX, 0, "SCAN_CYCLES_MAX after CLEAR bit 1");
    plan_read(24, ADDR_STATUS, STATUS_200_FREE_SEEN, "STATUS after CLEAR bits 1 and 3 to 15");
    for (int k = 0; k < COUNTERS; k++) expected[k] = 1;
    plan_read_counters(27, expected, "after CLEAR bits 1 and 3 to 15");
    plan_write(46, ADDR_CLEAR, 32'h0000_0004);
    plan_read(49, ADDR_STATUS, STATUS_200_FREE, "STATUS after CLEAR bit 2");
    plan_read_counters(52, expected, "after CLEAR bit 2");
    plan_scan(70, 11'd33);
    plan_free(71, 71, 9'd0);
    plan_write(76, ADDR_CLEAR, 32'h0000_0001);
    plan_read(79, ADDR_SCAN_CYCLES_MAX, 33, "SCAN_CYCLES_MAX after CLEAR bit 0");
    plan_read(82, ADDR_STATUS, STATUS_200_FREE_SEEN, "STATUS after CLEAR bit 0");
    plan_read(85, ADDR_CLEAR, 0, "CLEAR reads 0");
    run_plan();

    // A clear with every bit set clears all three groups
    plan_all_set();
    plan_write(12, ADDR_CLEAR, 32'hFFFF_FFFF);
    plan_read(15, ADDR_SCAN_CYCLES_MAX, 0, "SCAN_CYCLES_MAX after CLEAR of all bits");
    plan_read(18, ADDR_STATUS, STATUS_200_FREE, "STATUS after CLEAR of all bits");
    for (int k = 0; k < COUNTERS; k++) expected[k] = 0;
    plan_read_counters(21, expected, "after CLEAR of all bits");
    run_plan();

    // Pool empty flag against a CLEAR of bit 2 in access cycle t, with the flag already set
    // by an earlier zero count. Cases follow the register map's table of meeting events.
    for (int offset = -2; offset <= 1; offset++) begin
      reset_block();
      plan_idle();
      plan_free(5, 5, 9'd0);
      plan_write(CLEAR_CYCLE, ADDR_CLEAR, 32'h0000_0004);
      plan_free(CLEAR_CYCLE + offset, CLEAR_CYCLE + offset, 9'd0);
      plan_read(CLEAR_CYCLE + 6, ADDR_STATUS, (offset >= 0) ? STATUS_200_FREE_SEEN : STATUS_200_FREE,
                $sformatf("STATUS, zero count at clear %0d", offset));
      run_plan();
    end

    // Zero count in the clear cycle with the flag still 0: the set wins
    reset_block();
    plan_idle();
    plan_write(CLEAR_CYCLE, ADDR_CLEAR, 32'h0000_0004);
    plan_free(CLEAR_CYCLE, CLEAR_CYCLE, 9'd0);
    plan_read(CLEAR_CYCLE + 6, ADDR_STATUS, STATUS_200_FREE_SEEN, "STATUS, first zero count in the clear cycle");
    run_plan();

    // The count stays 0 across the clear, so the flag stays 1
    reset_block();
    plan_idle();
    plan_free(CLEAR_CYCLE - 10, CLEAR_CYCLE + 8, 9'd0);
    plan_write(CLEAR_CYCLE, ADDR_CLEAR, 32'h0000_0004);
    plan_read(CLEAR_CYCLE + 4, ADDR_STATUS, STATUS_NONE_FREE_SEEN, "STATUS, count held at 0 across the clear");
    plan_read(CLEAR_CYCLE + 12, ADDR_STATUS, STATUS_200_FREE_SEEN, "STATUS, count back after a held 0");
    run_plan();

    // A read in the first zero cycle shows the count but not yet the flag, and a core reset
    // clears the flag
    reset_block();
    plan_idle();
    plan_free(10, 10, 9'd0);
    plan_read(10, ADDR_STATUS, STATUS_NONE_FREE, "STATUS in the first zero cycle");
    plan_read(14, ADDR_STATUS, STATUS_200_FREE_SEEN, "STATUS after a one-cycle zero");
    plan_write(16, ADDR_CLEAR, 32'h0000_0004);
    plan_free(20, 20, 9'd0);
    plan_read(21, ADDR_STATUS, STATUS_200_FREE_SEEN, "STATUS in the cycle after a zero");
    for (int k = 0; k < COUNTERS; k++) plan_event(24 + k, k);
    for (int k = 0; k < COUNTERS; k++) expected[k] = 1;
    plan_read_counters(32, expected, "before a core reset");
    run_plan();
    reset_block();
    plan_idle();
    plan_read(4, ADDR_STATUS, STATUS_200_FREE, "STATUS after a core reset");
    for (int k = 0; k < COUNTERS; k++) expected[k] = 0;
    plan_read_counters(7, expected, "after a core reset");
    run_plan();

    if (checks == 0) begin
      $error("no checks ran");
    end else if (errors == 0) begin
      $display("PASS regs_clear_tb: %0d checks", checks);
    end else begin
      $error("FAIL regs_clear_tb: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
