# Utilization and outline of the routed srch layout
# openroad -exit scripts/check_outline.tcl, with DEF, the views and the limits in the environment

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}

# cells and macros over the core; fill and decap cells are left out
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "FAIL outline: the layout has no core rows"
  exit 1
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
# The core is sized for the target, so utilization may stray from it by the
# window either way: below it, the block is larger than specified.
set target $::env(UTILIZATION_TARGET)
set window $::env(UTILIZATION_WINDOW)
puts [format "check_outline: %d cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.2f%% (%s%% +/- %s point)" \
  $cells $cell_area $macro_area $core_area $utilization $target $window]
if {abs($utilization - $target) > $window} {
  lappend faults [format "utilization %.2f%% is more than %s point from %s%%" $utilization $window $target]
}

# a rectangle of the given aspect ratio, wider than high, for the die and the core
set die [$block getDieArea]
foreach {name box} [list die $die core $core] {
  set width [expr {double([$box dx]) / $dbu}]
  set height [expr {double([$box dy]) / $dbu}]
  set ratio [expr {$width / $height}]
  set off [expr {abs($ratio / $::env(ASPECT_RATIO) - 1) * 100}]
  puts [format "check_outline: %s %.2f x %.2f um, %.4f:1 (%.2f%% from %s:1)" $name $width $height $ratio $off $::env(ASPECT_RATIO)]
  if {$off > $::env(ASPECT_TOLERANCE_PCT)} {
    lappend faults [format "%s is %.4f:1, more than %s%% from %s:1" $name $ratio $::env(ASPECT_TOLERANCE_PCT) $::env(ASPECT_RATIO)]
  }
}

foreach fault $faults {
  puts "FAIL outline: $fault"
}
if {[llength $faults]} {
  puts "check_outline: FAIL"
  exit 1
}
puts "check_outline: PASS"
