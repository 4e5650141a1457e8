// Resets the top, runs it for a few tens of cycles and reports every unknown control output.
`timescale 1ns/1ps

module four_state_tb;

  parameter SCAN_CHAINS  = 23;
  parameter RESET_CYCLES = 40;        // core cycles with both reset pins low
  parameter RUN_CYCLES   = 160;       // core cycles checked after rst_ni rises, 20 ring cycles
  parameter SYNC_CYCLE   = 8;         // frame sync, counted from the release of rst_ni
  parameter REPORT_LIMIT = 20;

  reg                    clk_i;
  reg                    rst_ni;
  reg                    frame_sync_i;
  reg  [127:0]           fft_bins_i;
  reg                    fft_valid_i;
  wire [15:0]            fft_align_o;
  wire [159:0]           cr_data_o;
  wire                   cr_valid_o;
  reg  [7:0]             cr_status_i;
  reg                    ring_clk_i;
  reg                    ring_rst_ni;
  reg  [15:0]            ring_data_i;
  reg                    ring_valid_i;
  wire [15:0]            ring_data_o;
  wire                   ring_valid_o;
  reg                    scan_en_i;
  reg                    test_mode_i;
  reg  [SCAN_CHAINS-1:0] scan_in_i;
  wire [SCAN_CHAINS-1:0] scan_out_o;

  eq_top dut (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .frame_sync_i (frame_sync_i),
    .fft_bins_i   (fft_bins_i),
    .fft_valid_i  (fft_valid_i),
    .fft_align_o  (fft_align_o),
    .cr_data_o    (cr_data_o),
    .cr_valid_o   (cr_valid_o),
    .cr_status_i  (cr_status_i),
    .ring_clk_i   (ring_clk_i),
    .ring_rst_ni  (ring_rst_ni),
    .ring_data_i  (ring_data_i),
    .ring_valid_i (ring_valid_i),
    .ring_data_o  (ring_data_o),
    .ring_valid_o (ring_valid_o),
    .scan_en_i    (scan_en_i),
    .test_mode_i  (test_mode_i),
    .scan_in_i    (scan_in_i),
    .scan_out_o   (scan_out_o)
  );

  // CLOCKS
  // The ring clock is offset by 0.3 ns so that its edges never meet those of the core clock.
  initial begin
    clk_i = 1'b0;
    forever #0.5 clk_i = ~clk_i;
  end

  initial begin
    ring_clk_i = 1'b0;
    #0.3;
    forever #4 ring_clk_i = ~ring_clk_i;
  end

  // STIMULUS
  integer cycle;
  integer core_samples;
  integer valid_unknown;
  integer align_unknown;
  integer ring_samples;
  integer ring_unknown;
  integer valid_cycles;
  reg     checking;

  initial begin
    rst_ni       = 1'b0;
    ring_rst_ni  = 1'b0;
    frame_sync_i = 1'b0;
    fft_bins_i   = {32{4'h5}};
    fft_valid_i  = 1'b0;
    cr_status_i  = 8'hA6;
    ring_data_i  = 16'h0000;
    ring_valid_i = 1'b0;
    scan_en_i    = 1'b0;
    test_mode_i  = 1'b0;
    scan_in_i    = {SCAN_CHAINS{1'b0}};
    checking     = 1'b0;
    core_samples = 0;
    valid_unknown = 0;
    align_unknown = 0;
    ring_samples = 0;
    ring_unknown = 0;
    valid_cycles = 0;

    repeat (RESET_CYCLES) @(negedge clk_i);
    #0.2;
    rst_ni      = 1'b1;
    ring_rst_ni = 1'b1;
    checking    = 1'b1;

    // Bin pairs start two cycles after the frame sync and stay valid to the end.
    for (cycle = 0; cycle < RUN_CYCLES; cycle = cycle + 1) begin
      @(negedge clk_i);
      frame_sync_i = (cycle == SYNC_CYCLE);
      fft_valid_i  = (cycle >= SYNC_CYCLE + 2);
    end
    checking = 1'b0;

    $display("FOUR STATE DONE core_samples=%0d cr_valid_o=%0d fft_align_o=%0d ring_samples=%0d ring_valid_o=%0d valid_cycles=%0d cr_data_o=%0d ring_data_o=%0d",
             core_samples, valid_unknown, align_unknown, ring_samples, ring_unknown, valid_cycles,
             unknown_bits(cr_data_o), unknown_bits(ring_data_o));
    $finish;
  end

  function integer unknown_bits;
    input [159:0] value;
    integer index;
    begin
      unknown_bits = 0;
      for (index = 0; index < 160; index = index + 1)
        if (value[index] !== 1'b0 && value[index] !== 1'b1)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  // CONTROL OUTPUTS
  // Outputs change just after a rising edge, so each is read 0.1 ns before the next one.
  always @(posedge clk_i) begin
    #0.9;
    if (checking) begin
      core_samples = core_samples + 1;
      if (cr_valid_o === 1'b1)
        valid_cycles = valid_cycles + 1;
      if (^cr_valid_o === 1'bx)
        valid_unknown = valid_unknown + 1;
      if (^fft_align_o === 1'bx)
        align_unknown = align_unknown + 1;
      if (^{cr_valid_o, fft_align_o} === 1'bx && valid_unknown + align_unknown <= REPORT_LIMIT)
        $display("UNKNOWN core sample %0d at %0t ps: cr_valid_o=%b fft_align_o=%b", core_samples, $realtime,
                 cr_valid_o, fft_align_o);
    end
  end

  always @(posedge ring_clk_i) begin
    #7.9;
    if (checking) begin
      ring_samples = ring_samples + 1;
      if (^ring_valid_o === 1'bx) begin
        ring_unknown = ring_unknown + 1;
        if (ring_unknown <= REPORT_LIMIT)
          $display("UNKNOWN ring sample %0d at %0t ps: ring_valid_o=%b", ring_samples, $realtime, ring_valid_o);
      end
    end
  end

endmodule
