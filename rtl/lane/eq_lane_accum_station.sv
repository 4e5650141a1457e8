// Accumulation bus station of one lane, a two-entry skid buffer that merges the lane's own readout.
module eq_lane_accum_station
  import eq_pkg::*;
(
  input  logic                   clk_i,
  input  logic                   rst_ni,
  input  logic                   scan_en_i,
  input  logic [ACCUM_WIDTH-1:0] accum_west_i,
  input  logic                   accum_west_valid_i,
  output logic                   accum_west_ready_o,
  input  logic [ACCUM_WIDTH-1:0] own_data_i,
  input  logic                   own_valid_i,
  output logic                   own_ready_o,
  output logic [ACCUM_WIDTH-1:0] accum_east_o,
  output logic                   accum_east_valid_o,
  input  logic                   accum_east_ready_i
);

  // SOURCE GRANT
  // One source is heard per cycle, chosen at the previous edge, so both
  // readies and the source select leave registers. Passing traffic keeps the
  // grant while it offers a beat, and a west beat that meets the own readout
  // waits one cycle. The select has its own register to keep its fanout off
  // the ready port.
  logic west_ready_q;
  logic own_ready_q;
  logic west_select_q;
  logic grant_west;

  assign grant_west = accum_west_valid_i || !own_valid_i;

  // HANDSHAKE
  // Ready is set only while the skid entry is empty, and the east ready is
  // used directly, so this hop's ready loop holds one register and a beat
  // taken while the main entry stalls has a place.
  logic main_valid_q;
  logic skid_valid_q;
  logic take;
  logic accept;
  logic main_free;
  logic main_load;
  logic main_valid_d;
  logic skid_valid_d;

  assign take = main_valid_q && accum_east_ready_i;
  assign accept = (west_ready_q && accum_west_valid_i) || (own_ready_q && own_valid_i);
  assign main_free = !main_valid_q || take;
  assign main_load = main_free && (skid_valid_q || accept);
  assign main_valid_d = main_free ? (skid_valid_q || accept) : 1'b1;
  assign skid_valid_d = skid_valid_q ? !take : (accept && !main_free);

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      main_valid_q  <= 1'b0;
      skid_valid_q  <= 1'b0;
      west_ready_q  <= 1'b0;
      own_ready_q   <= 1'b0;
      west_select_q <= 1'b1;
    end else begin
      main_valid_q  <= main_valid_d;
      skid_valid_q  <= skid_valid_d;
      west_ready_q  <= !skid_valid_d && grant_west;
      own_ready_q   <= !skid_valid_d && !grant_west;
      west_select_q <= grant_west;
    end
  end

  // ENTRIES
  // The skid entry loads on every accepted beat, which is safe because a beat
  // is accepted only while it is empty. Its gate then never sees the east
  // ready, which reaches the main entry's gate alone.
  logic [ACCUM_WIDTH-1:0] incoming;
  logic [ACCUM_WIDTH-1:0] main_q;
  logic [ACCUM_WIDTH-1:0] skid_q;
  logic                   main_clk;
  logic                   skid_clk;

  assign incoming = west_select_q ? accum_west_i : own_data_i;

  eq_clock_gate u_main_gate (
    .clk_i         (clk_i),
    .enable_i      (main_load),
    .test_enable_i (scan_en_i),
    .clk_o         (main_clk)
  );

  eq_clock_gate u_skid_gate (
    .clk_i         (clk_i),
    .enable_i      (accept),
    .test_enable_i (scan_en_i),
    .clk_o         (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= skid_valid_q ? skid_q : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= incoming;
  end

  assign accum_west_ready_o = west_ready_q;
  assign own_ready_o = own_ready_q;
  assign accum_east_o = main_q;
  assign accum_east_valid_o = main_valid_q;

  // HELD BEATS
  // Checks wait for the first reset, because a gate-level run starts from random
  // states. A bit variable starts at 0. The reset counts once it has been low
  // for two cycles, because the lane's reset comes from a register of the top's
  // reset distribution, and a random first state can hold it low for a single
  // cycle while the registers that feed the lane run on.
  bit reset_low_q;
  bit reset_seen;

  // Entry count moves only by beats taken in and out, a stalled main entry
  // keeps its beat, a full skid entry takes nothing new, and the two sources
  // are never both ready.
  always @(posedge clk_i) begin
    reset_low_q <= !rst_ni;
    if (!rst_ni && reset_low_q) begin
      reset_seen <= 1'b1;
    end
    if (rst_ni && reset_seen) begin
      beat_count: assert (2'(main_valid_d) + 2'(skid_valid_d)
                          == 2'(main_valid_q) + 2'(skid_valid_q) + 2'(accept) - 2'(take))
        else $error("accumulation station dropped or repeated a beat");
      main_held: assert (!(main_valid_q && !accum_east_ready_i && (main_load || !main_valid_d)))
        else $error("accumulation station overwrote a held beat");
      skid_held: assert (!(skid_valid_q && accept))
        else $error("accumulation station overwrote its skid entry");
      skid_order: assert (!(take && skid_valid_q && !main_load))
        else $error("accumulation station lost the order of its entries");
      one_source: assert (!(west_ready_q && own_ready_q))
        else $error("accumulation station ready to both sources");
    end
  end

endmodule
