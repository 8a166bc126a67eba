# Zevio-SRCH path searcher, level srch_deep: the specification's limits of the
# deep-bank derivative, whose coherent store is two 512x64 macros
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
max_delay_ns = 7.2338

# core clock, 36 times the chip rate
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2338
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

# two 512x64 coherent banks for four 256x64 save 72,517 um2 of macro area:
# 1.382 mm2 of cells and macros at 53% utilization and 1.6:1 give a core of
# about 2,043 x 1,277 um and, with the pin margins, a die of about
# 2,667,000 um2; the limit leaves about 1.2% for the banks' sharing logic
[[goal]]
figure = "die_area_um2"
max = 2700000
