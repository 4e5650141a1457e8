include = "signoff/eq_estimator.limits.toml"
design = "designs/eq_estimator.json"

[files]
synth = "build/estimator/1_synth.v"
odb = "build/estimator/6_final.odb"
gds = "build/estimator/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/eq_estimator.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_estimator.sdc"]

# PORT BUDGETS, FUNCTIONAL MODE
# From the bus plan, section Partition budgets

# Inputs registered at the receiving edge
[[timing.port]]
name = ["accum_i", "accum_valid_i", "commit_i", "cfg_valid_i", "cfg_write_i", "cfg_addr_i", "cfg_wdata_i"]
modes = ["func"]
input_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rst_ni", "scan_en_i"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"

# Outputs launched away from the edge
[[timing.port]]
name = ["coef_o", "coef_valid_o", "cfg_ack_o", "cfg_rdata_o"]
modes = ["func"]
output_ns = [0.0, 0.500]
load_ff = 5.0

# The top uses the ready directly, and the refresh done pulse travels far, so both leave registers at the edge.
[[timing.port]]
name = ["accum_ready_o", "refresh_done_o"]
modes = ["func"]
output_ns = [0.0, 0.700]
load_ff = 5.0

[[timing.port]]
name = ["scan_in_i", "scan_out_o"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# CLOCK, BOTH MODES
[[timing.port]]
name = ["clk_i"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# UNREAD INPUTS
# The bin and beat tags of each readout beat are compared with the receiver's own counters by an
# assertion only; the logic counts bins and beats itself, so synthesis reads no tag bit.
[[allow]]
what = "unread_input"
names = ["accum_i[128]", "accum_i[129]", "accum_i[130]", "accum_i[131]", "accum_i[132]", "accum_i[133]",
  "accum_i[134]", "accum_i[135]"]
reason = "the bin and beat tags of a readout beat are only checked by the receiver's assertion against its own counters"

# MEMORIES
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_in_i", "scan_out_o"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis, and the RTL ties scan_out_o low"

# The bench builds the whole top, so it needs the other partition's memory models too.
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]
