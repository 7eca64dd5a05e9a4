// March C- sequencer for the SRAM collars.
// A start pulse stops the ports at the next edge and holds the functional logic one
// cycle later through bist_enable, which is also the select of every collar mux.
// The sequencer then walks the six March C- elements over addresses 0 to 255, one
// operation a cycle, and sets done once the last read has reached the fail flops.
// Both holds stay set until the next core reset.

module scf_bist (
  input         clk,
  input         rst,
  input         start,
  output        port_hold,
  output        logic_hold,
  output [15:0] bist_ctl,
  output        done,
  output        running,
  output [15:0] cycles
);

  localparam LAST_ELEMENT = 3'd5;
  localparam LAST_ADDRESS = 8'd255;

  // Holds
  reg port_stop;
  reg bist_enable;

  always @(posedge clk) begin
    if (rst) begin
      port_stop <= 1'b0;
      bist_enable <= 1'b0;
    end else begin
      if (start) begin
        port_stop <= 1'b1;
      end
      bist_enable <= port_stop;
    end
  end

  assign port_hold = port_stop;
  assign logic_hold = bist_enable;

  // Run control
  reg        active;
  reg        sweeping;
  reg [1:0]  drain;
  reg        finished;
  reg [15:0] cycle_count;

  wire launch = start & ~active;

  // March position
  reg [2:0] element;
  reg       phase;
  reg [7:0] address;

  // Elements 3 and 4 run downwards; 0 and 5 have one operation a word
  wire descending = (element == 3'd3) | (element == 3'd4);
  wire single = (element == 3'd0) | (element == LAST_ELEMENT);
  wire word_done = single | phase;
  wire element_done = word_done & (descending ? (address == 8'd0) : (address == LAST_ADDRESS));
  wire sweep_done = element_done & (element == LAST_ELEMENT);
  wire next_descending = (element == 3'd2) | (element == 3'd3);

  // Operation of the current step
  wire op_read = (element != 3'd0) & ~phase;
  wire op_write = ~op_read;
  wire op_data = op_write ? element[0] : ~element[0];

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      sweeping <= 1'b0;
      drain <= 2'd0;
      finished <= 1'b0;
      cycle_count <= 16'd0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 8'd0;
    end else if (launch) begin
      active <= 1'b1;
      sweeping <= 1'b1;
      drain <= 2'd0;
      finished <= 1'b0;
      cycle_count <= 16'd1;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 8'd0;
    end else if (active) begin
      cycle_count <= cycle_count + 16'd1;

      if (sweeping) begin
        if (sweep_done) begin
          sweeping <= 1'b0;
        end else if (element_done) begin
          element <= element + 3'd1;
          phase <= 1'b0;
          address <= next_descending ? LAST_ADDRESS : 8'd0;
        end else if (word_done) begin
          phase <= 1'b0;
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else begin
          phase <= 1'b1;
        end
      end else begin
        // Last read reaches the collar fail flops three cycles after it leaves here
        drain <= drain + 2'd1;
        if (drain == 2'd2) begin
          active <= 1'b0;
          finished <= 1'b1;
        end
      end
    end
  end

  // Broadcast register
  reg [7:0] ctl_address;
  reg       ctl_write;
  reg       ctl_read;
  reg       ctl_data;
  reg       ctl_clear;

  always @(posedge clk) begin
    if (rst) begin
      ctl_address <= 8'd0;
      ctl_write <= 1'b0;
      ctl_read <= 1'b0;
      ctl_data <= 1'b0;
      ctl_clear <= 1'b1;
    end else begin
      ctl_address <= address;
      ctl_write <= sweeping & op_write;
      ctl_read <= sweeping & op_read;
      ctl_data <= op_data;
      ctl_clear <= launch;
    end
  end

  // Broadcast layout: [7:0] address, [8] write, [9] read, [10] data written or expected,
  // [11] clear fail flops, [12] collar select, [15:13] reserved
  assign bist_ctl = {3'b000, bist_enable, ctl_clear, ctl_data, ctl_read, ctl_write, ctl_address};
  assign done = finished;
  assign running = active;
  assign cycles = cycle_count;

endmodule
