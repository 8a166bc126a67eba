# Timing of both modes and the block's timing view at one corner, in a session of its own

# Only this corner's libraries are read: with several loaded, a view takes
# the slow clock-to-output at every corner.
set_thread_count $::env(THREADS)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_spef -name parasitics $::env(FINAL_DIR)/spef/$::env(CORNER).spef
source flow/checks.tcl
set ::clock_tree_built 1

# The view's constraints are the functional ones without the driving cell,
# which would count into every arc and hide hold at the chip top.
set view_sdc $::env(FINAL_DIR)/views/srch_func_view.sdc
file mkdir [file dirname $view_sdc]
set sdc [open $::env(FUNC_SDC)]
set out [open $view_sdc w]
foreach line [split [read $sdc] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $out $line
  }
}
close $sdc
close $out

# slack of each mode
set summary [open $::env(FINAL_DIR)/views/slack_$::env(CORNER).txt w]
foreach {mode sdc} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC) view $view_sdc] {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $::env(CORNER_LIBS) -spef parasitics
  read_constraints $sdc
  set scene [sta::find_scene $mode]
  set line [format "%s %-5s setup WNS %7.3f TNS %9.3f hold WNS %7.3f TNS %9.3f (ns)" $::env(CORNER) $mode \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  puts $line
  puts $summary $line
  report_checks -path_delay min_max -scenes $mode -group_path_count 5 -format end \
    > $::env(FINAL_DIR)/views/paths_$::env(CORNER)_$mode.txt
}
close $summary

write_timing_model -scene view -library_name srch_$::env(CORNER) -cell_name srch $::env(FINAL_DIR)/views/srch_$::env(CORNER).lib
