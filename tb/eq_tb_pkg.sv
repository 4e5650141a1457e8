// Constants, case formats and reference arithmetic of the top-level testbench.
package eq_tb_pkg;

  // BENCH LIMITS
  localparam int LATENCY          = 10;
  localparam int RELAY_DELAY      = 6;
  localparam int ALIGN_DELAY      = 2;
  localparam int CORE_RESET_DELAY = 3;      // core cycles from a reset pin edge to the domain's first edge in its new state
  localparam int RING_RESET_DELAY = 2;      // ring cycles, the same for the ring domain
  localparam int RESET_BOUND      = 8;      // settling window of the relay and alignment checks after a core reset
  localparam int RING_SETTLE      = 4;      // ring cycles after the power-up release before the first frame
  localparam int PROBE_WINDOW     = 40;
  localparam int POWER_UP_CYCLES  = 64;
  localparam int POWER_UP_QUIET   = 32;     // no output is judged before the power-up reset has acted
  localparam int HISTORY          = 64;
  localparam int MAX_COMMANDS     = 4096;
  localparam int MAX_SETS         = 16;
  localparam int MAX_PILOTS       = 32;
  localparam int MAX_MARKS        = 64;
  localparam int MAX_FRAMES       = 1024;
  localparam int MAX_ERRORS       = 8;
  localparam int CASE_FORMAT      = 1;
  localparam logic [31:0] SET_SENTINEL   = 32'hC0EF5E75;
  localparam logic [31:0] PILOT_SENTINEL = 32'h9170755E;
  localparam int RESET_SETTLE     = 40;     // core cycles out of reset before a ring access that must be done, well past the 2 allowed

  // REGISTER VALUES AFTER RESET
  localparam logic [15:0] LAMBDA_AFTER_RESET     = 16'd64;
  localparam logic [15:0] DET_FLOOR_AFTER_RESET  = 16'd16;
  localparam logic [15:0] PILOT_SEED_AFTER_RESET = 16'hACE1;

  // COMMAND CODES
  localparam logic [7:0] OP_HEADER        = 8'h01;
  localparam logic [7:0] OP_END           = 8'h02;
  localparam logic [7:0] OP_NOTE          = 8'h03;
  localparam logic [7:0] OP_SYMBOL        = 8'h10;
  localparam logic [7:0] OP_IDLE          = 8'h11;
  localparam logic [7:0] OP_REPEAT        = 8'h12;
  localparam logic [7:0] OP_STOP_REPEAT   = 8'h13;
  localparam logic [7:0] OP_PAUSE         = 8'h14;
  localparam logic [7:0] OP_RESUME        = 8'h15;
  localparam logic [7:0] OP_PACE          = 8'h16;
  localparam logic [7:0] OP_CUT           = 8'h17;
  localparam logic [7:0] OP_WAIT_CYCLES   = 8'h20;
  localparam logic [7:0] OP_WAIT_IDLE     = 8'h21;
  localparam logic [7:0] OP_WAIT_MARK     = 8'h22;
  localparam logic [7:0] OP_WAIT_SET      = 8'h23;
  localparam logic [7:0] OP_WAIT_RING     = 8'h24;
  localparam logic [7:0] OP_WAIT_WORD     = 8'h25;
  localparam logic [7:0] OP_RING_READ     = 8'h30;
  localparam logic [7:0] OP_RING_WRITE    = 8'h31;
  localparam logic [7:0] OP_RING_POLL     = 8'h32;
  localparam logic [7:0] OP_RING_SHORT    = 8'h33;
  localparam logic [7:0] OP_RING_CLOSE    = 8'h34;
  localparam logic [7:0] OP_RING_PASS     = 8'h35;
  localparam logic [7:0] OP_SNAPSHOT      = 8'h36;
  localparam logic [7:0] OP_SNAPSHOT_NEXT = 8'h37;
  localparam logic [7:0] OP_RING_HOLD     = 8'h38;
  localparam logic [7:0] OP_CORE_RESET    = 8'h40;
  localparam logic [7:0] OP_RING_RESET    = 8'h41;
  localparam logic [7:0] OP_EXPECT_SET    = 8'h50;
  localparam logic [7:0] OP_PROBE         = 8'h60;
  localparam logic [7:0] OP_FIGURE_REFRESH = 8'h61;
  localparam logic [7:0] OP_FIGURE_COUNT  = 8'h62;

  // SOURCES AND STATES
  localparam int SOURCE_RANDOM = 0;
  localparam int SOURCE_PILOT  = 1;
  localparam int SOURCE_ZERO   = 2;
  localparam int SOURCE_PROBE  = 3;

  localparam int ITEM_IDLE   = 0;
  localparam int ITEM_SYMBOL = 1;
  localparam int ITEM_REPEAT = 2;

  localparam int INPUT_IGNORED = 0;
  localparam int INPUT_MUST    = 1;

  localparam int STATUS_DONE      = 1;
  localparam int STATUS_NOT_READY = 2;
  localparam int STATUS_EITHER    = 3;

  localparam int RING_CHECK_NONE = 0;
  localparam int RING_CHECK_ZERO = 1;
  localparam int RING_CHECK_WORD = 2;

  typedef struct {
    int          kind;
    int          source;
    int          table_index;
    int          frame_symbol;     // expected frame symbol of a pilot item
    int          amplitude;
    int          first_bin;
    int          end_bin;
    int          gap_min;
    int          gap_max;
    bit          frame_start;
    bit          commit_here;
    bit          anywhere;         // filler whose frame position is not checked
    int          mark;
    int          cycles;
    int          symbols_per_frame;
  } item_t;

  typedef struct {
    bit           valid;
    bit           sync;
    logic [127:0] data;
    bit           from_pilot;
    int           frame_symbol;
    int           bin;
    bit           commit_here;
    bit           anywhere;
    bit           probe;
    int           mark;            // set on the last bin of a marked item
  } entry_t;

  typedef struct {
    logic [127:0] words;
    int           length;
    bit           hold;            // valid stays high into a ring reset release
    bit           target;
    bit           write;
    bit           close;           // starts too soon after a short frame
    bit           early;           // starts before the ring domain leaves reset
    bit           after_release;   // held back until the ring reset pin rises
    int           release_delay;   // ring cycles from that rise to the first word
    int           id;
  } frame_t;

  // RANDOM SOURCES
  function automatic logic [63:0] step_random(input logic [63:0] state);
    logic [63:0] next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  // REFERENCE ARITHMETIC
  function automatic logic [9:0] equalise_component(input logic [159:0] weights, input logic [31:0] sample, input int row);
    int sum = 0;
    for (int column = 0; column < 4; column++) begin
      sum += int'($signed(weights[10*(4*row+column) +: 10])) * int'($signed(sample[24-8*column +: 8]));
    end
    sum = (sum + 32) >>> 6;
    if (sum > 511) sum = 511;
    if (sum < -512) sum = -512;
    return sum[9:0];
  endfunction

  function automatic logic [39:0] equalise(input logic [159:0] weights, input logic [31:0] sample);
    logic [39:0] result;
    for (int row = 0; row < 4; row++) begin
      result[30-10*row +: 10] = equalise_component(weights, sample, row);
    end
    return result;
  endfunction

endpackage
