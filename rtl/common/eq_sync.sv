// Two-stage synchroniser for one level signal.
module eq_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic data_i,
  output logic data_o
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      first_q  <= RESET_VALUE;
      second_q <= RESET_VALUE;
    end else begin
      first_q  <= data_i;
      second_q <= first_q;
    end
  end

  assign data_o = second_q;

endmodule
