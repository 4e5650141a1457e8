// West-edge station of the result bus.
module eq_lane_result_station
  import eq_pkg::*;
(
  input  logic                         clk_i,
  input  logic                         rst_ni,
  input  logic [RESULT_IN_WIDTH-1:0]   result_west_i,
  input  logic [RESULT_SLOT_WIDTH-1:0] result_i,
  input  logic                         result_valid_i,
  output logic [RESULT_OUT_WIDTH-1:0]  result_east_o
);

  logic [RESULT_IN_WIDTH-1:0] west_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      west_q <= '0;
    end else begin
      west_q <= result_west_i;
    end
  end

  // Own result enters at the top and pushes the older slots down.
  assign result_east_o = {result_valid_i, result_i, west_q};

endmodule
