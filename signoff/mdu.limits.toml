# Mode-decision unit, revision A: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 33,000
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.142

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.214]

# Functional port budgets; a stream's ready takes its interface's budget
[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_ns = [0.0, 3.57]
output_ns = [0.0, 3.57]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 2.86]
output_ns = [0.0, 2.86]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 3.21]
output_ns = [0.0, 3.21]

[[timing.port]]
name = ["ent_*"]
modes = ["func"]
input_ns = [0.0, 3.21]
output_ns = [0.0, 3.21]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan shift at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained rate with eight candidates, from the workload run
[[goal]]
figure = "bench_cycles_per_macroblock"
max = 640
