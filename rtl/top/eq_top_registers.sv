// Top configuration registers and the register address decode.
module eq_top_registers import eq_pkg::*; (
  input  logic                      clk_i,
  input  logic                      rst_ni,

  // REQUEST FROM THE RING CROSSING
  input  logic                      request_valid_i,
  input  logic                      request_write_i,
  input  logic [CFG_ADDR_WIDTH-1:0] request_addr_i,
  input  logic [CFG_DATA_WIDTH-1:0] request_wdata_i,
  output logic                      response_valid_o,
  output logic [CFG_DATA_WIDTH-1:0] response_rdata_o,

  // ESTIMATOR REGISTERS, THROUGH THE STATIONS
  output logic                      cfg_valid_o,
  output logic                      cfg_write_o,
  output logic [CFG_ADDR_WIDTH-1:0] cfg_addr_o,
  output logic [CFG_DATA_WIDTH-1:0] cfg_wdata_o,
  input  logic                      cfg_ack_i,
  input  logic [CFG_DATA_WIDTH-1:0] cfg_rdata_i,

  // TOP REGISTERS
  input  logic [15:0]               top_status_i,
  input  logic [15:0]               commit_count_i,
  output logic [15:0]               pilot_seed_o
);

  // DECODE
  // Addresses below 0x20 belong to the estimator. Every other address is
  // answered here, and one that no register has reads 0.
  logic remote;
  logic local_valid;

  assign remote      = (request_addr_i < REG_TOP_STATUS);
  assign local_valid = request_valid_i && !remote;

  assign cfg_valid_o = request_valid_i && remote;
  assign cfg_write_o = request_write_i;
  assign cfg_addr_o  = request_addr_i;
  assign cfg_wdata_o = request_wdata_i;

  // PILOT SEED
  logic [15:0] seed_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      seed_q <= PILOT_SEED_RESET;
    end else if (local_valid && request_write_i && request_addr_i == REG_PILOT_SEED) begin
      seed_q <= request_wdata_i;
    end
  end

  assign pilot_seed_o = seed_q;

  // READ DATA
  logic [15:0] local_rdata;

  always_comb begin
    case (request_addr_i)
      REG_TOP_STATUS:   local_rdata = top_status_i;
      REG_PILOT_SEED:   local_rdata = seed_q;
      REG_COMMIT_COUNT: local_rdata = commit_count_i;
      default:          local_rdata = '0;
    endcase
  end

  // RESPONSE
  logic                      response_valid_q;
  logic [CFG_DATA_WIDTH-1:0] response_rdata_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= local_valid || cfg_ack_i;
    end
  end

  always_ff @(posedge clk_i) begin
    if (local_valid) begin
      response_rdata_q <= local_rdata;
    end else if (cfg_ack_i) begin
      response_rdata_q <= cfg_rdata_i;
    end
  end

  assign response_valid_o = response_valid_q;
  assign response_rdata_o = response_rdata_q;

endmodule
