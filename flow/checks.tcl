# Checks that stop the flow

# Every name in the constraints must match something in the design.
proc read_constraints {file} {
  with_output_to_variable log {
    read_sdc $file
  }
  puts -nonewline $log
  if {[regexp -line {^.*(WARNING|ERROR).*$} $log line]} {
    error "constraints of $file do not fit the design: $line"
  }
}

# Every endpoint must be timed against a clock.
proc check_constrained {} {
  with_output_to_variable log {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  puts -nonewline $log
  if {[string trim $log] ne ""} {
    error "the design is not fully constrained"
  }
}

# Macros stay in the core, on the grid, apart, and turned only about the x axis.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # ten SRAMs, or eight in the deep-bank derivative, whose coherent store is two macros for four
  set expected [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "deep" ? 8 : 10}]
  if {[llength $boxes] != 2 * $expected} {
    lappend faults "[expr {[llength $boxes] / 2}] macros where the design has $expected"
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
}

# Every supply pin is on its net.
proc check_supply_pins {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins are unconnected, such as [lrange $faults 0 4]"
  }
}

# Each supply net's grid reaches every pin; cells must stand in their rows.
proc check_supplies {} {
  check_supply_pins
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
