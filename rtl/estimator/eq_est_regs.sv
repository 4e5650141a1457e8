// Estimator configuration and status registers on the cfg bus.
module eq_est_regs
  import eq_pkg::*;
(
  input  logic                      clk_i,
  input  logic                      rst_ni,

  input  logic                      cfg_valid_i,
  input  logic                      cfg_write_i,
  input  logic [CFG_ADDR_WIDTH-1:0] cfg_addr_i,
  input  logic [CFG_DATA_WIDTH-1:0] cfg_wdata_i,
  output logic                      cfg_ack_o,
  output logic [CFG_DATA_WIDTH-1:0] cfg_rdata_o,

  output logic                      refresh_enable_o,
  output logic                      cross_only_o,
  output logic [2:0]                avg_shift_o,
  output logic [15:0]               lambda_o,
  output logic [5:0]                det_floor_o,
  output logic                      readback_o,      // copy request, one cycle
  output logic [7:0]                readback_addr_o,

  input  logic                      full_done_i,
  input  logic                      refresh_round_i,
  input  logic [15:0]               pilot_count_i,
  input  logic                      pilots_ready_i,  // every n_k >= 4
  input  logic                      refresh_done_i,
  input  logic                      floor_i,
  input  logic                      overrun_valid_i,
  input  logic [1:0]                overrun_lane_i,
  input  logic [7:0]                overrun_value_i,
  input  logic [191:0]              snapshot_i,
  input  logic                      snapshot_valid_i
);

  localparam int SNAPSHOT_WORDS = 12;
  localparam int SOURCES        = 15 + SNAPSHOT_WORDS;

  // REQUEST STAGE
  logic                      request_valid_q;
  logic                      request_write_q;
  logic [CFG_ADDR_WIDTH-1:0] request_addr_q;
  logic [CFG_DATA_WIDTH-1:0] request_wdata_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= cfg_valid_i;
    end
  end

  always_ff @(posedge clk_i) begin
    request_write_q <= cfg_write_i;
    request_addr_q  <= cfg_addr_i;
    request_wdata_q <= cfg_wdata_i;
  end

  logic write_enable;
  logic read_enable;

  assign write_enable = request_valid_q && request_write_q;
  assign read_enable  = request_valid_q && !request_write_q;

  // CONTROL REGISTERS
  logic [1:0]  control_q;
  logic [2:0]  avg_shift_q;
  logic [15:0] lambda_q;
  logic [5:0]  det_floor_q;
  logic [7:0]  readback_q;
  logic        copy_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      control_q   <= CONTROL_RESET[1:0];
      avg_shift_q <= AVG_SHIFT_RESET[2:0];
      lambda_q    <= LAMBDA_RESET;
      det_floor_q <= DET_FLOOR_RESET[5:0];
      readback_q  <= '0;
      copy_q      <= 1'b0;
    end else begin
      copy_q <= 1'b0;
      if (write_enable) begin
        case (request_addr_q)
          REG_CONTROL: begin
            control_q <= request_wdata_q[1:0];
          end
          REG_AVG_SHIFT: begin
            avg_shift_q <= request_wdata_q[2:0];
          end
          REG_LAMBDA: begin
            lambda_q <= request_wdata_q;
          end
          REG_DET_FLOOR: begin
            det_floor_q <= request_wdata_q[5:0];
          end
          REG_READBACK: begin
            readback_q <= request_wdata_q[7:0];
            copy_q     <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign refresh_enable_o = control_q[0];
  assign cross_only_o     = control_q[1];
  assign avg_shift_o      = avg_shift_q;
  assign lambda_o         = lambda_q;
  assign det_floor_o      = det_floor_q;
  assign readback_o       = copy_q;
  assign readback_addr_o  = readback_q;

  // EVENT COUNTERS
  logic [15:0] floor_count_q;
  logic [15:0] refresh_count_q;
  logic [7:0]  overrun_q [SUBCARRIERS];

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      floor_count_q   <= '0;
      refresh_count_q <= '0;
      for (int lane = 0; lane < SUBCARRIERS; lane++) begin
        overrun_q[lane] <= '0;
      end
    end else begin
      if (floor_i && floor_count_q != 16'hFFFF) begin
        floor_count_q <= floor_count_q + 16'd1;
      end
      if (refresh_done_i) begin
        refresh_count_q <= refresh_count_q + 16'd1;
      end
      if (overrun_valid_i) begin
        overrun_q[overrun_lane_i] <= overrun_value_i;
      end
    end
  end

  // READ SOURCES
  logic [CFG_ADDR_WIDTH-1:0] source_addr [SOURCES];
  logic [CFG_DATA_WIDTH-1:0] source_data [SOURCES];

  always_comb begin
    source_addr[0]  = REG_ID;
    source_data[0]  = ID_VALUE;
    source_addr[1]  = REG_CONTROL;
    source_data[1]  = {14'd0, control_q};
    source_addr[2]  = REG_AVG_SHIFT;
    source_data[2]  = {13'd0, avg_shift_q};
    source_addr[3]  = REG_LAMBDA;
    source_data[3]  = lambda_q;
    source_addr[4]  = REG_DET_FLOOR;
    source_data[4]  = {10'd0, det_floor_q};
    source_addr[5]  = REG_STATUS;
    source_data[5]  = {13'd0, pilots_ready_i, refresh_round_i, full_done_i};
    source_addr[6]  = REG_FLOOR_COUNT;
    source_data[6]  = floor_count_q;
    source_addr[7]  = REG_REFRESH_COUNT;
    source_data[7]  = refresh_count_q;
    source_addr[8]  = REG_PILOT_COUNT;
    source_data[8]  = pilot_count_i;
    source_addr[9]  = REG_READBACK;
    source_data[9]  = {8'd0, readback_q};
    source_addr[10] = REG_SNAPSHOT_VALID;
    source_data[10] = {15'd0, snapshot_valid_i};
    for (int lane = 0; lane < SUBCARRIERS; lane++) begin
      source_addr[11 + lane] = REG_OVERRUN_0 + 8'(lane);
      source_data[11 + lane] = {8'd0, overrun_q[lane]};
    end
    for (int word = 0; word < SNAPSHOT_WORDS; word++) begin
      source_addr[15 + word] = REG_SNAPSHOT_0 + 8'(word);
      source_data[15 + word] = snapshot_i[16*word +: 16];
    end
  end

  // READ SELECT
  // The address is decoded in the request cycle, so the response stage is a
  // flat AND-OR of the sources. An unused address selects none.
  logic [SOURCES-1:0] select_d;
  logic [SOURCES-1:0] select_q;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      select_d[source] = cfg_addr_i == source_addr[source];
    end
  end

  always_ff @(posedge clk_i) begin
    select_q <= select_d;
  end

  logic [CFG_DATA_WIDTH-1:0] read_data;

  always_comb begin
    read_data = '0;
    for (int source = 0; source < SOURCES; source++) begin
      read_data = read_data | ({CFG_DATA_WIDTH{select_q[source]}} & source_data[source]);
    end
  end

  // RESPONSE STAGE
  logic                      ack_q;
  logic [CFG_DATA_WIDTH-1:0] rdata_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q   <= request_valid_q;
      rdata_q <= read_enable ? read_data : '0;
    end
  end

  assign cfg_ack_o   = ack_q;
  assign cfg_rdata_o = rdata_q;

endmodule
