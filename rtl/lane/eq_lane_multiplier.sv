// Signed 8-bit by WIDTH-bit multiplier in two stages, radix-4 Booth.
module eq_lane_multiplier #(
  parameter int WIDTH = 10
) (
  input  logic               clk_i,
  input  logic [7:0]         multiplier_i,
  input  logic [WIDTH-1:0]   multiplicand_i,
  output logic [WIDTH+7:0]   product_o
);

  localparam int PRODUCT_WIDTH = WIDTH + 8;

  // BOOTH ROWS
  // Each digit selects 0, M or 2M and inverts it for a negative digit. The
  // +1 that completes the negation of digit k sits in the empty low bits of
  // row k+1, and the one of the top digit is added in the second stage.
  logic [8:0]               window;
  logic [PRODUCT_WIDTH-1:0] row [4];
  logic [3:0]               negate;

  assign window = {multiplier_i, 1'b0};

  for (genvar k = 0; k < 4; k++) begin : g_digit
    logic [2:0]     triplet;
    logic           one;
    logic           two;
    logic [WIDTH:0] magnitude;
    logic [WIDTH:0] partial;

    assign triplet = window[2*k +: 3];
    assign one = triplet[0] ^ triplet[1];
    assign two = (triplet == 3'b100) || (triplet == 3'b011);
    assign negate[k] = triplet[2];

    assign magnitude = one ? {multiplicand_i[WIDTH-1], multiplicand_i}
                     : two ? {multiplicand_i, 1'b0}
                     : '0;
    assign partial = magnitude ^ {(WIDTH + 1){negate[k]}};
  end

  assign row[0] = {{(PRODUCT_WIDTH - WIDTH - 1){g_digit[0].partial[WIDTH]}}, g_digit[0].partial};
  assign row[1] = {{(PRODUCT_WIDTH - WIDTH - 3){g_digit[1].partial[WIDTH]}}, g_digit[1].partial, 1'b0, negate[0]};
  assign row[2] = {{(PRODUCT_WIDTH - WIDTH - 5){g_digit[2].partial[WIDTH]}}, g_digit[2].partial, 1'b0, negate[1], 2'b00};
  assign row[3] = {g_digit[3].partial[WIDTH], g_digit[3].partial, 1'b0, negate[2], 4'b0000};

  // CARRY-SAVE REDUCTION, STAGE 1
  localparam int CARRY_WIDTH = PRODUCT_WIDTH - 1;   // the top carry leaves the word

  logic [PRODUCT_WIDTH-1:0] first_sum;
  logic [CARRY_WIDTH-1:0]   first_majority;
  logic [PRODUCT_WIDTH-1:0] first_carry;
  logic [PRODUCT_WIDTH-1:0] second_sum;
  logic [CARRY_WIDTH-1:0]   second_majority;
  logic [PRODUCT_WIDTH-2:0] sum_q;
  logic [PRODUCT_WIDTH-1:4] carry_q;
  logic                     carry_two_q;
  logic                     negate_top_q;

  assign first_sum = row[0] ^ row[1] ^ row[2];
  assign first_majority = (row[0][CARRY_WIDTH-1:0] & row[1][CARRY_WIDTH-1:0])
                        | (row[0][CARRY_WIDTH-1:0] & row[2][CARRY_WIDTH-1:0])
                        | (row[1][CARRY_WIDTH-1:0] & row[2][CARRY_WIDTH-1:0]);
  assign first_carry = {first_majority, 1'b0};
  assign second_sum = first_sum ^ first_carry ^ row[3];
  assign second_majority = (first_sum[CARRY_WIDTH-1:0] & first_carry[CARRY_WIDTH-1:0])
                         | (first_sum[CARRY_WIDTH-1:0] & row[3][CARRY_WIDTH-1:0])
                         | (first_carry[CARRY_WIDTH-1:0] & row[3][CARRY_WIDTH-1:0]);

  // Only bits that can differ are registered, so synthesis keeps every flop
  // under its own name. The top sum bit always equals the one below it, since
  // every row is sign extended there. Carry bits 0, 1 and 3 are always 0,
  // since the second adder has a single input bit in columns 0 and 2.
  always_ff @(posedge clk_i) begin
    sum_q        <= second_sum[PRODUCT_WIDTH-2:0];
    carry_q      <= second_majority[CARRY_WIDTH-1:3];
    carry_two_q  <= second_majority[1];
    negate_top_q <= negate[3];
  end

  logic unused_constant;

  assign unused_constant = second_sum[PRODUCT_WIDTH-1] ^ second_majority[0] ^ second_majority[2];

  // PRODUCT, STAGE 2
  logic [PRODUCT_WIDTH-1:0] sum;
  logic [PRODUCT_WIDTH-1:1] carry;
  logic [PRODUCT_WIDTH-1:0] product_q;

  assign sum = {sum_q[PRODUCT_WIDTH-2], sum_q};
  assign carry = {carry_q, 1'b0, carry_two_q, 1'b0};

  // Bit 0 never takes a carry and bypasses the adder.
  always_ff @(posedge clk_i) begin
    product_q <= {sum[PRODUCT_WIDTH-1:1] + carry + (PRODUCT_WIDTH-1)'({negate_top_q, 5'b00000}), sum[0]};
  end

  assign product_o = product_q;

endmodule
