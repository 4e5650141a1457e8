// One multiplier of the bank with its accumulator and result formats.
module eq_est_mult_slice
  import eq_est_sched_pkg::*;
#(
  parameter int FORMATS = 63                 // bit f set when format f is issued here
) (
  input  logic        clk_i,                 // stops while the schedule is frozen
  input  logic [23:0] a_i,
  input  logic [23:0] b_i,
  input  logic        negate_i,
  input  logic        first_i,               // first product of a sum
  input  logic [2:0]  format_i,
  input  logic [7:0]  exponent_i,            // inverse exponent E, first product of a coefficient
  output logic [51:0] total_o,               // finished sum, exact
  output logic [23:0] s24_o,
  output logic [23:0] mantissa_o,
  output logic [17:0] s18_o,
  output logic [9:0]  coef_o
);

  localparam bit USES_W = FORMATS[FORMAT_W];

  function automatic logic [2*52-1:0] compress(input logic [51:0] x,
                                               input logic [51:0] y,
                                               input logic [51:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // MULTIPLIER
  logic [51:0] product_sum;
  logic [51:0] product_carry;

  eq_est_mult u_mult (
    .clk_i    (clk_i),
    .a_i      (a_i),
    .b_i      (b_i),
    .negate_i (negate_i),
    .sum_o    (product_sum),
    .carry_o  (product_carry)
  );

  // CONTROL ALONGSIDE THE MULTIPLIER
  logic       first_q [2];
  logic [2:0] format_q [2];
  logic [7:0] exponent;          // E beside the accumulator
  logic [7:0] total_exponent;    // E of the finished sum

  always_ff @(posedge clk_i) begin
    first_q[0] <= first_i;
    format_q[0] <= format_i;
    first_q[1] <= first_q[0];
    format_q[1] <= format_q[0];
  end

  // Only a multiplier that issues coefficients carries E.
  if (USES_W) begin : g_exponent
    logic [7:0] exponent_q [2];
    logic [7:0] accumulator_exponent_q;
    logic [7:0] total_exponent_q;

    always_ff @(posedge clk_i) begin
      exponent_q[0] <= exponent_i;
      exponent_q[1] <= exponent_q[0];
      if (first_q[1]) begin
        accumulator_exponent_q <= exponent_q[1];
      end
      total_exponent_q <= accumulator_exponent_q;
    end

    assign exponent = exponent_q[1];
    assign total_exponent = total_exponent_q;
  end else begin : g_no_exponent
    logic unused_exponent;

    assign unused_exponent = ^exponent_i;
    assign exponent = '0;
    assign total_exponent = '0;
  end

  // ROUNDING CONSTANTS
  // A coefficient with z = E + 13 below zero is rounded by 2^(-z-1), added here so that
  // the output stage only shifts. Shifts past 51 give the same result as 51.
  logic [51:0] round_constant;

  always_comb begin
    logic signed [8:0] z;
    logic [5:0]        shift;
    z = 9'(signed'(exponent)) + 9'sd13;
    shift = (z < -9'sd51) ? 6'd51 : 6'(-z);
    round_constant = '0;
    if (USES_W && z < 0) begin
      round_constant = 52'd1 << (shift - 6'd1);
    end
  end

  logic [51:0] start_value;

  always_comb begin
    case (int'(format_q[1]))
      FORMAT_S24: start_value = 52'd1 << 22;
      FORMAT_RA:  start_value = (52'd1 << 45) + (52'd1 << 21) - 52'd1;
      FORMAT_RB:  start_value = 52'd1 << 21;
      FORMAT_S18: start_value = 52'd1 << 28;
      FORMAT_W:   start_value = round_constant;
      default:    start_value = '0;
    endcase
  end

  // ACCUMULATOR
  // Carry bits 1 and 0 are always 0 and are not registered. Bit 0 of every carry
  // input is 0, so column 0 never produces a carry.
  logic [51:0]   accumulator_sum_q;
  logic [51:2]   accumulator_carry_q;
  logic [51:0]   accumulator_carry;
  logic [103:0]  partial;
  logic [103:0]  accumulated;
  logic          unused_carry;

  assign accumulator_carry = {accumulator_carry_q, 2'b00};

  always_comb begin
    if (first_q[1]) begin
      partial = compress(start_value, '0, product_sum);
    end else begin
      partial = compress(accumulator_sum_q, accumulator_carry, product_sum);
    end
    accumulated = compress(partial[51:0], partial[103:52], product_carry);
  end

  always_ff @(posedge clk_i) begin
    accumulator_sum_q <= accumulated[51:0];
    accumulator_carry_q <= accumulated[103:54];
  end

  assign unused_carry = ^accumulated[53:52];

  // FINAL ADDITION
  logic [51:0] total_q;

  always_ff @(posedge clk_i) begin
    total_q <= accumulator_sum_q + accumulator_carry;
  end

  assign total_o = total_q;

  // OUTPUT FORMATS
  logic signed [28:0] s24_full;
  logic signed [22:0] s18_full;

  assign s24_full = 29'(signed'(total_q) >>> 23);
  assign s18_full = 23'(signed'(total_q) >>> 29);
  assign s24_o = (s24_full > 29'sd8388607) ? 24'h7fffff
               : (s24_full < -29'sd8388608) ? 24'h800000
               : s24_full[23:0];
  assign s18_o = (s18_full > 23'sd131071) ? 18'h1ffff
               : (s18_full < -23'sd131072) ? 18'h20000
               : s18_full[17:0];
  assign mantissa_o = total_q[45:22];

  // A coefficient is {P, 10 zeros} shifted right by 10 - z, with z limited to [-51, 10],
  // which covers both P << z and the rounded right shift.
  if (USES_W) begin : g_coef
    logic signed [61:0] shifted;

    always_comb begin
      logic signed [8:0] z;
      logic [5:0]        amount;
      z = 9'(signed'(total_exponent)) + 9'sd13;
      if (z > 9'sd10) begin
        amount = 6'd0;
      end else if (z < -9'sd51) begin
        amount = 6'd61;
      end else begin
        amount = 6'(9'sd10 - z);
      end
      shifted = signed'({total_q, 10'b0}) >>> amount;
    end

    assign coef_o = (shifted > 62'sd511) ? 10'h1ff
                  : (shifted < -62'sd512) ? 10'h200
                  : shifted[9:0];
  end else begin : g_no_coef
    logic unused;
    assign unused = ^total_exponent;
    assign coef_o = '0;
  end

endmodule
