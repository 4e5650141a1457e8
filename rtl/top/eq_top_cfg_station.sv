// Register station on the configuration bus, request and response.
module eq_top_cfg_station import eq_pkg::*; (
  input  logic                      clk_i,
  input  logic                      rst_ni,

  // REQUEST, TOWARDS THE ESTIMATOR
  input  logic                      valid_i,
  input  logic                      write_i,
  input  logic [CFG_ADDR_WIDTH-1:0] addr_i,
  input  logic [CFG_DATA_WIDTH-1:0] wdata_i,
  output logic                      valid_o,
  output logic                      write_o,
  output logic [CFG_ADDR_WIDTH-1:0] addr_o,
  output logic [CFG_DATA_WIDTH-1:0] wdata_o,

  // RESPONSE, FROM THE ESTIMATOR
  input  logic                      ack_i,
  input  logic [CFG_DATA_WIDTH-1:0] rdata_i,
  output logic                      ack_o,
  output logic [CFG_DATA_WIDTH-1:0] rdata_o
);

  logic                      valid_q;
  logic                      write_q;
  logic [CFG_ADDR_WIDTH-1:0] addr_q;
  logic [CFG_DATA_WIDTH-1:0] wdata_q;
  logic                      ack_q;
  logic [CFG_DATA_WIDTH-1:0] rdata_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      valid_q <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      valid_q <= valid_i;
      ack_q   <= ack_i;
    end
  end

  always_ff @(posedge clk_i) begin
    if (valid_i) begin
      write_q <= write_i;
      addr_q  <= addr_i;
      wdata_q <= wdata_i;
    end
    if (ack_i) begin
      rdata_q <= rdata_i;
    end
  end

  assign valid_o = valid_q;
  assign write_o = write_q;
  assign addr_o  = addr_q;
  assign wdata_o = wdata_q;
  assign ack_o   = ack_q;
  assign rdata_o = rdata_q;

endmodule
