// Inverse store with valid bits and the readback snapshot.
module eq_est_inverse
  import eq_pkg::*;
(
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         scan_en_i,

  input  logic         core_read_i,
  input  logic         core_write_i,
  input  logic [7:0]   core_addr_i,       // {subcarrier, bin}
  input  logic [191:0] core_wdata_i,
  output logic         core_grant_o,
  output logic [191:0] core_rdata_o,
  output logic         core_rvalid_o,

  input  logic         readback_i,
  input  logic [7:0]   readback_addr_i,
  output logic [191:0] snapshot_o,
  output logic         snapshot_valid_o
);

  localparam int ENTRIES   = SUBCARRIERS * BINS;
  localparam int LOW_BITS  = 128;
  localparam int HIGH_BITS = 64;

  // PORT ARBITRATION
  // The copy has priority over the core for its one port cycle. A refresh
  // write of the same entry then lands wholly before or after the copy.
  logic core_request;

  assign core_request = core_read_i || core_write_i;
  assign core_grant_o = core_request && !readback_i;

  logic       port_enable_q;
  logic       port_write_q;
  logic [7:0] port_addr_q;
  logic       copy_port_q;    // copy read in the macros this cycle
  logic       copy_data_q;    // copy read data at the macro outputs

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      port_enable_q <= 1'b0;
      port_write_q  <= 1'b0;
      copy_port_q   <= 1'b0;
      copy_data_q   <= 1'b0;
    end else begin
      port_enable_q <= readback_i || core_request;
      port_write_q  <= core_grant_o && core_write_i;
      copy_port_q   <= readback_i;
      copy_data_q   <= copy_port_q;
    end
  end

  always_ff @(posedge clk_i) begin
    port_addr_q <= readback_i ? readback_addr_i : core_addr_i;
  end

  // WRITE DATA
  logic wdata_clk;

  eq_clock_gate u_wdata_gate (
    .clk_i         (clk_i),
    .enable_i      (core_grant_o && core_write_i),
    .test_enable_i (scan_en_i),
    .clk_o         (wdata_clk)
  );

  // Bits 191 to 188 of an entry are always 0, so they are not registered.
  localparam int DATA_BITS = R_ENTRIES * INV_ENTRY_WIDTH + INV_EXP_WIDTH;   // 188

  logic [DATA_BITS-1:0] wdata_q;
  logic [191:0]         wdata;
  logic                 unused_wdata;

  always_ff @(posedge wdata_clk) begin
    wdata_q <= core_wdata_i[DATA_BITS-1:0];
  end

  assign wdata = {{(192 - DATA_BITS){1'b0}}, wdata_q};
  assign unused_wdata = ^core_wdata_i[191:DATA_BITS];

  // INVERSE MACROS
  logic [191:0] rdata;

  eq_sram_256x128 u_low_sram (
    .clk_i    (clk_i),
    .enable_i (port_enable_q),
    .write_i  (port_write_q),
    .addr_i   (port_addr_q),
    .wdata_i  (wdata[LOW_BITS-1:0]),
    .rdata_o  (rdata[LOW_BITS-1:0])
  );

  eq_sram_256x64 u_high_sram (
    .clk_i    (clk_i),
    .enable_i (port_enable_q),
    .write_i  (port_write_q),
    .addr_i   (port_addr_q),
    .wdata_i  (wdata[LOW_BITS +: HIGH_BITS]),
    .rdata_o  (rdata[LOW_BITS +: HIGH_BITS])
  );

  // VALID BITS
  // A valid bit is set on the edge that stores its entry and is sampled in
  // the read cycle, which keeps data and valid bit consistent.
  logic valid_clk;

  eq_clock_gate u_valid_gate (
    .clk_i         (clk_i),
    .enable_i      ((port_enable_q && port_write_q) || !rst_ni),
    .test_enable_i (scan_en_i),
    .clk_o         (valid_clk)
  );

  logic [ENTRIES-1:0] entry_valid_q;

  always_ff @(posedge valid_clk) begin
    if (!rst_ni) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q[port_addr_q] <= 1'b1;
    end
  end

  logic read_valid_q;

  always_ff @(posedge clk_i) begin
    read_valid_q <= entry_valid_q[port_addr_q];
  end

  assign core_rdata_o  = rdata;
  assign core_rvalid_o = read_valid_q;

  // SNAPSHOT
  // The macros keep their contents through a core reset. The copy of an
  // entry whose valid bit is clear therefore reads as zero.
  logic snapshot_clk;

  eq_clock_gate u_snapshot_gate (
    .clk_i         (clk_i),
    .enable_i      (copy_data_q || !rst_ni),
    .test_enable_i (scan_en_i),
    .clk_o         (snapshot_clk)
  );

  logic [191:0] snapshot_q;
  logic         snapshot_valid_q;

  always_ff @(posedge snapshot_clk) begin
    if (!rst_ni) begin
      snapshot_q       <= '0;
      snapshot_valid_q <= 1'b0;
    end else begin
      snapshot_q       <= read_valid_q ? rdata : '0;
      snapshot_valid_q <= read_valid_q;
    end
  end

  assign snapshot_o       = snapshot_q;
  assign snapshot_valid_o = snapshot_valid_q;

  // PROTOCOL CHECKS
  // Checks wait for the first reset, because a gate-level run starts from
  // random states. A bit variable starts at 0. The reset counts once it has
  // been low for two cycles, because each estimator unit registers its own
  // reset and a random first state can hold one unit's reset low for a
  // single cycle while the units that feed it run on.
  bit reset_low_q;
  bit reset_seen;

  always @(posedge clk_i) begin
    reset_low_q <= !rst_ni;
    if (!rst_ni && reset_low_q) begin
      reset_seen <= 1'b1;
    end
    if (rst_ni && reset_seen) begin
      assert (!(core_read_i && core_write_i))
        else $error("inverse store read and write requested together");
    end
  end

endmodule
