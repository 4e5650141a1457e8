// Castlegate-EQ top level: four lanes, the estimator and the top's own units.
module eq_top import eq_pkg::*; (
  input  logic                   clk_i,
  input  logic                   rst_ni,
  input  logic                   frame_sync_i,

  // WEST
  input  logic [127:0]           fft_bins_i,
  input  logic                   fft_valid_i,
  output logic [15:0]            fft_align_o,

  // EAST
  output logic [159:0]           cr_data_o,
  output logic                   cr_valid_o,
  input  logic [STATUS_WIDTH-1:0] cr_status_i,

  // REGISTER RING
  input  logic                   ring_clk_i,
  input  logic                   ring_rst_ni,
  input  logic [15:0]            ring_data_i,
  input  logic                   ring_valid_i,
  output logic [15:0]            ring_data_o,
  output logic                   ring_valid_o,

  // TEST
  input  logic                   scan_en_i,
  input  logic                   test_mode_i,
  input  logic [SCAN_CHAINS-1:0] scan_in_i,
  output logic [SCAN_CHAINS-1:0] scan_out_o
);

  // SCAN CHAIN SLICES
  localparam int LANE_SCAN_BASE      = 0;
  localparam int ESTIMATOR_SCAN_BASE = LANE_SCAN_BASE + SUBCARRIERS * LANE_SCAN_CHAINS;
  localparam int TOP_CORE_SCAN_BASE  = ESTIMATOR_SCAN_BASE + ESTIMATOR_SCAN_CHAINS;
  localparam int TOP_RING_SCAN_BASE  = TOP_CORE_SCAN_BASE + TOP_CORE_SCAN_CHAINS;

  // RESETS
  logic [SUBCARRIERS-1:0] lane_rst_n;
  logic                   estimator_rst_n;
  logic                   core_rst_n;
  logic                   ring_rst_n;

  eq_top_reset u_reset (
    .clk_i            (clk_i),
    .rst_ni           (rst_ni),
    .ring_clk_i       (ring_clk_i),
    .ring_rst_ni      (ring_rst_ni),
    .test_mode_i      (test_mode_i),
    .lane_rst_no      (lane_rst_n),
    .estimator_rst_no (estimator_rst_n),
    .core_rst_no      (core_rst_n),
    .ring_rst_no      (ring_rst_n)
  );

  // FRAME COUNTER AND PILOTS
  logic        beat_valid;
  logic        next_first;
  logic        pilot_symbol;
  logic        frame_start;
  logic        frame_lock;
  logic [3:0]  symbol;
  logic [15:0] top_status;
  logic [15:0] pilot_seed;
  logic [15:0] pilot;

  eq_top_frame_counter u_frame_counter (
    .clk_i          (clk_i),
    .rst_ni         (core_rst_n),
    .frame_sync_i   (frame_sync_i),
    .beat_valid_i   (beat_valid),
    .next_first_o   (next_first),
    .pilot_symbol_o (pilot_symbol),
    .frame_start_o  (frame_start),
    .frame_lock_o   (frame_lock),
    .symbol_o       (symbol),
    .top_status_o   (top_status)
  );

  eq_top_pilot_gen u_pilot_gen (
    .clk_i         (clk_i),
    .rst_ni        (core_rst_n),
    .frame_start_i (frame_start),
    .advance_i     (beat_valid && pilot_symbol),
    .seed_i        (pilot_seed),
    .pilot_o       (pilot)
  );

  // COMMIT SEQUENCER
  logic        swap;
  logic        refresh_done;
  logic        commit;
  logic [15:0] commit_count;

  eq_top_commit_seq u_commit_seq (
    .clk_i          (clk_i),
    .rst_ni         (core_rst_n),
    .refresh_done_i (refresh_done),
    .next_first_i   (next_first),
    .swap_o         (swap),
    .commit_o       (commit),
    .commit_count_o (commit_count)
  );

  // WEST STATION
  logic [STREAM_IN_WIDTH-1:0] west_stream;
  logic [STATUS_WIDTH-1:0]    lane_status_west [SUBCARRIERS];

  eq_top_west_station u_west_station (
    .clk_i          (clk_i),
    .rst_ni         (core_rst_n),
    .fft_bins_i     (fft_bins_i),
    .fft_valid_i    (fft_valid_i),
    .fft_align_o    (fft_align_o),
    .beat_valid_o   (beat_valid),
    .next_first_i   (next_first),
    .swap_i         (swap),
    .pilot_symbol_i (pilot_symbol),
    .pilot_i        (pilot),
    .frame_lock_i   (frame_lock),
    .symbol_i       (symbol),
    .stream_o       (west_stream),
    .status_i       (lane_status_west[0])
  );

  // LANE BUSES
  // Index k is the output of lane k. Lane 0 gets its western inputs tied
  // low, and the outputs that leave the row at either end are unused.
  logic [STREAM_OUT_WIDTH-1:0] lane_stream_east [SUBCARRIERS];
  logic [RESULT_OUT_WIDTH-1:0] lane_result_east [SUBCARRIERS];
  logic [ACCUM_WIDTH-1:0]      lane_accum_east  [SUBCARRIERS];
  logic                        lane_accum_valid [SUBCARRIERS];
  logic                        lane_accum_ready [SUBCARRIERS];   // into lane k from the east
  logic                        lane_accum_west_ready [SUBCARRIERS];
  logic [COEF_BUS_WIDTH-1:0]   lane_coef_west   [SUBCARRIERS];
  logic                        lane_coef_valid  [SUBCARRIERS];
  logic [COEF_BUS_WIDTH-1:0]   east_coef;
  logic                        east_coef_valid;
  logic [STATUS_WIDTH-1:0]     east_status;

  for (genvar k = 0; k < SUBCARRIERS - 1; k++) begin : gen_accum_ready
    assign lane_accum_ready[k] = lane_accum_west_ready[k + 1];
  end

  // LANE 0
  eq_lane u_lane_0 (
    .clk_i              (clk_i),
    .rst_ni             (lane_rst_n[0]),
    .scan_en_i          (scan_en_i),
    .scan_in_i          (scan_in_i[LANE_SCAN_BASE + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out_o         (scan_out_o[LANE_SCAN_BASE + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .stream_west_i      (west_stream),
    .stream_east_o      (lane_stream_east[0]),
    .result_west_i      ({RESULT_IN_WIDTH{1'b0}}),
    .result_east_o      (lane_result_east[0]),
    .accum_west_i       ({ACCUM_WIDTH{1'b0}}),
    .accum_west_valid_i (1'b0),
    .accum_west_ready_o (lane_accum_west_ready[0]),
    .accum_east_o       (lane_accum_east[0]),
    .accum_east_valid_o (lane_accum_valid[0]),
    .accum_east_ready_i (lane_accum_ready[0]),
    .coef_east_i        (lane_coef_west[1]),
    .coef_east_valid_i  (lane_coef_valid[1]),
    .coef_west_o        (lane_coef_west[0]),
    .coef_west_valid_o  (lane_coef_valid[0]),
    .status_east_i      (lane_status_west[1]),
    .status_west_o      (lane_status_west[0])
  );

  // LANE 1
  eq_lane u_lane_1 (
    .clk_i              (clk_i),
    .rst_ni             (lane_rst_n[1]),
    .scan_en_i          (scan_en_i),
    .scan_in_i          (scan_in_i[LANE_SCAN_BASE + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out_o         (scan_out_o[LANE_SCAN_BASE + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .stream_west_i      ({{SLOT_WIDTH{1'b0}}, lane_stream_east[0]}),
    .stream_east_o      (lane_stream_east[1]),
    .result_west_i      (lane_result_east[0][RESULT_VALID-1:RESULT_SLOT_WIDTH]),
    .result_east_o      (lane_result_east[1]),
    .accum_west_i       (lane_accum_east[0]),
    .accum_west_valid_i (lane_accum_valid[0]),
    .accum_west_ready_o (lane_accum_west_ready[1]),
    .accum_east_o       (lane_accum_east[1]),
    .accum_east_valid_o (lane_accum_valid[1]),
    .accum_east_ready_i (lane_accum_ready[1]),
    .coef_east_i        (lane_coef_west[2]),
    .coef_east_valid_i  (lane_coef_valid[2]),
    .coef_west_o        (lane_coef_west[1]),
    .coef_west_valid_o  (lane_coef_valid[1]),
    .status_east_i      (lane_status_west[2]),
    .status_west_o      (lane_status_west[1])
  );

  // LANE 2
  eq_lane u_lane_2 (
    .clk_i              (clk_i),
    .rst_ni             (lane_rst_n[2]),
    .scan_en_i          (scan_en_i),
    .scan_in_i          (scan_in_i[LANE_SCAN_BASE + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out_o         (scan_out_o[LANE_SCAN_BASE + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .stream_west_i      ({{SLOT_WIDTH{1'b0}}, lane_stream_east[1]}),
    .stream_east_o      (lane_stream_east[2]),
    .result_west_i      (lane_result_east[1][RESULT_VALID-1:RESULT_SLOT_WIDTH]),
    .result_east_o      (lane_result_east[2]),
    .accum_west_i       (lane_accum_east[1]),
    .accum_west_valid_i (lane_accum_valid[1]),
    .accum_west_ready_o (lane_accum_west_ready[2]),
    .accum_east_o       (lane_accum_east[2]),
    .accum_east_valid_o (lane_accum_valid[2]),
    .accum_east_ready_i (lane_accum_ready[2]),
    .coef_east_i        (lane_coef_west[3]),
    .coef_east_valid_i  (lane_coef_valid[3]),
    .coef_west_o        (lane_coef_west[2]),
    .coef_west_valid_o  (lane_coef_valid[2]),
    .status_east_i      (lane_status_west[3]),
    .status_west_o      (lane_status_west[2])
  );

  // LANE 3
  eq_lane u_lane_3 (
    .clk_i              (clk_i),
    .rst_ni             (lane_rst_n[3]),
    .scan_en_i          (scan_en_i),
    .scan_in_i          (scan_in_i[LANE_SCAN_BASE + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out_o         (scan_out_o[LANE_SCAN_BASE + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .stream_west_i      ({{SLOT_WIDTH{1'b0}}, lane_stream_east[2]}),
    .stream_east_o      (lane_stream_east[3]),
    .result_west_i      (lane_result_east[2][RESULT_VALID-1:RESULT_SLOT_WIDTH]),
    .result_east_o      (lane_result_east[3]),
    .accum_west_i       (lane_accum_east[2]),
    .accum_west_valid_i (lane_accum_valid[2]),
    .accum_west_ready_o (lane_accum_west_ready[3]),
    .accum_east_o       (lane_accum_east[3]),
    .accum_east_valid_o (lane_accum_valid[3]),
    .accum_east_ready_i (lane_accum_ready[3]),
    .coef_east_i        (east_coef),
    .coef_east_valid_i  (east_coef_valid),
    .coef_west_o        (lane_coef_west[3]),
    .coef_west_valid_o  (lane_coef_valid[3]),
    .status_east_i      (east_status),
    .status_west_o      (lane_status_west[3])
  );

  // EAST STATION
  eq_top_east_station u_east_station (
    .clk_i       (clk_i),
    .rst_ni      (core_rst_n),
    .result_i    (lane_result_east[3]),
    .cr_data_o   (cr_data_o),
    .cr_valid_o  (cr_valid_o),
    .cr_status_i (cr_status_i),
    .status_o    (east_status)
  );

  // ACCUMULATION STATIONS
  logic [ACCUM_WIDTH-1:0] accum_middle;
  logic                   accum_middle_valid;
  logic                   accum_middle_ready;
  logic [ACCUM_WIDTH-1:0] accum_north;
  logic                   accum_north_valid;
  logic                   accum_north_ready;

  eq_top_accum_station u_accum_station_0 (
    .clk_i   (clk_i),
    .rst_ni  (core_rst_n),
    .data_i  (lane_accum_east[3]),
    .valid_i (lane_accum_valid[3]),
    .ready_o (lane_accum_ready[3]),
    .data_o  (accum_middle),
    .valid_o (accum_middle_valid),
    .ready_i (accum_middle_ready)
  );

  eq_top_accum_station u_accum_station_1 (
    .clk_i   (clk_i),
    .rst_ni  (core_rst_n),
    .data_i  (accum_middle),
    .valid_i (accum_middle_valid),
    .ready_o (accum_middle_ready),
    .data_o  (accum_north),
    .valid_o (accum_north_valid),
    .ready_i (accum_north_ready)
  );

  // COEFFICIENT STATIONS
  logic [COEF_BUS_WIDTH-1:0] estimator_coef;
  logic                      estimator_coef_valid;
  logic [COEF_BUS_WIDTH-1:0] coef_middle;
  logic                      coef_middle_valid;

  eq_top_coef_station u_coef_station_0 (
    .clk_i     (clk_i),
    .rst_ni    (core_rst_n),
    .scan_en_i (scan_en_i),
    .data_i    (estimator_coef),
    .valid_i   (estimator_coef_valid),
    .data_o    (coef_middle),
    .valid_o   (coef_middle_valid)
  );

  eq_top_coef_station u_coef_station_1 (
    .clk_i     (clk_i),
    .rst_ni    (core_rst_n),
    .scan_en_i (scan_en_i),
    .data_i    (coef_middle),
    .valid_i   (coef_middle_valid),
    .data_o    (east_coef),
    .valid_o   (east_coef_valid)
  );

  // REGISTER RING
  logic                      ring_start;
  logic                      ring_write;
  logic [CFG_ADDR_WIDTH-1:0] ring_addr;
  logic [CFG_DATA_WIDTH-1:0] ring_wdata;
  logic                      ring_cancel;
  logic                      ring_ready;
  logic                      ring_done;
  logic [CFG_DATA_WIDTH-1:0] ring_rdata;

  eq_top_ring_node u_ring_node (
    .clk_i        (ring_clk_i),
    .rst_ni       (ring_rst_n),
    .ring_data_i  (ring_data_i),
    .ring_valid_i (ring_valid_i),
    .ring_data_o  (ring_data_o),
    .ring_valid_o (ring_valid_o),
    .start_o      (ring_start),
    .write_o      (ring_write),
    .addr_o       (ring_addr),
    .wdata_o      (ring_wdata),
    .cancel_o     (ring_cancel),
    .ready_i      (ring_ready),
    .done_i       (ring_done),
    .rdata_i      (ring_rdata)
  );

  logic                      request_valid;
  logic                      request_write;
  logic [CFG_ADDR_WIDTH-1:0] request_addr;
  logic [CFG_DATA_WIDTH-1:0] request_wdata;
  logic                      response_valid;
  logic [CFG_DATA_WIDTH-1:0] response_rdata;

  eq_top_ring_crossing u_ring_crossing (
    .ring_clk_i       (ring_clk_i),
    .ring_rst_ni      (ring_rst_n),
    .start_i          (ring_start),
    .write_i          (ring_write),
    .addr_i           (ring_addr),
    .wdata_i          (ring_wdata),
    .cancel_i         (ring_cancel),
    .ready_o          (ring_ready),
    .done_o           (ring_done),
    .rdata_o          (ring_rdata),
    .clk_i            (clk_i),
    .rst_ni           (core_rst_n),
    .request_valid_o  (request_valid),
    .request_write_o  (request_write),
    .request_addr_o   (request_addr),
    .request_wdata_o  (request_wdata),
    .response_valid_i (response_valid),
    .response_rdata_i (response_rdata)
  );

  // CONFIGURATION BUS
  // Three stations each way cover the 450 um from the ring node to the
  // estimator at no more than 150 um a hop. Index 0 is the registers side.
  localparam int CFG_STATIONS = 3;

  logic                      cfg_valid [CFG_STATIONS + 1];
  logic                      cfg_write [CFG_STATIONS + 1];
  logic [CFG_ADDR_WIDTH-1:0] cfg_addr  [CFG_STATIONS + 1];
  logic [CFG_DATA_WIDTH-1:0] cfg_wdata [CFG_STATIONS + 1];
  logic                      cfg_ack   [CFG_STATIONS + 1];
  logic [CFG_DATA_WIDTH-1:0] cfg_rdata [CFG_STATIONS + 1];

  eq_top_registers u_registers (
    .clk_i            (clk_i),
    .rst_ni           (core_rst_n),
    .request_valid_i  (request_valid),
    .request_write_i  (request_write),
    .request_addr_i   (request_addr),
    .request_wdata_i  (request_wdata),
    .response_valid_o (response_valid),
    .response_rdata_o (response_rdata),
    .cfg_valid_o      (cfg_valid[0]),
    .cfg_write_o      (cfg_write[0]),
    .cfg_addr_o       (cfg_addr[0]),
    .cfg_wdata_o      (cfg_wdata[0]),
    .cfg_ack_i        (cfg_ack[0]),
    .cfg_rdata_i      (cfg_rdata[0]),
    .top_status_i     (top_status),
    .commit_count_i   (commit_count),
    .pilot_seed_o     (pilot_seed)
  );

  for (genvar station = 0; station < CFG_STATIONS; station++) begin : gen_cfg_station
    eq_top_cfg_station u_cfg_station (
      .clk_i   (clk_i),
      .rst_ni  (core_rst_n),
      .valid_i (cfg_valid[station]),
      .write_i (cfg_write[station]),
      .addr_i  (cfg_addr[station]),
      .wdata_i (cfg_wdata[station]),
      .valid_o (cfg_valid[station + 1]),
      .write_o (cfg_write[station + 1]),
      .addr_o  (cfg_addr[station + 1]),
      .wdata_o (cfg_wdata[station + 1]),
      .ack_i   (cfg_ack[station + 1]),
      .rdata_i (cfg_rdata[station + 1]),
      .ack_o   (cfg_ack[station]),
      .rdata_o (cfg_rdata[station])
    );
  end

  // ESTIMATOR
  eq_estimator u_estimator (
    .clk_i          (clk_i),
    .rst_ni         (estimator_rst_n),
    .scan_en_i      (scan_en_i),
    .scan_in_i      (scan_in_i[ESTIMATOR_SCAN_BASE +: ESTIMATOR_SCAN_CHAINS]),
    .scan_out_o     (scan_out_o[ESTIMATOR_SCAN_BASE +: ESTIMATOR_SCAN_CHAINS]),
    .accum_i        (accum_north),
    .accum_valid_i  (accum_north_valid),
    .accum_ready_o  (accum_north_ready),
    .coef_o         (estimator_coef),
    .coef_valid_o   (estimator_coef_valid),
    .refresh_done_o (refresh_done),
    .commit_i       (commit),
    .cfg_valid_i    (cfg_valid[CFG_STATIONS]),
    .cfg_write_i    (cfg_write[CFG_STATIONS]),
    .cfg_addr_i     (cfg_addr[CFG_STATIONS]),
    .cfg_wdata_i    (cfg_wdata[CFG_STATIONS]),
    .cfg_ack_o      (cfg_ack[CFG_STATIONS]),
    .cfg_rdata_o    (cfg_rdata[CFG_STATIONS])
  );

  // TOP SCAN CHAINS
  // The flow stitches the top's own chains, one per clock domain group.
  assign scan_out_o[TOP_CORE_SCAN_BASE +: TOP_CORE_SCAN_CHAINS] = '0;
  assign scan_out_o[TOP_RING_SCAN_BASE +: TOP_RING_SCAN_CHAINS] = '0;

  // UNUSED ENDS OF THE ROW
  logic [STREAM_OUT_WIDTH-1:0] lane_stream_unused;
  logic [RESULT_SLOT_WIDTH:0]  lane_result_unused [SUBCARRIERS - 1];
  logic                        lane_accum_ready_unused;
  logic [COEF_BUS_WIDTH:0]     lane_coef_unused;
  logic [TOP_CORE_SCAN_CHAINS + TOP_RING_SCAN_CHAINS - 1:0] scan_in_unused;

  assign lane_stream_unused      = lane_stream_east[SUBCARRIERS - 1];
  assign lane_accum_ready_unused = lane_accum_west_ready[0];
  assign lane_coef_unused        = {lane_coef_valid[0], lane_coef_west[0]};
  assign scan_in_unused          = scan_in_i[TOP_CORE_SCAN_BASE +: TOP_CORE_SCAN_CHAINS + TOP_RING_SCAN_CHAINS];

  for (genvar k = 0; k < SUBCARRIERS - 1; k++) begin : gen_result_unused
    assign lane_result_unused[k] = {lane_result_east[k][RESULT_VALID], lane_result_east[k][RESULT_SLOT_WIDTH-1:0]};
  end

endmodule
