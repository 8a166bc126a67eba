# Idle against full-load standard-cell power of srch, from the activity of one bench run
# openroad -exit scripts/idle_power.tcl, with NETLIST or DEF, LIBS, SDC, the two windows' activity and the limit in the environment

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists ::env(DEF)]} {
  read_def $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design srch
}
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
if {[info exists ::env(SPEF)]} {
  source [file dirname [info script]]/read_parasitics.tcl
  set parasitics "extracted"
} elseif {[info exists ::env(DEF)]} {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none, pin loads only"
}
puts "idle_power: parasitics $parasitics"

# Activities of a window, per net of the netlist from the simulator's SAIF.
# The timer reads SAIF per pin, so each net's toggles go to all its pins here.
proc annotate {file window_ns} {
  set channel [open $file]
  set scale ""
  set duration ""
  set matched 0
  set unmatched {}
  set seen [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\)} $line -> value unit]} {
      set scale [expr {$value * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
    } elseif {[regexp {^\(DURATION\s+([0-9]+)\)} $line -> duration]} {
    } elseif {[regexp {^\((\S+)\s+\(T0\s+([0-9]+)\)\s+\(T1\s+([0-9]+)\)\s+\(TX\s+([0-9]+)\)\s+\(TC\s+([0-9]+)\)} $line -> name low high unknown toggles]} {
      if {$scale eq "" || $duration eq ""} {
        error "$file: net activity before its time scale and duration"
      }
      set name [string map {\\ {}} $name]
      set net [sta::find_net $name]
      if {$net eq "NULL"} {
        lappend unmatched $name
        continue
      }
      incr matched
      dict set seen $name 1
      set seconds [expr {$duration * $scale}]
      set density [expr {$toggles / $seconds}]
      set duty [expr {double($high) / $duration}]
      foreach pin [sta::net_pins $net] {
        sta::set_power_pin_activity $pin $density $duty
      }
    }
  }
  close $channel
  if {$duration eq "" || $scale eq ""} {
    error "$file: no DURATION or TIMESCALE"
  }
  set length_ns [expr {$duration * $scale * 1e9}]
  if {abs($length_ns - $window_ns) > 0.01 * $window_ns} {
    error [format "%s covers %.0f ns, the window %.0f ns" $file $length_ns $window_ns]
  }
  list $matched [llength $unmatched] [lrange $unmatched 0 4] $length_ns
}

# standard-cell power in W: the design less its macros and pads
proc cell_power {} {
  array set keys {}
  set result [sta::design_power [sta::parse_scene keys]]
  set total [lindex $result 3]
  set macro [lindex $result 19]
  set pad [lindex $result 23]
  list [expr {$total - $macro - $pad}] $total $macro
}

set signal_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr signal_nets
  }
}

set faults {}
foreach window {load idle} {
  set variable [string toupper $window]
  lassign [annotate $::env(${variable}_SAIF) $::env(${variable}_NS)] matched unmatched examples length_ns
  lassign [cell_power] cells($window) total macro
  set covered [expr {100.0 * $matched / $signal_nets}]
  puts [format "idle_power %s: %.0f ns, %d of %d nets annotated (%.1f%%), %d names not found %s" \
    $window $length_ns $matched $signal_nets $covered $unmatched $examples]
  puts [format "idle_power %s: standard cells %.3f mW, macros %.3f mW (left out), total %.3f mW" \
    $window [expr {$cells($window) * 1e3}] [expr {$macro * 1e3}] [expr {$total * 1e3}]]
  if {$covered < 95.0} {
    lappend faults [format "%s window annotates only %.1f%% of the nets" $window $covered]
  }

  # by group, macros included, for the power reports of the hand-off
  puts "idle_power $window: power by group"
  report_power -digits 4
}
report_activity_annotation

if {$cells(load) <= 0} {
  lappend faults "no full-load power"
  set ratio 100.0
} else {
  set ratio [expr {100.0 * $cells(idle) / $cells(load)}]
}
puts [format "idle_power: idle %.3f mW is %.1f%% of full load %.3f mW (limit %s%%)" \
  [expr {$cells(idle) * 1e3}] $ratio [expr {$cells(load) * 1e3}] $::env(IDLE_POWER_PCT)]
if {$ratio > $::env(IDLE_POWER_PCT)} {
  lappend faults [format "idle standard-cell power is %.1f%% of full load, over %s%%" $ratio $::env(IDLE_POWER_PCT)]
}

foreach fault $faults {
  puts "FAIL power: $fault"
}
if {[llength $faults]} {
  puts "idle_power: FAIL"
  exit 1
}
puts "idle_power: PASS"
