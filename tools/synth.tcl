# Synthesis of srch for the slow corner

# libraries: standard cells first, since the first sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)

# Registers stay as written so that the sign-off RTL check pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n ring_rst_n

# RTL_DEFINES, if set, names the design description's defines (SRCH_DEEP for
# the deep-bank derivative); without it the RTL elaborates as the base's.
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach name $::env(RTL_DEFINES) {
    lappend defines -define $name
  }
}
read_rtl -top $::env(TOP) {*}$defines {*}$::env(RTL_FILES)

# Constraints of the functional mode. The helper for port budgets lives outside the project.
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage > $::env(SYNTH_REPORTS)/cells.txt
report_estimate > $::env(SYNTH_REPORTS)/estimate.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.txt
write_netlist $::env(SYNTH_NETLIST)
