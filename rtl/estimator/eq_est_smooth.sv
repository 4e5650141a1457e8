// Averages reads, three-bin smoothing, diagonal loading and normalisation of one bin pair.
module eq_est_smooth
  import eq_pkg::*;
  import eq_est_sched_pkg::*;
(
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         scan_en_i,
  input  logic         advance_i,             // the schedule moves on this cycle
  input  logic [6:0]   slot_i,
  input  logic [6:0]   next_bin_i,            // bin pair issued at the next slot 0, 64 when none
  input  logic [1:0]   subcarrier_i,
  input  logic [15:0]  lambda_i,
  output logic         avg_read_o,
  output logic [7:0]   avg_addr_o,
  input  logic         avg_grant_i,
  input  logic [495:0] avg_rdata_i,
  output logic         complete_next_o,       // sums complete at the start of the next cycle
  input  logic [4:0]   sh_i,                  // shift found in slot 0
  output logic [4:0]   sh_o,
  output logic         quiet_o,               // no diagonal of S_R above the loading
  output logic [23:0]  entry_o [2],           // normalised entries of slots 1 to 5
  output logic [17:0]  cs_o [C_ENTRIES]
);

  // READ SEQUENCE
  logic       setup;
  logic [5:0] read_bin_q;
  logic [1:0] reads_left_q;
  logic [1:0] reads_left_d;
  logic [1:0] in_flight_q;
  logic       performed;

  assign setup = advance_i && slot_i == 7'(READ_SLOT) && next_bin_i < 7'd64;
  assign avg_read_o = reads_left_q != 2'd0;
  assign avg_addr_o = {subcarrier_i, read_bin_q};
  assign performed = avg_read_o && avg_grant_i;

  always_comb begin
    reads_left_d = reads_left_q;
    if (setup) begin
      reads_left_d = (next_bin_i == 7'd0 || next_bin_i == 7'd63) ? 2'd2 : 2'd3;
    end else if (performed) begin
      reads_left_d = reads_left_q - 2'd1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      reads_left_q <= '0;
      in_flight_q <= '0;
    end else begin
      reads_left_q <= reads_left_d;
      in_flight_q <= {in_flight_q[0], performed};
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      read_bin_q <= '0;
    end else if (setup) begin
      read_bin_q <= (next_bin_i == 7'd0) ? 6'd0 : 6'(next_bin_i - 7'd1);
    end else if (performed) begin
      read_bin_q <= read_bin_q + 6'd1;
    end
  end

  assign complete_next_o = reads_left_d == 2'd0 && !performed && !in_flight_q[0];

  // SUMS
  // The sums stay in flops with their own clock gate, since they load only at the
  // setup and at the three arrivals of each bin pair.
  logic        sums_clock;
  logic        arrive;
  logic [23:0] r_sum_q [R_ENTRIES];
  logic [17:0] c_sum_q [C_ENTRIES];

  assign arrive = in_flight_q[1];

  eq_clock_gate u_sums_gate (
    .clk_i         (clk_i),
    .enable_i      (setup || arrive),
    .test_enable_i (scan_en_i),
    .clk_o         (sums_clock)
  );

  always_ff @(posedge sums_clock) begin
    for (int e = 0; e < R_ENTRIES; e++) begin
      if (setup) begin
        r_sum_q[e] <= (e == 0 || e == 4 || e == 7 || e == 9) ? 24'({lambda_i, 6'b0}) : '0;
      end else begin
        r_sum_q[e] <= r_sum_q[e] + avg_rdata_i[24*e +: 24];
      end
    end
    for (int e = 0; e < C_ENTRIES; e++) begin
      if (setup) begin
        c_sum_q[e] <= '0;
      end else begin
        c_sum_q[e] <= c_sum_q[e] + 18'(signed'(avg_rdata_i[240+16*e +: 16]));
      end
    end
  end

  assign cs_o = c_sum_q;

  // NORMALISING SHIFT
  // Diagonal entries are never negative, so the highest bit set in any of them is the
  // highest bit of the largest.
  logic [23:0] diagonal_bits;

  always_comb begin
    diagonal_bits = '0;
    for (int e = 0; e < R_ENTRIES; e++) begin
      if ((e == 0 || e == 4 || e == 7 || e == 9) && !r_sum_q[e][23]) begin
        diagonal_bits = diagonal_bits | r_sum_q[e];
      end
    end
    quiet_o = 1'b1;
    for (int e = 0; e < R_ENTRIES; e++) begin
      if ((e == 0 || e == 4 || e == 7 || e == 9)
          && signed'(r_sum_q[e]) > signed'({1'b0, lambda_i, 7'b0})) begin
        quiet_o = 1'b0;
      end
    end
    sh_o = 5'd22;
    for (int p = 1; p < 23; p++) begin
      if (diagonal_bits[p]) begin
        sh_o = 5'(22 - p);
      end
    end
  end

  // ENTRY SHIFTERS
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [23:0]        selected;
    logic signed [45:0] shifted;

    always_comb begin
      selected = '0;
      for (int pair = 0; pair < 5; pair++) begin
        if (slot_i == 7'(pair + 1)) begin
          selected = r_sum_q[norm_order(2*pair+lane)];
        end
      end
      shifted = 46'(signed'(selected)) <<< sh_i;
    end

    assign entry_o[lane] = (shifted > 46'sd8388607) ? 24'h7fffff
                         : (shifted < -46'sd8388608) ? 24'h800000
                         : shifted[23:0];
  end

endmodule
