// Coefficient bus writer for results and pilot buffer read commands.
module eq_est_writer
  import eq_pkg::*;
(
  input  logic                      clk_i,
  input  logic                      rst_ni,

  input  logic                      read_request_i,
  input  logic [1:0]                command_lane_i,   // lane of the last read request, held by the receiver

  input  logic [1:0]                subcarrier_i,
  input  logic                      result_valid_i,
  input  logic                      result_keep_i,
  input  logic [5:0]                result_bin_i,
  input  logic [159:0]              result_w_i,
  output logic                      result_ready_o,

  output logic [COEF_BUS_WIDTH-1:0] coef_o,
  output logic                      coef_valid_o
);

  localparam int WORD_BITS = COEF_BEATS * COEF_BUS_DATA_WIDTH;   // 192

  // READ COMMAND
  // The receiver registers the lane of every read request on the same edge,
  // so the command takes it from there rather than from a copy here.
  logic command_pending_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      command_pending_q <= 1'b0;
    end else begin
      command_pending_q <= read_request_i;
    end
  end

  // RESULT BEATS
  // A pending read command takes the bus first and delays the next beat by
  // one cycle. The core holds its result until the last word has been sent.
  logic       send_result;
  logic       last_word;
  logic [1:0] beat_q;

  assign send_result    = result_valid_i && !command_pending_q;
  assign last_word      = result_keep_i || beat_q == 2'(COEF_BEATS - 1);
  assign result_ready_o = send_result && last_word;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      beat_q <= '0;
    end else if (send_result) begin
      beat_q <= last_word ? 2'd0 : beat_q + 2'd1;
    end
  end

  logic [WORD_BITS-1:0]           result_word;
  logic [COEF_BUS_DATA_WIDTH-1:0] beat_data;

  assign result_word = {{(WORD_BITS - 160){1'b0}}, result_w_i};
  assign beat_data   = result_word[COEF_BUS_DATA_WIDTH*beat_q +: COEF_BUS_DATA_WIDTH];

  // BUS REGISTER
  logic [COEF_BUS_WIDTH-1:0] word_d;

  always_comb begin
    if (command_pending_q) begin
      word_d = {COEF_TYPE_READ, 2'd3 - command_lane_i, 6'd0, 2'd0, 64'd0};
    end else if (result_keep_i) begin
      word_d = {COEF_TYPE_KEEP, 2'd3 - subcarrier_i, result_bin_i, 2'd0, 64'd0};
    end else begin
      word_d = {COEF_TYPE_WRITE, 2'd3 - subcarrier_i, result_bin_i, beat_q, beat_data};
    end
  end

  logic [COEF_BUS_WIDTH-1:0] coef_q;
  logic                      coef_valid_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      coef_q       <= '0;
      coef_valid_q <= 1'b0;
    end else begin
      coef_valid_q <= command_pending_q || result_valid_i;
      if (command_pending_q || result_valid_i) begin
        coef_q <= word_d;
      end
    end
  end

  assign coef_o       = coef_q;
  assign coef_valid_o = coef_valid_q;

  // PROTOCOL CHECKS
  // Checks wait for the first reset, because a gate-level run starts from
  // random states. A bit variable starts at 0. The reset counts once it has
  // been low for two cycles, because each estimator unit registers its own
  // reset and a random first state can hold one unit's reset low for a
  // single cycle while the units that feed it run on.
  bit reset_low_q;
  bit reset_seen;

  always @(posedge clk_i) begin
    reset_low_q <= !rst_ni;
    if (!rst_ni && reset_low_q) begin
      reset_seen <= 1'b1;
    end
    if (rst_ni && reset_seen) begin
      assert (!(read_request_i && command_pending_q))
        else $error("second read command before the first was sent");
    end
  end

endmodule
