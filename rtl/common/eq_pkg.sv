// Shared sizes, bus layouts and register addresses of Castlegate-EQ.
package eq_pkg;

  // SIZING
  localparam int MULTIPLIERS = 2;            // estimator multiplier bank, 2 to 6
  localparam int SUBCARRIERS = 4;
  localparam int BINS        = 64;           // bin pairs per symbol and subcarrier
  localparam int SYMBOLS_PER_FRAME = 16;
  localparam int PILOT_SPACING     = 4;      // pilot on symbols 0, 4, 8 and 12

  // SCAN CHAINS
  localparam int LANE_SCAN_CHAINS      = 3;
  localparam int ESTIMATOR_SCAN_CHAINS = 8;
  localparam int TOP_CORE_SCAN_CHAINS  = 2;
  localparam int TOP_RING_SCAN_CHAINS  = 1;
  localparam int SCAN_CHAINS = SUBCARRIERS * LANE_SCAN_CHAINS + ESTIMATOR_SCAN_CHAINS
                             + TOP_CORE_SCAN_CHAINS + TOP_RING_SCAN_CHAINS;

  // SAMPLE AND COEFFICIENT FORMATS
  localparam int SAMPLE_WIDTH = 8;           // r components, s8
  localparam int COEF_WIDTH   = 10;          // W entries, s10 with 8 fraction bits
  localparam int OUT_WIDTH    = 10;          // y components, s10
  localparam int COEF_ONE     = 256;         // identity entry
  localparam int OUT_SHIFT    = 6;           // y = sat(rnd(W r, 6), 10)

  // STREAM BUS
  localparam int SLOT_WIDTH        = 36;     // {pilot[3:0], data[31:0]}
  localparam int STREAM_CTRL_WIDTH = 4;
  localparam int STREAM_IN_WIDTH   = STREAM_CTRL_WIDTH + SUBCARRIERS * SLOT_WIDTH;         // 148
  localparam int STREAM_OUT_WIDTH  = STREAM_CTRL_WIDTH + (SUBCARRIERS - 1) * SLOT_WIDTH;   // 112
  localparam int STREAM_VALID      = 0;
  localparam int STREAM_PILOT      = 1;      // this beat belongs to a pilot symbol
  localparam int STREAM_NEXT_FIRST = 2;      // the next valid beat is bin 0 of a symbol
  localparam int STREAM_SWAP       = 3;      // swap coefficient banks before the next valid beat

  // RESULT BUS
  localparam int RESULT_SLOT_WIDTH = 40;
  localparam int RESULT_IN_WIDTH   = (SUBCARRIERS - 1) * RESULT_SLOT_WIDTH;   // 120
  localparam int RESULT_OUT_WIDTH  = SUBCARRIERS * RESULT_SLOT_WIDTH + 1;     // 160 + valid
  localparam int RESULT_VALID      = SUBCARRIERS * RESULT_SLOT_WIDTH;         // bit 160

  // ACCUMULATION BUS
  localparam int ACCUM_DATA_WIDTH = 128;
  localparam int ACCUM_TAG_WIDTH  = 16;      // {overrun[7:0], bin[5:0], beat[1:0]}
  localparam int ACCUM_WIDTH      = ACCUM_DATA_WIDTH + ACCUM_TAG_WIDTH;      // 144
  localparam int ACCUM_BEATS      = 4;       // per bin pair: R low, R high, C low, C high

  // COEFFICIENT BUS
  localparam int COEF_BUS_DATA_WIDTH = 64;
  localparam int COEF_BUS_WIDTH      = 76;   // {type[1:0], hop[1:0], bin[5:0], beat[1:0], data[63:0]}
  localparam int COEF_BEATS          = 3;
  localparam logic [1:0] COEF_TYPE_WRITE = 2'd0;
  localparam logic [1:0] COEF_TYPE_KEEP  = 2'd1;
  localparam logic [1:0] COEF_TYPE_READ  = 2'd2;

  // STATUS RELAY
  localparam int STATUS_WIDTH = 8;

  // PILOT BUFFER WORDS
  localparam int R_ENTRIES     = 10;         // upper triangle, row-major
  localparam int C_ENTRIES     = 16;         // row-major
  localparam int R_SAMPLE_WIDTH = 17;
  localparam int C_SAMPLE_WIDTH = 9;

  // ESTIMATOR FORMATS
  localparam int R_AVG_WIDTH   = 24;
  localparam int C_AVG_WIDTH   = 16;
  localparam int AVG_FRACTION  = 6;
  localparam int MULT_WIDTH    = 24;         // signed operands of the shared bank
  localparam int INV_ENTRY_WIDTH = 18;
  localparam int INV_EXP_WIDTH   = 8;
  localparam int COEF_FLIGHT     = 12;       // cycles from the last coefficient beat to refresh done

  // CONFIGURATION BUS
  localparam int CFG_ADDR_WIDTH = 8;
  localparam int CFG_DATA_WIDTH = 16;

  // ESTIMATOR REGISTERS
  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_CONTROL        = 8'h01;
  localparam logic [7:0] REG_AVG_SHIFT      = 8'h02;
  localparam logic [7:0] REG_LAMBDA         = 8'h03;
  localparam logic [7:0] REG_DET_FLOOR      = 8'h04;
  localparam logic [7:0] REG_STATUS         = 8'h05;
  localparam logic [7:0] REG_FLOOR_COUNT    = 8'h06;
  localparam logic [7:0] REG_REFRESH_COUNT  = 8'h07;
  localparam logic [7:0] REG_OVERRUN_0      = 8'h08;
  localparam logic [7:0] REG_PILOT_COUNT    = 8'h0C;
  localparam logic [7:0] REG_READBACK       = 8'h10;
  localparam logic [7:0] REG_SNAPSHOT_0     = 8'h11;
  localparam logic [7:0] REG_SNAPSHOT_VALID = 8'h1D;

  // TOP REGISTERS
  localparam logic [7:0] REG_TOP_STATUS     = 8'h20;
  localparam logic [7:0] REG_PILOT_SEED     = 8'h21;
  localparam logic [7:0] REG_COMMIT_COUNT   = 8'h22;

  localparam logic [15:0] ID_VALUE          = 16'h4551;
  localparam logic [15:0] CONTROL_RESET     = 16'h0001;
  localparam logic [15:0] AVG_SHIFT_RESET   = 16'd2;
  localparam logic [15:0] LAMBDA_RESET      = 16'd64;
  localparam logic [15:0] DET_FLOOR_RESET   = 16'd16;
  localparam logic [15:0] PILOT_SEED_RESET  = 16'hACE1;

endpackage
