# Steps of the layout flow that use the layout tool's own commands and options

# slew, capacitance and fanout, with the nets of ports under case analysis
# (scan_en, test_mode) buffered too
proc repair_limits {} {
  repair_design -case_ports
}

proc report_failing_ends {scene file} {
  report_failing_paths -scene $scene -file $file
}

# The tree builder's bound on skew covers the whole tree, gated branches too.
proc build_clock_tree {max_skew max_slew cluster_size buffer_distance} {
  clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew -sink_clustering_size $cluster_size \
    -distance_between_buffers $buffer_distance
}

# extraction handed straight to the timer
proc time_extracted {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Hold repair pads only the ends under the margin. Unasked it also keeps
# slack in hand at ends that meet it, and on global routes it put 413 buffers
# on 10 such ends.
proc repair_hold_misses {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# Repair on extracted routes, which routes and extracts again after each round.
# An outline may ask for setup slack and capacitance in hand
# (ROUTED_SETUP_MARGIN in ns, ROUTED_CAP_MARGIN in percent of each limit).
proc repair_extracted_routes {hold_margin route_args rules} {
  set margins {}
  if {[info exists ::env(ROUTED_SETUP_MARGIN)] && $::env(ROUTED_SETUP_MARGIN) ne ""} {
    lappend margins -setup_margin $::env(ROUTED_SETUP_MARGIN)
  }
  if {[info exists ::env(ROUTED_CAP_MARGIN)] && $::env(ROUTED_CAP_MARGIN) ne ""} {
    lappend margins -design_args [list -cap_margin $::env(ROUTED_CAP_MARGIN)]
  }
  repair_routed_timing -hold_margin $hold_margin -hold_args -hold_missed_only -route_args $route_args \
    -extract_args [list -ext_model_file $rules] {*}$margins
}

# the router's rule check of the routed design, as a count
proc routing_violations {report} {
  with_output_to_variable check {
    detailed_route -check_only -output_drc $report
  }
  puts -nonewline $check
  set counts [regexp -all -inline -line {Number of violations = \d+\.$} $check]
  if {![regexp {(\d+)\.$} [lindex $counts end] -> violations]} {
    error "the router's check gave no count of violations"
  }
  return $violations
}

# opens, dead ends and rings found by metal alone, as a count
proc wiring_faults {} {
  check_wiring
}

# Edits of a routed design. The layout tool places the cells that changed and
# routes the nets that changed, detailed routing and extraction included.
proc open_edits {} {
  follow_edits
}

proc finish_edits {rules} {
  follow_edits -detailed -extract_args [list -ext_model_file $rules]
}

# Antenna repair of a metal-only change: bridges to a higher layer, no cells
proc repair_antennas_by_metal {} {
  repair_antennas $::env(ANTENNA_CELL) -jumper_only
}
