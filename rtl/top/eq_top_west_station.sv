// West edge capture of the FFT bins and the alignment return.
module eq_top_west_station import eq_pkg::*; (
  input  logic                       clk_i,
  input  logic                       rst_ni,

  // FFT
  input  logic [127:0]               fft_bins_i,
  input  logic                       fft_valid_i,
  output logic [15:0]                fft_align_o,

  // BEAT STATE
  output logic                       beat_valid_o,
  input  logic                       next_first_i,
  input  logic                       swap_i,
  input  logic                       pilot_symbol_i,
  input  logic [15:0]                pilot_i,
  input  logic                       frame_lock_i,
  input  logic [3:0]                 symbol_i,

  // LANES
  output logic [STREAM_IN_WIDTH-1:0] stream_o,
  input  logic [STATUS_WIDTH-1:0]    status_i
);

  // EDGE CAPTURE
  // The port leaves 350 ps, so the bins and valid go straight into flops.
  // The reset acts on the captured valid instead, through accept_q.
  logic [127:0] bins_q;
  logic         valid_q;
  logic         accept_q;    // the beat in the station was captured out of reset

  always_ff @(posedge clk_i) begin
    bins_q  <= fft_bins_i;
    valid_q <= fft_valid_i;
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= 1'b1;
    end
  end

  assign beat_valid_o = valid_q && accept_q;

  // LANE STREAM
  always_comb begin
    stream_o[STREAM_VALID]      = beat_valid_o;
    stream_o[STREAM_PILOT]      = pilot_symbol_i;
    stream_o[STREAM_NEXT_FIRST] = next_first_i;
    stream_o[STREAM_SWAP]       = swap_i;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      stream_o[STREAM_CTRL_WIDTH + SLOT_WIDTH*k +: SLOT_WIDTH] = {pilot_i[4*k +: 4], bins_q[32*k +: 32]};
    end
  end

  // ALIGNMENT RETURN
  logic [4:0]              align_q;
  logic [STATUS_WIDTH-1:0] status_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      align_q <= '0;
    end else if (beat_valid_o) begin
      align_q <= {frame_lock_i, symbol_i};
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      status_q <= '0;
    end else begin
      status_q <= status_i;
    end
  end

  assign fft_align_o = {align_q[4], 3'd0, align_q[3:0], status_q};

endmodule
