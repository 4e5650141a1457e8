// Coefficient memory, 128 words of 64 bits, one read and one write port.
module eq_regfile_128x64 (
  input  logic        clk_i,
  input  logic        read_i,
  input  logic [6:0]  read_addr_i,
  output logic [63:0] read_data_o,
  input  logic        write_i,
  input  logic [6:0]  write_addr_i,
  input  logic [63:0] write_data_i
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk_i),
    .ren_in    (read_i),
    .raddr_in  (read_addr_i),
    .rdata_out (read_data_o),
    .wclk      (clk_i),
    .wen_in    (write_i),
    .waddr_in  (write_addr_i),
    .wdata_in  (write_data_i),
    .wmask_in  ({64{1'b1}})
  );

endmodule
