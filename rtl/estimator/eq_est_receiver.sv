// Accumulation bus receiver that gathers the four beats of a bin pair.
module eq_est_receiver
  import eq_pkg::*;
(
  input  logic                   clk_i,
  input  logic                   rst_ni,
  input  logic                   scan_en_i,

  input  logic                   read_request_i,
  input  logic [1:0]             read_lane_i,

  input  logic [ACCUM_WIDTH-1:0] accum_i,
  input  logic                   accum_valid_i,
  output logic                   accum_ready_o,

  output logic                   sample_valid_o,
  output logic [7:0]             sample_addr_o,      // {subcarrier, bin}
  output logic [169:0]           sample_r_o,         // R entry e in [17e+16:17e]
  output logic [143:0]           sample_c_o,         // C entry e in [9e+8:9e]
  input  logic                   sample_free_next_i,
  input  logic                   sample_taken_i,

  output logic                   overrun_valid_o,
  output logic [1:0]             overrun_lane_o,
  output logic [7:0]             overrun_value_o
);

  localparam int R_HIGH_BITS = R_ENTRIES * R_SAMPLE_WIDTH - ACCUM_DATA_WIDTH;   // 42
  localparam int C_HIGH_BITS = C_ENTRIES * C_SAMPLE_WIDTH - ACCUM_DATA_WIDTH;   // 16

  logic [ACCUM_DATA_WIDTH-1:0] data;
  logic [7:0]                  tag_overrun;
  logic [5:0]                  tag_bin;
  logic [1:0]                  tag_beat;

  assign {tag_overrun, tag_bin, tag_beat, data} = accum_i;

  // READOUT POSITION
  logic       active_q;
  logic       ready_q;
  logic [1:0] lane_q;
  logic [5:0] bin_q;
  logic [1:0] beat_q;
  logic       sample_valid_q;

  logic       accept;
  logic       last_beat;

  assign accept    = accum_valid_i && accum_ready_o;
  assign last_beat = bin_q == 6'(BINS - 1) && beat_q == 2'(ACCUM_BEATS - 1);

  // NEXT POSITION
  // Both outcomes of the handshake come from registers, and the late
  // accum_valid_i only selects one. The outcomes are kept as nets because
  // synthesis otherwise puts accum_valid_i at the start of the carry chain of
  // the position increment. Beat 3 completes a sample and needs the sample
  // register free in the cycle it arrives. The averager signals one cycle
  // ahead that it takes the held sample, which lets ready come from a register.
  typedef struct packed {
    logic       active;
    logic [5:0] bin;
    logic [1:0] beat;
    logic       sample_valid;
    logic       ready;
  } position_t;

  (* keep *) position_t outcome [2];   // index 1 when a beat is accepted
  position_t next;

  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      outcome[taken].active       = active_q;
      outcome[taken].bin          = bin_q;
      outcome[taken].beat         = beat_q;
      outcome[taken].sample_valid = sample_valid_q && !sample_taken_i;

      if (read_request_i) begin
        outcome[taken].active = 1'b1;
        outcome[taken].bin    = '0;
        outcome[taken].beat   = '0;
      end else if (taken == 1) begin
        {outcome[taken].bin, outcome[taken].beat} = {bin_q, beat_q} + 8'd1;
        if (last_beat) begin
          outcome[taken].active = 1'b0;
        end
      end

      if (taken == 1 && beat_q == 2'd3) begin
        outcome[taken].sample_valid = 1'b1;
      end

      outcome[taken].ready = outcome[taken].active
                          && (outcome[taken].beat != 2'd3 || !outcome[taken].sample_valid
                              || sample_free_next_i);
    end
  end

  assign next = accept ? outcome[1] : outcome[0];

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      active_q       <= 1'b0;
      ready_q        <= 1'b0;
      lane_q         <= '0;
      bin_q          <= '0;
      beat_q         <= '0;
      sample_valid_q <= 1'b0;
    end else begin
      active_q       <= next.active;
      ready_q        <= next.ready;
      bin_q          <= next.bin;
      beat_q         <= next.beat;
      sample_valid_q <= next.sample_valid;
      if (read_request_i) begin
        lane_q <= read_lane_i;
      end
    end
  end

  // Ready leaves the register without a reset term. The top's stations and
  // every partition enter the synchronous reset on the same edge, so a beat
  // handed over at that edge lands in registers that the edge clears or that
  // a cleared valid bit or beat count guards.
  assign accum_ready_o = ready_q;

  // BEAT ASSEMBLY
  logic r_low_clk;
  logic r_high_clk;
  logic c_low_clk;
  logic sample_clk;

  eq_clock_gate u_r_low_gate (
    .clk_i         (clk_i),
    .enable_i      (accept && beat_q == 2'd0),
    .test_enable_i (scan_en_i),
    .clk_o         (r_low_clk)
  );

  eq_clock_gate u_r_high_gate (
    .clk_i         (clk_i),
    .enable_i      (accept && beat_q == 2'd1),
    .test_enable_i (scan_en_i),
    .clk_o         (r_high_clk)
  );

  eq_clock_gate u_c_low_gate (
    .clk_i         (clk_i),
    .enable_i      (accept && beat_q == 2'd2),
    .test_enable_i (scan_en_i),
    .clk_o         (c_low_clk)
  );

  eq_clock_gate u_sample_gate (
    .clk_i         (clk_i),
    .enable_i      (accept && beat_q == 2'd3),
    .test_enable_i (scan_en_i),
    .clk_o         (sample_clk)
  );

  logic [ACCUM_DATA_WIDTH-1:0] r_low_q;
  logic [R_HIGH_BITS-1:0]      r_high_q;
  logic [ACCUM_DATA_WIDTH-1:0] c_low_q;

  always_ff @(posedge r_low_clk) begin
    r_low_q <= data;
  end

  always_ff @(posedge r_high_clk) begin
    r_high_q <= data[R_HIGH_BITS-1:0];
  end

  always_ff @(posedge c_low_clk) begin
    c_low_q <= data;
  end

  // SAMPLE REGISTER
  logic [7:0]   sample_addr_q;
  logic [169:0] sample_r_q;
  logic [143:0] sample_c_q;

  always_ff @(posedge sample_clk) begin
    sample_addr_q <= {lane_q, bin_q};
    sample_r_q    <= {r_high_q, r_low_q};
    sample_c_q    <= {data[C_HIGH_BITS-1:0], c_low_q};
  end

  assign sample_valid_o = sample_valid_q;
  assign sample_addr_o  = sample_addr_q;
  assign sample_r_o     = sample_r_q;
  assign sample_c_o     = sample_c_q;

  // OVERRUN COUNT
  // Registered, so the register bank's update sees no port. The tag is
  // sampled every cycle and is used only in the cycle after the last beat.
  logic       overrun_valid_q;
  logic [7:0] overrun_value_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      overrun_valid_q <= 1'b0;
    end else begin
      overrun_valid_q <= accept && last_beat;
    end
  end

  always_ff @(posedge clk_i) begin
    overrun_value_q <= tag_overrun;
  end

  assign overrun_valid_o = overrun_valid_q;
  assign overrun_lane_o  = lane_q;
  assign overrun_value_o = overrun_value_q;

  // TAG ORDER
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
    if (rst_ni && reset_seen && accept) begin
      assert (tag_bin == bin_q && tag_beat == beat_q)
        else $error("readout beat out of order: tag %0d.%0d, expected %0d.%0d",
                    tag_bin, tag_beat, bin_q, beat_q);
      assert (last_beat || tag_overrun == 8'd0)
        else $error("overrun count on a beat other than the last");
    end
  end

endmodule
