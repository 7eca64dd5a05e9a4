// Map record queue. Records pass through the register file, then its read data
// (the head stage), then the map port register. A record goes straight to the port
// register when the register file and the head stage are empty and the port register
// is empty or leaving. map_ready is not registered: in the same cycle it loads the
// port register and decides the register file's read and write, so one record a
// cycle can leave.

module scf_mapq (
  input             clk,
  input             rst,
  input             scan_en,
  input             port_rst,

  input             rec_valid,
  input      [63:0] rec_data,
  output reg        mapq_room,

  output reg        map_valid,
  input             map_ready,
  output reg [63:0] map_data,

  output reg        rec_left,
  output reg [7:0]  rec_stripe,
  output reg        rec_update,

  input      [15:0] bist_ctl,
  output            bist_fail
);

  // Room is kept for the four records already in the fold pipeline and the one it
  // may admit in the cycle the flag is read. The flag counts every push as a write
  // and no read, so that map_ready stays off its path.
  localparam ROOM_LIMIT = 8'd123;

  reg  [6:0]  write_ptr;
  reg  [6:0]  read_ptr;
  reg  [7:0]  stored;
  reg         head_valid;
  wire [63:0] head_data;

  // Port register load
  wire port_load = ~map_valid | map_ready;
  wire queue_empty = (stored == 8'd0);
  wire head_move = head_valid & port_load;
  wire bypass = rec_valid & queue_empty & ~head_valid & port_load;
  wire mem_write = rec_valid & ~bypass;
  wire mem_read = ~queue_empty & (~head_valid | port_load);

  always @(posedge clk) begin
    if (port_rst)
      map_valid <= 1'b0;
    else if (port_load)
      map_valid <= head_valid | (rec_valid & queue_empty);
  end

  always @(posedge clk) begin
    if (port_load)
      map_data <= head_valid ? head_data : rec_data;
  end

  // Stored count. The next count for a loading and for a holding port register is
  // chosen from registered terms alone, and port_load only picks one of the two, so
  // that map_ready stays off the count's carry chain. The pointers step under their
  // enables for the same reason.
  wire [7:0] stored_up = stored + 8'd1;
  wire [7:0] stored_down = stored - 8'd1;
  wire       write_load = rec_valid & ~(queue_empty & ~head_valid);
  wire       read_load = ~queue_empty;
  wire       write_hold = rec_valid;
  wire       read_hold = ~queue_empty & ~head_valid;
  wire [7:0] stored_load = (write_load == read_load) ? stored : (write_load ? stored_up : stored_down);
  wire [7:0] stored_hold = (write_hold == read_hold) ? stored : (write_hold ? stored_up : stored_down);
  wire [7:0] stored_next = port_load ? stored_load : stored_hold;

  // Queue pointers and head stage
  wire [7:0] stored_bound = stored + {7'd0, rec_valid};

  always @(posedge clk) begin
    if (rst) begin
      write_ptr <= 7'd0;
      read_ptr <= 7'd0;
      stored <= 8'd0;
      head_valid <= 1'b0;
      mapq_room <= 1'b0;
    end else begin
      if (mem_write)
        write_ptr <= write_ptr + 7'd1;
      if (mem_read)
        read_ptr <= read_ptr + 7'd1;
      stored <= stored_next;
      head_valid <= mem_read | (head_valid & ~head_move);
      mapq_room <= (stored_bound <= ROOM_LIMIT);
    end
  end

  scf_sram_rf128x64 u_sram (
    .clk       (clk),
    .scan_en   (scan_en),
    .ren       (mem_read),
    .raddr     (read_ptr),
    .rdata     (head_data),
    .wen       (mem_write),
    .waddr     (write_ptr),
    .wdata     (rec_data),
    .wmask     ({64{1'b1}}),
    .bist_ctl  (bist_ctl),
    .bist_fail (bist_fail)
  );

  // Departure events
  always @(posedge clk) begin
    if (rst)
      rec_left <= 1'b0;
    else
      rec_left <= map_valid & map_ready;
  end

  always @(posedge clk) begin
    rec_stripe <= map_data[49:42];
    rec_update <= map_data[63];
  end

endmodule
