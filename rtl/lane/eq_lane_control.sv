// Bin counter of the lane stream.
module eq_lane_control (
  input  logic       clk_i,
  input  logic       rst_ni,
  input  logic       valid_i,
  input  logic       next_first_i,
  input  logic       swap_i,
  output logic [5:0] bin_o,       // bin of the beat in the stream station
  output logic [5:0] next_bin_o   // bin of the next valid beat
);

  logic [5:0] bin_q;
  logic [5:0] bin_d;

  // The flags ride one beat early and also stand on invalid beats, so the
  // next bin is known a cycle before that beat reaches the station.
  assign bin_d = next_first_i ? 6'd0
               : valid_i      ? bin_q + 6'd1
               : bin_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      bin_q <= '0;
    end else begin
      bin_q <= bin_d;
    end
  end

  assign bin_o = bin_q;
  assign next_bin_o = bin_d;

  // STREAM RULES
  // Checks wait for the first reset, because a gate-level run starts from random
  // states. A bit variable starts at 0. The reset counts once it has been low
  // for two cycles, because the lane's reset comes from a register of the top's
  // reset distribution, and a random first state can hold it low for a single
  // cycle while the registers that feed the lane run on.
  bit reset_low_q;
  bit reset_seen;

  always @(posedge clk_i) begin
    reset_low_q <= !rst_ni;
    if (!rst_ni && reset_low_q) begin
      reset_seen <= 1'b1;
    end
    if (rst_ni && reset_seen) begin
      swap_with_first: assert (!swap_i || next_first_i)
        else $error("swap without next first");
    end
  end

endmodule
