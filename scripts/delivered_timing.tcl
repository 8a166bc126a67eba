# Setup and hold of one mode at one corner, from the delivered views alone
# openroad -exit scripts/delivered_timing.tcl, with MODE, CORNER, LIBS, NETLIST, SDC and SPEF in the environment

# kit
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# delivered netlist and constraints
read_verilog $::env(NETLIST)
link_design srch

# The constraints must stand alone, so every command is a plain SDC command:
# no source, proc or other Tcl, and no file outside the delivery.
set sdc_commands {current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
  set_clock_latency set_clock_transition set_clock_groups set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_case_analysis set_timing_derate set_driving_cell set_input_transition set_load
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_units set_operating_conditions}
set channel [open $::env(SDC)]
set text [regsub -all {\\\n} [read $channel] { }]
close $channel
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+)} $line -> command] && ![string match "#*" $command] && $command ni $sdc_commands} {
    puts "FAIL delivered_timing $::env(MODE) $::env(CORNER): [file tail $::env(SDC)] holds '$command', which is no plain SDC command"
    exit 1
  }
}

# A line that matches nothing or can't run would leave a port or a path
# untimed, so any warning or error stops the run.
with_output_to_variable log {
  set ::sdc_failed [catch {read_sdc $::env(SDC)} ::sdc_error]
}
puts -nonewline $log
if {$::sdc_failed} {
  regexp -line {^.*ERROR.*$} $log ::sdc_error
  puts "FAIL delivered_timing $::env(MODE) $::env(CORNER): [file tail $::env(SDC)] does not read: $::sdc_error"
  exit 1
}
if {[regexp -line {^.*(WARNING|ERROR).*$} $log line]} {
  puts "FAIL delivered_timing $::env(MODE) $::env(CORNER): [file tail $::env(SDC)] does not read cleanly: $line"
  exit 1
}

source [file dirname [info script]]/read_parasitics.tcl

# worst slack over every check, recovery, removal and clock gating included
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4
puts [format "delivered_timing %s %s: setup WNS %.6f ns, hold WNS %.6f ns" $::env(MODE) $::env(CORNER) $setup $hold]
