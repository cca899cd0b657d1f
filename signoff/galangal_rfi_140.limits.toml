kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["snap_*", "thru_in*"]
modes = ["func"]
input_ns = [0.0, 2.83]

[[timing.port]]
name = ["thru_out*", "beam_*"]
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_throughput_pct"
min = 100.0

[[goal]]
figure = "bench_beam_latency_cycles"
max = 8

[[goal]]
figure = "bench_thru_latency_cycles"
min = 3
max = 3

[[goal]]
figure = "die_area_um2"
min = 4588000.0
max = 4589100.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.599
max = 1.601

[[goal]]
figure = "power_mw"
max = 49.5
