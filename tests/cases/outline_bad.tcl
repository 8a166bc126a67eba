# Deliberately bad case for the outline check, sourced by scripts/check_outline.tcl after the layout is read.
# make check-outline-bad runs it and expects the check to fail on utilization and on the die's outline.

set block [ord::get_db_block]

# the die cut to a square
set die [$block getDieArea]
set side [$die dy]
set square [odb::Rect]
$square init [$die xMin] [$die yMin] [expr {[$die xMin] + $side}] [$die yMax]
$block setDieArea $square

# 3,000 extra buffers, some four points of the core
set master [[ord::get_db] findMaster sg13g2_buf_16]
for {set count 0} {$count < 3000} {incr count} {
  odb::dbInst_create $block $master spoiled_buffer$count
}
puts "spoiled: the die cut to a square, 3000 buffers added"
