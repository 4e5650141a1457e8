// Determinant floor, reciprocal mantissa and seed of one bin pair.
module eq_est_recip (
  input  logic        clk_i,                 // ticks in the slot that finishes the determinant
  input  logic [50:0] determinant_i,
  input  logic [5:0]  det_floor_i,
  output logic [5:0]  exponent_o,            // e = floor(log2 d)
  output logic        below_floor_o,
  input  logic [5:0]  exponent_i,            // e as stored, one cycle later
  output logic [23:0] mantissa_o,            // u in [2^22, 2^23)
  input  logic [3:0]  seed_index_i,          // u[21:18] as stored, one cycle later
  output logic [23:0] seed_o                 // y0
);

  localparam logic [16*22-1:0] SEEDS = {
    22'd2130440, 22'd2200291, 22'd2274877, 22'd2354697, 22'd2440322, 22'd2532410,
    22'd2631720, 22'd2739137, 22'd2855696, 22'd2982616, 22'd3121343, 22'd3273603,
    22'd3441480, 22'd3627506, 22'd3834792, 22'd4067204
  };

  // EXPONENT AND FLOOR
  // With DET_FLOOR above 46 the threshold is below 1, so only d <= 0 is floored.
  logic signed [6:0] threshold;

  always_comb begin
    exponent_o = '0;
    for (int i = 1; i < 50; i++) begin
      if (determinant_i[i]) begin
        exponent_o = 6'(i);
      end
    end
    threshold = 7'sd46 - 7'(signed'({1'b0, det_floor_i}));
    below_floor_o = determinant_i[50] || determinant_i == '0
                 || (threshold >= 0 && signed'({1'b0, exponent_o}) < threshold);
  end

  // MANTISSA
  logic [50:0] determinant_q;

  always_ff @(posedge clk_i) begin
    determinant_q <= determinant_i;
  end

  assign mantissa_o = 24'({determinant_q, 28'b0} >> (exponent_i + 6'd6));

  // SEED
  assign seed_o = {2'b00, SEEDS[22*seed_index_i +: 22]};

endmodule
