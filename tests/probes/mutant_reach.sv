// Monitors bound into the RTL that count whether the bench reaches the logic of the surviving mutants.

// ICG MODEL
// Behavioural stand-in for the kit's clock gate cell, whose own model is a
// UDP that Verilator does not read. It latches the enable while the clock is low.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA || SE;
  end

  assign GCLK = CLK && enable_latched;
endmodule

// ACCUMULATION STATION OF A LANE
module reach_lane_station (
  input logic clk_i,
  input logic rst_ni,
  input logic skid_valid_q,
  input logic main_valid_q,
  input logic accum_east_ready_i
);
  int skid_cycles = 0;
  int held_cycles = 0;

  always @(posedge clk_i) begin
    if (rst_ni) begin
      if (skid_valid_q) skid_cycles++;
      if (main_valid_q && !accum_east_ready_i) held_cycles++;
    end
  end

  final $display("PROBE %m skid_cycles %0d held_cycles %0d", skid_cycles, held_cycles);
endmodule

// COMPUTE CORE
module reach_core (
  input logic clk_i,
  input logic rst_ni,
  input logic busy_q,
  input logic freeze_q
);
  int freeze_cycles = 0;
  int starts = 0;
  logic busy_before = 1'b0;

  always @(posedge clk_i) begin
    if (rst_ni) begin
      if (busy_q && freeze_q) freeze_cycles++;
      if (busy_q && !busy_before) starts++;
    end
    busy_before <= busy_q;
  end

  final $display("PROBE %m freeze_cycles %0d starts %0d", freeze_cycles, starts);
endmodule

// RECEIVER WAIT AT THE LAST BEAT
module reach_receiver (
  input logic clk_i,
  input logic rst_ni,
  input logic last_beat,
  input logic accept,
  input logic active_q,
  input logic accum_valid_i
);
  int wait_valid = 0;      // last beat on the bus, not taken
  int wait_empty = 0;      // waiting for the last beat with the bus empty
  int longest = 0;
  int run = 0;

  always @(posedge clk_i) begin
    if (rst_ni && active_q && last_beat && !accept) begin
      if (accum_valid_i) wait_valid++;
      else wait_empty++;
      run++;
      if (run > longest) longest = run;
    end else begin
      run = 0;
    end
  end

  final $display("PROBE %m last_beat_wait_valid %0d last_beat_wait_empty %0d longest %0d",
                 wait_valid, wait_empty, longest);
endmodule

// ROUND SEQUENCER
module reach_round (
  input logic       clk_i,
  input logic       rst_ni,
  input logic [1:0] state_q,
  input logic [3:0] flight_q,
  input logic [1:0] subcarrier_q,
  input logic       refresh_enable_i,
  input logic       pilots_ready_o,
  input logic       refresh_start,
  input logic       core_busy_i
);
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FLIGHT = 2'd3;

  int flight_one_outside = 0;   // flight_q is 1 outside the flight state
  int index_differs = 0;        // idle cycles in which bit 0 of the index could be cleared
  int index_used = 0;           // ... while the core, which reads the index, is busy

  always @(posedge clk_i) begin
    if (rst_ni) begin
      if (flight_q == 4'd1 && state_q != FLIGHT) flight_one_outside++;
      if (state_q == IDLE && refresh_enable_i && pilots_ready_o && !refresh_start && subcarrier_q[0]) begin
        index_differs++;
        if (core_busy_i) index_used++;
      end
    end
  end

  final $display("PROBE %m flight_one_outside %0d index_differs %0d index_used %0d",
                 flight_one_outside, index_differs, index_used);
endmodule

// LANE COEFFICIENT STORE
// Cycles from the last coefficient write or keep before a swap to that swap.
module reach_coef_store (
  input logic clk_i,
  input logic rst_ni,
  input logic swap_i,
  input logic coef_write_i,
  input logic coef_keep_i
);
  longint last_word = -1;
  longint cycle = 0;
  longint closest = 1000000;

  always @(posedge clk_i) begin
    cycle++;
    if (rst_ni) begin
      if (swap_i && last_word >= 0) begin
        if (cycle - last_word < closest) closest = cycle - last_word;
        $display("PROBE %m swap %0d cycles after the last coefficient word", cycle - last_word);
        last_word = -1;
      end
      if (coef_write_i || coef_keep_i) last_word = cycle;
    end
  end

  final $display("PROBE %m closest_swap %0d", closest);
endmodule

// COMMIT POINT
// For each refresh done, the valid beats between the earliest swap that a done 11 cycles earlier could
// give and the real swap. With any such beat the early done would move the commit symbol.
module reach_commit (
  input logic clk_i,
  input logic core_rst_n,
  input logic refresh_done,
  input logic next_first,
  input logic beat_valid,
  input logic swap
);
  logic [10:0] first_history = '0;   // bit 0 is the previous cycle
  logic [10:0] valid_history = '0;
  bit  waiting = 1'b0;
  int  beats = 0;
  int  dones = 0;
  int  moved = 0;

  always @(posedge clk_i) begin
    if (core_rst_n) begin
      if (refresh_done) begin
        int earliest = -1;
        dones++;
        waiting = 1'b1;
        beats = 0;
        for (int age = 9; age >= 0; age--) begin
          if (earliest < 0 && first_history[age]) earliest = age;
        end
        if (earliest < 0 && next_first) earliest = -2;
        for (int age = 0; age < earliest; age++) begin
          if (valid_history[age]) beats++;
        end
        if (earliest >= 0) beats += int'(beat_valid);
        else if (earliest == -1) waiting = 1'b0;
        if (!waiting) $display("PROBE %m refresh done with no swap chance in the 11 cycles before it");
      end else if (waiting) begin
        beats += int'(beat_valid);
      end
      if (swap && waiting && !refresh_done) begin
        $display("PROBE %m early done would pass %0d valid beats before the real swap", beats);
        if (beats > 0) moved++;
        waiting = 1'b0;
      end
      first_history <= {first_history[9:0], next_first};
      valid_history <= {valid_history[9:0], beat_valid};
    end
  end

  final $display("PROBE %m refresh_dones %0d commit_symbol_moved %0d", dones, moved);
endmodule

bind eq_lane_accum_station reach_lane_station u_reach (.*);
bind eq_est_core reach_core u_reach (.*);
bind eq_est_receiver reach_receiver u_reach (.*);
bind eq_est_round reach_round u_reach (.*, .state_q(state_q), .flight_q(4'(flight_q)));
bind eq_lane_coef_store reach_coef_store u_reach (.*);
bind eq_top reach_commit u_reach (.*);
