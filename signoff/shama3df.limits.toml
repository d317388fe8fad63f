kind = "block"
kit = "ihp-sg13g2"
cells = 208000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.86

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.86
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk_apb"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# west segment stream
[[timing.port]]
name = ["seg_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

# east track stream
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
output_ns = [0.0, 3.1]

# APB slave
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput and latency
[[goal]]
figure = "bench_event_cycles"
max = 48

[[goal]]
figure = "bench_max_latency_cycles"
max = 128

# nine 512x64 SRAMs
[[goal]]
figure = "macro_area_um2"
min = 1350900

# outline
[[goal]]
figure = "die_area_um2"
max = 7000000

# outline at 62% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5960000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62
