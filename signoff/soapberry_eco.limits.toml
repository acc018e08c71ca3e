kind = "block"
kit = "ihp-sg13g2"
cells = 220000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8
max_delay_ns = 7.14

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.06, 0.23]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 10.172
uncertainty_ns = [0.06, 0.30]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.23]

[[timing.clock]]
name = "fe_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.30]

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
load_ff = 25

[[timing.port]]
name = "done"
modes = ["func"]
output_ns = [0.0, 3.85]
load_ff = 25

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_fir_cycles"
max = 4128

# outline frozen with the RTL, 2530 x 1895 um
[[goal]]
figure = "die_area_um2"
min = 4794000
max = 4794400

# workload power at the signed-off period, from release 1.3: a tenth below release 1.2's 107.97 mW
[[goal]]
figure = "power_mw"
max = 97.0

# ECO REVISION
# At most 3% of the base's instances may be added, resized or moved: 3,414 of the
# 113,816 in the routed base of run f23, fill cells aside.
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 3414
