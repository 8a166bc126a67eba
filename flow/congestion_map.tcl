# Congestion map of a placed layout: a trial global route with the router's
# layer adjustments, its routing-congestion heat map as a picture and a table,
# and the usage of the logic bands between the macro levels.
# openroad -exit flow/congestion_map.tcl, with DEF, IMAGE, MAP and the flow's
# settings in the environment. OpenROAD reads the DEF, since the layout tool's
# database is of a newer revision.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTING_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTING_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTING_ADJUST_UPPER)
global_route -allow_congestion

gui::show {
  gui::set_display_controls "Rows/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::dump_heatmap Routing $::env(MAP)
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} false

# The logic bands lie between the macro levels, from the south: each band runs
# from the top of one level (macros whose heights overlap) to the bottom of
# the next.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set levels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend levels [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set merged {}
foreach level [lsort -real -index 0 $levels] {
  lassign $level y0 y1
  if {[llength $merged] && $y0 <= [lindex $merged end 1] + 10} {
    lset merged end 1 [expr {max([lindex $merged end 1], $y1)}]
  } else {
    lappend merged [list $y0 $y1]
  }
}
set bands {}
for {set index 1} {$index < [llength $merged]} {incr index} {
  lappend bands "band $index" [lindex $merged [expr {$index - 1}] 1] [lindex $merged $index 0]
}
if {[llength $bands] < 3} {
  puts "FAIL congestion map: the macro levels were not found"
  exit 1
}

# Each line of the map is a gcell: x0,y0,x1,y1,usage in percent of capacity.
set file [open $::env(MAP)]
gets $file header
if {$header ne "x0,y0,x1,y1,value (%)"} {
  puts "FAIL congestion map: unexpected header '$header'"
  exit 1
}
foreach {name low high} $bands {
  set values($name) {}
}
set count 0
while {[gets $file line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  if {![string is double -strict $value]} {
    puts "FAIL congestion map: unparsed line '$line'"
    exit 1
  }
  incr count
  set y [expr {($y0 + $y1) / 2.0}]
  foreach {name low high} $bands {
    if {$y > $low && $y < $high} {
      lappend values($name) $value
    }
  }
}
close $file
if {$count == 0} {
  puts "FAIL congestion map: the map is empty"
  exit 1
}
foreach {name low high} $bands {
  set list [lsort -real $values($name)]
  set n [llength $list]
  if {$n == 0} {
    puts "FAIL congestion map: no gcell in the $name band"
    exit 1
  }
  set sum 0.0
  set over90 0
  set over100 0
  foreach value $list {
    set sum [expr {$sum + $value}]
    if {$value > 90} { incr over90 }
    if {$value > 100} { incr over100 }
  }
  puts [format "congestion: %s band y %.1f to %.1f um, %d gcells, usage mean %.1f%%, 99th percentile %.1f%%, max %.1f%%, over 90%% %d, over 100%% %d" \
    $name $low $high $n [expr {$sum / $n}] [lindex $list [expr {int(0.99 * ($n - 1))}]] [lindex $list end] $over90 $over100]
}
