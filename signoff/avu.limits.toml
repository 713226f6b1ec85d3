kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "table_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_frame_cycles"
max = 600

[[goal]]
figure = "die_area_um2"
max = 5360000
