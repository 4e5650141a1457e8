// Estimator partition that turns pilot readouts into lane coefficients.
module eq_estimator
  import eq_pkg::*;
(
  input  logic                             clk_i,
  input  logic                             rst_ni,

  input  logic [ACCUM_WIDTH-1:0]           accum_i,
  input  logic                             accum_valid_i,
  output logic                             accum_ready_o,

  output logic [COEF_BUS_WIDTH-1:0]        coef_o,
  output logic                             coef_valid_o,
  output logic                             refresh_done_o,
  input  logic                             commit_i,

  input  logic                             cfg_valid_i,
  input  logic                             cfg_write_i,
  input  logic [CFG_ADDR_WIDTH-1:0]        cfg_addr_i,
  input  logic [CFG_DATA_WIDTH-1:0]        cfg_wdata_i,
  output logic                             cfg_ack_o,
  output logic [CFG_DATA_WIDTH-1:0]        cfg_rdata_o,

  input  logic                             scan_en_i,
  input  logic [ESTIMATOR_SCAN_CHAINS-1:0] scan_in_i,
  output logic [ESTIMATOR_SCAN_CHAINS-1:0] scan_out_o
);

  // REGISTERS
  logic         refresh_enable;
  logic         cross_only;
  logic [2:0]   avg_shift;
  logic [15:0]  lambda;
  logic [5:0]   det_floor;
  logic         readback;
  logic [7:0]   readback_addr;
  logic         full_done;
  logic         refresh_round;
  logic [15:0]  pilot_count;
  logic         pilots_ready;
  logic         refresh_done;
  logic         floor;
  logic         overrun_valid;
  logic [1:0]   overrun_lane;
  logic [7:0]   overrun_value;
  logic [191:0] snapshot;
  logic         snapshot_valid;

  // RESET DISTRIBUTION
  // The synchronised core reset reaches the estimator through one register
  // stage, as it reaches each lane. That stage stands here, one copy per
  // unit, so that placement puts each copy among its unit's registers and
  // each unit's reset net starts a full cycle from its register. The top
  // hands the reset over unregistered, so every unit leaves reset in the
  // same cycle as before and as the lanes.
  logic [6:0] unit_rst_q;  // regs, round, receiver, average, inverse, core, writer

  always_ff @(posedge clk_i) begin
    unit_rst_q <= {7{rst_ni}};
  end

  eq_est_regs u_regs (
    .clk_i            (clk_i),
    .rst_ni           (unit_rst_q[0]),
    .cfg_valid_i      (cfg_valid_i),
    .cfg_write_i      (cfg_write_i),
    .cfg_addr_i       (cfg_addr_i),
    .cfg_wdata_i      (cfg_wdata_i),
    .cfg_ack_o        (cfg_ack_o),
    .cfg_rdata_o      (cfg_rdata_o),
    .refresh_enable_o (refresh_enable),
    .cross_only_o     (cross_only),
    .avg_shift_o      (avg_shift),
    .lambda_o         (lambda),
    .det_floor_o      (det_floor),
    .readback_o       (readback),
    .readback_addr_o  (readback_addr),
    .full_done_i      (full_done),
    .refresh_round_i  (refresh_round),
    .pilot_count_i    (pilot_count),
    .pilots_ready_i   (pilots_ready),
    .refresh_done_i   (refresh_done),
    .floor_i          (floor),
    .overrun_valid_i  (overrun_valid),
    .overrun_lane_i   (overrun_lane),
    .overrun_value_i  (overrun_value),
    .snapshot_i       (snapshot),
    .snapshot_valid_i (snapshot_valid)
  );

  // ROUNDS
  logic        averaged;
  logic [1:0]  averaged_lane;
  logic        core_busy;
  logic        result_valid;
  logic        result_ready;
  logic        read_request;
  logic [1:0]  read_lane;
  logic        core_start;
  logic [1:0]  core_subcarrier;
  logic        core_cross_only;
  logic [15:0] core_lambda;
  logic [5:0]  core_det_floor;
  logic [2:0]  readout_shift;
  logic [3:0]  first;

  eq_est_round u_round (
    .clk_i             (clk_i),
    .rst_ni            (unit_rst_q[1]),
    .refresh_enable_i  (refresh_enable),
    .cross_only_i      (cross_only),
    .lambda_i          (lambda),
    .det_floor_i       (det_floor),
    .avg_shift_i       (avg_shift),
    .averaged_i        (averaged),
    .averaged_lane_i   (averaged_lane),
    .commit_i          (commit_i),
    .core_busy_i       (core_busy),
    .result_accept_i   (result_valid && result_ready),
    .read_request_o    (read_request),
    .read_lane_o       (read_lane),
    .core_start_o      (core_start),
    .core_subcarrier_o (core_subcarrier),
    .core_cross_only_o (core_cross_only),
    .core_lambda_o     (core_lambda),
    .core_det_floor_o  (core_det_floor),
    .readout_shift_o   (readout_shift),
    .first_o           (first),
    .pilot_count_o     (pilot_count),
    .pilots_ready_o    (pilots_ready),
    .full_done_o       (full_done),
    .refresh_round_o   (refresh_round),
    .refresh_done_o    (refresh_done)
  );

  assign refresh_done_o = refresh_done;

  // ACCUMULATION RECEIVER
  logic         sample_valid;
  logic [7:0]   sample_addr;
  logic [169:0] sample_r;
  logic [143:0] sample_c;
  logic         sample_free_next;
  logic         sample_taken;

  eq_est_receiver u_receiver (
    .clk_i              (clk_i),
    .rst_ni             (unit_rst_q[2]),
    .scan_en_i          (scan_en_i),
    .read_request_i     (read_request),
    .read_lane_i        (read_lane),
    .accum_i            (accum_i),
    .accum_valid_i      (accum_valid_i),
    .accum_ready_o      (accum_ready_o),
    .sample_valid_o     (sample_valid),
    .sample_addr_o      (sample_addr),
    .sample_r_o         (sample_r),
    .sample_c_o         (sample_c),
    .sample_free_next_i (sample_free_next),
    .sample_taken_i     (sample_taken),
    .overrun_valid_o    (overrun_valid),
    .overrun_lane_o     (overrun_lane),
    .overrun_value_o    (overrun_value)
  );

  // TIME AVERAGER
  logic         avg_read;
  logic [7:0]   avg_addr;
  logic         avg_grant;
  logic [495:0] avg_rdata;

  eq_est_average u_average (
    .clk_i              (clk_i),
    .rst_ni             (unit_rst_q[3]),
    .scan_en_i          (scan_en_i),
    .sample_valid_i     (sample_valid),
    .sample_addr_i      (sample_addr),
    .sample_r_i         (sample_r),
    .sample_c_i         (sample_c),
    .sample_free_next_o (sample_free_next),
    .sample_taken_o     (sample_taken),
    .first_i            (first),
    .avg_shift_i        (readout_shift),
    .averaged_o         (averaged),
    .averaged_lane_o    (averaged_lane),
    .core_read_i        (avg_read),
    .core_addr_i        (avg_addr),
    .core_grant_o       (avg_grant),
    .core_rdata_o       (avg_rdata)
  );

  // INVERSE STORE
  logic         inv_read;
  logic         inv_write;
  logic [7:0]   inv_addr;
  logic [191:0] inv_wdata;
  logic         inv_grant;
  logic [191:0] inv_rdata;
  logic         inv_rvalid;

  eq_est_inverse u_inverse (
    .clk_i            (clk_i),
    .rst_ni           (unit_rst_q[4]),
    .scan_en_i        (scan_en_i),
    .core_read_i      (inv_read),
    .core_write_i     (inv_write),
    .core_addr_i      (inv_addr),
    .core_wdata_i     (inv_wdata),
    .core_grant_o     (inv_grant),
    .core_rdata_o     (inv_rdata),
    .core_rvalid_o    (inv_rvalid),
    .readback_i       (readback),
    .readback_addr_i  (readback_addr),
    .snapshot_o       (snapshot),
    .snapshot_valid_o (snapshot_valid)
  );

  // COMPUTE CORE
  logic         result_keep;
  logic [5:0]   result_bin;
  logic [159:0] result_w;

  eq_est_core u_core (
    .clk_i          (clk_i),
    .rst_ni         (unit_rst_q[5]),
    .scan_en_i      (scan_en_i),
    .start_i        (core_start),
    .subcarrier_i   (core_subcarrier),
    .cross_only_i   (core_cross_only),
    .lambda_i       (core_lambda),
    .det_floor_i    (core_det_floor),
    .busy_o         (core_busy),
    .avg_read_o     (avg_read),
    .avg_addr_o     (avg_addr),
    .avg_grant_i    (avg_grant),
    .avg_rdata_i    (avg_rdata),
    .inv_read_o     (inv_read),
    .inv_write_o    (inv_write),
    .inv_addr_o     (inv_addr),
    .inv_wdata_o    (inv_wdata),
    .inv_grant_i    (inv_grant),
    .inv_rdata_i    (inv_rdata),
    .inv_rvalid_i   (inv_rvalid),
    .result_valid_o (result_valid),
    .result_keep_o  (result_keep),
    .result_bin_o   (result_bin),
    .result_w_o     (result_w),
    .result_ready_i (result_ready),
    .floor_o        (floor)
  );

  // COEFFICIENT WRITER
  eq_est_writer u_writer (
    .clk_i          (clk_i),
    .rst_ni         (unit_rst_q[6]),
    .read_request_i (read_request),
    .command_lane_i (overrun_lane),
    .subcarrier_i   (core_subcarrier),
    .result_valid_i (result_valid),
    .result_keep_i  (result_keep),
    .result_bin_i   (result_bin),
    .result_w_i     (result_w),
    .result_ready_o (result_ready),
    .coef_o         (coef_o),
    .coef_valid_o   (coef_valid_o)
  );

  // SCAN
  // The chains are stitched after synthesis.
  logic unused_scan;

  assign unused_scan = ^scan_in_i;
  assign scan_out_o  = '0;

endmodule
