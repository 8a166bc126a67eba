# Deliberately bad case for the clock report, sourced by scripts/clock_report.tcl after the layout is read.
# make clock-report-bad runs it and expects every corner to fail.

# four delay cells in front of the clock pin of the path_valid register
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach inst [$block getInsts] {
  if {[string match u_pathlist.path_valid* [$inst getName]]} {
    set flop $inst
  }
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
lassign [$flop getLocation] x y
$clock_pin disconnect
for {set step 0} {$step < 4} {incr step} {
  set delay [odb::dbInst_create $block $master spoiled_clock_delay$step]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block spoiled_clock$step]
  [$delay findITerm X] connect $net
}
$clock_pin connect $net
puts "spoiled: [$flop getName] clocked through four delay cells"
