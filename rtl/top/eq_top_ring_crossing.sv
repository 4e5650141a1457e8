// Request and acknowledge crossing between the ring node and the core registers.
module eq_top_ring_crossing import eq_pkg::*; (
  // RING SIDE
  input  logic                      ring_clk_i,
  input  logic                      ring_rst_ni,
  input  logic                      start_i,
  input  logic                      write_i,
  input  logic [CFG_ADDR_WIDTH-1:0] addr_i,
  input  logic [CFG_DATA_WIDTH-1:0] wdata_i,
  input  logic                      cancel_i,
  output logic                      ready_o,
  output logic                      done_o,
  output logic [CFG_DATA_WIDTH-1:0] rdata_o,

  // CORE SIDE
  input  logic                      clk_i,
  input  logic                      rst_ni,
  output logic                      request_valid_o,
  output logic                      request_write_o,
  output logic [CFG_ADDR_WIDTH-1:0] request_addr_o,
  output logic [CFG_DATA_WIDTH-1:0] request_wdata_o,
  input  logic                      response_valid_i,
  input  logic [CFG_DATA_WIDTH-1:0] response_rdata_i
);

  // RING SIDE
  // The request fields are never reset and only load while no handshake is
  // open, so a ring reset cannot change them under a core write in flight.
  logic                      ring_req_q;
  logic                      ring_write_q;
  logic [CFG_ADDR_WIDTH-1:0] ring_addr_q;
  logic [CFG_DATA_WIDTH-1:0] ring_wdata_q;
  logic [CFG_DATA_WIDTH-1:0] ring_rdata_q;
  logic                      ring_ack;
  logic                      core_ack_q;
  logic [CFG_DATA_WIDTH-1:0] core_rdata_q;

  // The acknowledge reads as low out of a ring reset. The request stays low
  // through the reset, one ring cycle at least, and the core drops its
  // acknowledge within 4 core cycles of seeing that, so an access can start
  // in the first ring cycle out of reset.
  eq_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk_i  (ring_clk_i),
    .rst_ni (ring_rst_ni),
    .data_i (core_ack_q),
    .data_o (ring_ack)
  );

  assign ready_o = !ring_req_q && !ring_ack;
  assign done_o  = ring_req_q && ring_ack;

  always_ff @(posedge ring_clk_i) begin
    if (!ring_rst_ni) begin
      ring_req_q <= 1'b0;
    end else if (start_i && ready_o) begin
      ring_req_q <= 1'b1;
    end else if (done_o || cancel_i) begin
      ring_req_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk_i) begin
    if (start_i && ready_o) begin
      ring_write_q <= write_i;
      ring_addr_q  <= addr_i;
      ring_wdata_q <= wdata_i;
    end
    if (done_o) begin
      ring_rdata_q <= core_rdata_q;
    end
  end

  assign rdata_o = ring_rdata_q;

  // CORE SIDE
  // The request reads as high while its synchroniser is in reset, and a
  // request must be seen low once after the core reset before one is taken.
  // A request left open across a core reset is never served, and the ring
  // node withdraws it by the status word or the early end of its frame.
  logic core_req;
  logic armed_q;
  logic busy_q;
  logic start;

  eq_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk_i  (clk_i),
    .rst_ni (rst_ni),
    .data_i (ring_req_q),
    .data_o (core_req)
  );

  assign start = core_req && armed_q && !busy_q && !core_ack_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      armed_q    <= 1'b0;
      busy_q     <= 1'b0;
      core_ack_q <= 1'b0;
    end else begin
      if (!core_req) begin
        armed_q <= 1'b1;
      end
      if (start) begin
        busy_q <= 1'b1;
      end else if (response_valid_i) begin
        busy_q <= 1'b0;
      end
      // A response to a request that has already been withdrawn is not acknowledged.
      if (response_valid_i) begin
        core_ack_q <= core_req;
      end else if (!core_req) begin
        core_ack_q <= 1'b0;
      end
    end
  end

  // CORE REQUEST
  // The ring fields are stable for at least two core cycles when the
  // synchronised request is seen, so they are sampled here without a
  // synchroniser.
  logic                      request_valid_q;
  logic                      request_write_q;
  logic [CFG_ADDR_WIDTH-1:0] request_addr_q;
  logic [CFG_DATA_WIDTH-1:0] request_wdata_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= start;
    end
  end

  always_ff @(posedge clk_i) begin
    if (start) begin
      request_write_q <= ring_write_q;
      request_addr_q  <= ring_addr_q;
      request_wdata_q <= ring_wdata_q;
    end
    if (response_valid_i) begin
      core_rdata_q <= response_rdata_i;
    end
  end

  assign request_valid_o = request_valid_q;
  assign request_write_o = request_write_q;
  assign request_addr_o  = request_addr_q;
  assign request_wdata_o = request_wdata_q;

endmodule
