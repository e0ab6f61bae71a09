kind = "block"
kit = "asap7"
cells = 102000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "s_ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[power]
macro_mw.fakeram_256x64 = 3.41
macro_mw.fakeram7_256x256 = 6.82
macro_mw.fakeram7_64x256 = 5.68

[[goal]]
figure = "bench_tile_cycles"
max = 512
