// Pilot buffer of one lane, capture of one pilot symbol and its readout.
module eq_lane_pilot_buffer
  import eq_pkg::*;
(
  input  logic                   clk_i,
  input  logic                   rst_ni,
  input  logic                   stage_valid_i, // valid beat in stage 1
  input  logic                   pilot_i,
  input  logic [5:0]             bin_i,
  input  logic [255:0]           r_word_i,      // correlator stage 2
  input  logic [255:0]           c_word_i,
  input  logic                   read_command_i,
  output logic                   own_valid_o,
  output logic [ACCUM_WIDTH-1:0] own_data_o,
  input  logic                   own_ready_i
);

  typedef enum logic [1:0] {
    EMPTY,
    FILLING,
    FULL,
    READING
  } state_e;

  // BEAT AT STAGE 1
  // The valid flag of stage 1 comes from the datapath, whose register for it
  // would otherwise be a copy of one here.
  logic       pilot_q;
  logic [5:0] bin_q;
  logic       symbol_start;
  logic       pilot_start;

  always_ff @(posedge clk_i) begin
    pilot_q <= pilot_i;
    bin_q   <= bin_i;
  end

  assign symbol_start = stage_valid_i && (bin_q == 6'd0);
  assign pilot_start = symbol_start && pilot_q;

  // STATE
  state_e state_q;
  state_e state_d;
  logic   capture;
  logic   read_pending_q;
  logic   read_request;
  logic   last_accept;

  assign read_request = read_command_i || read_pending_q;

  // A bin 0 in FILLING drops the partial capture, and the new symbol is then
  // taken as if the buffer were EMPTY.
  always_comb begin
    state_d = state_q;
    capture = 1'b0;
    case (state_q)
      EMPTY: begin
        if (pilot_start) begin
          state_d = FILLING;
          capture = 1'b1;
        end
      end
      FILLING: begin
        if (symbol_start) begin
          capture = pilot_q;
          if (!pilot_q) begin
            state_d = EMPTY;
          end
        end else if (stage_valid_i) begin
          capture = 1'b1;
          if (bin_q == 6'(BINS - 1)) begin
            state_d = FULL;
          end
        end
      end
      FULL: begin
        if (read_request) begin
          state_d = READING;
        end
      end
      READING: begin
        if (last_accept) begin
          state_d = EMPTY;
        end
      end
    endcase
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      state_q        <= EMPTY;
      read_pending_q <= 1'b0;
    end else begin
      state_q        <= state_d;
      read_pending_q <= read_request && (state_q != FULL);
    end
  end

  // OVERRUN
  logic [7:0] overrun_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      overrun_q <= '0;
    end else if (pilot_start && (state_q == FULL || state_q == READING) && (overrun_q != 8'hff)) begin
      overrun_q <= overrun_q + 8'd1;
    end
  end

  // CAPTURE WRITE
  // Registered with the correlator's second stage, so the macro sees only flops.
  logic       capture_q;
  logic [5:0] capture_bin_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= capture;
    end
  end

  always_ff @(posedge clk_i) begin
    capture_bin_q <= bin_q;
  end

  // READOUT
  // The macro output holds the word of out_bin_q for its four beats. The
  // next word is fetched on the edge that takes beat 3, so a readout runs
  // back to back when it is not held.
  logic       reading;
  logic       word_valid_q;
  logic [5:0] fetch_bin_q;
  logic [5:0] out_bin_q;
  logic [1:0] beat_q;
  logic       accept;
  logic       last_beat;
  logic       fetch;

  assign reading = (state_q == READING);
  assign accept = own_valid_o && own_ready_i;
  assign last_beat = (out_bin_q == 6'(BINS - 1)) && (beat_q == 2'd3);
  assign last_accept = accept && last_beat;
  assign fetch = reading && (!word_valid_q || (accept && (beat_q == 2'd3) && !last_beat));

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      word_valid_q <= 1'b0;
      fetch_bin_q  <= '0;
      out_bin_q    <= '0;
      beat_q       <= '0;
    end else begin
      if (fetch) begin
        word_valid_q <= 1'b1;
        fetch_bin_q  <= fetch_bin_q + 6'd1;
        out_bin_q    <= fetch_bin_q;
      end else if (last_accept) begin
        word_valid_q <= 1'b0;
      end
      if (accept) begin
        beat_q <= beat_q + 2'd1;
      end
    end
  end

  // MACROS
  logic         macro_enable;
  logic [5:0]   macro_addr;
  logic [255:0] r_read;
  logic [255:0] c_read;

  assign macro_enable = capture_q || fetch;
  assign macro_addr = capture_q ? capture_bin_q : fetch_bin_q;

  eq_sram_64x256 u_r_macro (
    .clk_i    (clk_i),
    .enable_i (macro_enable),
    .write_i  (capture_q),
    .addr_i   (macro_addr),
    .wdata_i  (r_word_i),
    .rdata_o  (r_read)
  );

  eq_sram_64x256 u_c_macro (
    .clk_i    (clk_i),
    .enable_i (macro_enable),
    .write_i  (capture_q),
    .addr_i   (macro_addr),
    .wdata_i  (c_word_i),
    .rdata_o  (c_read)
  );

  // BEAT
  logic [ACCUM_DATA_WIDTH-1:0] beat_data;
  logic [ACCUM_TAG_WIDTH-1:0]  tag;

  assign beat_data = beat_q[1] ? (beat_q[0] ? c_read[255:128] : c_read[127:0])
                              : (beat_q[0] ? r_read[255:128] : r_read[127:0]);

  assign tag = {last_beat ? overrun_q : 8'd0, out_bin_q, beat_q};
  assign own_valid_o = reading && word_valid_q;
  assign own_data_o = {tag, beat_data};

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
      single_port: assert (!(capture_q && fetch))
        else $error("pilot buffer capture and readout in one cycle");
    end
  end

endmodule
