# The outline of run 10 on the current layout, sourced by scripts/check_outline.tcl
# after the layout is read. make check-outline-bad runs it and expects the check
# to fail on utilization: that core of 2112.48 x 1319.22 um holds the routed
# design near 51.7%, outside 53% +/- 0.5 point.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc box {x0 y0 x1 y1} {
  set rect [odb::Rect]
  $rect init [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  return $rect
}
$block setDieArea [box 0 0 2132.64 1341.90]
$block setCoreArea [box 10.08 11.34 2122.56 1330.56]
puts "spoiled: the die and core of run 10"
