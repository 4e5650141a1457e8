// Round sequencer for pilot buffer reads, refresh calculations and refresh done.
module eq_est_round
  import eq_pkg::*;
(
  input  logic        clk_i,
  input  logic        rst_ni,

  input  logic        refresh_enable_i,
  input  logic        cross_only_i,
  input  logic [15:0] lambda_i,
  input  logic [5:0]  det_floor_i,
  input  logic [2:0]  avg_shift_i,

  input  logic        averaged_i,
  input  logic [1:0]  averaged_lane_i,
  input  logic        commit_i,
  input  logic        core_busy_i,
  input  logic        result_accept_i,

  output logic        read_request_o,
  output logic [1:0]  read_lane_o,
  output logic        core_start_o,
  output logic [1:0]  core_subcarrier_o,
  output logic        core_cross_only_o,
  output logic [15:0] core_lambda_o,
  output logic [5:0]  core_det_floor_o,
  output logic [2:0]  readout_shift_o,

  output logic [3:0]  first_o,          // n_k == 0
  output logic [15:0] pilot_count_o,
  output logic        pilots_ready_o,   // every n_k >= 4
  output logic        full_done_o,
  output logic        refresh_round_o,
  output logic        refresh_done_o
);

  localparam int FLIGHT_WIDTH = $clog2(COEF_FLIGHT + 1);
  localparam logic [3:0] COUNT_LIMIT    = 4'd15;
  localparam logic [3:0] REFRESH_PILOTS = 4'd4;

  // PILOT COUNTS
  logic [3:0] count_q [SUBCARRIERS];
  logic [3:0] ready_lanes;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      for (int lane = 0; lane < SUBCARRIERS; lane++) begin
        count_q[lane] <= '0;
      end
    end else if (averaged_i && count_q[averaged_lane_i] != COUNT_LIMIT) begin
      count_q[averaged_lane_i] <= count_q[averaged_lane_i] + 4'd1;
    end
  end

  for (genvar k = 0; k < SUBCARRIERS; k++) begin : g_count
    assign first_o[k]              = count_q[k] == 4'd0;
    assign ready_lanes[k]          = count_q[k] >= REFRESH_PILOTS;
    assign pilot_count_o[4*k +: 4] = count_q[k];
  end

  assign pilots_ready_o = &ready_lanes;

  // ROUND STATE
  typedef enum logic [1:0] {
    ROUND_IDLE,
    ROUND_AVERAGE,
    ROUND_REFRESH,
    ROUND_FLIGHT
  } round_state_e;

  round_state_e            state_q;
  round_state_e            state_d;
  logic                    read_request_q;
  logic                    read_request_d;
  logic [1:0]              read_lane_q;
  logic [1:0]              read_lane_d;
  logic                    start_q;
  logic                    start_d;
  logic [3:0]              averaged_q;      // lanes averaged in this refresh round
  logic [3:0]              averaged_d;
  logic [1:0]              subcarrier_q;
  logic [1:0]              subcarrier_d;
  logic                    computing_q;
  logic                    computing_d;
  logic [5:0]              results_q;
  logic [5:0]              results_d;
  logic [FLIGHT_WIDTH-1:0] flight_q;
  logic [FLIGHT_WIDTH-1:0] flight_d;
  logic                    cross_q;
  logic                    cross_d;
  logic                    commit_pending_q;
  logic                    commit_pending_d;
  logic                    full_done_q;
  logic                    full_done_d;
  logic                    done_q;
  logic                    done_d;
  logic                    refresh_start;

  // The round type and its settings depend on registers only, to keep the
  // result handshake out of the settings' enables.
  assign refresh_start = state_q == ROUND_IDLE && refresh_enable_i && pilots_ready_o
                      && !commit_pending_q;

  always_comb begin
    state_d          = state_q;
    read_request_d   = 1'b0;
    read_lane_d      = read_lane_q;
    start_d          = 1'b0;
    averaged_d       = averaged_q;
    subcarrier_d     = subcarrier_q;
    computing_d      = computing_q;
    results_d        = results_q;
    flight_d         = flight_q;
    cross_d          = cross_q;
    commit_pending_d = commit_pending_q;
    full_done_d      = full_done_q;
    done_d           = 1'b0;

    if (commit_i) begin
      commit_pending_d = 1'b0;
    end

    case (state_q)

      // A refresh round waits for the commit of the previous refresh to
      // avoid writing into a next bank that has not gone live.
      ROUND_IDLE: begin
        if (!(refresh_enable_i && pilots_ready_o)) begin
          state_d        = ROUND_AVERAGE;
          read_request_d = 1'b1;
          read_lane_d    = 2'd0;
        end else if (refresh_start) begin
          state_d        = ROUND_REFRESH;
          read_request_d = 1'b1;
          read_lane_d    = 2'd0;
          averaged_d     = '0;
          subcarrier_d   = 2'd0;
          computing_d    = 1'b0;
          cross_d        = cross_only_i && full_done_q;
        end
      end

      ROUND_AVERAGE: begin
        if (averaged_i) begin
          if (read_lane_q == 2'(SUBCARRIERS - 1)) begin
            state_d = ROUND_IDLE;
          end else begin
            read_request_d = 1'b1;
            read_lane_d    = read_lane_q + 2'd1;
          end
        end
      end

      // Compute k overlaps the readout of lane k+1
      ROUND_REFRESH: begin
        if (averaged_i) begin
          averaged_d[averaged_lane_i] = 1'b1;
        end
        if (!computing_q && averaged_q[subcarrier_q] && !core_busy_i) begin
          start_d     = 1'b1;
          computing_d = 1'b1;
          results_d   = '0;
          if (subcarrier_q != 2'(SUBCARRIERS - 1)) begin
            read_request_d = 1'b1;
            read_lane_d    = subcarrier_q + 2'd1;
          end
        end
        if (computing_q && result_accept_i) begin
          results_d = results_q + 6'd1;
          if (results_q == 6'(BINS - 1)) begin
            computing_d = 1'b0;
            if (subcarrier_q == 2'(SUBCARRIERS - 1)) begin
              state_d  = ROUND_FLIGHT;
              flight_d = FLIGHT_WIDTH'(COEF_FLIGHT);
            end else begin
              subcarrier_d = subcarrier_q + 2'd1;
            end
          end
        end
      end

      // Refresh done follows the last coefficient word on the bus by the
      // flight time to lane 0.
      ROUND_FLIGHT: begin
        flight_d = flight_q - 1'b1;
        if (flight_q == FLIGHT_WIDTH'(1)) begin
          state_d          = ROUND_IDLE;
          done_d           = 1'b1;
          commit_pending_d = 1'b1;
          full_done_d      = full_done_q || !cross_q;
        end
      end

      default: begin
        state_d = ROUND_IDLE;
      end

    endcase
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      state_q          <= ROUND_IDLE;
      read_request_q   <= 1'b0;
      read_lane_q      <= '0;
      start_q          <= 1'b0;
      averaged_q       <= '0;
      subcarrier_q     <= '0;
      computing_q      <= 1'b0;
      results_q        <= '0;
      flight_q         <= '0;
      cross_q          <= 1'b0;
      commit_pending_q <= 1'b0;
      full_done_q      <= 1'b0;
      done_q           <= 1'b0;
    end else begin
      state_q          <= state_d;
      read_request_q   <= read_request_d;
      read_lane_q      <= read_lane_d;
      start_q          <= start_d;
      averaged_q       <= averaged_d;
      subcarrier_q     <= subcarrier_d;
      computing_q      <= computing_d;
      results_q        <= results_d;
      flight_q         <= flight_d;
      cross_q          <= cross_d;
      commit_pending_q <= commit_pending_d;
      full_done_q      <= full_done_d;
      done_q           <= done_d;
    end
  end

  // ROUND SETTINGS
  logic [15:0] lambda_q;
  logic [5:0]  det_floor_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      lambda_q    <= LAMBDA_RESET;
      det_floor_q <= DET_FLOOR_RESET[5:0];
    end else if (refresh_start) begin
      lambda_q    <= lambda_i;
      det_floor_q <= det_floor_i;
    end
  end

  // READOUT SETTING
  // The shift is taken with the read command. Every bin pair of the previous
  // readout has been averaged by then, since a command follows its averaged pulse.
  logic [2:0] readout_shift_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      readout_shift_q <= AVG_SHIFT_RESET[2:0];
    end else if (read_request_q) begin
      readout_shift_q <= avg_shift_i;
    end
  end

  assign read_request_o    = read_request_q;
  assign read_lane_o       = read_lane_q;
  assign core_start_o      = start_q;
  assign core_subcarrier_o = subcarrier_q;
  assign core_cross_only_o = cross_q;
  assign core_lambda_o     = lambda_q;
  assign core_det_floor_o  = det_floor_q;
  assign readout_shift_o   = readout_shift_q;
  assign full_done_o       = full_done_q;
  assign refresh_round_o   = state_q == ROUND_REFRESH || state_q == ROUND_FLIGHT;
  assign refresh_done_o    = done_q;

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
      assert (!(averaged_i && state_q == ROUND_AVERAGE && averaged_lane_i != read_lane_q))
        else $error("readout of lane %0d averaged, lane %0d expected", averaged_lane_i, read_lane_q);
      assert (!(result_accept_i && !computing_q))
        else $error("core result outside a refresh calculation");
      assert (!(commit_i && done_q))
        else $error("commit in the cycle of refresh done");
    end
  end

endmodule
