// Bin, symbol and frame counter for the beat held in the west station.
module eq_top_frame_counter import eq_pkg::*; (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        frame_sync_i,
  input  logic        beat_valid_i,     // beat in the west station register
  output logic        next_first_o,
  output logic        pilot_symbol_o,
  output logic        frame_start_o,
  output logic        frame_lock_o,
  output logic [3:0]  symbol_o,
  output logic [15:0] top_status_o
);

  localparam logic [5:0] LAST_BIN    = 6'(BINS - 1);
  localparam logic [3:0] LAST_SYMBOL = 4'(SYMBOLS_PER_FRAME - 1);

  logic       sync_q;
  logic       sync_next_q;   // the beat in the station is the last one before bin 0
  logic [5:0] bin_q;         // bin of the beat in the station, if it is valid
  logic [3:0] symbol_q;
  logic       lock_q;
  logic       pilot_q;

  // SYMBOL BOUNDARIES
  logic       last_bin;
  logic       symbol_end;
  logic [3:0] symbol_next;

  assign last_bin    = (bin_q == LAST_BIN);
  assign symbol_end  = beat_valid_i && last_bin;
  assign symbol_next = symbol_q + 4'd1;

  // COUNTERS
  // A frame sync resets the count on the beat before bin 0, whatever the
  // old symbol had reached, so a cut symbol simply ends there.
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      sync_q      <= 1'b0;
      sync_next_q <= 1'b0;
      bin_q       <= '0;
      symbol_q    <= '0;
      lock_q      <= 1'b0;
      pilot_q     <= 1'b0;
    end else begin
      sync_q      <= frame_sync_i;
      sync_next_q <= sync_q;
      if (sync_next_q) begin
        bin_q    <= '0;
        symbol_q <= '0;
        lock_q   <= 1'b1;
        pilot_q  <= 1'b1;
      end else if (beat_valid_i) begin
        bin_q <= bin_q + 6'd1;
        if (last_bin) begin
          symbol_q <= symbol_next;
          pilot_q  <= lock_q && (symbol_next % 4'(PILOT_SPACING) == 4'd0);
        end
      end
    end
  end

  // STREAM FLAGS
  // An idle beat tells that the next valid beat is bin 0 when the count
  // already points at bin 0. The beat two cycles after a frame sync is
  // marked whether it is valid or not.
  assign next_first_o   = sync_next_q || (beat_valid_i ? last_bin : (bin_q == '0));
  assign frame_start_o  = sync_next_q || (symbol_end && symbol_q == LAST_SYMBOL);
  assign pilot_symbol_o = pilot_q;

  // STATUS
  assign frame_lock_o = lock_q;
  assign symbol_o     = symbol_q;
  assign top_status_o = {lock_q, 11'd0, symbol_q};

endmodule
