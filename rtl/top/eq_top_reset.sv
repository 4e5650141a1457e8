// Reset synchronisers and the core reset distribution of the top.
module eq_top_reset import eq_pkg::*; (
  input  logic                   clk_i,
  input  logic                   rst_ni,
  input  logic                   ring_clk_i,
  input  logic                   ring_rst_ni,
  input  logic                   test_mode_i,
  output logic [SUBCARRIERS-1:0] lane_rst_no,
  output logic                   estimator_rst_no,
  output logic                   core_rst_no,
  output logic                   ring_rst_no
);

  // SYNCHRONISERS
  logic core_sync_n;

  eq_reset_sync u_core_sync (
    .clk_i       (clk_i),
    .rst_ni      (rst_ni),
    .test_mode_i (test_mode_i),
    .rst_no      (core_sync_n)
  );

  eq_reset_sync u_ring_sync (
    .clk_i       (ring_clk_i),
    .rst_ni      (ring_rst_ni),
    .test_mode_i (test_mode_i),
    .rst_no      (ring_rst_no)
  );

  // CORE DISTRIBUTION
  // Every partition and the top's own logic get the same single register
  // stage, so all leave reset in the same cycle. One copy per destination
  // lets each be placed near its partition. The estimator's stage stands
  // inside the estimator, one copy per unit, so its reset leaves the top
  // unregistered.
  logic [SUBCARRIERS-1:0] lane_q;
  logic                   core_q;

  always_ff @(posedge clk_i) begin
    lane_q <= {SUBCARRIERS{core_sync_n}};
    core_q <= core_sync_n;
  end

  assign lane_rst_no      = lane_q;
  assign estimator_rst_no = core_sync_n;
  assign core_rst_no      = core_q;

endmodule
