kind = "block"
kit = "asap7"

# twice the planned 51,000 placed cells
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 4.0

# functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# test ports
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# stream ports
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.38]

# ahb-lite slave
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 2.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained run
[[goal]]
figure = "bench_out_words_per_8192"
min = 1280

[[goal]]
figure = "bench_tree_conflict_stalls"
max = 0

# outline fixed at RTL freeze: 3:2 die of 253.53 by 169.02 um at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 42851
max = 42852
