// Pilot buffer memory, 64 words of 256 bits, one port.
module eq_sram_64x256 (
  input  logic         clk_i,
  input  logic         enable_i,
  input  logic         write_i,
  input  logic [5:0]   addr_i,
  input  logic [255:0] wdata_i,
  output logic [255:0] rdata_o
);

  fakeram7_64x256 u_macro (
    .clk     (clk_i),
    .ce_in   (enable_i),
    .we_in   (write_i),
    .addr_in (addr_i),
    .wd_in   (wdata_i),
    .rd_out  (rdata_o)
  );

endmodule
