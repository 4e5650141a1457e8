// Self-checking top-level testbench of Castlegate-EQ, driven by generated cases.
module eq_tb;
  import eq_pkg::*;
  import eq_tb_pkg::*;

  // CLOCKS
  real  period_ns;
  real  ring_period_ns;
  logic clk_i;
  logic ring_clk_i;
  string test_name;
  string case_folder;

  initial begin
    clk_i = 1'b0;
    ring_clk_i = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) ring_period_ns = 8.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    fork
      forever #(period_ns / 2.0) clk_i = ~clk_i;
      begin
        // The ring clock starts off the core grid so that the two never share an edge.
        #(period_ns * 0.37);
        forever #(ring_period_ns / 2.0) ring_clk_i = ~ring_clk_i;
      end
    join_none
  end

  // DESIGN
  logic                   rst_ni;
  logic                   frame_sync_i;
  logic [127:0]           fft_bins_i;
  logic                   fft_valid_i;
  logic [15:0]            fft_align_o;
  logic [159:0]           cr_data_o;
  logic                   cr_valid_o;
  logic [7:0]             cr_status_i;
  logic                   ring_rst_ni;
  logic [15:0]            ring_data_i;
  logic                   ring_valid_i;
  logic [15:0]            ring_data_o;
  logic                   ring_valid_o;
  logic                   scan_en_i;
  logic                   test_mode_i;
  logic [SCAN_CHAINS-1:0] scan_in_i;
  logic [SCAN_CHAINS-1:0] scan_out_o;

  eq_top dut (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .frame_sync_i (frame_sync_i),
    .fft_bins_i   (fft_bins_i),
    .fft_valid_i  (fft_valid_i),
    .fft_align_o  (fft_align_o),
    .cr_data_o    (cr_data_o),
    .cr_valid_o   (cr_valid_o),
    .cr_status_i  (cr_status_i),
    .ring_clk_i   (ring_clk_i),
    .ring_rst_ni  (ring_rst_ni),
    .ring_data_i  (ring_data_i),
    .ring_valid_i (ring_valid_i),
    .ring_data_o  (ring_data_o),
    .ring_valid_o (ring_valid_o),
    .scan_en_i    (scan_en_i),
    .test_mode_i  (test_mode_i),
    .scan_in_i    (scan_in_i),
    .scan_out_o   (scan_out_o)
  );

  // CASE FILES
  logic [255:0] command_mem [MAX_COMMANDS];
  logic [127:0] pilot_mem   [MAX_PILOTS * BINS];
  logic [159:0] coef_mem    [MAX_SETS * SUBCARRIERS * BINS];

  int set_count;
  int pilot_count;
  int command_count;
  int cycle_limit;

  // ERRORS
  int errors;
  int cycle;
  int ring_cycle;
  bit finished;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      finish_bench();
    end
  endtask

  task automatic finish_bench();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      end
      $finish;
    end
  endtask

  // RANDOM SOURCES
  logic [63:0] data_seed;
  logic [63:0] status_seed;
  logic [63:0] ring_seed;

  function automatic int random_range(input int low, input int high);
    data_seed = step_random(data_seed);
    if (high <= low) return low;
    return low + int'(data_seed[40:9] % 32'(high - low + 1));
  endfunction

  function automatic logic [159:0] set_weights(input int set_index, input int subcarrier, input int bin);
    return coef_mem[(set_index * SUBCARRIERS + subcarrier) * BINS + bin];
  endfunction

  // TRAFFIC ENGINE
  item_t  item_queue [$];
  entry_t fifo [$];
  item_t  item;
  bit     item_active;
  int     item_bin;
  int     item_gap;
  int     idle_left;
  int     repeat_symbol;
  bit     sync_placed;
  bit     pause_request;
  bit     cut_request;
  bit     stop_request;
  bit     cut_taken;
  int     pace_min;
  int     pace_max;

  task automatic start_item(input item_t next);
    item = next;
    item_active = 1'b1;
    sync_placed = 1'b0;
    item_gap = 0;
    repeat_symbol = 0;
    cut_taken = 1'b0;
    pace_min = next.gap_min;
    pace_max = next.gap_max;
    if (next.kind == ITEM_IDLE) begin
      idle_left = next.cycles;
    end
    item_bin = next.first_bin;
  endtask

  function automatic logic [127:0] random_bins(input int amplitude);
    logic [127:0] pairs;
    for (int part = 0; part < 2; part++) begin
      data_seed = step_random(data_seed);
      for (int lane_byte = 0; lane_byte < 8; lane_byte++) begin
        pairs[64*part + 8*lane_byte +: 8] = 8'($signed(data_seed[8*lane_byte +: 8]) >>> amplitude);
      end
    end
    return pairs;
  endfunction

  task automatic push_entry(input entry_t entry);
    fifo.push_back(entry);
  endtask

  function automatic entry_t idle_entry();
    entry_t entry;
    entry.valid = 1'b0;
    entry.sync = 1'b0;
    entry.data = '0;
    entry.from_pilot = 1'b0;
    entry.frame_symbol = -1;
    entry.bin = -1;
    entry.commit_here = 1'b0;
    entry.anywhere = 1'b0;
    entry.probe = 1'b0;
    entry.mark = 0;
    return entry;
  endfunction

  // Symbol state inside a symbol or repeat item
  int  symbol_source;
  int  symbol_table;
  int  symbol_frame;
  int  symbol_end;
  bit  symbol_frame_start;
  bit  symbol_commit;
  int  symbol_mark;

  task automatic open_symbol();
    if (item.kind == ITEM_SYMBOL) begin
      symbol_source = item.source;
      symbol_table = item.table_index;
      symbol_frame = item.frame_symbol;
      symbol_end = item.end_bin;
      symbol_frame_start = item.frame_start;
      symbol_commit = item.commit_here;
      symbol_mark = item.mark;
    end else begin
      symbol_end = BINS;
      symbol_commit = 1'b0;
      if (repeat_symbol % item.symbols_per_frame == 0) begin
        symbol_source = SOURCE_PILOT;
        symbol_table = item.table_index;
        symbol_frame = 0;
        symbol_frame_start = 1'b1;
        symbol_mark = (repeat_symbol == 0) ? item.mark : 0;
      end else begin
        symbol_source = SOURCE_RANDOM;
        symbol_frame = -1;
        symbol_frame_start = 1'b0;
        symbol_mark = 0;
      end
    end
  endtask

  task automatic generate_bin();
    entry_t entry = idle_entry();

    if (item_bin == item.first_bin || (item.kind == ITEM_REPEAT && item_bin == 0)) begin
      open_symbol();
    end

    // Frame sync two cycles ahead of bin 0
    if (symbol_frame_start && item_bin == 0 && !sync_placed) begin
      while (fifo.size() < 2) push_entry(idle_entry());
      fifo[fifo.size() - 2].sync = 1'b1;
      sync_placed = 1'b1;
    end

    // Pause only inside a symbol, never between a frame sync and its bin 0
    if (pause_request && item_bin != 0) begin
      push_entry(entry);
      return;
    end

    entry.valid = 1'b1;
    entry.bin = item_bin;
    entry.frame_symbol = symbol_frame;
    entry.from_pilot = (symbol_source == SOURCE_PILOT);
    entry.commit_here = symbol_commit;
    entry.anywhere = (item.kind == ITEM_SYMBOL) && item.anywhere;
    case (symbol_source)
      SOURCE_PILOT:  entry.data = pilot_mem[symbol_table * BINS + item_bin];
      SOURCE_ZERO:   entry.data = '0;
      SOURCE_PROBE:  begin
        entry.data = probe_bins();
        entry.probe = 1'b1;
      end
      default:       entry.data = random_bins(item.amplitude);
    endcase
    item_bin++;

    if (cut_request && item.kind == ITEM_SYMBOL) begin
      cut_request = 1'b0;
      cut_taken = (item_bin < symbol_end);
      symbol_end = item_bin;
    end

    if (item_bin >= symbol_end) begin
      entry.mark = symbol_mark;
      if (item.kind == ITEM_SYMBOL) begin
        item_active = 1'b0;
      end else begin
        repeat_symbol++;
        item_bin = 0;
        sync_placed = 1'b0;
        if (stop_request) begin
          stop_request = 1'b0;
          item_active = 1'b0;
        end
      end
    end else begin
      item_gap = random_range(pace_min, pace_max);
    end
    push_entry(entry);
  endtask

  task automatic generate_entry();
    if (item_active && item_gap > 0) begin
      item_gap--;
      push_entry(idle_entry());
      return;
    end
    if (!item_active && item_queue.size() > 0) begin
      start_item(item_queue.pop_front());
    end
    if (!item_active) begin
      push_entry(idle_entry());
      return;
    end
    if (item.kind == ITEM_IDLE) begin
      push_entry(idle_entry());
      idle_left--;
      if (idle_left <= 0) item_active = 1'b0;
      return;
    end
    generate_bin();
  endtask

  function automatic bit traffic_idle();
    bit busy = item_active || item_queue.size() > 0;
    foreach (fifo[index]) begin
      if (fifo[index].valid || fifo[index].sync) busy = 1'b1;
    end
    return !busy;
  endfunction

  // CORE MIRROR AND HISTORY
  bit           hist_valid  [HISTORY];
  logic [127:0] hist_data   [HISTORY];
  int           hist_state  [HISTORY];
  int           hist_symbol [HISTORY];
  int           hist_bin    [HISTORY];
  bit           hist_commit [HISTORY];
  logic [7:0]   hist_status [HISTORY];
  logic [7:0]   hist_align  [HISTORY];
  bit           hist_domain_reset [HISTORY];
  bit           hist_align_clear  [HISTORY];   // no bin pair accepted since the core domain's reset

  int   mirror_bin;              // bin of the last valid input, -1 at a symbol start
  int   mirror_frame_symbol;
  bit   mirror_locked;
  int   mirror_symbol;           // running symbol number
  int   last_sync_cycle;
  logic [7:0] mirror_align;
  bit   align_clear;
  int   mark_cycle [MAX_MARKS];
  bit   mark_done  [MAX_MARKS];

  // Reset state of the core domain
  bit   core_reset_request;
  bit   core_in_reset;
  int   core_fall_cycle;
  int   core_rise_cycle;
  bit   core_recovering;
  int   core_reset_at_word;      // ring word whose sampling edge the reset pin follows, -1 for none
  int   first_accepted_cycle;
  int   identity_set_after_reset;

  // Checker state
  int          live_set;
  int          output_symbol;
  int          output_decision;     // 0 undecided, 1 decided on the live set
  bit          output_commit_tag;
  int          output_first_cycle;
  int          commit_cycle [MAX_SETS];
  logic [159:0] last_east;
  bit          status_random;

  // Probe
  int          probe_cycle;
  logic [39:0] probe_expected [SUBCARRIERS];
  int          probe_latency  [SUBCARRIERS];
  bit          probe_active;
  bit          probe_measured;

  function automatic logic [127:0] probe_bins();
    logic [127:0] pairs;
    bit distinct;
    for (int attempt = 0; attempt < 64; attempt++) begin
      pairs = random_bins(0);
      distinct = 1'b1;
      for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++) begin
        if (equalise(set_weights(live_set, subcarrier, 0), pairs[32*subcarrier +: 32]) == cr_data_o[40*subcarrier +: 40]) begin
          distinct = 1'b0;
        end
      end
      if (distinct) break;
    end
    return pairs;
  endfunction

  task automatic check_bin(input int source_cycle);
    int slot = source_cycle % HISTORY;
    int next_set = live_set + 1;
    bit has_next = next_set < set_count;
    bit match_live = 1'b1;
    bit match_next = has_next;
    logic [159:0] expected_live;
    logic [159:0] expected_next;

    if (hist_symbol[slot] != output_symbol) begin
      if (output_commit_tag && output_decision == 0) begin
        fail($sformatf("symbol %0d was to be the commit symbol of set %0d but no bin told the sets apart",
                       output_symbol, live_set + 1));
      end
      output_symbol = hist_symbol[slot];
      output_decision = 0;
      output_commit_tag = hist_commit[slot];
      output_first_cycle = cycle;
    end

    for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++) begin
      logic [31:0] sample = hist_data[slot][32*subcarrier +: 32];
      expected_live[40*subcarrier +: 40] = equalise(set_weights(live_set, subcarrier, hist_bin[slot]), sample);
      if (has_next) begin
        expected_next[40*subcarrier +: 40] = equalise(set_weights(next_set, subcarrier, hist_bin[slot]), sample);
      end else begin
        expected_next[40*subcarrier +: 40] = '0;
      end
    end
    match_live = (cr_data_o == expected_live);
    match_next = has_next && (cr_data_o == expected_next);

    if (output_decision == 0 && match_next && !match_live) begin
      live_set = next_set;
      commit_cycle[live_set] = output_first_cycle;
      output_decision = 1;
      $display("NOTE cycle %0d: set %0d live from symbol %0d (first output cycle %0d)",
               cycle, live_set, output_symbol, output_first_cycle);
      return;
    end
    if (match_live) begin
      if (!match_next) begin
        if (output_commit_tag && output_decision == 0) begin
          fail($sformatf("symbol %0d bin %0d still uses set %0d where set %0d was due from bin 0",
                         output_symbol, hist_bin[slot], live_set, live_set + 1));
        end
        output_decision = 1;
      end
      return;
    end
    for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++) begin
      if (cr_data_o[40*subcarrier +: 40] != expected_live[40*subcarrier +: 40]) begin
        fail($sformatf("east port subcarrier %0d symbol %0d bin %0d input %h: expected %h (set %0d)%s, got %h",
                       subcarrier, output_symbol, hist_bin[slot], hist_data[slot][32*subcarrier +: 32],
                       expected_live[40*subcarrier +: 40], live_set,
                       has_next ? $sformatf(" or %h (set %0d)", expected_next[40*subcarrier +: 40], next_set) : "",
                       cr_data_o[40*subcarrier +: 40]));
      end
    end
  endtask

  task automatic check_east();
    int source_cycle = cycle - LATENCY;
    int slot;

    if (source_cycle < 0 || cycle < POWER_UP_QUIET) return;
    slot = source_cycle % HISTORY;

    // Inputs lost to a core reset are marked ignored, so the reset needs no window of its own
    if (hist_state[slot] == INPUT_IGNORED) begin
      if (cr_valid_o !== 1'b0) begin
        fail($sformatf("cr_valid_o for an input of cycle %0d that the core reset should have dropped (reset pin fell in %0d, rose in %0d)",
                       source_cycle, core_fall_cycle, core_rise_cycle));
      end
      return;
    end
    if (cr_valid_o !== hist_valid[slot]) begin
      fail($sformatf("cr_valid_o is %b, expected %b for the input of cycle %0d", cr_valid_o, hist_valid[slot], source_cycle));
    end else if (hist_valid[slot]) begin
      if (source_cycle == first_accepted_cycle) begin
        $display("NOTE cycle %0d: first input accepted after the core reset is cycle %0d (%0d after rst_ni rose)",
                 cycle, source_cycle, source_cycle - core_rise_cycle);
      end
      check_bin(source_cycle);
    end
  endtask

  task automatic check_outputs();
    bit relay_cleared = 1'b0;
    bit align_cleared;
    logic [7:0] relayed;

    check_east();

    // East port holds its data between results, core reset included
    if (cycle > POWER_UP_QUIET && cr_valid_o === 1'b0 && cr_data_o !== last_east) begin
      fail($sformatf("cr_data_o changed from %h to %h with cr_valid_o low (rst_ni fell in %0d, rose in %0d)",
                     last_east, cr_data_o, core_fall_cycle, core_rise_cycle));
    end
    last_east = cr_data_o;

    if (cycle < POWER_UP_QUIET) return;

    // Status relay, cleared whenever the core domain was in reset on the way
    for (int back = 1; back <= RELAY_DELAY; back++) begin
      if (hist_domain_reset[(cycle - back) % HISTORY]) relay_cleared = 1'b1;
    end
    relayed = relay_cleared ? 8'h00 : hist_status[(cycle - RELAY_DELAY) % HISTORY];
    if (fft_align_o[7:0] !== relayed) begin
      fail($sformatf("fft_align_o[7:0] is %h, expected %h, %s of cycle %0d (rst_ni fell in %0d, rose in %0d)",
                     fft_align_o[7:0], relayed, relay_cleared ? "cleared by the core reset instead of cr_status_i" : "cr_status_i",
                     cycle - RELAY_DELAY, core_fall_cycle, core_rise_cycle));
    end

    // Alignment word, 0 from a core reset until a bin pair accepted after it shows
    align_cleared = hist_align_clear[(cycle - ALIGN_DELAY) % HISTORY];
    for (int back = 1; back < ALIGN_DELAY; back++) begin
      if (hist_domain_reset[(cycle - back) % HISTORY]) align_cleared = 1'b1;
    end
    if (align_cleared) begin
      if (fft_align_o[15:8] !== 8'h00) begin
        fail($sformatf("fft_align_o[15:8] is %h, expected 0 until a bin pair accepted after the core reset (rst_ni fell in %0d, rose in %0d)",
                       fft_align_o[15:8], core_fall_cycle, core_rise_cycle));
      end
    end else if (!core_in_reset && cycle >= core_rise_cycle + RESET_BOUND + ALIGN_DELAY + 1) begin
      logic [7:0] expected = hist_align[(cycle - ALIGN_DELAY) % HISTORY];
      if (expected[7]) begin
        if (fft_align_o[15:8] !== expected) begin
          fail($sformatf("fft_align_o[15:8] is %h, expected %h", fft_align_o[15:8], expected));
        end
      end else if (fft_align_o[15:12] !== 4'b0000) begin
        fail($sformatf("fft_align_o[15:12] is %h before frame lock, expected 0", fft_align_o[15:12]));
      end
    end

    // Latency probe
    if (probe_active) begin
      bit all_seen = 1'b1;
      for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++) begin
        if (probe_latency[subcarrier] < 0 && cr_data_o[40*subcarrier +: 40] === probe_expected[subcarrier]) begin
          probe_latency[subcarrier] = cycle - probe_cycle;
        end
        if (probe_latency[subcarrier] < 0) all_seen = 1'b0;
      end
      if (all_seen) begin
        probe_active = 1'b0;
        probe_measured = 1'b1;
      end else if (cycle - probe_cycle > PROBE_WINDOW) begin
        fail("the latency probe did not reach the east port");
        probe_active = 1'b0;
      end
    end
  endtask

  task automatic record_input(input entry_t entry);
    int slot = cycle % HISTORY;
    bit new_frame = (cycle == last_sync_cycle + 2);
    bit domain_reset = (cycle >= core_fall_cycle + CORE_RESET_DELAY) &&
                       (core_in_reset || cycle < core_rise_cycle + CORE_RESET_DELAY);

    if (entry.sync) begin
      if (cycle - last_sync_cycle < 3) fail("bench case breaks the frame sync spacing");
      last_sync_cycle = cycle;
    end
    if (new_frame && !entry.valid) fail("bench case has no bin 0 two cycles after a frame sync");

    hist_valid[slot] = entry.valid && !core_in_reset;
    hist_data[slot] = entry.data;
    hist_status[slot] = cr_status_i;
    hist_domain_reset[slot] = domain_reset;
    if (domain_reset) begin
      align_clear = 1'b1;
    end else if (entry.valid) begin
      align_clear = 1'b0;
    end
    hist_align_clear[slot] = align_clear;
    if (core_in_reset || cycle < core_rise_cycle + CORE_RESET_DELAY) begin
      hist_state[slot] = INPUT_IGNORED;
    end else begin
      hist_state[slot] = INPUT_MUST;
      if (core_recovering && entry.valid) begin
        core_recovering = 1'b0;
        first_accepted_cycle = cycle;
      end
    end

    if (entry.valid && !core_in_reset) begin
      if (new_frame) begin
        mirror_locked = 1'b1;
        mirror_frame_symbol = 0;
        mirror_bin = 0;
        mirror_symbol++;
      end else if (mirror_bin < 0 || mirror_bin == BINS - 1) begin
        if (mirror_bin == BINS - 1) mirror_frame_symbol = (mirror_frame_symbol + 1) % SYMBOLS_PER_FRAME;
        mirror_bin = 0;
        mirror_symbol++;
      end else begin
        mirror_bin++;
      end
      if (mirror_locked && !entry.anywhere && entry.bin != mirror_bin) begin
        fail($sformatf("bench case out of step: item bin %0d, frame bin %0d", entry.bin, mirror_bin));
      end
      if (entry.from_pilot && (!mirror_locked || mirror_frame_symbol != entry.frame_symbol)) begin
        fail($sformatf("bench case out of step: pilot data for frame symbol %0d sent in symbol %0d (lock %b)",
                       entry.frame_symbol, mirror_frame_symbol, mirror_locked));
      end
      if (!entry.from_pilot && !entry.anywhere && mirror_locked && mirror_frame_symbol % PILOT_SPACING == 0) begin
        fail($sformatf("bench case out of step: data without a pilot table entry in pilot symbol %0d", mirror_frame_symbol));
      end
      mirror_align = {mirror_locked, 3'b000, 4'(mirror_frame_symbol)};
    end
    hist_align[slot] = mirror_align;
    hist_symbol[slot] = mirror_symbol;
    hist_bin[slot] = mirror_bin;
    hist_commit[slot] = entry.commit_here;

    if (entry.mark > 0) begin
      mark_cycle[entry.mark] = cycle;
      mark_done[entry.mark] = 1'b1;
    end
    if (entry.probe) begin
      probe_cycle = cycle;
      probe_active = 1'b1;
      probe_measured = 1'b0;
      for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++) begin
        probe_expected[subcarrier] = equalise(set_weights(live_set, subcarrier, mirror_bin), entry.data[32*subcarrier +: 32]);
        probe_latency[subcarrier] = -1;
      end
    end
  endtask

  task automatic apply_core_reset();
    if (core_reset_request && !core_in_reset && (core_reset_at_word < 0 || ring_taken_word == core_reset_at_word)) begin
      rst_ni = 1'b0;
      core_in_reset = 1'b1;
      core_fall_cycle = cycle;
      core_reset_at_word = -1;
      // An input whose result would leave after the domain enters reset is dropped
      for (int earlier = cycle + CORE_RESET_DELAY + 1 - LATENCY; earlier < cycle; earlier++) begin
        if (earlier >= 0) hist_state[earlier % HISTORY] = INPUT_IGNORED;
      end
      mirror_locked = 1'b0;
      mirror_bin = -1;
      mirror_frame_symbol = 0;
      probe_active = 1'b0;
    end else if (!core_reset_request && core_in_reset) begin
      rst_ni = 1'b1;
      core_in_reset = 1'b0;
      core_rise_cycle = cycle;
      core_recovering = 1'b1;
      live_set = identity_set_after_reset;
      output_decision = 0;
      output_commit_tag = 1'b0;
      mirror_bin = -1;
    end
  endtask

  // CORE CYCLE
  bit core_running;

  initial forever begin
    @(negedge clk_i);
    if (core_running && !finished) begin
      entry_t entry;
      logic [7:0] status_next;
      check_outputs();
      apply_core_reset();
      while (fifo.size() < 3) generate_entry();
      entry = fifo.pop_front();
      if (status_random) begin
        // A new value other than 0 in every cycle, so that a stale or cleared relay stage shows
        status_seed = step_random(status_seed);
        status_next = status_seed[15:8];
        if (status_next == cr_status_i || status_next == 8'h00) status_next = cr_status_i + 8'h01;
        if (status_next == 8'h00) status_next = 8'h01;
        cr_status_i = status_next;
      end
      fft_valid_i = entry.valid;
      frame_sync_i = entry.sync;
      fft_bins_i = entry.valid ? entry.data : random_bins(0);
      record_input(entry);
      cycle++;
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: the case did not finish within %0d cycles", cycle_limit));
        finish_bench();
      end
    end
  end

  // TEST PINS
  // The implement mode gives paths from scan_en_i and test_mode_i ten core cycles, so a change of
  // either pin must fall in a clock period of at least 10 ns. Functional runs hold both pins.
  real test_pin_edge_ns;       // last rising edge of clk_i
  real test_pin_launch_ns;     // rising edge before the latest change
  bit  test_pin_clocked;
  bit  test_pin_changed;

  initial begin
    test_pin_clocked = 1'b0;
    test_pin_changed = 1'b0;
  end

  always @(scan_en_i or test_mode_i) begin
    if (test_pin_clocked) begin
      test_pin_changed = 1'b1;
      test_pin_launch_ns = test_pin_edge_ns;
    end
  end

  always @(posedge clk_i) begin
    // Half a picosecond absorbs the rounding of real times.
    if (test_pin_changed && $realtime - test_pin_launch_ns < 9.9995) begin
      fail($sformatf("scan_en_i or test_mode_i changed in a clock period of %0.3f ns, under the 10 ns of its multicycle",
                     $realtime - test_pin_launch_ns));
    end
    test_pin_changed = 1'b0;
    test_pin_clocked = 1'b1;
    test_pin_edge_ns = $realtime;
  end

  // RING DRIVER AND MONITOR
  frame_t ring_queue [$];
  frame_t ring_frame;
  bit     ring_frame_active;
  int     ring_word;
  int     ring_idle_cycles;
  int     ring_next_id;
  bit     ring_forwarded [MAX_FRAMES];
  bit     ring_void      [MAX_FRAMES];
  logic [1:0]  ring_status [MAX_FRAMES];
  logic [15:0] ring_rdata  [MAX_FRAMES];
  bit     ring_finished  [MAX_FRAMES];
  bit     ring_write_flag [MAX_FRAMES];
  bit     ring_target    [MAX_FRAMES];
  int     ring_hold_base;

  bit     ring_reset_request;
  bit     ring_in_reset;
  int     ring_fall;
  int     ring_rise;
  int     ring_reset_at_word;
  int     ring_reset_pulse;          // ring cycles low before the bench releases the pin, 0 to wait for a command
  bit     ring_blocked;              // after a release with valid high, until an idle input
  int     ring_bus_word;             // index of the frame word driven in this ring cycle, -1 for none
  int     ring_taken_word;           // the same for the word taken at the last rising ring edge

  // Expectation for the next ring cycle's output
  int          expect_mode;
  logic [15:0] expect_word;
  int          expect_frame;
  int          expect_index;
  bit          expect_target;

  task automatic ring_check_output();
    int id = expect_frame % MAX_FRAMES;
    if (ring_cycle < POWER_UP_QUIET / 4) return;
    if (ring_in_reset && ring_cycle > ring_fall + RING_RESET_DELAY) begin
      if (ring_valid_o !== 1'b0) fail("ring_valid_o is not 0 during a ring reset");
      return;
    end
    if (ring_in_reset || ring_cycle <= ring_fall + RING_RESET_DELAY) return;
    if (expect_mode == RING_CHECK_ZERO) begin
      if (ring_valid_o !== 1'b0) fail("ring_valid_o is 1 where the node should forward nothing");
      return;
    end
    if (expect_mode != RING_CHECK_WORD || ring_void[id]) return;

    ring_forwarded[id] = 1'b1;
    if (ring_valid_o !== 1'b1) begin
      fail($sformatf("ring_valid_o is 0 for word %0d of ring frame %0d", expect_index, expect_frame));
      if (expect_index == 7) ring_finished[id] = 1'b1;
      return;
    end
    if (expect_index == 0) begin
      if (expect_target) begin
        if (ring_data_o[11:0] !== expect_word[11:0] || (ring_data_o[15:12] !== 4'hF && ring_data_o[15:12] !== 4'h0)) begin
          fail($sformatf("ring header out %h for header in %h at the target", ring_data_o, expect_word));
        end
      end else if (ring_data_o !== {expect_word[15:12] - 4'd1, expect_word[11:0]}) begin
        fail($sformatf("ring header out %h, expected the hop count decremented from %h", ring_data_o, expect_word));
      end
    end else if (expect_target && expect_index == 6) begin
      ring_status[id] = ring_data_o[1:0];
      if (ring_data_o[15:2] !== '0 || (ring_data_o[1:0] !== 2'd1 && ring_data_o[1:0] !== 2'd2)) begin
        fail($sformatf("ring status word %h is neither done nor not ready", ring_data_o));
      end
    end else if (expect_target && expect_index == 7) begin
      ring_rdata[id] = ring_data_o;
      if (!(ring_status[id] == 2'd1 && !ring_frame_write(id)) && ring_data_o !== expect_word) begin
        fail($sformatf("ring word 7 changed to %h without a done read", ring_data_o));
      end
    end else if (ring_data_o !== expect_word) begin
      fail($sformatf("ring word %0d out %h, expected %h unchanged", expect_index, ring_data_o, expect_word));
    end
    if (expect_index == 7) ring_finished[id] = 1'b1;
  endtask

  function automatic bit ring_frame_write(input int id);
    return ring_write_flag[id];
  endfunction

  task automatic ring_drive();
    bit valid = 1'b0;
    logic [15:0] word = '0;

    expect_mode = RING_CHECK_ZERO;
    ring_bus_word = -1;

    // Reset pin
    if (ring_in_reset && ring_reset_pulse > 0 && ring_cycle >= ring_fall + ring_reset_pulse) begin
      ring_reset_request = 1'b0;
      ring_reset_pulse = 0;
    end
    if (ring_reset_request && !ring_in_reset &&
        (!ring_frame_active || ring_reset_at_word < 0 || ring_word >= ring_reset_at_word)) begin
      ring_rst_ni = 1'b0;
      ring_in_reset = 1'b1;
      ring_fall = ring_cycle;
      if (ring_frame_active) ring_void[ring_frame.id % MAX_FRAMES] = 1'b1;
    end else if (!ring_reset_request && ring_in_reset) begin
      ring_rst_ni = 1'b1;
      ring_in_reset = 1'b0;
      ring_rise = ring_cycle;
      ring_blocked = ring_frame_active;
      ring_hold_base = ring_word;
    end

    // Next frame
    if (!ring_frame_active && ring_idle_cycles >= 1 && ring_queue.size() > 0 &&
        !(ring_queue[0].after_release && (ring_in_reset || ring_cycle < ring_rise + ring_queue[0].release_delay))) begin
      ring_frame = ring_queue.pop_front();
      ring_frame_active = 1'b1;
      ring_word = 0;
      if (ring_in_reset) ring_void[ring_frame.id % MAX_FRAMES] = 1'b1;
      // The node takes no frame whose first word comes before the ring domain leaves reset
      if (!ring_in_reset && ring_cycle < ring_rise + RING_RESET_DELAY) ring_frame.early = 1'b1;
    end

    if (ring_frame_active) begin
      int id = ring_frame.id % MAX_FRAMES;
      valid = 1'b1;
      word = ring_frame.words[16*(ring_word % 8) +: 16];
      expect_frame = ring_frame.id;
      expect_index = ring_word;
      expect_word = word;
      expect_target = ring_frame.target;
      ring_bus_word = ring_word;
      if (ring_frame.close || ring_blocked || ring_frame.hold || ring_frame.early) begin
        expect_mode = RING_CHECK_ZERO;
      end else if (ring_void[id] || ring_frame.length < 8) begin
        expect_mode = RING_CHECK_NONE;
      end else begin
        expect_mode = RING_CHECK_WORD;
      end
      ring_word++;
      if (ring_frame.hold ? (!ring_in_reset && ring_word >= ring_hold_base + ring_frame.length)
                          : (ring_word >= ring_frame.length)) begin
        ring_frame_active = 1'b0;
        if (expect_mode != RING_CHECK_WORD) ring_finished[id] = 1'b1;
      end
    end

    if (ring_in_reset) expect_mode = RING_CHECK_NONE;
    if (!valid) ring_blocked = 1'b0;
    ring_idle_cycles = valid ? 0 : ring_idle_cycles + 1;
    ring_valid_i = valid;
    ring_data_i = valid ? word : 16'(ring_seed[31:16]);
    ring_seed = step_random(ring_seed);
  endtask

  bit ring_running;

  initial forever begin
    @(negedge ring_clk_i);
    if (ring_running && !finished) begin
      ring_check_output();
      ring_drive();
      ring_cycle++;
    end
  end

  always @(posedge ring_clk_i) ring_taken_word = ring_bus_word;

  function automatic frame_t make_frame(input int hop, input bit write, input logic [7:0] address, input logic [15:0] data);
    frame_t frame;
    ring_seed = step_random(ring_seed);
    frame.words = {16'h0000, 16'h0000, ring_seed[63:0], data, {4'(hop), write, 3'b000, address}};
    if (hop != 0) begin
      ring_seed = step_random(ring_seed);
      frame.words[127:96] = ring_seed[47:16];
    end
    frame.length = 8;
    frame.hold = 1'b0;
    frame.target = (hop == 0);
    frame.write = write;
    frame.close = 1'b0;
    frame.early = 1'b0;
    frame.after_release = 1'b0;
    frame.release_delay = 0;
    frame.id = ring_next_id;
    ring_next_id++;
    return frame;
  endfunction

  task automatic queue_frame(input frame_t frame);
    int id = frame.id % MAX_FRAMES;
    ring_forwarded[id] = 1'b0;
    ring_void[id] = 1'b0;
    ring_finished[id] = 1'b0;
    ring_status[id] = 2'd0;
    ring_rdata[id] = '0;
    ring_write_flag[id] = frame.write;
    ring_target[id] = frame.target;
    ring_queue.push_back(frame);
  endtask

  task automatic wait_frame(input int id);
    int start = cycle;
    while (!ring_finished[id % MAX_FRAMES]) begin
      @(posedge clk_i);
      if (cycle - start > 4000) begin
        fail($sformatf("ring frame %0d never completed", id));
        return;
      end
    end
  endtask

  // Outcome of a ring access: 1 done, 2 not ready, 0 dropped
  function automatic int frame_outcome(input int id);
    int slot = id % MAX_FRAMES;
    if (ring_void[slot] || !ring_forwarded[slot]) return 0;
    if (!ring_target[slot]) return 1;
    return int'(ring_status[slot]);
  endfunction

  task automatic check_outcome(input int id, input int expected, input string what);
    int outcome = frame_outcome(id);
    if (ring_void[id % MAX_FRAMES]) return;
    case (expected)
      STATUS_DONE:      if (outcome != 1) fail($sformatf("%s: status %0d, expected done", what, outcome));
      STATUS_NOT_READY: if (outcome != 2) fail($sformatf("%s: status %0d, expected not ready", what, outcome));
      STATUS_EITHER:    ;
      default:          fail($sformatf("bench case: expected status %0d", expected));
    endcase
  endtask

  task automatic ring_access(input int hop, input bit write, input logic [7:0] address, input logic [15:0] data,
                             input bit wait_done, input bit after_release, output int id, input int release_delay = 0);
    frame_t frame = make_frame(hop, write, address, data);
    frame.after_release = after_release;
    frame.release_delay = release_delay;
    id = frame.id;
    queue_frame(frame);
    if (wait_done) wait_frame(id);
  endtask

  task automatic ring_read_value(input logic [7:0] address, output logic [15:0] value, output int outcome);
    int id;
    ring_access(0, 1'b0, address, 16'(ring_seed[15:0]), 1'b1, 1'b0, id);
    outcome = frame_outcome(id);
    value = ring_rdata[id % MAX_FRAMES];
  endtask

  // SEQUENCER
  logic [255:0] command;
  int           program_counter;
  int           last_async_outcome;
  int           pending_async [$];

  function automatic item_t blank_item();
    item_t blank;
    blank.kind = ITEM_IDLE;
    blank.source = SOURCE_RANDOM;
    blank.table_index = 0;
    blank.frame_symbol = -1;
    blank.amplitude = 0;
    blank.first_bin = 0;
    blank.end_bin = BINS;
    blank.gap_min = 0;
    blank.gap_max = 0;
    blank.frame_start = 1'b0;
    blank.commit_here = 1'b0;
    blank.anywhere = 1'b0;
    blank.mark = 0;
    blank.cycles = 0;
    blank.symbols_per_frame = 4;
    return blank;
  endfunction

  task automatic wait_until_idle();
    int start = cycle;
    while (!traffic_idle()) begin
      @(posedge clk_i);
      if (cycle - start > cycle_limit) return;
    end
  endtask

  task automatic run_snapshot(input logic [7:0] entry, input logic [191:0] first_value, input bit first_valid,
                              input bit has_second, input logic [191:0] second_value, input bit second_valid);
    int id;
    int outcome;
    logic [15:0] word;
    logic [191:0] copy;
    bit copy_valid;
    bit matches_first;
    bit matches_second;

    ring_access(0, 1'b1, REG_READBACK, {8'h00, entry}, 1'b1, 1'b0, id);
    check_outcome(id, STATUS_DONE, "READBACK write");
    for (int index = 0; index < 12; index++) begin
      ring_read_value(REG_SNAPSHOT_0 + 8'(index), word, outcome);
      if (outcome != 1) fail($sformatf("SNAPSHOT_%0d read status %0d", index, outcome));
      copy[16*index +: 16] = word;
    end
    ring_read_value(REG_SNAPSHOT_VALID, word, outcome);
    if (outcome != 1) fail($sformatf("SNAPSHOT_VALID read status %0d", outcome));
    if (word[15:1] !== '0) fail($sformatf("SNAPSHOT_VALID reads %h, unlisted bits set", word));
    copy_valid = word[0];

    matches_first = (copy_valid == first_valid) && (!first_valid || copy == first_value);
    matches_second = has_second && (copy_valid == second_valid) && (!second_valid || copy == second_value);
    if (!matches_first && !matches_second) begin
      fail($sformatf("inverse entry %h copied as %b/%h, expected %b/%h%s", entry, copy_valid, copy, first_valid, first_value,
                     has_second ? $sformatf(" or %b/%h", second_valid, second_value) : ""));
    end else begin
      $display("NOTE cycle %0d: inverse entry %h copied %s", cycle, entry,
               matches_first ? (has_second ? string'("before the refresh wrote it") : string'("as expected"))
                             : string'("after the refresh wrote it"));
    end
  endtask

  // BENCH-BUILT CASES
  // These runs expect only reset values and the values they write, so they need no reference
  // model and the bench writes their commands itself.
  int built_count;

  function automatic void put(input logic [7:0] op, input logic [7:0] a = '0, input logic [15:0] b = '0,
                              input logic [31:0] c = '0, input logic [191:0] d = '0);
    command_mem[built_count] = {op, a, b, c, d};
    built_count++;
  endfunction

  function automatic void put_note(input string text);
    logic [191:0] packed_text = '0;
    for (int index = 0; index < text.len() && index < 24; index++) packed_text = {packed_text[183:0], text[index]};
    put(OP_NOTE, .d(packed_text));
  endfunction

  function automatic void put_symbols(input int count);
    repeat (count) put(OP_SYMBOL, .b(16'd1), .c({8'd0, 8'(BINS), 16'd0}));
  endfunction

  function automatic logic [15:0] value_after_reset(input logic [7:0] address);
    case (address)
      REG_LAMBDA:    return LAMBDA_AFTER_RESET;
      REG_DET_FLOOR: return DET_FLOOR_AFTER_RESET;
      default:       return PILOT_SEED_AFTER_RESET;
    endcase
  endfunction

  // Target frames that end at words 1 to 5, sent inside a core reset or with rst_ni falling
  // just after the ring edge that takes word 1, under a valid bin pair in every cycle
  function automatic void build_reset_frames();
    logic [7:0]  address;
    logic [15:0] value;

    put_symbols(4);
    put(OP_WAIT_CYCLES, .c(32'd100));
    for (int timed_reset = 0; timed_reset < 2; timed_reset++) begin
      for (int length = 2; length <= 6; length++) begin
        address = (timed_reset == 1 && length % 2 == 1) ? REG_LAMBDA : REG_PILOT_SEED;
        value = 16'h5A00 + 16'(16 * timed_reset + length);
        put_symbols(6);
        if (timed_reset == 0) begin
          put_note($sformatf("%0d-word frame in reset", length));
          put(OP_CORE_RESET, .a(8'b01));
          put(OP_WAIT_CYCLES, .c(32'(CORE_RESET_DELAY + 1)));
          put(OP_RING_SHORT, .a(8'(length)), .b({8'd0, address}), .c({16'd0, value}), .d(192'd1));
        end else begin
          put_note($sformatf("reset after word 1 of %0d", length));
          put(OP_RING_SHORT, .a(8'(length)), .b({8'd0, address}), .c({16'd0, value}), .d(192'd1));
          put(OP_CORE_RESET, .a(8'b11), .b(16'd1));
        end
        put(OP_WAIT_RING, .a(8'(STATUS_EITHER)));
        put(OP_WAIT_CYCLES, .c(32'd16));
        put(OP_CORE_RESET, .a(8'b00), .b(16'd0));
        put(OP_WAIT_CYCLES, .c(32'(RESET_SETTLE + CORE_RESET_DELAY + 1)));

        // Full accesses once the core is out of reset
        put(OP_RING_READ, .b({8'd0, address}), .c({16'hFFFF, value_after_reset(address)}), .d(192'(STATUS_DONE)));
        put(OP_RING_WRITE, .b({8'd0, address}), .c({16'd0, ~value}), .d(192'(STATUS_DONE)));
        put(OP_RING_READ, .b({8'd0, address}), .c({16'hFFFF, ~value}), .d(192'(STATUS_DONE)));
      end
    end
  endfunction

  // A write to DET_FLOOR whose first word comes in the first ring cycle out of a ring reset of
  // 3 to 6 ring cycles
  function automatic void build_ring_release();
    logic [15:0] value;

    for (int pulse = 3; pulse <= 6; pulse++) begin
      value = 16'h0020 + 16'(pulse);
      put_note($sformatf("ring reset of %0d cycles", pulse));
      put(OP_RING_RESET, .a(8'b101), .c(32'(pulse)));
      put(OP_RING_WRITE, .b({8'd0, REG_DET_FLOOR}), .c({16'd0, value}),
          .d(192'(STATUS_DONE) | (192'd1 << 2) | (192'd1 << 4) | (192'(RING_RESET_DELAY) << 8)));
      put(OP_WAIT_RING, .a(8'(STATUS_DONE)));
      put(OP_RING_READ, .b({8'd0, REG_DET_FLOOR}), .c({16'h003F, value}), .d(192'(STATUS_DONE)));
    end
  endfunction

  function automatic bit build_case();
    logic [31:0] seed;
    int          limit;

    built_count = 1;
    case (test_name)
      "reset_frames": begin
        build_reset_frames();
        seed = 32'h005EED09;
        limit = 20000;
      end
      "ring_release": begin
        build_ring_release();
        seed = 32'h005EED0A;
        limit = 10000;
      end
      default: return 1'b0;
    endcase
    put(OP_WAIT_IDLE);
    put(OP_END);
    command_mem[0] = {OP_HEADER, 8'(MULTIPLIERS), 16'(CASE_FORMAT), 32'(limit), 32'd0, seed, 32'd0,
                      32'(built_count), 32'd0, 32'd1};

    // Identity coefficients only
    for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        logic [159:0] weights = '0;
        for (int row = 0; row < 4; row++) weights[10*(5*row) +: 10] = 10'(COEF_ONE);
        coef_mem[subcarrier * BINS + bin] = weights;
      end
    end
    coef_mem[MAX_SETS * SUBCARRIERS * BINS - 1] = {SET_SENTINEL, 96'h0, 32'd1};
    pilot_mem[MAX_PILOTS * BINS - 1] = {PILOT_SENTINEL, 64'h0, 32'd0};
    return 1'b1;
  endfunction

  task automatic run_command();
    logic [7:0]   op = command[255:248];
    logic [7:0]   field_a = command[247:240];
    logic [15:0]  field_b = command[239:224];
    logic [31:0]  field_c = command[223:192];
    logic [191:0] field_d = command[191:0];
    item_t        next = blank_item();
    int           id;
    int           outcome;
    logic [15:0]  value;
    int           start;

    case (op)
      OP_NOTE: begin
        $display("NOTE cycle %0d: %s", cycle, field_d);
      end

      // Traffic
      OP_SYMBOL: begin
        next.kind = ITEM_SYMBOL;
        next.frame_start = field_a[0];
        next.commit_here = field_a[1];
        next.source = int'(field_a[3:2]);
        next.anywhere = field_a[4];
        next.table_index = int'(field_b);
        next.amplitude = int'(field_b[2:0]);
        next.first_bin = int'(field_c[31:24]);
        next.end_bin = int'(field_c[23:16]);
        next.frame_symbol = int'(field_c[15:8]);
        next.mark = int'(field_d[15:0]);
        next.gap_min = int'(field_d[31:16]);
        next.gap_max = int'(field_d[47:32]);
        item_queue.push_back(next);
      end
      OP_IDLE: begin
        next.kind = ITEM_IDLE;
        next.cycles = int'(field_c);
        item_queue.push_back(next);
      end
      OP_REPEAT: begin
        next.kind = ITEM_REPEAT;
        next.table_index = int'(field_b);
        next.symbols_per_frame = int'(field_a);
        next.amplitude = int'(field_c[2:0]);
        next.mark = int'(field_d[15:0]);
        next.gap_min = int'(field_d[31:16]);
        next.gap_max = int'(field_d[47:32]);
        next.first_bin = 0;
        item_queue.push_back(next);
      end
      OP_STOP_REPEAT: stop_request = 1'b1;
      OP_PAUSE:       pause_request = 1'b1;
      OP_RESUME:      pause_request = 1'b0;
      OP_PACE: begin
        pace_min = int'(field_d[31:16]);
        pace_max = int'(field_d[47:32]);
        if (item_gap > pace_max) item_gap = pace_max;
      end
      OP_CUT: begin
        if (!item_active || item.kind != ITEM_SYMBOL) begin
          fail("bench precondition: no symbol in progress to cut");
        end
        cut_request = item_active && item.kind == ITEM_SYMBOL;
        start = cycle;
        while (cut_request) begin
          @(posedge clk_i);
          if (cycle - start > 10000) break;
        end
        if (!cut_taken) fail("bench precondition: the symbol to be cut ended before the cut");
      end

      // Waits
      OP_WAIT_CYCLES: repeat (int'(field_c)) @(posedge clk_i);
      OP_WAIT_IDLE: begin
        wait_until_idle();
        repeat (LATENCY + 4) @(posedge clk_i);
      end
      OP_WAIT_MARK: begin
        start = cycle;
        while (!mark_done[int'(field_d[15:0])]) begin
          @(posedge clk_i);
          if (cycle - start > int'(field_c)) begin
            fail($sformatf("traffic mark %0d not reached", int'(field_d[15:0])));
            break;
          end
        end
      end
      OP_WAIT_SET: begin
        start = cycle;
        while (live_set < int'(field_b)) begin
          @(posedge clk_i);
          if (cycle - start > int'(field_c)) begin
            fail($sformatf("coefficient set %0d never went live (set %0d is live)", int'(field_b), live_set));
            break;
          end
        end
      end
      OP_WAIT_RING: begin
        while (pending_async.size() > 0) begin
          id = pending_async.pop_front();
          wait_frame(id);
          last_async_outcome = frame_outcome(id);
          check_outcome(id, int'(field_a), "ring access in flight");
          $display("NOTE cycle %0d: ring frame %0d ended with outcome %0d%s", cycle, id, last_async_outcome,
                   ring_void[id % MAX_FRAMES] ? string'(" (cut by a ring reset)") : string'(""));
        end
      end
      OP_WAIT_WORD: begin
        start = cycle;
        while (!(ring_frame_active && ring_word >= int'(field_a))) begin
          @(posedge clk_i);
          if (cycle - start > 2000) begin
            fail("no ring frame in flight to time a reset against");
            break;
          end
        end
      end

      // Ring
      OP_RING_READ, OP_RING_WRITE: begin
        logic write = (op == OP_RING_WRITE);
        ring_access(int'(field_a), write, field_b[7:0], write ? field_c[15:0] : 16'(ring_seed[47:32]),
                    !field_d[2], field_d[4], id, int'(field_d[15:8]));
        if (field_d[2]) begin
          pending_async.push_back(id);
        end else if (field_a == 8'd0) begin
          outcome = frame_outcome(id);
          check_outcome(id, int'(field_d[1:0]), $sformatf("ring %s of %h", write ? "write" : "read", field_b[7:0]));
          if (!write && outcome == 1) begin
            value = ring_rdata[id % MAX_FRAMES];
            if (field_d[5]) begin
              if (value !== (last_async_outcome == 1 ? field_c[31:16] : field_c[15:0])) begin
                fail($sformatf("register %h reads %h after an access with outcome %0d, expected %h", field_b[7:0], value,
                               last_async_outcome, last_async_outcome == 1 ? field_c[31:16] : field_c[15:0]));
              end
            end else if (field_d[3]) begin
              if (value !== field_c[15:0] && value !== field_c[31:16]) begin
                fail($sformatf("register %h reads %h, expected %h or %h", field_b[7:0], value, field_c[15:0], field_c[31:16]));
              end
            end else if ((value & field_c[31:16]) !== field_c[15:0]) begin
              fail($sformatf("register %h reads %h, expected %h under mask %h", field_b[7:0], value, field_c[15:0], field_c[31:16]));
            end
          end
        end
      end
      OP_RING_POLL: begin
        start = cycle;
        forever begin
          ring_read_value(field_b[7:0], value, outcome);
          if (outcome != 1) fail($sformatf("poll of %h: status %0d", field_b[7:0], outcome));
          if ((value & field_c[31:16]) === field_c[15:0]) break;
          if (cycle - start > int'(field_d[63:32]) || errors > 0) begin
            fail($sformatf("register %h still reads %h after %0d cycles, waiting for %h under mask %h",
                           field_b[7:0], value, cycle - start, field_c[15:0], field_c[31:16]));
            break;
          end
        end
      end
      OP_RING_SHORT, OP_RING_CLOSE, OP_RING_HOLD: begin
        frame_t frame = make_frame(0, field_d[0], field_b[7:0], field_c[15:0]);
        if (op == OP_RING_SHORT) frame.length = int'(field_a);
        if (op == OP_RING_CLOSE) frame.close = 1'b1;
        if (op == OP_RING_HOLD) begin
          frame.hold = 1'b1;
          frame.length = int'(field_a);
        end
        queue_frame(frame);
        pending_async.push_back(frame.id);
      end
      OP_RING_PASS: begin
        ring_access(int'(field_a), field_d[0], field_b[7:0], field_c[15:0], 1'b1, 1'b0, id);
        if (frame_outcome(id) == 0) fail("a frame for another node was not forwarded");
      end
      OP_SNAPSHOT: begin
        logic [255:0] second = command_mem[program_counter];
        program_counter++;
        if (second[255:248] != OP_SNAPSHOT_NEXT) fail("bench case: snapshot command without its second line");
        run_snapshot(field_b[7:0], field_d, field_c[0], field_c[1], second[191:0], second[192]);
      end

      // Resets
      OP_CORE_RESET: begin
        if (field_a[0]) begin
          core_reset_at_word = field_a[1] ? int'(field_b) : -1;
          core_reset_request = 1'b1;
          start = cycle;
          while (field_a[1] && !core_in_reset && cycle - start < 2000) @(posedge clk_i);
          if (!core_in_reset && field_a[1]) begin
            fail($sformatf("no ring word %0d to time a core reset against", int'(field_b)));
            core_reset_at_word = -1;
          end
        end else begin
          identity_set_after_reset = int'(field_b);
          core_reset_request = 1'b0;
        end
        repeat (2) @(posedge clk_i);
      end
      OP_RING_RESET: begin
        if (field_a[0]) begin
          ring_reset_at_word = field_a[1] ? int'(field_b) : -1;
          ring_reset_pulse = field_a[2] ? int'(field_c) : 0;
          ring_reset_request = 1'b1;
          start = cycle;
          while (!ring_in_reset && cycle - start < 4000) @(posedge clk_i);
        end else begin
          ring_reset_request = 1'b0;
          start = cycle;
          while (ring_in_reset && cycle - start < 4000) @(posedge clk_i);
        end
      end

      // Checks
      OP_EXPECT_SET: begin
        if (live_set != int'(field_b)) fail($sformatf("coefficient set %0d is live, expected set %0d", live_set, int'(field_b)));
      end

      // Figures
      OP_PROBE: begin
        next.kind = ITEM_SYMBOL;
        next.source = SOURCE_PROBE;
        next.first_bin = int'(field_c[31:24]);
        next.end_bin = next.first_bin + 1;
        next.frame_symbol = -1;
        item_queue.push_back(next);
        start = cycle;
        while (!probe_measured && cycle - start < 200) @(posedge clk_i);
        if (probe_measured) begin
          int worst = probe_latency[0];
          int best = probe_latency[0];
          for (int subcarrier = 1; subcarrier < SUBCARRIERS; subcarrier++) begin
            if (probe_latency[subcarrier] > worst) worst = probe_latency[subcarrier];
            if (probe_latency[subcarrier] < best) best = probe_latency[subcarrier];
          end
          $display("NOTE cycle %0d: latency by subcarrier %0d %0d %0d %0d", cycle,
                   probe_latency[0], probe_latency[1], probe_latency[2], probe_latency[3]);
          if (field_a[0]) begin
            $display("FIGURE latency_cycles %0d", worst);
            $display("FIGURE latency_spread_cycles %0d", worst - best);
          end
        end else begin
          fail("latency probe not measured");
        end
      end
      OP_FIGURE_REFRESH: begin
        int mark = int'(field_d[15:0]);
        int set_index = int'(field_b);
        if (!mark_done[mark] || live_set < set_index) begin
          fail("refresh figure asked for before its commit was seen");
        end else begin
          $display("FIGURE refresh_cycles %0d", commit_cycle[set_index] - (mark_cycle[mark] + 1));
        end
      end
      OP_FIGURE_COUNT: begin
        $display("FIGURE multipliers %0d", MULTIPLIERS);
      end

      default: begin
        fail($sformatf("bench case: unknown command %h at line %0d", op, program_counter - 1));
        finish_bench();
      end
    endcase
  endtask

  initial begin
    string path;

    // Quiet state
    finished = 1'b0;
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    core_running = 1'b0;
    ring_running = 1'b0;
    rst_ni = 1'b0;
    ring_rst_ni = 1'b0;
    frame_sync_i = 1'b0;
    fft_valid_i = 1'b0;
    fft_bins_i = '0;
    cr_status_i = '0;
    ring_valid_i = 1'b0;
    ring_data_i = '0;
    scan_en_i = 1'b0;
    test_mode_i = 1'b0;
    scan_in_i = '0;
    item_active = 1'b0;
    item_gap = 0;
    pause_request = 1'b0;
    cut_request = 1'b0;
    stop_request = 1'b0;
    cut_taken = 1'b0;
    probe_active = 1'b0;
    probe_measured = 1'b0;
    probe_cycle = 0;
    status_random = 1'b1;
    mirror_bin = -1;
    mirror_frame_symbol = 0;
    mirror_locked = 1'b0;
    mirror_symbol = 0;
    mirror_align = '0;
    last_sync_cycle = -100;
    core_reset_request = 1'b1;
    core_in_reset = 1'b1;
    core_fall_cycle = 0;
    core_rise_cycle = 0;
    core_recovering = 1'b0;
    core_reset_at_word = -1;
    first_accepted_cycle = -1;
    identity_set_after_reset = 0;
    live_set = 0;
    output_symbol = -1;
    output_decision = 0;
    output_commit_tag = 1'b0;
    output_first_cycle = 0;
    last_east = '0;
    ring_frame_active = 1'b0;
    ring_word = 0;
    ring_idle_cycles = 0;
    ring_next_id = 1;
    ring_reset_request = 1'b1;
    ring_in_reset = 1'b1;
    ring_fall = 0;
    ring_rise = -100;
    ring_reset_at_word = -1;
    ring_reset_pulse = 0;
    ring_blocked = 1'b0;
    ring_bus_word = -1;
    ring_taken_word = -1;
    align_clear = 1'b1;
    expect_mode = RING_CHECK_NONE;
    for (int index = 0; index < HISTORY; index++) begin
      hist_valid[index] = 1'b0;
      hist_state[index] = INPUT_IGNORED;
      hist_status[index] = '0;
      hist_align[index] = '0;
      hist_domain_reset[index] = 1'b0;
      hist_align_clear[index] = 1'b1;
      hist_symbol[index] = -1;
      hist_bin[index] = 0;
      hist_commit[index] = 1'b0;
      hist_data[index] = '0;
    end
    for (int index = 0; index < MAX_MARKS; index++) begin
      mark_done[index] = 1'b0;
      mark_cycle[index] = 0;
    end
    for (int index = 0; index < MAX_SETS; index++) commit_cycle[index] = 0;
    for (int index = 0; index < MAX_FRAMES; index++) begin
      ring_finished[index] = 1'b0;
      ring_void[index] = 1'b0;
      ring_forwarded[index] = 1'b0;
      ring_write_flag[index] = 1'b0;
    end
    for (int index = 0; index < MAX_COMMANDS; index++) command_mem[index] = '0;
    for (int index = 0; index < MAX_PILOTS * BINS; index++) pilot_mem[index] = '0;
    for (int index = 0; index < MAX_SETS * SUBCARRIERS * BINS; index++) coef_mem[index] = '0;
    ring_hold_base = 0;

    // Case files, or a case that the bench builds
    if (!build_case()) begin
      path = $sformatf("%s/%s_commands.hex", case_folder, test_name);
      $readmemh(path, command_mem);
      path = $sformatf("%s/%s_pilots.hex", case_folder, test_name);
      $readmemh(path, pilot_mem);
      path = $sformatf("%s/%s_coefficients.hex", case_folder, test_name);
      $readmemh(path, coef_mem);
    end
    command = command_mem[0];
    if (command[255:248] !== OP_HEADER || command[239:224] !== 16'(CASE_FORMAT)) begin
      $display("BENCH FAIL: no case for test %s (%s missing or of another format)", test_name, path);
      finished = 1'b1;
      $finish;
    end
    if (int'(command[247:240]) != MULTIPLIERS) begin
      $display("BENCH FAIL: the cases were made for %0d multipliers and eq_pkg has %0d; run model/make_cases.py",
               int'(command[247:240]), MULTIPLIERS);
      finished = 1'b1;
      $finish;
    end
    cycle_limit = int'(command[223:192]);
    set_count = int'(command[31:0]);
    pilot_count = int'(command[63:32]);
    command_count = int'(command[95:64]);
    data_seed = {32'h9E3779B9, command[159:128]} | 64'h1;
    status_seed = {command[159:128], 32'h7F4A7C15} | 64'h1;
    ring_seed = {command[159:128] ^ 32'h2545F491, 32'h61C88647} | 64'h1;
    if (coef_mem[MAX_SETS * SUBCARRIERS * BINS - 1] !== {SET_SENTINEL, 96'h0, 32'(set_count)} ||
        pilot_mem[MAX_PILOTS * BINS - 1] !== {PILOT_SENTINEL, 64'h0, 32'(pilot_count)}) begin
      $display("BENCH FAIL: the coefficient or pilot file of test %s is missing or does not match its commands", test_name);
      finished = 1'b1;
      $finish;
    end
    $display("NOTE test %s: %0d commands, %0d coefficient sets, %0d pilot symbols, limit %0d cycles, %0d multipliers",
             test_name, command_count, set_count, pilot_count, cycle_limit, MULTIPLIERS);

    // Power-up reset of both domains
    core_running = 1'b1;
    ring_running = 1'b1;
    repeat (POWER_UP_CYCLES) @(posedge clk_i);
    core_reset_request = 1'b0;
    ring_reset_request = 1'b0;
    repeat (2) @(posedge clk_i);
    while (ring_in_reset || ring_cycle < ring_rise + RING_SETTLE + 2) @(posedge clk_i);

    program_counter = 1;
    forever begin
      if (program_counter >= command_count) begin
        fail("bench case ends without its END command");
        finish_bench();
      end
      command = command_mem[program_counter];
      program_counter++;
      if (command[255:248] == OP_END) begin
        wait_until_idle();
        repeat (LATENCY + 8) @(posedge clk_i);
        while (pending_async.size() > 0) wait_frame(pending_async.pop_front());
        if (item_active || item_queue.size() > 0) fail("traffic still queued at the end of the case");
        finish_bench();
        break;
      end
      run_command();
      if (finished) break;
    end
  end

endmodule
