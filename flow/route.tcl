# Routing: port diodes, global route and repair, antennas, detailed route, fill

set ::clock_tree_built 1
source flow/load.tcl
read_modes

# The OPTIONS.WIDE change puts two more gates into the path list's loop, which
# cost 0.24 ns at 6.5104 ns in run 25's trial ECO, so the repair keeps
# LOOP_SETUP_MARGIN in hand at the list's entries. The constraints that
# sign-off reads are unchanged.
proc hold_loop_margin {} {
  set pins [get_pins {u_pathlist.entry_*/CLK}]
  set_clock_uncertainty -setup [expr {0.22 + $::env(LOOP_SETUP_MARGIN)}] $pins
  # a pin's uncertainty replaces the clock's for both checks
  set_clock_uncertainty -hold 0.05 $pins
}
hold_loop_margin

set block [ord::get_db_block]

# The chip top's wires reach the input buffers through the block's pins, and
# the block's abstract carries no antenna values. Each input gets a diode at
# its pin, so that the top's router need not protect these gates.
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  set inst [odb::dbInst_create $block $diode "port_diode_[string map {[ _ ] {}} [$bterm getName]]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$bterm getNet]
  incr diodes
}
puts "route: $diodes diodes at the input ports"
detailed_placement
global_connect

# global route
set_global_routing_layer_adjustment Metal2 $::env(ROUTING_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTING_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTING_ADJUST_UPPER)
file mkdir $::env(REPORTS)
global_route -congestion_report_file $::env(REPORTS)/route_congestion.rpt
estimate_parasitics -global_routing
report_scenes global

# repair on global routes
repair_design
repair_timing -setup
repair_hold
detailed_placement
global_route
estimate_parasitics -global_routing
report_scenes repaired

# antennas
repair_antennas $::env(ANTENNA_CELL)
detailed_placement
global_connect
global_route
check_antennas -report_file $::env(REPORTS)/route_antennas_global.txt

# Decoupling cells go into the free rows before detailed routing, so that the
# router keeps its wires clear of their Metal1. Decap more than one TopMetal1
# stripe pitch away serves a load little within a cycle, and the window,
# lanes and rotators need more than their own rows can hold (doc/plan.rst,
# Decoupling). So every free gap takes decap, less a reserve for the repair
# on extracted routes, which fill takes for now.
set site [[lindex [$block getRows] 0] getSpacing]
set cells_by_row {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell [$inst getBBox]
    dict lappend cells_by_row [$cell yMin] [list [$cell xMin] [$cell xMax]]
  }
}
set decaps {}
foreach {name farads} $::env(DECAP_CELLS) {
  set master [[ord::get_db] findMaster $name]
  lappend decaps $master [expr {[$master getWidth] / $site}] $farads
}
set count 0
set capacitance 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set edges {}
  if {[dict exists $cells_by_row $y]} {
    foreach edge [dict get $cells_by_row $y] {
      if {[lindex $edge 1] > [$box xMin] && [lindex $edge 0] < [$box xMax]} {
        lappend edges $edge
      }
    }
  }
  set x [$box xMin]
  foreach edge [concat [lsort -integer -index 0 $edges] [list [list [$box xMax] [$box xMax]]]] {
    lassign $edge start end
    set sites [expr {int(($start - $x) / $site * (1.0 - $::env(DECAP_RESERVE)))}]
    set place $x
    foreach {master width farads} $decaps {
      while {$sites >= $width} {
        set inst [odb::dbInst_create $block $master "decap_$count"]
        $inst setOrient [$row getOrient]
        $inst setLocation $place $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set place [expr {$place + [$master getWidth]}]
        set sites [expr {$sites - $width}]
        set capacitance [expr {$capacitance + $farads}]
        incr count
      }
    }
    set x [expr {max($x, $end)}]
  }
}
puts [format "route: %d decap cells, %.0f pF" $count $capacitance]
if {$capacitance < $::env(DECAP_TARGET)} {
  error [format "the rows hold %.0f pF of decap, under the %s pF that the worst cycle needs" $capacitance $::env(DECAP_TARGET)]
}
filler_placement $::env(FILL_CELLS)
global_connect

# detailed route on the signal layers, Metal1 for pins alone
set layers [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
detailed_route {*}$layers -output_drc $::env(REPORTS)/route_drc.rpt
time_extracted $::env(RCX_RULES)
report_scenes detailed

# repair on extracted wires
with_hold_margins {
  repair_extracted_routes $::env(HOLD_MARGIN) $layers $::env(RCX_RULES)
}

# Decap placed as fill after routing would break the kit's rule M1.b next to
# the wires, so fill has none.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_macros
check_supplies

# checks of the routed layout
set violations [routing_violations $::env(REPORTS)/route_drc_filled.rpt]
set antennas [check_antennas -report_file $::env(REPORTS)/route_antennas.txt]
set faults [wiring_faults]
puts "route: $violations routing violations, $antennas antenna violations, $faults wiring faults"

time_extracted $::env(RCX_RULES)
report_scenes routed
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/route_limits.txt
report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
if {$violations || $antennas || $faults} {
  error "the routed layout has $violations routing violations, $antennas antenna violations and $faults wiring faults"
}
