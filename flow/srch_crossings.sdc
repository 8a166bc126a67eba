# srch clock-domain crossings, the same in every mode
# Each is bounded by one core clock period from launch to the first capture,
# whatever the two clocks' latencies, and has no hold check between the
# unrelated clocks. The period is the grade's CLK_PERIOD, as in the mode's
# constraints.
if {![info exists ::env(CLK_PERIOD)] || ![string is double -strict $::env(CLK_PERIOD)]} {
  error "srch_crossings.sdc: CLK_PERIOD, the core clock's period in ns, is not set"
}
set crossing_bound $::env(CLK_PERIOD)

# Start request from the ring node, a level read through its own synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {u_seq.u_job_req_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_seq.u_job_req_sync.first_stage*/D}]

# Abort request from the ring node, a level read through its own synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {u_seq.u_abort_req_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_seq.u_abort_req_sync.first_stage*/D}]

# Acknowledge of the core's reset flag, a level read through its own synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {u_seq.u_fresh_ack_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_seq.u_fresh_ack_sync.first_stage*/D}]

# The core's job status levels (acknowledge, aborted, late, active, reset flag)
# into the ring node's five-bit synchronizer. Aborted and late are static while
# the acknowledge is high.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_ring.u_core_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ring.u_core_sync.first_stage*/D}]

# Job configuration registers of the ring node into the core's copies, which
# load at the edge that takes the start request. The ring refuses writes to
# them from the start request until the core is idle again, so they are static
# when the copies load. A ring reset that clears them also drops the request,
# and the job is cancelled before anything but data follows the copies.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_ring.code_number* u_ring.window_base* u_ring.coherent_m1* u_ring.intervals_m1*}] -to [get_cells {u_seq.job_code_number* u_seq.job_window_base* u_seq.job_coherent_m1* u_seq.job_intervals_m1*}]
set_false_path -hold -from [get_cells {u_ring.code_number* u_ring.window_base* u_ring.coherent_m1* u_ring.intervals_m1*}] -to [get_cells {u_seq.job_code_number* u_seq.job_window_base* u_seq.job_coherent_m1* u_seq.job_intervals_m1*}]
