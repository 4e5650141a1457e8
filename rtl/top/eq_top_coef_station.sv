// Register station on the coefficient bus.
module eq_top_coef_station import eq_pkg::*; (
  input  logic                      clk_i,
  input  logic                      rst_ni,
  input  logic                      scan_en_i,
  input  logic [COEF_BUS_WIDTH-1:0] data_i,
  input  logic                      valid_i,
  output logic [COEF_BUS_WIDTH-1:0] data_o,
  output logic                      valid_o
);

  // The bus carries words only during a refresh, so the data bank is clock gated.
  logic                      data_clk;
  logic [COEF_BUS_WIDTH-1:0] data_q;
  logic                      valid_q;

  eq_clock_gate u_data_gate (
    .clk_i         (clk_i),
    .enable_i      (valid_i),
    .test_enable_i (scan_en_i),
    .clk_o         (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= data_i;
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid_i;
    end
  end

  assign data_o  = data_q;
  assign valid_o = valid_q;

endmodule
