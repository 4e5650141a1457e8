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
  // The data loads only with the valid, so it holds through a core reset.
  logic [159:0] data_q;
  logic         valid_q;
  logic         load;

  assign load = rst_ni && result_i[RESULT_VALID];

  always_ff @(posedge clk_i) begin
    valid_q <= load;
  end

  always_ff @(posedge clk_i) begin
    if (load) begin
      data_q <= result_i[RESULT_VALID-1:0];
    end
  end

  assign cr_data_o  = data_q;
  assign cr_valid_o = valid_q;

  // STATUS CAPTURE
  logic [STATUS_WIDTH-1:0] status_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      status_q <= '0;
    end else begin
      status_q <= cr_status_i;
    end
  end

  assign status_o = status_q;

endmodule
