// East-edge station of the coefficient bus.
module eq_lane_coef_station
  import eq_pkg::*;
(
  input  logic                           clk_i,
  input  logic                           rst_ni,
  input  logic                           scan_en_i,
  input  logic [COEF_BUS_WIDTH-1:0]      coef_east_i,
  input  logic                           coef_east_valid_i,
  output logic [COEF_BUS_WIDTH-1:0]      coef_west_o,
  output logic                           coef_west_valid_o,
  output logic                           write_o,
  output logic                           keep_o,
  output logic                           read_o,
  output logic [5:0]                     bin_o,
  output logic [1:0]                     beat_o,
  output logic [COEF_BUS_DATA_WIDTH-1:0] data_o
);

  // WORD FIELDS
  logic [1:0] type_in;
  logic [1:0] hop_in;
  logic       take_in;

  assign type_in = coef_east_i[75:74];
  assign hop_in  = coef_east_i[73:72];
  assign take_in = coef_east_valid_i && (hop_in == 2'd0);

  // EDGE REGISTER
  // The hop count is decremented on the way in, so the word leaves west
  // straight from this register.
  logic [COEF_BUS_WIDTH-1:0] word_q;
  logic                      forward_q;
  logic                      write_q;
  logic                      keep_q;
  logic                      read_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      forward_q <= 1'b0;
      write_q   <= 1'b0;
      keep_q    <= 1'b0;
      read_q    <= 1'b0;
    end else begin
      forward_q <= coef_east_valid_i && (hop_in != 2'd0);
      write_q   <= take_in && (type_in == COEF_TYPE_WRITE);
      keep_q    <= take_in && (type_in == COEF_TYPE_KEEP);
      read_q    <= take_in && (type_in == COEF_TYPE_READ);
    end
  end

  logic word_clk;

  eq_clock_gate u_word_gate (
    .clk_i         (clk_i),
    .enable_i      (coef_east_valid_i),
    .test_enable_i (scan_en_i),
    .clk_o         (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= {type_in, hop_in - 2'd1, coef_east_i[71:0]};
  end

  assign coef_west_o = word_q;
  assign coef_west_valid_o = forward_q;

  // TAKEN WORD
  assign write_o = write_q;
  assign keep_o  = keep_q;
  assign read_o  = read_q;
  assign bin_o   = word_q[71:66];
  assign beat_o  = word_q[65:64];
  assign data_o  = word_q[63:0];

endmodule
