# Castlegate-EQ estimator partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000                    # twice the 21,000-cell estimate

[limits]
ir_drop_pct = 1.0                # the partition's share of the 3% per rail; the top has 2.0

[routing]
top_layer = "M5"

[timing]
max_delay_ns = 1.0

[power]
macro_mw.fakeram_256x128 = 3.0         # averages and inverse, the specification's estimate
macro_mw.fakeram_256x64 = 2.0          # inverse, the specification's estimate

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]
