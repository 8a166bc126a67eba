# srch constraints, functional mode

# The core clock's period is the speed grade's, from the variable CLK_PERIOD
# (sign-off's mode variable, the flow's setting): 7.2338 ns in the standard
# grade, 6.5104 ns in the fast one. Every delay below that derives from it
# follows it.
if {![info exists ::env(CLK_PERIOD)] || ![string is double -strict $::env(CLK_PERIOD)]} {
  error "srch_func.sdc: CLK_PERIOD, the core clock's period in ns, is not set"
}
set clk_period $::env(CLK_PERIOD)

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
}

# supply droop
# The droop estimate's worst full-load cycle leaves two regions over the
# 57.6 mV budget, by at most the millivolts below (doc/plan.rst, Decoupling:
# run 22 read 5.0 and 6.0 mV, run 26 on the routed layout 3.0 and 11.8 mV,
# run 28 8.7 and 12.6 mV; since each placement moves them by up to 6 mV, the
# figures keep more than 3 mV in hand over the last). Cells
# at the slow corner take up to 1.96% more delay for each 10 mV, so the
# registers of those regions take that share of the period as extra setup
# uncertainty. The excess depends on the layout, so each outline has its row
# in the one table below, which the droop check (scripts/checks.mk) reads too;
# the outline is the variable OUTLINE (sign-off's mode variable, the flow's
# setting): base, column or deep (doc/plan.rst, Column outline and Deep-bank
# derivative, for their rows).
set droop_excess_mv_by_outline {base {window 12.0 rotator 16.0} column {window 16.0 rotator 20.0} deep {window 12.0 rotator 16.0}}
if {![info exists ::env(OUTLINE)] || ![dict exists $droop_excess_mv_by_outline $::env(OUTLINE)]} {
  error "srch_func.sdc: OUTLINE, the layout's outline (base, column or deep), is not set"
}
set droop_excess_mv [dict get $droop_excess_mv_by_outline $::env(OUTLINE)]
set droop_registers {window {u_window.*/CLK} rotator {g_rotator*.u_rotator.*/CLK}}
# The deep-bank derivative's rotator region also holds the shared banks'
# registers and the drain delay, which run on the rotators' clock beside them.
if {$::env(OUTLINE) eq "deep"} {
  dict set droop_registers rotator {g_rotator*.u_rotator.*/CLK u_drain_delay.*/CLK u_coherent_bank*.*/CLK}
}
# A pin's uncertainty replaces the clock's for both checks, so these pins
# are given the clock's 50 ps of hold uncertainty as well: droop is held in
# setup alone.
foreach {region excess_mv} $droop_excess_mv {
  set pins [get_pins [dict get $droop_registers $region]]
  set_clock_uncertainty -setup [expr {0.22 + $clk_period * 0.00196 * $excess_mv}] $pins
  set_clock_uncertainty -hold 0.05 $pins
}

# mode
# Functional mode holds scan off and takes resets through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# samples
set_input_delay {*}$core -max 2.9 [get_ports smp_*]
set_input_delay {*}$core -min 0.0 [get_ports smp_*]

# decisions
set_input_delay {*}$core -max 3.6 [get_ports {dec_valid dec_symbol* dec_bit}]
set_input_delay {*}$core -min 0.0 [get_ports {dec_valid dec_symbol* dec_bit}]
set_output_delay {*}$core -max 3.6 [get_ports dec_ready]
set_output_delay {*}$core -min 0.0 [get_ports dec_ready]

# path report
set_output_delay {*}$core -max 3.25 [get_ports {path_valid path_delay* path_bin* path_energy* path_last}]
set_output_delay {*}$core -min 0.0 [get_ports {path_valid path_delay* path_bin* path_energy* path_last}]
set_input_delay {*}$core -max 3.25 [get_ports path_ready]
set_input_delay {*}$core -min 0.0 [get_ports path_ready]

# ring
set_input_delay {*}$ring -max 20.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# scan chains, half of each chain's clock; chain 8 is on the ring clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {$clk_period / 2}] [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core -min 0.0 [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core -max [expr {$clk_period / 2}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 20.0 [get_ports scan_in[8]]
set_input_delay {*}$ring -min 0.0 [get_ports scan_in[8]]
set_output_delay {*}$ring -max 20.0 [get_ports scan_out[8]]
set_output_delay {*}$ring -min 0.0 [get_ports scan_out[8]]

# resets
# Both resets assert at once and release through two-flop synchronizers, so only their wires are bounded.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# deep-bank derivative's coherent banks
# The 512x64 macro gives its read data 6.42 to 6.56 ns after its clock at the
# slow corner, more than the fast grade's period, so each bank access is
# followed by one cycle without access and the pin-edge registers load at the
# second edge after the read (rtl/srch_coherent_pair.sv): two cycles for
# setup, and hold against the launching edge itself. The read-latency model
# model/RM_IHPSG13_1P_512x64_c2_bm_bist.v proves it in every simulation: it
# drives random data until just before the second edge after a read and
# stops the run on an access in the cycle after an access (doc/plan.rst,
# Deep coherent store).
if {$::env(OUTLINE) eq "deep"} {
  set_multicycle_path -setup 2 -from [get_pins {u_coherent_bank*.u_macro/A_CLK}] -to [get_pins {u_coherent_bank*.pin_first*/D u_coherent_bank*.pin_second*/D}]
  set_multicycle_path -hold 1 -from [get_pins {u_coherent_bank*.u_macro/A_CLK}] -to [get_pins {u_coherent_bank*.pin_first*/D u_coherent_bank*.pin_second*/D}]
}

source flow/srch_crossings.sdc
