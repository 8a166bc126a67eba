# Delivered constraints of each mode, resolved on the routed layout

set ::clock_tree_built 1
source flow/load.tcl

set final $::env(FINAL_DIR)

# Port delays count from the register nearest the mean clock arrival, which
# the constraints pick as they are read, so they are read on each corner's
# delivered parasitics. On cell delays alone the pick lay 23 ps under the mean
# at the slow corner, and on nominal parasitics the delivered views timed the
# ports up to 15 ps apart from sign-off.
# One session resolves one mode, MODE, whose constraints stand in FUNC_SDC
# and time the two corners of the stages' default scenes. The shift mode's own
# scenes, made bare as the layout stages make them, hold no parasitics, so the
# shift constraints would pick their register on cell delays alone.
read_spef -corner slow $final/spef/slow.spef
read_spef -corner fast $final/spef/fast.spef
read_constraints $::env(FUNC_SDC)

# reference register outside the droop regions
# The pick above is made over both corners at once, where sign-off picks at
# each corner alone, and on the column's run 43 it fell on a rotator register.
# That register's clock pin carries the droop region's extra setup uncertainty,
# which then tightened every output budget by up to 0.28 ns against sign-off.
# So where the pick lies in a droop region, the core's ports count from the
# register nearest the mean among those that carry no uncertainty of their own.
proc rising_arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 6 $pin
  }
  if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "sdc.tcl: no rising arrival of clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

set droop_pins {}
if {[info exists ::droop_registers]} {
  foreach region [dict keys $::droop_registers] {
    foreach pin [get_pins [dict get $::droop_registers $region]] {
      dict set droop_pins [get_full_name $pin] $region
    }
  }
}
set core_reference ""
set core_pick ""
if {[dict size $droop_pins]} {
  regexp {\-reference_pin (\S+)} $::core -> core_reference_object
  set core_reference [get_full_name $core_reference_object]
}
if {[dict exists $droop_pins $core_reference]} {
  set scenes [sta::scenes]
  set sinks {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    dict set sinks [get_full_name $pin] [lmap scene $scenes { rising_arrival $pin $scene }]
  }
  set means {}
  foreach index [lsearch -all $scenes *] {
    set times [lmap times [dict values $sinks] { lindex $times $index }]
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set best ""
  dict for {pin times} $sinks {
    if {[dict exists $droop_pins $pin]} continue
    set gap [tcl::mathfunc::max {*}[lmap time $times mean $means { expr {abs($time - $mean)} }]]
    if {$best eq "" || $gap < $best || ($gap == $best && $pin < $core_pick)} {
      set best $gap
      set core_pick $pin
    }
  }
  if {$core_pick eq ""} {
    error "sdc.tcl: every register of clk lies in a droop region"
  }
  puts "sdc.tcl: the core's ports count from $core_pick ([format %.1f [expr {$best * 1000}]] ps from the mean at worst), not $core_reference ([dict get $droop_pins $core_reference] region)"
}

# Paragraphs of a constraints file and of the constraints files that it sources
proc constraint_paragraphs {file} {
  set paragraphs {}
  set current {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
      lappend paragraphs $current
      set current {}
    } elseif {[regexp {^source\s+(\S+\.sdc)\s*$} $line -> sourced]} {
      lappend paragraphs $current {*}[constraint_paragraphs $sourced]
      set current {}
    } else {
      lappend current $line
    }
  }
  close $channel
  lappend paragraphs $current
  return $paragraphs
}

# Exceptions and case analysis of a mode as comments, each group with the
# comments above it, and a paragraph of comments alone where it opens them
proc exception_reasons {file} {
  set commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_case_analysis set_disable_timing}
  set kept {}
  set opening {}
  foreach paragraph [constraint_paragraphs $file] {
    set lines {}
    set exceptions 0
    set comments_only 1
    foreach line $paragraph {
      if {[string match "#*" $line]} {
        lappend lines $line
      } elseif {[regexp {^(\S+)} $line -> command] && $command in $commands} {
        lappend lines "#   $line"
        incr exceptions
        set comments_only 0
      } else {
        set comments_only 0
      }
    }
    if {$exceptions} {
      lappend kept {*}$opening {*}$lines "#"
      set opening {}
    } elseif {$comments_only && [llength $lines]} {
      set opening [concat $lines [list "#"]]
    } else {
      set opening {}
    }
  }
  return $kept
}

# constraints as the layout resolves them, one file a grade and mode,
# SDC_NAME_MODE.sdc, with a header that keeps the reasons, which write_sdc drops
set name $::env(SDC_NAME)
foreach {mode sdc} [list $::env(MODE) $::env(FUNC_SDC)] {
  set resolved $final/${name}_$mode.resolved.sdc
  write_sdc $resolved
  set channel [open $resolved]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  file delete $resolved

  set out [open $final/${name}_$mode.sdc w]
  puts $out "# srch constraints, $::env(GRADE) grade (core clock $::env(CLK_PERIOD) ns), $mode mode,"
  puts $out "# resolved on the routed layout"
  puts $out "# Generated by flow/sdc.tcl, which reads $sdc with the clock tree"
  puts $out "# built and each corner's delivered SPEF, and writes it back with write_sdc."
  puts $out "# Port delays count from the register nearest the mean clock arrival at"
  puts $out "# the slow and fast corners."
  if {$core_pick ne ""} {
    puts $out "# The core clock's ports count from the register nearest that mean among"
    puts $out "# those outside the droop regions, whose clock pins carry extra setup"
    puts $out "# uncertainty."
  }
  puts $out "# The driving cell names no library, so that each corner takes its own."
  puts $out "#"
  puts $out "# Exceptions and case analysis as the mode's constraints give them, with"
  puts $out "# their reasons:"
  puts $out "#"
  foreach line [exception_reasons $sdc] {
    puts $out $line
  }
  foreach line $lines {
    if {$core_pick ne "" && [string first "-clock \[get_clocks {clk}\]" $line] >= 0} {
      set line [string map [list "-reference_pin \[get_pins {$core_reference}\]" "-reference_pin \[get_pins {$core_pick}\]"] $line]
    }
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
    }
    puts $out $line
  }
  close $out
}
