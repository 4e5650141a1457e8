// Equaliser datapath of one lane, y = sat(rnd(W r, 6), 10).
module eq_lane_datapath
  import eq_pkg::*;
(
  input  logic                              clk_i,
  input  logic                              rst_ni,
  input  logic                              valid_i,
  input  logic [4*SAMPLE_WIDTH-1:0]         sample_i,
  input  logic [16*COEF_WIDTH-1:0]          coef_i,
  input  logic                              identity_i,
  output logic [RESULT_SLOT_WIDTH-1:0]      result_o,
  output logic                              result_valid_o,
  output logic                              stage_valid_o    // valid beat in stage 1
);

  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + COEF_WIDTH;   // 18
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + 2;           // 20

  // VALID PIPELINE
  logic [4:1] valid_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[3:1], valid_i};
    end
  end

  // IDENTITY PIPELINE
  // An identity bin bypasses the products with r scaled by 256, which the
  // rounding stage turns into exactly 4 r.
  logic [4*SAMPLE_WIDTH-1:0] sample_q [2];
  logic [1:0]                identity_q;

  always_ff @(posedge clk_i) begin
    sample_q[0] <= sample_i;
    sample_q[1] <= sample_q[0];
    identity_q  <= {identity_q[0], identity_i};
  end

  // PRODUCTS, STAGES 1 AND 2
  logic [PRODUCT_WIDTH-1:0] product [4][4];

  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_column
      eq_lane_multiplier #(
        .WIDTH (COEF_WIDTH)
      ) u_multiplier (
        .clk_i          (clk_i),
        .multiplier_i   (sample_i[(31 - 8*j) -: SAMPLE_WIDTH]),
        .multiplicand_i (coef_i[COEF_WIDTH*(4*i + j) +: COEF_WIDTH]),
        .product_o      (product[i][j])
      );
    end
  end

  // CARRY-SAVE SUMS, STAGE 3
  // The top bit of each carry leaves the word, since every sum fits. Sum bits
  // 19 and 18 are always equal, and carry bit 0 is always 0, so neither is
  // registered. Sum bit 0 is then dropped as well, because it cannot carry
  // into the bits that rounding keeps.
  for (genvar i = 0; i < 4; i++) begin : g_sum
    logic [SUM_WIDTH-2:1] sum_q;
    logic [SUM_WIDTH-1:1] carry_q;
    logic [SUM_WIDTH-1:0] extended [4];
    logic [SUM_WIDTH-1:0] first_sum;
    logic [SUM_WIDTH-2:0] first_majority;
    logic [SUM_WIDTH-1:0] first_carry;
    logic [SUM_WIDTH-1:0] second_sum;
    logic [SUM_WIDTH-2:0] second_majority;

    for (genvar j = 0; j < 4; j++) begin : g_extend
      assign extended[j] = {{2{product[i][j][PRODUCT_WIDTH-1]}}, product[i][j]};
    end

    assign first_sum = extended[0] ^ extended[1] ^ extended[2];
    assign first_majority = (extended[0][SUM_WIDTH-2:0] & extended[1][SUM_WIDTH-2:0])
                          | (extended[0][SUM_WIDTH-2:0] & extended[2][SUM_WIDTH-2:0])
                          | (extended[1][SUM_WIDTH-2:0] & extended[2][SUM_WIDTH-2:0]);
    assign first_carry = {first_majority, 1'b0};
    assign second_sum = first_sum ^ first_carry ^ extended[3];
    assign second_majority = (first_sum[SUM_WIDTH-2:0] & first_carry[SUM_WIDTH-2:0])
                           | (first_sum[SUM_WIDTH-2:0] & extended[3][SUM_WIDTH-2:0])
                           | (first_carry[SUM_WIDTH-2:0] & extended[3][SUM_WIDTH-2:0]);

    always_ff @(posedge clk_i) begin
      if (identity_q[1]) begin
        sum_q   <= {{3{sample_q[1][31 - 8*i]}}, sample_q[1][(31 - 8*i) -: SAMPLE_WIDTH], 7'h00};
        carry_q <= '0;
      end else begin
        sum_q   <= second_sum[SUM_WIDTH-2:1];
        carry_q <= second_majority;
      end
    end

    logic unused_sum;

    assign unused_sum = second_sum[SUM_WIDTH-1] ^ second_sum[0];
  end

  // ADD, ROUND AND SATURATE, STAGE 4
  logic [RESULT_SLOT_WIDTH-1:0] result_d;
  logic [RESULT_SLOT_WIDTH-1:0] result_q;

  for (genvar i = 0; i < 4; i++) begin : g_round
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;
    logic [SUM_WIDTH-1:0] biased;
    logic [SUM_WIDTH-1:0] scaled;
    logic                 overflow;
    logic [OUT_WIDTH-1:0] value;

    assign sum = {g_sum[i].sum_q[SUM_WIDTH-2], g_sum[i].sum_q, 1'b0};
    assign carry = {g_sum[i].carry_q, 1'b0};
    assign biased = sum + carry + SUM_WIDTH'(1 << (OUT_SHIFT - 1));
    assign scaled = $signed(biased) >>> OUT_SHIFT;
    assign overflow = (scaled[SUM_WIDTH-1:OUT_WIDTH-1] != '0) && (scaled[SUM_WIDTH-1:OUT_WIDTH-1] != '1);

    assign value = overflow ? {scaled[SUM_WIDTH-1], {(OUT_WIDTH - 1){!scaled[SUM_WIDTH-1]}}}
                            : scaled[OUT_WIDTH-1:0];

    assign result_d[(RESULT_SLOT_WIDTH - 1 - OUT_WIDTH*i) -: OUT_WIDTH] = value;
  end

  // The result holds between valid beats, so the bus keeps its last value.
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      result_q <= '0;
    end else if (valid_q[3]) begin
      result_q <= result_d;
    end
  end

  assign result_o = result_q;
  assign result_valid_o = valid_q[4];
  assign stage_valid_o = valid_q[1];

endmodule
