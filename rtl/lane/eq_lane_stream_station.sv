// West-edge station of the lane stream.
module eq_lane_stream_station
  import eq_pkg::*;
(
  input  logic                        clk_i,
  input  logic                        rst_ni,
  input  logic [STREAM_IN_WIDTH-1:0]  stream_west_i,
  output logic [STREAM_OUT_WIDTH-1:0] stream_east_o,
  output logic                        valid_o,
  output logic                        pilot_o,
  output logic                        next_first_o,
  output logic                        swap_o,
  output logic [4*SAMPLE_WIDTH-1:0]   sample_o,      // r0 in the top byte
  output logic [3:0]                  pilot_signs_o  // x_i = -1 when bit 3-i is set
);

  localparam int SLOTS_WIDTH = SUBCARRIERS * SLOT_WIDTH;

  logic [STREAM_CTRL_WIDTH-1:0] control_q;
  logic [SLOTS_WIDTH-1:0]       slots_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      control_q <= '0;
    end else begin
      control_q <= stream_west_i[STREAM_CTRL_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk_i) begin
    slots_q <= stream_west_i[STREAM_IN_WIDTH-1:STREAM_CTRL_WIDTH];
  end

  // OWN SLOT
  assign valid_o       = control_q[STREAM_VALID];
  assign pilot_o       = control_q[STREAM_PILOT];
  assign next_first_o  = control_q[STREAM_NEXT_FIRST];
  assign swap_o        = control_q[STREAM_SWAP];
  assign sample_o      = slots_q[31:0];
  assign pilot_signs_o = slots_q[35:32];

  // SLOTS 1 TO 3, SHIFTED DOWN
  assign stream_east_o = {slots_q[SLOTS_WIDTH-1:SLOT_WIDTH], control_q};

endmodule
