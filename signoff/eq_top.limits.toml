# Castlegate-EQ top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 18000                    # the top's own logic, twice its 9,000-cell estimate

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% per rail; each partition has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0               # crossings and asynchronous inputs: one core_clk period

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["fft_*"]                 # west: FFT bins in, alignment return out
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cr_*"]                  # east: carrier recovery data out, status in
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["frame_sync_i"]          # north: frame sync on core_clk
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ring_data_*", "ring_valid_*"]   # north: register ring on ring_clk
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# CLOCK AND RESET PORTS, BOTH MODES
[[timing.port]]
name = ["clk_i", "ring_clk_i", "rst_ni", "ring_rst_ni"]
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

# GOALS FROM THE TESTBENCH
[[goal]]
figure = "bench_latency_cycles"          # west port to east port, worst subcarrier
max = 11

[[goal]]
figure = "bench_latency_spread_cycles"   # largest minus smallest over the four subcarriers
max = 0

[[goal]]
figure = "refresh_work"                  # a full refresh takes at most 42,000 / MULTIPLIERS cycles
value = "bench_refresh_cycles * bench_multipliers"
max = 42000

# OUTLINE, FROM RTL FREEZE
# Lanes at 54%, channels of at most 12 um and an estimator at 52% with the routing band below its 84 um
# memories that its routed runs needed give a die about 244 um tall; the strip's 2.4:1 then needs about
# 585 um of width, so about 143,000 um2, with room for row and site rounding.
[[goal]]
figure = "die_area_um2"
max = 145000

[[goal]]
figure = "die_aspect"                    # width over height, west to east over south to north
value = "die_width_um / die_height_um"
min = 2.4
max = 2.6
