// Estimator compute core: inverse and coefficients of every bin pair on a shared multiplier bank.
module eq_est_core
  import eq_pkg::*;
  import eq_est_sched_pkg::*;
(
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         scan_en_i,

  input  logic         start_i,
  input  logic [1:0]   subcarrier_i,
  input  logic         cross_only_i,
  input  logic [15:0]  lambda_i,
  input  logic [5:0]   det_floor_i,
  output logic         busy_o,

  output logic         avg_read_o,
  output logic [7:0]   avg_addr_o,
  input  logic         avg_grant_i,
  input  logic [495:0] avg_rdata_i,

  output logic         inv_read_o,
  output logic         inv_write_o,
  output logic [7:0]   inv_addr_o,
  output logic [191:0] inv_wdata_o,
  input  logic         inv_grant_i,
  input  logic [191:0] inv_rdata_i,
  input  logic         inv_rvalid_i,

  output logic         result_valid_o,
  output logic         result_keep_o,
  output logic [5:0]   result_bin_o,
  output logic [159:0] result_w_o,
  input  logic         result_ready_i,
  output logic         floor_o
);

  localparam int M = MULTIPLIERS;

  // SLOT COUNTER
  logic             busy_q;
  logic             freeze_q;
  logic             advance;
  logic [6:0]       slot_q;
  logic [6:0]       slot_d;
  logic [MAX_II-1:0] slot_hot;
  logic             starting;

  assign starting = start_i && !busy_q;
  assign advance = busy_q && !freeze_q;

  always_comb begin
    slot_d = slot_q;
    if (starting) begin
      slot_d = 7'(READ_SLOT);
    end else if (advance) begin
      slot_d = (slot_q == 7'(II - 1)) ? 7'd0 : slot_q + 7'd1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      slot_q <= '0;
    end else begin
      slot_q <= slot_d;
    end
  end

  // SLOT CLOCKS
  function automatic bit slot_used(input int slot);
    for (int i = VALID_COPIES; i < STORE_COUNT; i++) begin
      if (store_slot(i) == slot) begin
        return 1'b1;
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (coef_slot(i) == slot) begin
        return 1'b1;
      end
    end
    return slot == RNORM_SLOT;
  endfunction

  function automatic bit slot_read(input int slot);
    return slot == 0 || slot == RESULT_SLOT || slot == INV_WRITE_SLOT || slot == INV_READ_SLOT
        || slot_used(slot);
  endfunction

  // One-hot slot flags exist only for the slots that some logic reads.
  for (genvar s = 0; s < MAX_II; s++) begin : g_slot_hot
    if (s < II && slot_read(s)) begin : g_flag
      logic hot_q;

      always_ff @(posedge clk_i) begin
        if (!rst_ni) begin
          hot_q <= 1'b0;
        end else begin
          hot_q <= slot_d == 7'(s);
        end
      end

      assign slot_hot[s] = hot_q;
    end else begin : g_none
      assign slot_hot[s] = 1'b0;
    end
  end

  logic [MAX_II-1:0] slot_clock;

  for (genvar s = 0; s < MAX_II; s++) begin : g_slot_gate
    if (s < II && slot_used(s)) begin : g_gate
      eq_clock_gate u_gate (
        .clk_i         (clk_i),
        .enable_i      (advance && slot_hot[s]),
        .test_enable_i (scan_en_i),
        .clk_o         (slot_clock[s])
      );
    end else begin : g_none
      assign slot_clock[s] = 1'b0;
    end
  end

  // ISSUE
  logic [6:0] issued_q;
  logic       issue;

  assign issue = advance && slot_hot[0] && issued_q < 7'd64;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      issued_q <= 7'd64;
    end else if (starting) begin
      issued_q <= '0;
    end else if (issue) begin
      issued_q <= issued_q + 7'd1;
    end
  end

  // SMOOTHING AND NORMALISATION
  logic [23:0] store_value [MAX_STORE];
  logic        sums_complete_next;
  logic [4:0]  norm_sh;
  logic        norm_quiet;
  logic [23:0] norm_entry [2];
  logic [17:0] smoothed_c [C_ENTRIES];

  eq_est_smooth u_smooth (
    .clk_i           (clk_i),
    .rst_ni          (rst_ni),
    .scan_en_i       (scan_en_i),
    .advance_i       (advance),
    .slot_i          (slot_q),
    .next_bin_i      (issued_q),
    .subcarrier_i    (subcarrier_i),
    .lambda_i        (lambda_i),
    .avg_read_o      (avg_read_o),
    .avg_addr_o      (avg_addr_o),
    .avg_grant_i     (avg_grant_i),
    .avg_rdata_i     (avg_rdata_i),
    .complete_next_o (sums_complete_next),
    .sh_i            (store_value[SH_STORE][4:0]),
    .sh_o            (norm_sh),
    .quiet_o         (norm_quiet),
    .entry_o         (norm_entry),
    .cs_o            (smoothed_c)
  );

  // MULTIPLIER BANK
  logic                 negate_q [M];
  logic                 first_q [M];
  logic [2:0]           format_q [M];
  logic [51:0]          slice_total [M];
  logic [23:0]          slice_s24 [M];
  logic [23:0]          slice_mantissa [M];
  logic [17:0]          slice_s18 [M];
  logic [9:0]           slice_coef [M];

  // Each multiplier reads its own slice of the issue tables, one entry per slot.
  function automatic logic [8*MAX_II-1:0] source_rom(input int multiplier, input int port);
    logic [8*MAX_II-1:0] rom;
    rom = '0;
    for (int s = 0; s < II; s++) begin
      logic [7:0] source;
      source = 8'((port == 0) ? issue_a(multiplier * MAX_II + s)
                : (port == 1) ? issue_b(multiplier * MAX_II + s)
                : issue_e(multiplier * MAX_II + s));
      rom[8*s +: 8] = source;
    end
    return rom;
  endfunction

  function automatic logic [5*MAX_II-1:0] control_rom(input int multiplier);
    logic [5*MAX_II-1:0] rom;
    rom = '0;
    for (int s = 0; s < II; s++) begin
      rom[5*s +: 5] = {3'(issue_format(multiplier * MAX_II + s)),
                       issue_first(multiplier * MAX_II + s) != 0,
                       issue_negate(multiplier * MAX_II + s) != 0};
    end
    return rom;
  endfunction

  for (genvar m = 0; m < M; m++) begin : g_slice
    localparam logic [8*MAX_II-1:0] ROM_A = source_rom(m, 0);
    localparam logic [8*MAX_II-1:0] ROM_B = source_rom(m, 1);
    localparam logic [8*MAX_II-1:0] ROM_E = source_rom(m, 2);
    localparam logic [5*MAX_II-1:0] ROM_CONTROL = control_rom(m);
    localparam logic [MAX_STORE-1:0] MASK_A = port_a_mask(m);
    localparam logic [MAX_STORE-1:0] MASK_B = port_b_mask(m);
    localparam logic [MAX_STORE-1:0] MASK_E = port_e_mask(m);

    logic [23:0] operand_a;
    logic [23:0] operand_b;
    logic [7:0]  exponent;
    logic        slice_clock;
    logic [7:0]  source_a;
    logic [7:0]  source_b;
    logic [7:0]  source_e;
    logic [4:0]  control;
    logic [MAX_STORE-1:0] select_a;
    logic [MAX_STORE-1:0] select_b;
    logic [MAX_STORE-1:0] select_e;

    // Operand selects are decoded one cycle ahead from the next slot.
    assign source_a = ROM_A[8*slot_d +: 8];
    assign source_b = ROM_B[8*slot_d +: 8];
    assign source_e = ROM_E[8*slot_d +: 8];
    assign control = ROM_CONTROL[5*slot_d +: 5];

    // A select is registered only for the entries that its port reads.
    for (genvar i = 0; i < MAX_STORE; i++) begin : g_select
      if (MASK_A[i]) begin : g_a
        logic select_q;

        always_ff @(posedge clk_i) begin
          select_q <= source_a == 8'(i);
        end

        assign select_a[i] = select_q;
      end else begin : g_no_a
        assign select_a[i] = 1'b0;
      end

      if (MASK_B[i]) begin : g_b
        logic select_q;

        always_ff @(posedge clk_i) begin
          select_q <= source_b == 8'(i);
        end

        assign select_b[i] = select_q;
      end else begin : g_no_b
        assign select_b[i] = 1'b0;
      end

      if (MASK_E[i]) begin : g_e
        logic select_q;

        always_ff @(posedge clk_i) begin
          select_q <= source_e == 8'(i);
        end

        assign select_e[i] = select_q;
      end else begin : g_no_e
        assign select_e[i] = 1'b0;
      end
    end

    if (MASK_E == '0) begin : g_no_exponent
      logic unused_source;

      assign unused_source = ^source_e;
    end

    always_ff @(posedge clk_i) begin
      negate_q[m] <= control[0];
      first_q[m] <= control[1];
      format_q[m] <= control[4:2];
    end

    always_comb begin
      operand_a = '0;
      operand_b = '0;
      exponent = '0;
      for (int i = 0; i < MAX_STORE; i++) begin
        if (select_a[i]) begin
          operand_a = operand_a | store_value[i];
        end
        if (select_b[i]) begin
          operand_b = operand_b | store_value[i];
        end
        if (select_e[i]) begin
          exponent = exponent | store_value[i][7:0];
        end
      end
    end

    eq_clock_gate u_gate (
      .clk_i         (clk_i),
      .enable_i      (advance),
      .test_enable_i (scan_en_i),
      .clk_o         (slice_clock)
    );

    eq_est_mult_slice #(
      .FORMATS (uses_format(m))
    ) u_slice (
      .clk_i      (slice_clock),
      .a_i        (operand_a),
      .b_i        (operand_b),
      .negate_i   (negate_q[m]),
      .first_i    (first_q[m]),
      .format_i   (format_q[m]),
      .exponent_i (exponent),
      .total_o    (slice_total[m]),
      .s24_o      (slice_s24[m]),
      .mantissa_o (slice_mantissa[m]),
      .s18_o      (slice_s18[m]),
      .coef_o     (slice_coef[m])
    );
  end

  // RECIPROCAL
  logic [5:0]  recip_exponent;
  logic        recip_floor;
  logic [23:0] recip_mantissa;
  logic [23:0] recip_seed;

  eq_est_recip u_recip (
    .clk_i         (slot_clock[RNORM_SLOT]),
    .determinant_i (slice_total[DET_MULTIPLIER][50:0]),
    .det_floor_i   (det_floor_i),
    .exponent_o    (recip_exponent),
    .below_floor_o (recip_floor),
    .exponent_i    (store_value[RNORM_ELOG_STORE][5:0]),
    .mantissa_o    (recip_mantissa),
    .seed_index_i  (store_value[RNORM_U_STORE][21:18]),
    .seed_o        (recip_seed)
  );

  // STORED INVERSE FOR CROSS-TERM REFRESHES
  logic [INV_ENTRY_WIDTH-1:0] hold_v [R_ENTRIES];
  logic [INV_EXP_WIDTH-1:0]   hold_exponent;
  logic                       hold_valid;
  logic                       hold_clock;
  logic [1:0]                 read_flight_q;

  eq_clock_gate u_hold_gate (
    .clk_i         (clk_i),
    .enable_i      (read_flight_q[1]),
    .test_enable_i (scan_en_i),
    .clk_o         (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    for (int e = 0; e < R_ENTRIES; e++) begin
      hold_v[e] <= inv_rdata_i[INV_ENTRY_WIDTH*e +: INV_ENTRY_WIDTH];
    end
    hold_exponent <= inv_rdata_i[180 +: INV_EXP_WIDTH];
    hold_valid <= inv_rvalid_i;
  end

  // EXPONENT AND KEEP
  logic [7:0] exponent_full;

  assign exponent_full = 8'd7 - 8'(store_value[EXP_ELOG_STORE][5:0]) + 8'(store_value[EXP_SH_STORE][4:0]);

  // VALUE STORE
  // Each entry loads in one slot of every period. Copy c of a value holds it for the
  // period after copy c - 1, so a reader finds the value at a fixed index.
  for (genvar i = 0; i < MAX_STORE; i++) begin : g_store
    if (i < STORE_COUNT) begin : g_entry
      localparam int WIDTH    = store_width(i);
      localparam int PRODUCER = store_producer(i);
      localparam int SOURCE   = store_multiplier(i);
      localparam int ELEMENT  = store_element(i);

      // A seed lies in [2^21, 2^22), so only its low 21 bits are registered.
      localparam int KEPT_WIDTH = (PRODUCER == PRODUCER_Y0) ? 21 : WIDTH;

      logic [WIDTH-1:0]      entry_d;
      logic [KEPT_WIDTH-1:0] entry_q;
      logic [WIDTH-1:0]      entry;

      if (PRODUCER == PRODUCER_COPY) begin : g_copy
        assign entry_d = store_value[i-1][WIDTH-1:0];
      end else if (PRODUCER == PRODUCER_VALID) begin : g_valid
        assign entry_d = WIDTH'(issued_q < 7'd64);
      end else if (PRODUCER == PRODUCER_BIN) begin : g_bin
        assign entry_d = WIDTH'(issued_q);
      end else if (PRODUCER == PRODUCER_SH) begin : g_sh
        assign entry_d = WIDTH'(norm_sh);
      end else if (PRODUCER == PRODUCER_A) begin : g_a
        assign entry_d = WIDTH'(norm_entry[SOURCE]);
      end else if (PRODUCER == PRODUCER_CS) begin : g_cs
        assign entry_d = WIDTH'(smoothed_c[ELEMENT]);
      end else if (PRODUCER == PRODUCER_ELOG) begin : g_elog
        assign entry_d = WIDTH'(recip_exponent);
      end else if (PRODUCER == PRODUCER_QUIET) begin : g_quiet
        assign entry_d = WIDTH'(norm_quiet);
      end else if (PRODUCER == PRODUCER_FLOOR) begin : g_floor
        assign entry_d = WIDTH'(recip_floor || store_value[RNORM_QUIET_STORE][0]);
      end else if (PRODUCER == PRODUCER_U) begin : g_u
        assign entry_d = WIDTH'(recip_mantissa);
      end else if (PRODUCER == PRODUCER_Y0) begin : g_y0
        assign entry_d = WIDTH'(recip_seed);
      end else if (PRODUCER == PRODUCER_MULT) begin : g_mult
        if (store_format(i) == FORMAT_S24) begin : g_s24
          assign entry_d = WIDTH'(slice_s24[SOURCE]);
        end else begin : g_mantissa
          assign entry_d = WIDTH'(slice_mantissa[SOURCE]);
        end
      end else if (PRODUCER == PRODUCER_SCALE) begin : g_scale
        assign entry_d = cross_only_i ? WIDTH'(hold_v[ELEMENT]) : WIDTH'(slice_s18[SOURCE]);
      end else if (PRODUCER == PRODUCER_EXP) begin : g_exp
        assign entry_d = cross_only_i ? WIDTH'(hold_exponent) : WIDTH'(exponent_full);
      end else begin : g_keep
        assign entry_d = cross_only_i ? WIDTH'(!hold_valid) : WIDTH'(store_value[EXP_FLOOR_STORE][0]);
      end

      // Valid bits restart with every subcarrier, so a bin pair left in the pipeline by the
      // previous one never reaches an output again.
      if (i < VALID_COPIES) begin : g_plain
        always_ff @(posedge clk_i) begin
          if (!rst_ni || starting) begin
            entry_q <= '0;
          end else if (advance && slot_hot[0]) begin
            entry_q <= entry_d[KEPT_WIDTH-1:0];
          end
        end
      end else begin : g_gated
        localparam int SLOT_INDEX = store_slot(i);
        always_ff @(posedge slot_clock[SLOT_INDEX]) begin
          entry_q <= entry_d[KEPT_WIDTH-1:0];
        end
      end

      if (PRODUCER == PRODUCER_Y0) begin : g_seed
        logic unused_seed;

        assign entry = WIDTH'({1'b1, entry_q});
        assign unused_seed = ^entry_d[WIDTH-1:KEPT_WIDTH];
      end else begin : g_whole
        assign entry = entry_q;
      end

      if (store_signed(i) != 0) begin : g_signed
        assign store_value[i] = 24'(signed'(entry));
      end else begin : g_unsigned
        assign store_value[i] = 24'(entry);
      end
    end else begin : g_empty
      assign store_value[i] = '0;
    end
  end

  // RESULTS
  logic       result_set;
  logic       accept;
  logic       result_valid_q;
  logic       result_keep_q;
  logic [5:0] result_bin_q;
  logic       floor_q;
  logic       last_accepted_q;

  assign result_set = advance && slot_hot[RESULT_SLOT] && store_value[RESULT_VALID_STORE][0];
  assign accept = result_valid_q && result_ready_i;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      result_valid_q <= 1'b0;
      floor_q <= 1'b0;
      last_accepted_q <= 1'b0;
    end else begin
      if (result_set) begin
        result_valid_q <= 1'b1;
      end else if (accept) begin
        result_valid_q <= 1'b0;
      end
      floor_q <= accept && result_keep_q && !cross_only_i;
      if (starting) begin
        last_accepted_q <= 1'b0;
      end else if (accept && result_bin_q == 6'd63) begin
        last_accepted_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      result_keep_q <= 1'b0;
      result_bin_q <= '0;
    end else if (result_set) begin
      result_keep_q <= store_value[RESULT_KEEP_STORE][0];
      result_bin_q <= store_value[RESULT_BIN_STORE][5:0];
    end
  end

  for (genvar w = 0; w < 16; w++) begin : g_coef
    logic [9:0] coef_q;
    localparam int COEF_SLOT_INDEX = coef_slot(w);

    always_ff @(posedge slot_clock[COEF_SLOT_INDEX]) begin
      coef_q <= slice_coef[coef_multiplier(w)];
    end

    assign result_w_o[10*w +: 10] = coef_q;
  end

  assign result_valid_o = result_valid_q;
  assign result_keep_o = result_keep_q;
  assign result_bin_o = result_bin_q;
  assign floor_o = floor_q;

  // INVERSE STORE
  logic       write_trigger;
  logic       read_trigger;
  logic       write_pending_q;
  logic       read_pending_q;
  logic       hold_wait_q;
  logic [7:0] inv_addr_q;
  logic       read_granted;
  logic       write_granted;

  assign write_trigger = advance && slot_hot[INV_WRITE_SLOT] && !cross_only_i
                      && store_value[INV_WRITE_VALID_STORE][0] && !store_value[INV_WRITE_KEEP_STORE][0];
  assign read_trigger = advance && slot_hot[INV_READ_SLOT] && cross_only_i
                     && store_value[INV_READ_VALID_STORE][0];
  assign read_granted = read_pending_q && inv_grant_i;
  assign write_granted = write_pending_q && inv_grant_i;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      write_pending_q <= 1'b0;
      read_pending_q <= 1'b0;
      hold_wait_q <= 1'b0;
      read_flight_q <= '0;
    end else begin
      if (write_trigger) begin
        write_pending_q <= 1'b1;
      end else if (write_granted) begin
        write_pending_q <= 1'b0;
      end
      if (read_trigger) begin
        read_pending_q <= 1'b1;
      end else if (read_granted) begin
        read_pending_q <= 1'b0;
      end
      if (read_trigger) begin
        hold_wait_q <= 1'b1;
      end else if (read_flight_q[1]) begin
        hold_wait_q <= 1'b0;
      end
      read_flight_q <= {read_flight_q[0], read_granted};
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      inv_addr_q <= '0;
    end else if (write_trigger) begin
      inv_addr_q <= {subcarrier_i, store_value[INV_WRITE_BIN_STORE][5:0]};
    end else if (read_trigger) begin
      inv_addr_q <= {subcarrier_i, store_value[INV_READ_BIN_STORE][5:0]};
    end
  end

  assign inv_read_o = read_pending_q;
  assign inv_write_o = write_pending_q;
  assign inv_addr_o = inv_addr_q;

  always_comb begin
    inv_wdata_o = '0;
    for (int e = 0; e < R_ENTRIES; e++) begin
      inv_wdata_o[INV_ENTRY_WIDTH*e +: INV_ENTRY_WIDTH] = store_value[v_store(e)][INV_ENTRY_WIDTH-1:0];
    end
    inv_wdata_o[180 +: INV_EXP_WIDTH] = store_value[EXP_STORE][INV_EXP_WIDTH-1:0];
  end

  // FREEZE
  // The schedule stops before a slot whose work would overwrite a result, an inverse or a
  // sum that the ports have not yet taken or delivered. Every condition is registered.
  logic result_pending_d;
  logic write_pending_d;
  logic hold_wait_d;
  logic issue_left_d;
  logic busy_d;
  logic freeze_d;

  assign result_pending_d = (result_valid_q && !result_ready_i) || result_set;
  assign write_pending_d = (write_pending_q && !inv_grant_i) || write_trigger;
  assign hold_wait_d = (hold_wait_q && !read_flight_q[1]) || read_trigger;
  assign issue_left_d = starting || (issued_q + 7'(issue)) < 7'd64;

  always_comb begin
    busy_d = busy_q;
    if (starting) begin
      busy_d = 1'b1;
    end else if (busy_q && issued_q == 7'd64 && !write_pending_d
                 && (last_accepted_q || (accept && result_bin_q == 6'd63))) begin
      busy_d = 1'b0;
    end
    freeze_d = busy_d && (
        (slot_d == 7'd0 && issue_left_d && !sums_complete_next)
     || (slot_d == 7'(W_FIRST_SLOT) && result_pending_d)
     || (slot_d == 7'(V_FIRST_SLOT) && (write_pending_d || hold_wait_d)));
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      busy_q <= 1'b0;
      freeze_q <= 1'b0;
    end else begin
      busy_q <= busy_d;
      freeze_q <= freeze_d;
    end
  end

  assign busy_o = busy_q;

  // PROTOCOL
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
      assert (!(start_i && busy_q)) else $error("start while busy");
      assert (!(inv_read_o && inv_write_o)) else $error("inverse read and write together");
    end
  end

endmodule
