// Coefficient store of one lane, live and next bank per bin, read ahead by one beat.
module eq_lane_coef_store
  import eq_pkg::*;
(
  input  logic                           clk_i,
  input  logic                           rst_ni,
  input  logic                           scan_en_i,
  input  logic                           valid_i,        // beat in the stream station
  input  logic                           next_first_i,
  input  logic                           swap_i,
  input  logic [5:0]                     bin_i,
  input  logic [5:0]                     next_bin_i,     // bin of the next valid beat
  input  logic                           coef_write_i,
  input  logic                           coef_keep_i,
  input  logic [5:0]                     coef_bin_i,
  input  logic [1:0]                     coef_beat_i,
  input  logic [COEF_BUS_DATA_WIDTH-1:0] coef_data_i,
  output logic [16*COEF_WIDTH-1:0]       coef_o,         // W of the beat in the stream station
  output logic                           identity_o      // that beat uses W = 256 I
);

  // BIN STATE
  logic [BINS-1:0] live_q;
  logic [BINS-1:0] keep_q;
  logic [BINS-1:0] identity_q;
  logic [BINS-1:0] live_d;
  logic [BINS-1:0] keep_d;
  logic [BINS-1:0] identity_d;
  logic [BINS-1:0] hit;
  logic [BINS-1:0] swapped;
  logic            state_clk;

  assign hit = BINS'(1) << coef_bin_i;
  assign swapped = swap_i ? ~keep_q : '0;

  // A kept bin holds its live bank and identity across the swap, and a
  // keep that lands on the swap cycle counts for the next refresh.
  assign live_d = live_q ^ swapped;
  assign identity_d = identity_q & ~swapped;
  assign keep_d = ((swap_i ? '0 : keep_q) | (coef_keep_i ? hit : '0)) & ~(coef_write_i ? hit : '0);

  eq_clock_gate u_state_gate (
    .clk_i         (clk_i),
    .enable_i      (swap_i || coef_write_i || coef_keep_i || !rst_ni),
    .test_enable_i (scan_en_i),
    .clk_o         (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_ni) begin
      live_q     <= '0;
      keep_q     <= '0;
      identity_q <= '1;
    end else begin
      live_q     <= live_d;
      keep_q     <= keep_d;
      identity_q <= identity_d;
    end
  end

  // READ AHEAD
  // The next beat is bin 0 after next first, else the bin after this one
  // when this beat is valid, else this bin again. Both lookups are indexed
  // by the registered bin, because the bank bit goes straight to the macro
  // address. A swap comes only with next first, so it concerns bin 0 alone.
  logic [BINS-1:0] live_following;
  logic [BINS-1:0] identity_following;
  logic            bin_zero_swapped;
  logic            read_bank;
  logic            read_identity;
  logic            identity_read_q;

  assign live_following = {live_q[0], live_q[BINS-1:1]};
  assign identity_following = {identity_q[0], identity_q[BINS-1:1]};
  assign bin_zero_swapped = swap_i && !keep_q[0];

  assign read_bank = next_first_i ? live_q[0] ^ bin_zero_swapped
                   : valid_i      ? live_following[bin_i]
                   : live_q[bin_i];
  assign read_identity = next_first_i ? identity_q[0] && !bin_zero_swapped
                       : valid_i      ? identity_following[bin_i]
                       : identity_q[bin_i];

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      identity_read_q <= 1'b1;
    end else begin
      identity_read_q <= read_identity;
    end
  end

  // WRITE REGISTER
  // Writes go to the bank that is not live, so they never meet a read.
  logic [COEF_BEATS-1:0]          write_select_q;
  logic                           write_bank_q;
  logic [5:0]                     write_bin_q;
  logic [COEF_BUS_DATA_WIDTH-1:0] write_data_q;
  logic                           write_clk;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      write_select_q <= '0;
    end else begin
      for (int t = 0; t < COEF_BEATS; t++) begin
        write_select_q[t] <= coef_write_i && (coef_beat_i == 2'(t));
      end
    end
  end

  eq_clock_gate u_write_gate (
    .clk_i         (clk_i),
    .enable_i      (coef_write_i),
    .test_enable_i (scan_en_i),
    .clk_o         (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank_q <= !live_q[coef_bin_i];
    write_bin_q  <= coef_bin_i;
    write_data_q <= coef_data_i;
  end

  // MACROS
  logic [COEF_BEATS*COEF_BUS_DATA_WIDTH-1:0] word;

  for (genvar t = 0; t < COEF_BEATS; t++) begin : g_macro
    eq_regfile_128x64 u_regfile (
      .clk_i        (clk_i),
      .read_i       (1'b1),
      .read_addr_i  ({read_bank, next_bin_i}),
      .read_data_o  (word[COEF_BUS_DATA_WIDTH*t +: COEF_BUS_DATA_WIDTH]),
      .write_i      (write_select_q[t]),
      .write_addr_i ({write_bank_q, write_bin_q}),
      .write_data_i (write_data_q)
    );
  end

  // The identity is applied in the datapath, because the macro word of an
  // identity bin may never have been written.
  logic [COEF_BEATS*COEF_BUS_DATA_WIDTH-16*COEF_WIDTH-1:0] unused_word;

  assign coef_o = word[16*COEF_WIDTH-1:0];
  assign unused_word = word[COEF_BEATS*COEF_BUS_DATA_WIDTH-1:16*COEF_WIDTH];
  assign identity_o = identity_read_q;

  // PROTOCOL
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
      no_write_at_swap: assert (!(swap_i && (coef_write_i || coef_keep_i)))
        else $error("coefficient write or keep in a swap cycle");
    end
  end

endmodule
