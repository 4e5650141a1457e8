// Two-entry skid buffer on the accumulation bus.
module eq_top_accum_station import eq_pkg::*; (
  input  logic                   clk_i,
  input  logic                   rst_ni,
  input  logic [ACCUM_WIDTH-1:0] data_i,
  input  logic                   valid_i,
  output logic                   ready_o,
  output logic [ACCUM_WIDTH-1:0] data_o,
  output logic                   valid_o,
  input  logic                   ready_i
);

  logic [ACCUM_WIDTH-1:0] out_q;
  logic                   out_valid_q;
  logic [ACCUM_WIDTH-1:0] skid_q;
  logic                   skid_valid_q;
  logic                   ready_q;

  // HANDSHAKE
  // Ready leaves from a register and the downstream ready is used as it
  // comes, so each hop's ready loop holds one register. A beat accepted
  // while the output stalls waits in the skid register.
  logic accept;
  logic out_free;
  logic out_load;
  logic skid_load;
  logic skid_valid_next;

  assign accept          = valid_i && ready_q;
  assign out_free        = !out_valid_q || ready_i;
  assign out_load        = out_free && (skid_valid_q || accept);
  assign skid_load       = !out_free && accept;
  assign skid_valid_next = !out_free && (skid_valid_q || accept);

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= skid_valid_q || accept;
      end
      skid_valid_q <= skid_valid_next;
      ready_q      <= !skid_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk_i) begin
    if (out_load) begin
      out_q <= skid_valid_q ? skid_q : data_i;
    end
    if (skid_load) begin
      skid_q <= data_i;
    end
  end

  assign ready_o = ready_q;
  assign data_o  = out_q;
  assign valid_o = out_valid_q;

  // HANDSHAKE CHECKS
  // Checks wait for the first reset, because a gate-level run starts from random
  // states. A bit variable starts at 0. The reset counts once it has been low
  // for two cycles, because the top's reset comes from registered copies, and a
  // random first state can hold one copy low for a single cycle while the
  // registers that feed this unit run on.
  bit reset_low_q;
  bit reset_seen;

  always @(posedge clk_i) begin
    reset_low_q <= !rst_ni;
    if (!rst_ni && reset_low_q) begin
      reset_seen <= 1'b1;
    end
    if (rst_ni && reset_seen) begin
      assert (!(accept && skid_valid_q))
        else $error("beat accepted while the skid register is full");
      assert (!skid_valid_q || out_valid_q)
        else $error("skid register holds a beat ahead of the output");
    end
  end

endmodule
