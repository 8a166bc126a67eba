# Deliberately bad case for scripts/uncertainty_pairs.py (make
# uncertainty-pairs-bad), in write_sdc's form: both clocks carry both checks,
# one pin carries both, and one pin carries a setup margin alone, which must
# fail.
create_clock -name clk -period 7.2338 [get_ports {clk}]
create_clock -name ring_clk -period 40.0000 [get_ports {ring_clk}]
set_clock_uncertainty -setup 0.2200 clk
set_clock_uncertainty -hold 0.0500 clk
set_clock_uncertainty -setup 0.2200 ring_clk
set_clock_uncertainty -hold 0.0500 ring_clk
set_clock_uncertainty -setup 0.3901 [get_pins {u_window.step_last$_DFF_PP0_/CLK}]
set_clock_uncertainty -setup 0.3901 [get_pins {u_window.bank2_pin[3]$_DFF_PP0_/CLK}]
set_clock_uncertainty -hold 0.0500 [get_pins {u_window.bank2_pin[3]$_DFF_PP0_/CLK}]
