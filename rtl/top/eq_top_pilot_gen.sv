// Pilot sequence register, 16 steps per valid pilot bin pair.
module eq_top_pilot_gen import eq_pkg::*; (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        frame_start_i,
  input  logic        advance_i,      // valid beat of a pilot symbol
  input  logic [15:0] seed_i,
  output logic [15:0] pilot_o         // s[4k+3:4k] is the pilot nibble of subcarrier k
);

  localparam int STEPS = 16;

  // UNROLLED STEPS
  // The 16 steps are linear over GF(2), so each new bit is the parity of a
  // fixed set of old bits. The sets are worked out here by running the
  // step on bit masks instead of bits.
  function automatic logic [16*16-1:0] advance_masks();
    logic [15:0] masks [16];
    logic [15:0] feedback;
    logic [16*16-1:0] packed_masks;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      masks[bit_index] = 16'(1) << bit_index;
    end
    for (int step = 0; step < STEPS; step++) begin
      feedback = masks[15] ^ masks[13] ^ masks[12] ^ masks[10];
      for (int bit_index = 15; bit_index > 0; bit_index--) begin
        masks[bit_index] = masks[bit_index - 1];
      end
      masks[0] = feedback;
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      packed_masks[16*bit_index +: 16] = masks[bit_index];
    end
    return packed_masks;
  endfunction

  localparam logic [16*16-1:0] ADVANCE_MASKS = advance_masks();

  logic [15:0] state_q;
  logic [15:0] advanced;
  logic [15:0] seed;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      advanced[bit_index] = ^(state_q & ADVANCE_MASKS[16*bit_index +: 16]);
    end
  end

  // SEED LOAD
  // A zero seed would lock the register at zero, so it is taken as 1.
  assign seed = (seed_i == '0) ? 16'd1 : seed_i;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      state_q <= PILOT_SEED_RESET;
    end else if (frame_start_i) begin
      state_q <= seed;
    end else if (advance_i) begin
      state_q <= advanced;
    end
  end

  assign pilot_o = state_q;

endmodule
