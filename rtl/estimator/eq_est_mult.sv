// Signed 24 x 24 multiplier of the estimator bank, two stages, carry-save result.
module eq_est_mult (
  input  logic        clk_i,
  input  logic [23:0] a_i,
  input  logic [23:0] b_i,
  input  logic        negate_i,              // product is -a * b
  output logic [51:0] sum_o,
  output logic [51:0] carry_o                // sum_o + carry_o = product mod 2^52
);

  localparam int DIGITS = 12;
  localparam int WIDTH  = 52;

  // The sign extension of every partial product is replaced by one constant row.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total + (WIDTH'(1) << (2 * i + 25));
    end
    return -total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x,
                                                  input logic [WIDTH-1:0] y,
                                                  input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // BOOTH RECODING
  logic [24:0]       b_shifted;
  logic [DIGITS-1:0] one_d;
  logic [DIGITS-1:0] two_d;
  logic [DIGITS-1:0] negative_d;

  assign b_shifted = {b_i, 1'b0};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      one_d[i] = b_shifted[2*i+1] ^ b_shifted[2*i];
      two_d[i] = (b_shifted[2*i+2] & ~b_shifted[2*i+1] & ~b_shifted[2*i])
               | (~b_shifted[2*i+2] & b_shifted[2*i+1] & b_shifted[2*i]);
      negative_d[i] = b_shifted[2*i+2] ^ negate_i;
    end
  end

  // OPERAND STAGE
  logic [23:0]       a_q;
  logic [DIGITS-1:0] one_q;
  logic [DIGITS-1:0] two_q;
  logic [DIGITS-1:0] negative_q;

  always_ff @(posedge clk_i) begin
    a_q <= a_i;
    one_q <= one_d;
    two_q <= two_d;
    negative_q <= negative_d;
  end

  // PARTIAL PRODUCTS
  logic [WIDTH-1:0] rows [DIGITS+1];

  always_comb begin
    logic [24:0] selected;
    logic [24:0] flipped;
    rows[DIGITS] = SIGN_CONSTANT;
    for (int i = 0; i < DIGITS; i++) begin
      if (one_q[i]) begin
        selected = {a_q[23], a_q};
      end else if (two_q[i]) begin
        selected = {a_q, 1'b0};
      end else begin
        selected = '0;
      end
      flipped = selected ^ {25{negative_q[i]}};
      rows[i] = WIDTH'({~flipped[24], flipped}) << (2 * i);
      rows[DIGITS][2*i] = negative_q[i];
    end
  end

  // REDUCTION TREE
  logic [2*WIDTH-1:0] level1 [4];
  logic [2*WIDTH-1:0] level2 [3];
  logic [2*WIDTH-1:0] level3 [2];
  logic [2*WIDTH-1:0] level4;
  logic [2*WIDTH-1:0] level5;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level1[i] = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level2[0] = compress(level1[0][WIDTH-1:0], level1[0][2*WIDTH-1:WIDTH], level1[1][WIDTH-1:0]);
    level2[1] = compress(level1[1][2*WIDTH-1:WIDTH], level1[2][WIDTH-1:0], level1[2][2*WIDTH-1:WIDTH]);
    level2[2] = compress(level1[3][WIDTH-1:0], level1[3][2*WIDTH-1:WIDTH], rows[DIGITS]);
    level3[0] = compress(level2[0][WIDTH-1:0], level2[0][2*WIDTH-1:WIDTH], level2[1][WIDTH-1:0]);
    level3[1] = compress(level2[1][2*WIDTH-1:WIDTH], level2[2][WIDTH-1:0], level2[2][2*WIDTH-1:WIDTH]);
    level4 = compress(level3[0][WIDTH-1:0], level3[0][2*WIDTH-1:WIDTH], level3[1][WIDTH-1:0]);
    level5 = compress(level4[WIDTH-1:0], level4[2*WIDTH-1:WIDTH], level3[1][2*WIDTH-1:WIDTH]);
  end

  // TREE STAGE
  // Whatever the operands, sum bits 51 to 49 are 1 and carry bits 51, 50, 5, 3, 1 and 0
  // are 0, so only the other bits are registered.
  logic [48:0] sum_q;
  logic [49:6] carry_q;
  logic        carry_four_q;
  logic        carry_two_q;
  logic        unused_constant;

  always_ff @(posedge clk_i) begin
    sum_q <= level5[48:0];
    carry_q <= level5[WIDTH+49:WIDTH+6];
    carry_four_q <= level5[WIDTH+4];
    carry_two_q <= level5[WIDTH+2];
  end

  assign sum_o = {3'b111, sum_q};
  assign carry_o = {2'b00, carry_q, 1'b0, carry_four_q, 1'b0, carry_two_q, 2'b00};
  assign unused_constant = ^{level5[2*WIDTH-1:WIDTH+50], level5[WIDTH+5], level5[WIDTH+3], level5[WIDTH+1:WIDTH],
                             level5[WIDTH-1:49]};

endmodule
