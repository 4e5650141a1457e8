include = "signoff/eq_lane.limits.toml"
design = "designs/eq_lane.json"

[files]
synth = "build/lane/1_synth.v"
odb = "build/lane/6_final.odb"
gds = "build/lane/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/eq_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_lane.sdc"]

# PORT BUDGETS, FUNCTIONAL MODE
# From the bus plan, section Partition budgets

# Inputs registered at the receiving edge
[[timing.port]]
name = ["stream_west_i", "result_west_i", "accum_west_i", "accum_west_valid_i", "coef_east_i", "coef_east_valid_i", "status_east_i"]
modes = ["func"]
input_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"

# The downstream ready crosses the lane before its first register.
[[timing.port]]
name = ["accum_east_ready_i"]
modes = ["func"]
input_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rst_ni", "scan_en_i"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"

# Outputs that cross the lane from their register
[[timing.port]]
name = ["stream_east_o", "result_east_o", "accum_east_o", "accum_east_valid_o", "coef_west_o", "coef_west_valid_o", "status_west_o"]
modes = ["func"]
output_ns = [0.0, 0.500]
load_ff = 5.0

[[timing.port]]
name = ["accum_west_ready_o"]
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

# MEMORIES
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

# SCAN
[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_in_i", "scan_out_o"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis, and the RTL ties scan_out_o low"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "eq_lane_pilot_buffer"
text = ["if (!pilot_q) begin"]
reason = "a bin 0 finds the buffer FILLING only when a frame sync has cut the captured symbol, and the symbol that a frame sync starts is symbol 0 of a locked frame, which the top always marks as a pilot symbol"

# The bench builds the whole top, so it needs the other partition's memory models too.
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
