// East edge registers for the results and the carrier-recovery status.
module eq_top_east_station import eq_pkg::*; (
  input  logic                        clk_i,
  input  logic                        rst_ni,
  input  logic [RESULT_OUT_WIDTH-1:0] result_i,
  output logic [159:0]                cr_data_o,
  output logic                        cr_valid_o,
  input  logic [STATUS_WIDTH-1:0]     cr_status_i,
  output logic [STATUS_WIDTH-1:0]     status_o
);

  // RESULTS
  logic [159:0] data_q;
  logic         valid_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= result_i[RESULT_VALID];
    end
  end

  always_ff @(posedge clk_i) begin
    if (result_i[RESULT_VALID]) begin
      data_q <= result_i[RESULT_VALID-1:0];
    end
  end

  assign cr_data_o  = data_q;
  assign cr_valid_o = valid_q;

  // STATUS CAPTURE
  logic [STATUS_WIDTH-1:0] status_q;

  always_ff @(posedge clk_i) begin
    status_q <= cr_status_i;
  end

  assign status_o = status_q;

endmodule
