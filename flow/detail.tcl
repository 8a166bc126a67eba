# Repair and detailed placement

source flow/load.tcl

# Port buffers, and buffer trees for wide nets. scan_en and test_mode are held
# by case analysis, so their nets are named to get trees too.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_limits

# setup at the slow corner, on estimated wires and ideal clocks
repair_timing -setup

detailed_placement
improve_placement
optimize_mirroring
check_placement
check_macros
check_constrained

# The new buffers join the supplies by the rules kept from the grid stage.
global_connect
check_supplies

# reports
file mkdir $::env(REPORTS)
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -format end \
  > $::env(REPORTS)/placed_setup_ends.txt
report_checks -path_delay max -corner slow -path_group clk -group_path_count 10 \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS)/placed_setup_clk.txt
report_checks -path_delay max -corner slow -group_path_count 3 \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS)/placed_setup_groups.txt
report_failing_ends slow $::env(REPORTS)/placed_failing.json
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/placed_limits.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
