// Streams random bin pairs into the top out of reset and logs the west and east ports in every cycle.
`timescale 1ns/1ps

module gate_latency_tb;

  parameter SCAN_CHAINS  = 23;
  parameter SEED         = 1;
  parameter RESET_CYCLES = 40;        // core cycles with both reset pins low
  parameter SETTLE       = 16;        // idle cycles after rst_ni rises
  parameter RUN_CYCLES   = 2000;      // cycles of stimulus
  parameter DRAIN        = 40;        // idle cycles at the end

  reg                    clk_i        = 1'b0;
  reg                    rst_ni       = 1'b0;
  reg                    frame_sync_i = 1'b0;
  reg  [127:0]           fft_bins_i   = 128'd0;
  reg                    fft_valid_i  = 1'b0;
  reg  [7:0]             cr_status_i  = 8'h3C;
  reg                    ring_clk_i   = 1'b0;
  reg                    ring_rst_ni  = 1'b0;
  reg  [15:0]            ring_data_i  = 16'h0000;
  reg                    ring_valid_i = 1'b0;
  reg                    scan_en_i    = 1'b0;
  reg                    test_mode_i  = 1'b0;
  reg  [SCAN_CHAINS-1:0] scan_in_i    = {SCAN_CHAINS{1'b0}};
  wire [15:0]            fft_align_o;
  wire [159:0]           cr_data_o;
  wire                   cr_valid_o;
  wire [15:0]            ring_data_o;
  wire                   ring_valid_o;
  wire [SCAN_CHAINS-1:0] scan_out_o;

  eq_top dut (.*);

  // CLOCKS
  // The ring clock is offset so that its edges fall between those of the core clock.
  always #0.5 clk_i = ~clk_i;

  initial #0.3 forever #4 ring_clk_i = ~ring_clk_i;

  // STIMULUS
  // The frame sync stays low, so no symbol is a pilot, no refresh starts and every bin pair keeps
  // the identity. Byte 0 of each subcarrier carries the count of accepted inputs, so a result
  // differs from those of the 255 inputs before it.
  integer seed;
  integer cycle;
  integer accepted;
  integer idle;
  integer subcarrier;
  integer last_cycle;
  reg     logging;
  reg [31:0] draw;

  initial begin
    seed         = SEED;
    cycle        = 0;
    accepted     = 0;
    idle         = 0;
    logging      = 1'b0;
    last_cycle   = SETTLE + RUN_CYCLES + DRAIN;

    repeat (RESET_CYCLES) @(negedge clk_i);
    rst_ni      = 1'b1;
    ring_rst_ni = 1'b1;
    logging     = 1'b1;
    $display("RESET RELEASE cycle=0");

    while (cycle < last_cycle) begin
      @(negedge clk_i);
      cycle = cycle + 1;
      draw = $random(seed);
      fft_bins_i = {$random(seed), $random(seed), $random(seed), $random(seed)};
      // Three bins in four cycles, and now and then a gap of 11 cycles or more
      if (idle > 0)
        idle = idle - 1;
      else if (draw[15:7] == 9'd0)
        idle = 10 + draw[6:2];
      fft_valid_i = cycle >= SETTLE && cycle < SETTLE + RUN_CYCLES && idle == 0 && draw[1:0] != 2'b00;
      if (fft_valid_i) begin
        for (subcarrier = 0; subcarrier < 4; subcarrier = subcarrier + 1)
          fft_bins_i[32*subcarrier + 24 +: 8] = accepted[7:0] + 8'd64 * subcarrier;
        accepted = accepted + 1;
      end
    end

    @(negedge clk_i);
    logging = 1'b0;
    $display("GATE LATENCY DONE cycles=%0d accepted=%0d", cycle, accepted);
    $finish;
  end

  // PORT LOG
  // Outputs change just after a rising edge and inputs are driven at the falling edge, so each line
  // holds the outputs of a cycle and the inputs that the edge ending it will sample.
  always @(negedge clk_i) begin
    #0.1;
    if (logging)
      $display("CYCLE %0d %b %h %b %h", cycle, fft_valid_i, fft_bins_i, cr_valid_o, cr_data_o);
  end

endmodule
