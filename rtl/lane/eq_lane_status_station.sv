// East-edge station of the status relay.
module eq_lane_status_station
  import eq_pkg::*;
(
  input  logic                    clk_i,
  input  logic                    rst_ni,
  input  logic [STATUS_WIDTH-1:0] status_east_i,
  output logic [STATUS_WIDTH-1:0] status_west_o
);

  logic [STATUS_WIDTH-1:0] status_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      status_q <= '0;
    end else begin
      status_q <= status_east_i;
    end
  end

  assign status_west_o = status_q;

endmodule
