// Commit sequencer: refresh done to a swap beat and a commit pulse.
module eq_top_commit_seq import eq_pkg::*; (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        refresh_done_i,
  input  logic        next_first_i,
  output logic        swap_o,
  output logic        commit_o,
  output logic [15:0] commit_count_o
);

  // The swap beat reaches the station of lane 3 four cycles after it leaves
  // the west station. The commit follows two cycles after that, to leave a
  // cycle for the bank select of lane 3.
  localparam int COMMIT_LATENCY = 6;

  logic       pending_q;
  logic [2:0] delay_q;
  logic       commit_q;
  logic [15:0] count_q;

  // SWAP
  // The swap waits for a beat with next first, so a stopped input stream
  // holds the commit back.
  assign swap_o = pending_q && next_first_i;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      pending_q <= 1'b0;
    end else if (refresh_done_i) begin
      pending_q <= 1'b1;
    end else if (swap_o) begin
      pending_q <= 1'b0;
    end
  end

  // COMMIT
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      delay_q  <= '0;
      commit_q <= 1'b0;
      count_q  <= '0;
    end else begin
      if (swap_o) begin
        delay_q <= 3'(COMMIT_LATENCY - 1);
      end else if (delay_q != '0) begin
        delay_q <= delay_q - 3'd1;
      end
      commit_q <= (delay_q == 3'd1);
      if (commit_q) begin
        count_q <= count_q + 16'd1;
      end
    end
  end

  assign commit_o       = commit_q;
  assign commit_count_o = count_q;

  // PROTOCOL CHECKS
  // Checks wait for the first reset, because a gate-level run starts from random
  // states. A bit variable starts at 0. The reset counts once it has been low
  // for two cycles, because the top's reset comes from registered copies, and a
  // random first state can hold one copy low for a single cycle while the
  // registers that feed this unit run on.
  bit reset_low_q;
  bit reset_seen;

  always @(posedge clk_i) begin
    reset_low_q <= !rst_ni;
    if (!rst_ni && reset_low_q) begin
      reset_seen <= 1'b1;
    end
    if (rst_ni && reset_seen) begin
      assert (!(refresh_done_i && (pending_q || delay_q != '0 || commit_q)))
        else $error("refresh done before the previous commit");
    end
  end

endmodule
