# Libraries, design and constraints, read at the start of every stage

set_thread_count $::env(THREADS)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design srch
}

source $::env(RC_FILE)
source flow/checks.tcl
source $::env(LAYOUT_HOOKS)

read_constraints $::env(FUNC_SDC)

# Both modes, each at both corners, for the stages after placement. Functional
# mode keeps the scenes slow and fast; shift mode gets its own pair.
proc read_modes {} {
  set_mode func
  read_constraints $::env(FUNC_SDC)
  set_mode shift
  if {"shift_slow" ni [lmap scene [sta::get_scenes] { $scene name }]} {
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
  }
  read_constraints $::env(SHIFT_SDC)
  set_mode func
}

# Hold repair aims at HOLD_MARGIN, at SRAM_HOLD_MARGIN into the SRAMs and at
# RESET_HOLD_MARGIN into the reset synchronizers. For the repair alone their
# clock pins carry the difference on top of the constraints' 0.05 ns of hold
# uncertainty, in both modes. A pin's uncertainty replaces the clock's for
# both checks, so these pins keep the constraints' 0.22 ns of setup
# uncertainty beside it. In shift mode a reset port drives the
# synchronizers' RESET_B through its input buffer alone, and the port's
# minimum delay counts from the mean clock arrival, so these flops see the
# tree's spread directly.
proc register_clock_pins {pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_register_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}
proc with_hold_margins {command} {
  set margins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend margins [register_clock_pins [$inst getName]] $::env(SRAM_HOLD_MARGIN)
    }
  }
  set reset_pins [register_clock_pins {u_*_reset_sync.*}]
  if {[llength $reset_pins] != 4} {
    error "[llength $reset_pins] reset synchronizer flops where the design has four"
  }
  lappend margins $reset_pins $::env(RESET_HOLD_MARGIN)
  foreach mode {func shift} {
    set_mode $mode
    foreach {pins margin} $margins {
      set_clock_uncertainty -setup 0.22 $pins
      set_clock_uncertainty -hold [expr {0.05 + $margin - $::env(HOLD_MARGIN)}] $pins
    }
  }
  set_mode func
  uplevel 1 $command
  foreach mode {func shift} {
    set_mode $mode
    foreach {pins margin} $margins {
      unset_clock_uncertainty -setup -hold $pins
    }
  }
  set_mode func
}

proc repair_hold {} {
  with_hold_margins {
    repair_hold_misses $::env(HOLD_MARGIN)
  }
}

# Slack of every scene, and each scene's worst ends, into the stage's reports
proc report_scenes {stage} {
  file mkdir $::env(REPORTS)
  set summary [open $::env(REPORTS)/${stage}_slack.txt w]
  foreach scene [sta::get_scenes] {
    set name [$scene name]
    set line [format "%s %-10s setup WNS %7.3f TNS %9.3f hold WNS %7.3f TNS %9.3f (ns)" $stage $name \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    puts $line
    puts $summary $line
    report_checks -path_delay max -scenes $name -group_path_count 10 -format end > $::env(REPORTS)/${stage}_setup_$name.txt
    report_checks -path_delay min -scenes $name -group_path_count 10 -format end > $::env(REPORTS)/${stage}_hold_$name.txt
  }
  close $summary
}
