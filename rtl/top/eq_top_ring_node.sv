// Register ring node: frame forwarding, hop count and target access.
module eq_top_ring_node import eq_pkg::*; (
  input  logic                      clk_i,          // ring_clk
  input  logic                      rst_ni,
  input  logic [15:0]               ring_data_i,
  input  logic                      ring_valid_i,
  output logic [15:0]               ring_data_o,
  output logic                      ring_valid_o,

  // ACCESS TO THE CORE REGISTERS
  output logic                      start_o,
  output logic                      write_o,
  output logic [CFG_ADDR_WIDTH-1:0] addr_o,
  output logic [CFG_DATA_WIDTH-1:0] wdata_o,
  output logic                      cancel_o,
  input  logic                      ready_i,
  input  logic                      done_i,
  input  logic [CFG_DATA_WIDTH-1:0] rdata_i
);

  localparam int          FRAME_WORDS   = 8;
  localparam logic [2:0]  WORD_WDATA    = 3'd1;
  localparam logic [2:0]  WORD_STATUS   = 3'd6;
  localparam logic [2:0]  WORD_RDATA    = 3'd7;
  localparam logic [1:0]  STATUS_DONE   = 2'd1;
  localparam logic [1:0]  STATUS_REFUSE = 2'd2;   // not ready
  localparam logic [3:0]  SPACING_MET   = 4'(FRAME_WORDS);

  // FRAME START
  // The previous valid follows the ring through a ring reset, so a frame
  // still in progress when the reset ends is not taken up, while one that
  // starts in the first cycle after it is. A frame within 8 cycles of the
  // previous first word is dropped whole; reset restarts the count.
  logic       previous_valid_q;
  logic [3:0] spacing_q;        // cycles since the last first word, up to 8
  logic       first;
  logic       open;

  assign first = ring_valid_i && !previous_valid_q;
  assign open  = first && (spacing_q == SPACING_MET);

  always_ff @(posedge clk_i) begin
    previous_valid_q <= ring_valid_i;
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      spacing_q <= SPACING_MET;
    end else begin
      if (first) begin
        spacing_q <= 4'd1;
      end else if (spacing_q != SPACING_MET) begin
        spacing_q <= spacing_q + 4'd1;
      end
    end
  end

  // FRAME TRACKING
  // A frame that ends early is forwarded no further. Words beyond the
  // eighth without a gap belong to no frame and are not forwarded.
  logic                      active_q;
  logic [2:0]                word_q;      // index of the word now at the input
  logic                      target_q;
  logic                      write_q;
  logic [CFG_ADDR_WIDTH-1:0] addr_q;
  logic                      issued_q;
  logic                      done_q;
  logic                      in_frame;

  assign in_frame = active_q && ring_valid_i;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      active_q <= 1'b0;
      word_q   <= '0;
      target_q <= 1'b0;
    end else if (open) begin
      active_q <= 1'b1;
      word_q   <= 3'd1;
      target_q <= (ring_data_i[15:12] == 4'd0);
    end else if (active_q) begin
      active_q <= ring_valid_i && (word_q != 3'(FRAME_WORDS - 1));
      word_q   <= word_q + 3'd1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (open) begin
      write_q <= ring_data_i[11];
      addr_q  <= ring_data_i[7:0];
    end
  end

  // TARGET ACCESS
  // The access starts with the write data word and has to be acknowledged
  // by the status word. An access still open then, or when its frame ends
  // before the status word, is withdrawn, since the core does not serve a
  // request that was open across a core reset.
  logic target_word;
  logic done_now;
  logic ends_early;

  assign target_word = in_frame && target_q;
  assign start_o     = target_word && (word_q == WORD_WDATA);
  assign write_o     = write_q;
  assign addr_o      = addr_q;
  assign wdata_o     = ring_data_i;
  assign done_now    = done_q || (issued_q && done_i);
  assign ends_early  = !ring_valid_i && (word_q < WORD_STATUS);
  assign cancel_o    = active_q && target_q && issued_q && !done_now &&
                       ((word_q == WORD_STATUS) || ends_early);

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      issued_q <= 1'b0;
      done_q   <= 1'b0;
    end else if (open) begin
      issued_q <= 1'b0;
      done_q   <= 1'b0;
    end else begin
      if (start_o && ready_i) begin
        issued_q <= 1'b1;
      end
      if (issued_q && done_i) begin
        done_q <= 1'b1;
      end
    end
  end

  // OUTPUT WORD
  logic [15:0] data_next;

  always_comb begin
    data_next = ring_data_i;
    if (open) begin
      data_next[15:12] = ring_data_i[15:12] - 4'd1;
    end else if (target_word && word_q == WORD_STATUS) begin
      data_next = {14'd0, done_now ? STATUS_DONE : STATUS_REFUSE};
    end else if (target_word && word_q == WORD_RDATA && done_q && !write_q) begin
      data_next = rdata_i;
    end
  end

  logic [15:0] data_q;
  logic        valid_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= open || in_frame;
    end
  end

  always_ff @(posedge clk_i) begin
    data_q <= data_next;
  end

  assign ring_data_o  = data_q;
  assign ring_valid_o = valid_q;

endmodule
