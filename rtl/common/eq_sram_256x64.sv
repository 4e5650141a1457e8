// Estimator memory, 256 words of 64 bits, one port.
module eq_sram_256x64 (
  input  logic         clk_i,
  input  logic         enable_i,
  input  logic         write_i,
  input  logic [7:0]   addr_i,
  input  logic [63:0] wdata_i,
  output logic [63:0] rdata_o
);

  fakeram_256x64 u_macro (
    .clk     (clk_i),
    .ce_in   (enable_i),
    .we_in   (write_i),
    .addr_in (addr_i),
    .wd_in   (wdata_i),
    .rd_out  (rdata_o)
  );

endmodule
