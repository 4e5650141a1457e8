// Lane partition, the equaliser and pilot capture of one subcarrier.
module eq_lane
  import eq_pkg::*;
(
  input  logic                        clk_i,
  input  logic                        rst_ni,

  input  logic [STREAM_IN_WIDTH-1:0]  stream_west_i,
  output logic [STREAM_OUT_WIDTH-1:0] stream_east_o,

  input  logic [RESULT_IN_WIDTH-1:0]  result_west_i,
  output logic [RESULT_OUT_WIDTH-1:0] result_east_o,

  input  logic [ACCUM_WIDTH-1:0]      accum_west_i,
  input  logic                        accum_west_valid_i,
  output logic                        accum_west_ready_o,
  output logic [ACCUM_WIDTH-1:0]      accum_east_o,
  output logic                        accum_east_valid_o,
  input  logic                        accum_east_ready_i,

  input  logic [COEF_BUS_WIDTH-1:0]   coef_east_i,
  input  logic                        coef_east_valid_i,
  output logic [COEF_BUS_WIDTH-1:0]   coef_west_o,
  output logic                        coef_west_valid_o,

  input  logic [STATUS_WIDTH-1:0]     status_east_i,
  output logic [STATUS_WIDTH-1:0]     status_west_o,

  input  logic                        scan_en_i,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in_i,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out_o
);

  // STREAM
  logic                      valid;
  logic                      pilot;
  logic                      next_first;
  logic                      swap;
  logic [4*SAMPLE_WIDTH-1:0] sample;
  logic [3:0]                pilot_signs;
  logic [5:0]                bin;
  logic [5:0]                next_bin;

  eq_lane_stream_station u_stream_station (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .stream_west_i (stream_west_i),
    .stream_east_o (stream_east_o),
    .valid_o       (valid),
    .pilot_o       (pilot),
    .next_first_o  (next_first),
    .swap_o        (swap),
    .sample_o      (sample),
    .pilot_signs_o (pilot_signs)
  );

  eq_lane_control u_control (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .valid_i      (valid),
    .next_first_i (next_first),
    .swap_i       (swap),
    .bin_o        (bin),
    .next_bin_o   (next_bin)
  );

  // COEFFICIENT BUS
  logic                           coef_write;
  logic                           coef_keep;
  logic                           read_command;
  logic [5:0]                     coef_bin;
  logic [1:0]                     coef_beat;
  logic [COEF_BUS_DATA_WIDTH-1:0] coef_data;

  eq_lane_coef_station u_coef_station (
    .clk_i             (clk_i),
    .rst_ni            (rst_ni),
    .scan_en_i         (scan_en_i),
    .coef_east_i       (coef_east_i),
    .coef_east_valid_i (coef_east_valid_i),
    .coef_west_o       (coef_west_o),
    .coef_west_valid_o (coef_west_valid_o),
    .write_o           (coef_write),
    .keep_o            (coef_keep),
    .read_o            (read_command),
    .bin_o             (coef_bin),
    .beat_o            (coef_beat),
    .data_o            (coef_data)
  );

  // EQUALISER
  logic [16*COEF_WIDTH-1:0]     coef;
  logic                         identity;
  logic [RESULT_SLOT_WIDTH-1:0] result;
  logic                         result_valid;
  logic                         stage_valid;

  eq_lane_coef_store u_coef_store (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .scan_en_i    (scan_en_i),
    .valid_i      (valid),
    .next_first_i (next_first),
    .swap_i       (swap),
    .bin_i        (bin),
    .next_bin_i   (next_bin),
    .coef_write_i (coef_write),
    .coef_keep_i  (coef_keep),
    .coef_bin_i   (coef_bin),
    .coef_beat_i  (coef_beat),
    .coef_data_i  (coef_data),
    .coef_o       (coef),
    .identity_o   (identity)
  );

  eq_lane_datapath u_datapath (
    .clk_i          (clk_i),
    .rst_ni         (rst_ni),
    .valid_i        (valid),
    .sample_i       (sample),
    .coef_i         (coef),
    .identity_i     (identity),
    .result_o       (result),
    .result_valid_o (result_valid),
    .stage_valid_o  (stage_valid)
  );

  eq_lane_result_station u_result_station (
    .clk_i          (clk_i),
    .rst_ni         (rst_ni),
    .result_west_i  (result_west_i),
    .result_i       (result),
    .result_valid_i (result_valid),
    .result_east_o  (result_east_o)
  );

  // PILOT CAPTURE
  logic [255:0] r_word;
  logic [255:0] c_word;

  eq_lane_correlator u_correlator (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .scan_en_i     (scan_en_i),
    .capture_i     (valid && pilot),
    .sample_i      (sample),
    .pilot_signs_i (pilot_signs),
    .r_word_o      (r_word),
    .c_word_o      (c_word)
  );

  logic                   own_valid;
  logic [ACCUM_WIDTH-1:0] own_data;
  logic                   own_ready;

  eq_lane_pilot_buffer u_pilot_buffer (
    .clk_i          (clk_i),
    .rst_ni         (rst_ni),
    .stage_valid_i  (stage_valid),
    .pilot_i        (pilot),
    .bin_i          (bin),
    .r_word_i       (r_word),
    .c_word_i       (c_word),
    .read_command_i (read_command),
    .own_valid_o    (own_valid),
    .own_data_o     (own_data),
    .own_ready_i    (own_ready)
  );

  // ACCUMULATION BUS
  eq_lane_accum_station u_accum_station (
    .clk_i              (clk_i),
    .rst_ni             (rst_ni),
    .scan_en_i          (scan_en_i),
    .accum_west_i       (accum_west_i),
    .accum_west_valid_i (accum_west_valid_i),
    .accum_west_ready_o (accum_west_ready_o),
    .own_data_i         (own_data),
    .own_valid_i        (own_valid),
    .own_ready_o        (own_ready),
    .accum_east_o       (accum_east_o),
    .accum_east_valid_o (accum_east_valid_o),
    .accum_east_ready_i (accum_east_ready_i)
  );

  // STATUS RELAY
  eq_lane_status_station u_status_station (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .status_east_i (status_east_i),
    .status_west_o (status_west_o)
  );

  // SCAN
  // Chains are stitched after synthesis.
  logic unused_scan;

  assign unused_scan = ^scan_in_i;
  assign scan_out_o = '0;

endmodule
