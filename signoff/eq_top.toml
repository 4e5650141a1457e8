include = ["signoff/eq_top.limits.toml", "signoff/eq_top.power.toml"]
design = "designs/eq_top.json"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/eq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_top.sdc"]

# HARDENED PARTITIONS
[[macro]]
name = "eq_lane"
lef = "build/lane/abstract/eq_lane.lef"
gds = "build/lane/6_final.gds"
lib = { slow = "build/lane/abstract/eq_lane_slow.lib", typical = "build/lane/abstract/eq_lane_typical.lib", fast = "build/lane/abstract/eq_lane_fast.lib" }

[[macro]]
name = "eq_estimator"
lef = "build/estimator/abstract/eq_estimator.lef"
gds = "build/estimator/6_final.gds"
lib = { slow = "build/estimator/abstract/eq_estimator_slow.lib", typical = "build/estimator/abstract/eq_estimator_typical.lib", fast = "build/estimator/abstract/eq_estimator_fast.lib" }

# MEMORIES INSIDE THE PARTITIONS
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

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["fft_align_o[12]", "fft_align_o[13]", "fft_align_o[14]"]
reason = "the interface document (Status relay and alignment) defines bits 14 to 12 of the alignment word as 0"

# SCAN
[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_in_i", "scan_out_o"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis, and the RTL ties scan_out_o low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_ni", "ring_rst_ni"]
modes = ["func"]
reason = "outside pins, each taken into its own domain by a two-flop reset synchroniser"

# Shift mode leaves the scan enable free, so the check searches it too, with test mode at 1.
[[crossing]]
scheme = "other"
from = ["rst_ni", "ring_rst_ni"]
modes = ["shift"]
reason = "test mode bypasses both reset synchronisers, so each reset pin reaches its domain's reset registers directly; the tester holds both resets still while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_crossing.ring_req_q", "u_ring_crossing.core_ack_q"]
reason = "request and acknowledge of the ring handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.ring_write_q", "u_ring_crossing.ring_addr_q", "u_ring_crossing.ring_wdata_q", "u_ring_crossing.core_rdata_q"]
reason = "held while the request is open, and sampled only once the synchronised request or acknowledge is seen"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "eq_lane_pilot_buffer"
text = ["if (!pilot_q) begin"]
reason = "a bin 0 finds the buffer FILLING only when a frame sync has cut the captured symbol, and the symbol that a frame sync starts is symbol 0 of a locked frame, which the top always marks as a pilot symbol"
