# Zevio-SRCH path searcher, level srch_deep_fast: the specification's limits of
# the deep-bank derivative's fast grade, the same layout timed at 153.60 MHz
kind = "block"
kit = "ihp-sg13g2"

# planned size 30,000 placed cells; this is the ceiling
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.5104

# core clock of the fast grade, 40 times the chip rate
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.5104
uncertainty_ns = [0.05, 0.22]

# ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "path_*"
modes = ["func"]
input_ns = [0.0, 3.25]
output_ns = [0.0, 3.25]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# throughput: one 256-delay window per 65,536 / LANES cycles, with 300 cycles of tail
[[goal]]
figure = "window_overhead_cycles"
value = "bench_window_cycles - 65536 / bench_lanes"
max = 300

# a decision's last coherent update within the window time plus 300 cycles
[[goal]]
figure = "update_overhead_cycles"
value = "bench_update_latency_cycles - 65536 / bench_lanes"
max = 300

# the outline of the standard grade: one layout serves both grades
[[goal]]
figure = "die_area_um2"
max = 2700000
