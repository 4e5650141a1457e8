// Pilot correlator of one lane, R = r r^T and C = x r^T in two stages.
module eq_lane_correlator
  import eq_pkg::*;
(
  input  logic                      clk_i,
  input  logic                      rst_ni,
  input  logic                      scan_en_i,
  input  logic                      capture_i,      // pilot beat in the stream station
  input  logic [4*SAMPLE_WIDTH-1:0] sample_i,
  input  logic [3:0]                pilot_signs_i,
  output logic [255:0]              r_word_o,
  output logic [255:0]              c_word_o
);

  localparam int PRODUCT_WIDTH = 2 * SAMPLE_WIDTH;

  // CLOCK GATE
  // Both stages run from the beat that enters stage 1 to the cycle after it,
  // which is when stage 2 must hold that beat for the buffer write.
  logic capture_q;
  logic stage_clk;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= capture_i;
    end
  end

  eq_clock_gate u_gate (
    .clk_i         (clk_i),
    .enable_i      (capture_i || capture_q),
    .test_enable_i (scan_en_i),
    .clk_o         (stage_clk)
  );

  // AUTOCORRELATION
  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = i; j < 4; j++) begin : g_column
      localparam int ENTRY = 4*i - (i*(i - 1))/2 + (j - i);

      logic [PRODUCT_WIDTH-1:0] product;

      eq_lane_multiplier #(
        .WIDTH (SAMPLE_WIDTH)
      ) u_multiplier (
        .clk_i          (stage_clk),
        .multiplier_i   (sample_i[(31 - 8*i) -: SAMPLE_WIDTH]),
        .multiplicand_i (sample_i[(31 - 8*j) -: SAMPLE_WIDTH]),
        .product_o      (product)
      );

      assign r_word_o[R_SAMPLE_WIDTH*ENTRY +: R_SAMPLE_WIDTH] = {product[PRODUCT_WIDTH-1], product};
    end
  end

  assign r_word_o[255:R_ENTRIES*R_SAMPLE_WIDTH] = '0;

  // CROSS TERM
  // Negation keeps bit 0, so all four entries of one sample share a single
  // register for it and the rest of each entry is registered alone.
  localparam int HIGH_WIDTH = C_SAMPLE_WIDTH - 1;

  logic [4*SAMPLE_WIDTH-1:0]           sample_q;
  logic [3:0]                          signs_q;
  logic [C_ENTRIES*HIGH_WIDTH-1:0]     cross_d;
  logic [C_ENTRIES*HIGH_WIDTH-1:0]     cross_q;
  logic [3:0]                          low_q;
  logic [C_ENTRIES*C_SAMPLE_WIDTH-1:0] entries;

  always_ff @(posedge stage_clk) begin
    sample_q <= sample_i;
    signs_q  <= pilot_signs_i;
  end

  for (genvar i = 0; i < 4; i++) begin : g_pilot
    for (genvar j = 0; j < 4; j++) begin : g_sample
      localparam int ENTRY = 4*i + j;

      logic [C_SAMPLE_WIDTH-1:0] extended;

      assign extended = {sample_q[31 - 8*j], sample_q[(31 - 8*j) -: SAMPLE_WIDTH]};
      assign cross_d[HIGH_WIDTH*ENTRY +: HIGH_WIDTH] = signs_q[3 - i] ? HIGH_WIDTH'((-extended) >> 1)
                                                                      : extended[C_SAMPLE_WIDTH-1:1];
      assign entries[C_SAMPLE_WIDTH*ENTRY +: C_SAMPLE_WIDTH] = {cross_q[HIGH_WIDTH*ENTRY +: HIGH_WIDTH], low_q[j]};
    end
  end

  always_ff @(posedge stage_clk) begin
    cross_q <= cross_d;
    for (int j = 0; j < 4; j++) begin
      low_q[j] <= sample_q[24 - 8*j];
    end
  end

  assign c_word_o = {{(256 - C_ENTRIES*C_SAMPLE_WIDTH){1'b0}}, entries};

endmodule
