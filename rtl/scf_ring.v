// Register ring node and its bridge to the core clock.
// A flit that is not a request for this node leaves one cycle after it is registered.
// A request for this node is handed to the core over a four-phase request/acknowledge
// handshake, and its response goes out in the first cycle with nothing to forward.
// A request that arrives while the node is still busy gets an error response at once.

module scf_ring (
  input         ring_clk,
  input         ring_rst,
  input         ring_port_rst,
  input         ring_in_valid,
  input  [47:0] ring_in,
  output        ring_out_valid,
  output [47:0] ring_out,
  input  [5:0]  ring_node_id,

  input         clk,
  input         rst,
  output        acc_next,
  output [7:0]  acc_next_addr,
  output        acc_valid,
  output        acc_write,
  output [31:0] acc_wdata,
  input  [31:0] acc_rdata,
  input         acc_error
);

  localparam KIND_RESPONSE = 2'd2;
  localparam KIND_ERROR = 2'd3;

  // Core-side response, read in the ring domain only while ack is seen high
  reg        ack;
  reg [31:0] response_data;
  reg        response_error;

  // Ring-side request, read in the core domain only while req is seen high.
  // No register has writable bits above 15, so only those cross.
  reg        request;
  reg        request_write;
  reg [7:0]  request_addr;
  reg [15:0] request_wdata;

  // Input and strap registers
  reg        in_valid;
  reg [47:0] in_flit;
  reg [5:0]  node_id;

  always @(posedge ring_clk) begin
    if (ring_port_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_flit <= ring_in;
    node_id <= ring_node_id;
  end

  // Handshake synchronizers
  wire ack_seen;
  wire request_seen;

  scf_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  scf_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Flit decode
  wire [1:0] in_kind = in_flit[47:46];
  wire       for_node = in_valid & ~in_kind[1] & (in_flit[45:40] == node_id);
  wire       forward = in_valid & ~for_node;

  reg  busy;

  wire take = for_node & ~busy;
  wire reject = for_node & busy;
  wire respond = request & ack_seen & ~forward & ~reject;

  // Response flit; writes and errors carry data 0
  wire [31:0] reply_data = (response_error | request_write) ? 32'd0 : response_data;
  wire [1:0]  reply_kind = response_error ? KIND_ERROR : KIND_RESPONSE;
  wire [47:0] reply_flit = {reply_kind, node_id, request_addr, reply_data};
  wire [47:0] reject_flit = {KIND_ERROR, in_flit[45:32], 32'd0};

  // Output register
  reg        out_valid;
  reg [47:0] out_flit;

  always @(posedge ring_clk) begin
    if (ring_port_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= forward | reject | respond;
    end

    // The core's response flops are sampled only while ack is seen high
    if (forward) begin
      out_flit <= in_flit;
    end else if (reject) begin
      out_flit <= reject_flit;
    end else if (respond) begin
      out_flit <= reply_flit;
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out = out_flit;

  // Ring side of the handshake. Ring reset only drops the request, and a new request
  // waits for ack to fall, so a late ack of an abandoned access is never taken.
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      busy <= 1'b0;
      request <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
      request <= ~ack_seen;
    end else if (respond) begin
      busy <= 1'b0;
      request <= 1'b0;
    end else if (busy & ~request & ~ack_seen) begin
      request <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (take) begin
      request_write <= in_kind[0];
      request_addr <= in_flit[39:32];
      request_wdata <= in_flit[15:0];
    end
  end

  // Core side of the handshake. Core reset makes ack follow the synchronized request,
  // so it can neither start an access nor leave one unanswered. Only a response not yet
  // presented is marked aborted, because the ring side may be sampling one with ack high.
  reg        access;
  reg        access_write;
  reg [15:0] access_wdata;

  wire start = request_seen & ~ack & ~access;

  always @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
      ack <= request_seen;
      if (~ack) begin
        response_error <= 1'b1;
      end
    end else begin
      access <= start;
      if (access) begin
        ack <= 1'b1;
        response_error <= acc_error;
      end else if (~request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
    if (access) begin
      response_data <= acc_rdata;
    end
  end

  // The registers decode the held request address at the start edge, the one that raises
  // acc_valid, so the core keeps no copy of the address and its decode is off the access cycle.
  assign acc_next = start;
  assign acc_next_addr = request_addr;

  assign acc_valid = access;
  assign acc_write = access_write;
  assign acc_wdata = {16'd0, access_wdata};

endmodule
