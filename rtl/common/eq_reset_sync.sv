// Reset synchroniser: both edges of the asynchronous reset are taken into the clock domain.
module eq_reset_sync (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic test_mode_i,
  output logic rst_no
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk_i) begin
    first_q  <= rst_ni;
    second_q <= first_q;
  end

  // Test mode hands the reset pin straight to the scan flops.
  assign rst_no = test_mode_i ? rst_ni : second_q;

endmodule
