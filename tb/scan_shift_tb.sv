// Shifts a stimulus file through the scan chains of scan_dut and prints every output.
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 1;
  parameter int CYCLES = 1;

  logic              clk;
  logic              ring_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk      (clk),
    .ring_clk (ring_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // STIMULUS
  // One line per 10 ns shift cycle: {ring clock pulse, core clock pulse, scan_in}.
  logic [CHAINS+1:0] stimulus [CYCLES];
  string             stimulus_file;

  initial begin
    clk      = 1'b0;
    ring_clk = 1'b0;
    scan_in  = '0;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $display("SCAN SHIFT ERROR no +stimulus file");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);

    // SHIFT
    // Inputs change 1 ns into the cycle and outputs are read 1 ns before the rising edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      scan_in = stimulus[cycle][CHAINS-1:0];
      #3;
      $display("OUT %0d %b", cycle, scan_out);
      #1;
      clk      = stimulus[cycle][CHAINS];
      ring_clk = stimulus[cycle][CHAINS+1];
      #5;
      clk      = 1'b0;
      ring_clk = 1'b0;
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
