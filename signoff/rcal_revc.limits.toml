# rcal, revision C: the specification's limits (revision B's stepping with the reflectivity rounded to nearest)

kind = "block"
kit = "ihp-sg13g2"

# about 31,000 cells as placed were first estimated; this bar is set at twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.143

[[timing.clock]]
name = ["regclk"]
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# port budgets by mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["temp_*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# points in (west) and records out (north), as in revision B
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 3.71]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
output_ns = [0.0, 3.57]

# other functional ports, credits in among them
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.86]
output_ns = [0.0, 2.86]

[[timing.port]]
name = ["clk", "regclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained burst with distinct banks, from the workload run
[[goal]]
figure = "bench_points_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 16

# outline fixed at RTL freeze: 1.4:1 at 53% starting utilization, 2,233.44 by 1,595.16 um
[[goal]]
figure = "die_area_um2"
max = 3563000
