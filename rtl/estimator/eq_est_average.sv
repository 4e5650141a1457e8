// Time averager of R and C with its four-macro average store.
module eq_est_average
  import eq_pkg::*;
(
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         scan_en_i,

  input  logic         sample_valid_i,
  input  logic [7:0]   sample_addr_i,       // {subcarrier, bin}
  input  logic [169:0] sample_r_i,
  input  logic [143:0] sample_c_i,
  output logic         sample_free_next_o,  // the held sample is taken next cycle
  output logic         sample_taken_o,

  input  logic [3:0]   first_i,             // n_k == 0
  input  logic [2:0]   avg_shift_i,
  output logic         averaged_o,          // last bin pair of a readout stored
  output logic [1:0]   averaged_lane_o,

  input  logic         core_read_i,
  input  logic [7:0]   core_addr_i,
  output logic         core_grant_o,
  output logic [495:0] core_rdata_o
);

  localparam int MACROS       = 4;
  localparam int MACRO_WIDTH  = 128;
  localparam int R_BITS       = R_ENTRIES * R_AVG_WIDTH;            // 240
  localparam int AVERAGE_BITS = R_BITS + C_ENTRIES * C_AVG_WIDTH;   // 496
  localparam int R_DIFF_WIDTH = R_AVG_WIDTH + 1;
  localparam int C_DIFF_WIDTH = C_AVG_WIDTH + 1;

  // PIPELINE CONTROL
  logic       issued_q;            // read of the held sample granted
  logic       port_own_q;          // own read in the macros this cycle
  logic       fetch_q;             // own read data at the macro outputs
  logic       update_q;            // difference computed this cycle
  logic       difference_valid_q;  // step computed this cycle
  logic       step_valid_q;        // new average computed this cycle
  logic       result_valid_q;
  logic [7:0] difference_addr_q;
  logic [7:0] step_addr_q;
  logic [7:0] result_addr_q;

  logic read_request;
  logic write_request;
  logic read_grant;

  // Priority goes to the write of a finished average, then to a core read,
  // then to the averager's read. The pipeline behind a read grant therefore
  // never stalls, and a delayed read holds back beat 3 at the receiver.
  assign write_request = result_valid_q;
  assign read_request  = sample_valid_i && !issued_q;
  assign core_grant_o  = core_read_i && !write_request;
  assign read_grant    = read_request && !write_request && !core_read_i;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      issued_q           <= 1'b0;
      port_own_q         <= 1'b0;
      fetch_q            <= 1'b0;
      update_q           <= 1'b0;
      difference_valid_q <= 1'b0;
      step_valid_q       <= 1'b0;
      result_valid_q     <= 1'b0;
    end else begin
      if (read_grant) begin
        issued_q <= 1'b1;
      end else if (update_q) begin
        issued_q <= 1'b0;
      end
      port_own_q         <= read_grant;
      fetch_q            <= port_own_q;
      update_q           <= fetch_q;
      difference_valid_q <= update_q;
      step_valid_q       <= difference_valid_q;
      result_valid_q     <= step_valid_q;
    end
  end

  assign sample_free_next_o = fetch_q;
  assign sample_taken_o     = update_q;

  // MACRO PORT
  logic       port_enable_q;
  logic       port_write_q;
  logic [7:0] port_addr_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      port_enable_q <= 1'b0;
    end else begin
      port_enable_q <= write_request || core_read_i || read_request;
    end
  end

  always_ff @(posedge clk_i) begin
    port_write_q <= write_request;
    if (write_request) begin
      port_addr_q <= result_addr_q;
    end else if (core_read_i) begin
      port_addr_q <= core_addr_i;
    end else begin
      port_addr_q <= sample_addr_i;
    end
  end

  // AVERAGE STORE
  logic [MACROS*MACRO_WIDTH-1:0] store_wdata;
  logic [MACROS*MACRO_WIDTH-1:0] store_rdata;
  logic [AVERAGE_BITS-1:0]       result_q;

  assign store_wdata = {{(MACROS * MACRO_WIDTH - AVERAGE_BITS){1'b0}}, result_q};

  for (genvar m = 0; m < MACROS; m++) begin : g_store
    eq_sram_256x128 u_sram (
      .clk_i    (clk_i),
      .enable_i (port_enable_q),
      .write_i  (port_write_q),
      .addr_i   (port_addr_q),
      .wdata_i  (store_wdata[MACRO_WIDTH*m +: MACRO_WIDTH]),
      .rdata_o  (store_rdata[MACRO_WIDTH*m +: MACRO_WIDTH])
    );
  end

  assign core_rdata_o = store_rdata[AVERAGE_BITS-1:0];

  logic unused_rdata;

  assign unused_rdata = ^store_rdata[MACROS*MACRO_WIDTH-1:AVERAGE_BITS];

  // STAGE CLOCK GATES
  logic old_clk;
  logic difference_clk;
  logic step_clk;
  logic result_clk;

  eq_clock_gate u_old_gate (
    .clk_i         (clk_i),
    .enable_i      (fetch_q),
    .test_enable_i (scan_en_i),
    .clk_o         (old_clk)
  );

  eq_clock_gate u_difference_gate (
    .clk_i         (clk_i),
    .enable_i      (update_q),
    .test_enable_i (scan_en_i),
    .clk_o         (difference_clk)
  );

  eq_clock_gate u_step_gate (
    .clk_i         (clk_i),
    .enable_i      (difference_valid_q),
    .test_enable_i (scan_en_i),
    .clk_o         (step_clk)
  );

  eq_clock_gate u_result_gate (
    .clk_i         (clk_i),
    .enable_i      (step_valid_q),
    .test_enable_i (scan_en_i),
    .clk_o         (result_clk)
  );

  // SAMPLE SETTINGS
  // Taken with the read grant, so that no select of the arithmetic comes from
  // another block. The stored word of a subcarrier with n_k = 0 is undefined.
  // It is replaced by 0 and the step is taken with shift 0, which gives A = X6.
  logic       first_q;
  logic [2:0] sample_shift_q;

  always_ff @(posedge clk_i) begin
    if (read_grant) begin
      first_q        <= first_i[sample_addr_i[7:6]];
      sample_shift_q <= first_i[sample_addr_i[7:6]] ? 3'd0 : avg_shift_i;
    end
  end

  // OLD AVERAGE
  logic [AVERAGE_BITS-1:0] old_q;

  always_ff @(posedge old_clk) begin
    old_q <= first_q ? '0 : store_rdata[AVERAGE_BITS-1:0];
  end

  // ARITHMETIC
  // The step A + ((X6 - A) >>> s) takes three stages: difference, shift and
  // add. The old average stays in old_q until the next fetch, which comes
  // after the add because reads are issued one sample at a time.
  localparam int DIFFERENCE_BITS = R_ENTRIES * R_DIFF_WIDTH + C_ENTRIES * C_DIFF_WIDTH;   // 522
  localparam int R_DIFF_BITS     = R_ENTRIES * R_DIFF_WIDTH;

  logic [DIFFERENCE_BITS-1:0] difference_d;
  logic [DIFFERENCE_BITS-1:0] difference_q;
  // Each entry's shifter has its own copy of the shift. One register drove all 26 shifters through
  // ten buffers and missed setup by 133.2 ps (the estimator's second full sign-off run).
  logic [R_ENTRIES+C_ENTRIES-1:0][2:0] difference_shift_q;
  logic [AVERAGE_BITS-1:0]    step_d;
  logic [AVERAGE_BITS-1:0]    step_q;
  logic [AVERAGE_BITS-1:0]    result_d;

  for (genvar e = 0; e < R_ENTRIES; e++) begin : g_r_entry
    logic signed [R_SAMPLE_WIDTH-1:0] sample;
    logic signed [R_AVG_WIDTH-1:0]    average;
    logic signed [R_DIFF_WIDTH-1:0]   difference;

    assign sample  = sample_r_i[R_SAMPLE_WIDTH*e +: R_SAMPLE_WIDTH];
    assign average = old_q[R_AVG_WIDTH*e +: R_AVG_WIDTH];

    assign difference_d[R_DIFF_WIDTH*e +: R_DIFF_WIDTH] = (R_DIFF_WIDTH'(sample) <<< AVG_FRACTION)
                                                        - R_DIFF_WIDTH'(average);
    assign difference = difference_q[R_DIFF_WIDTH*e +: R_DIFF_WIDTH];

    // The new average lies between A and X6. Only the low 24 bits of the step are kept.
    assign step_d[R_AVG_WIDTH*e +: R_AVG_WIDTH]   = R_AVG_WIDTH'(difference >>> difference_shift_q[e]);
    assign result_d[R_AVG_WIDTH*e +: R_AVG_WIDTH] = average + step_q[R_AVG_WIDTH*e +: R_AVG_WIDTH];
  end

  for (genvar e = 0; e < C_ENTRIES; e++) begin : g_c_entry
    logic signed [C_SAMPLE_WIDTH-1:0] sample;
    logic signed [C_AVG_WIDTH-1:0]    average;
    logic signed [C_DIFF_WIDTH-1:0]   difference;

    assign sample  = sample_c_i[C_SAMPLE_WIDTH*e +: C_SAMPLE_WIDTH];
    assign average = old_q[R_BITS + C_AVG_WIDTH*e +: C_AVG_WIDTH];

    assign difference_d[R_DIFF_BITS + C_DIFF_WIDTH*e +: C_DIFF_WIDTH] = (C_DIFF_WIDTH'(sample) <<< AVG_FRACTION)
                                                                      - C_DIFF_WIDTH'(average);
    assign difference = difference_q[R_DIFF_BITS + C_DIFF_WIDTH*e +: C_DIFF_WIDTH];

    assign step_d[R_BITS + C_AVG_WIDTH*e +: C_AVG_WIDTH]   = C_AVG_WIDTH'(difference >>> difference_shift_q[R_ENTRIES+e]);
    assign result_d[R_BITS + C_AVG_WIDTH*e +: C_AVG_WIDTH] = average + step_q[R_BITS + C_AVG_WIDTH*e +: C_AVG_WIDTH];
  end

  always_ff @(posedge difference_clk) begin
    difference_q       <= difference_d;
    difference_shift_q <= {(R_ENTRIES+C_ENTRIES){sample_shift_q}};
    difference_addr_q  <= sample_addr_i;
  end

  always_ff @(posedge step_clk) begin
    step_q      <= step_d;
    step_addr_q <= difference_addr_q;
  end

  // NEW AVERAGE
  always_ff @(posedge result_clk) begin
    result_q      <= result_d;
    result_addr_q <= step_addr_q;
  end

  // READOUT DONE
  logic       averaged_q;
  logic [1:0] averaged_lane_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      averaged_q      <= 1'b0;
      averaged_lane_q <= '0;
    end else begin
      averaged_q <= write_request && result_addr_q[5:0] == 6'(BINS - 1);
      if (write_request) begin
        averaged_lane_q <= result_addr_q[7:6];
      end
    end
  end

  assign averaged_o      = averaged_q;
  assign averaged_lane_o = averaged_lane_q;

  // PROTOCOL CHECKS
  // Consecutive bin pairs never share an address, so a read never overtakes
  // the pending write of its own bin pair.
  logic write_pending;

  assign write_pending = (difference_valid_q && difference_addr_q == sample_addr_i)
                      || (step_valid_q && step_addr_q == sample_addr_i)
                      || (result_valid_q && result_addr_q == sample_addr_i);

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
      assert (!(step_valid_q && (result_valid_q || port_write_q)))
        else $error("average result overwritten before its write");
      assert (!(fetch_q && (update_q || difference_valid_q)))
        else $error("old average overwritten before its add");
      assert (!(read_grant && write_pending))
        else $error("average read of bin pair %0h ahead of its pending write", sample_addr_i);
    end
  end

endmodule
