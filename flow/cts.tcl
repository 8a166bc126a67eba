# Clock tree, buffer trees of scan_en and the resets, repair in both modes

source flow/load.tcl
read_modes

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# buffer trees
proc is_repeater {inst kind} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {[llength $cell] && [get_property [lindex $cell 0] $kind]}
}
proc repeater_kind {inst} {
  if {[is_repeater $inst is_buffer]} {
    return buffer
  } elseif {[is_repeater $inst is_inverter]} {
    return inverter
  }
  return ""
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}
proc middle {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Items are {x y pin}. They are halved along the wider side until every group
# holds at most size of them.
proc split_by_place {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {($count * ($groups / 2) + $groups / 2) / $groups}]
  set sorted [lsort -real -index $axis $items]
  concat [split_by_place [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [split_by_place [lrange $sorted $first end] $size]
}

# The net's present buffers and inverter pairs go, and its loads get a tree of
# at most eight loads a buffer, one buffer at the middle of each group, level
# by level, with the next cell of the list on each level up. A port keeps one
# buffer of its own at the pin. The new buffers and nets are held, or timing
# repair shrinks the buffers of these untimed nets to the smallest size.
proc rebuild_buffer_tree {root cells name} {
  set block [ord::get_db_block]
  set sinks {}
  set buffers {}
  set pending [list $root 0]
  while {[llength $pending]} {
    lassign $pending net inverted
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        set kind ""
      } elseif {[is_repeater $inst is_buffer]} {
        set kind buffer
      } elseif {[is_repeater $inst is_inverter]} {
        set kind inverter
      } else {
        set kind ""
      }
      if {$kind ne ""} {
        lappend buffers $inst
        lappend pending [output_net $inst] [expr {$kind eq "inverter" ? !$inverted : $inverted}]
      } elseif {$inverted} {
        error "[$root getName] reaches [$inst getName] inverted"
      } else {
        set box [$inst getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
    }
  }
  foreach inst $buffers {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach sink $sinks {
    [lindex $sink 2] disconnect
  }

  set count 0
  set depth 0
  set held {}
  set level $sinks
  set top_size [expr {[llength [$root getBTerms]] ? 1 : 8}]
  while {[llength $level] > $top_size} {
    set master [[ord::get_db] findMaster [lindex $cells [expr {min($depth, [llength $cells] - 1)}]]]
    set next {}
    foreach group [split_by_place $level 8] {
      lassign [middle $group] x y
      set buffer [odb::dbInst_create $block $master "${name}_buffer_$count"]
      $buffer setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${name}_$count"]
      [$buffer findITerm X] connect $net
      foreach item $group {
        [lindex $item 2] connect $net
      }
      lappend held $buffer $net
      lappend next [list $x $y [$buffer findITerm A]]
      incr count
    }
    set level $next
    incr depth
  }
  foreach item $level {
    [lindex $item 2] connect $root
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "buffer tree $name: [llength $sinks] loads, $count buffers on $depth levels in place of [llength $buffers]"
}

# Roots: the scan enable port, and each reset that drives over 64 registers
# through its buffers.
proc tree_root {net} {
  set root $net
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $root
    }
    if {[is_repeater $driver is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_repeater $driver is_buffer]} {
      return $root
    }
    set net [[lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
    if {!$inverted} {
      set root $net
    }
  }
}

# A register input other than the clock with an arc to the output is an
# asynchronous set or clear.
set reset_pins {}
foreach edge [get_timing_edges -of_objects [all_registers -edge_triggered -cells]] {
  set pin [get_property $edge from_pin]
  if {![get_property $pin is_register_clock] && [get_property [get_property $edge to_pin] direction] eq "output"} {
    dict set reset_pins [get_full_name $pin] [[tree_root [[sta::sta_to_db_pin $pin] getNet]] getName]
  }
}
set reset_loads {}
foreach net [dict values $reset_pins] {
  dict incr reset_loads $net
}

# Clock gate copies by the places of their loads
# Placement spreads the lanes to either side of the window and the window over
# the west half, so one gate can clock registers 400 to 1,600 um apart: each
# lane's holding gate has two thirds of its loads west of the window and a
# third east of it. The tree below such a gate spans both sides after the gate,
# the tree above it has already crossed the core to reach it, and the builder
# balances every other branch to that longest way (run 30: 3.216 ns at the
# slow corner). A gate whose loads fall in two groups whose centres lie at
# least CLOCK_GATE_SPLIT um apart is copied: the copy takes the same clock,
# enable and test enable, and drives the second group from its centre, while
# the gate moves to the centre of the first. Only gates behind another gate
# are copied (the lanes' holding gates and the window's prefill gate): the
# unit gates at the top level keep one cell each, which the droop estimate
# and the gate activity report read per unit, and copying them too gave 0.546
# against 0.480 ns of skew with the macros and 13 ps less insertion in a trial
# of the full flow (runs/r31-clock-gate-copies.rst). The unit gates stand
# where placement puts them, at their loads.
proc gate_depth {inst} {
  set depth 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[[$driver getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
      incr depth
      set net [[$driver findITerm CLK] getNet]
    } elseif {[repeater_kind $driver] ne ""} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $depth
}
proc two_groups {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set centres [list [lrange [lindex $sorted 0] 0 1] [lrange [lindex $sorted end] 0 1]]
  for {set round 0} {$round < 20} {incr round} {
    set groups {{} {}}
    foreach item $items {
      set distances [lmap centre $centres {
        expr {abs([lindex $item 0] - [lindex $centre 0]) + abs([lindex $item 1] - [lindex $centre 1])}
      }]
      set side [expr {[lindex $distances 1] < [lindex $distances 0]}]
      lset groups $side [concat [lindex $groups $side] [list $item]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
      return {}
    }
    set centres [list [middle [lindex $groups 0]] [middle [lindex $groups 1]]]
  }
  return $groups
}
proc copy_clock_gate {inst split} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set groups [two_groups $loads]
  if {![llength $groups]} {
    return 0
  }
  lassign [middle [lindex $groups 0]] x0 y0
  lassign [middle [lindex $groups 1]] x1 y1
  set apart [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$apart < $split} {
    return 0
  }
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy"]
  foreach pin {CLK GATE SCE} {
    set input [[$inst findITerm $pin] getNet]
    if {$input ne "NULL"} {
      set held [$input isDoNotTouch]
      $input setDoNotTouch 0
      [$copy findITerm $pin] connect $input
      $input setDoNotTouch $held
    }
  }
  set copy_net [odb::dbNet_create $block "[$net getName]_copy"]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach load [lindex $groups 1] {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  set half_width [expr {[[$inst getMaster] getWidth] / 2}]
  set half_height [expr {[[$inst getMaster] getHeight] / 2}]
  $inst setLocation [expr {round($x0) - $half_width}] [expr {round($y0) - $half_height}]
  $inst setPlacementStatus PLACED
  $copy setLocation [expr {round($x1) - $half_width}] [expr {round($y1) - $half_height}]
  $copy setPlacementStatus PLACED
  puts [format "cts: %s copied, %d loads stay and %d go to the copy, %.0f um apart" \
    [$inst getName] [llength [lindex $groups 0]] [llength [lindex $groups 1]] $apart]
  return 1
}
set clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    lappend clock_gates [list [gate_depth $inst] $inst]
  }
}
set copies 0
foreach item $clock_gates {
  if {[lindex $item 0] == 0} {
    continue
  }
  incr copies [copy_clock_gate [lindex $item 1] $::env(CLOCK_GATE_SPLIT)]
}
puts "cts: $copies clock gates copied"
detailed_placement

rebuild_buffer_tree [[$block findBTerm scan_en] getNet] $::env(BUFFER_TREE_CELLS) scan_enable
dict for {net loads} $reset_loads {
  if {$loads > 64} {
    rebuild_buffer_tree [$block findNet $net] $::env(BUFFER_TREE_CELLS) reset_[incr reset_count]
  }
}
detailed_placement

build_clock_tree $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW) $::env(CTS_CLUSTER_SIZE) $::env(CTS_BUF_DISTANCE)

# Port budgets follow the tree.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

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

# SRAM clocks ahead of their read registers
# A macro's read data comes 5.3 to 5.6 ns after its clock at the slow corner,
# most of the fast grade's period, while the paths into its address, data and
# enable pins have time to spare. So each macro's clock pin climbs the tree,
# one buffer or two inverters at a time, until the macro clocks at least
# SRAM_CLOCK_LEAD ahead of the mean of its read registers, as long as the net
# above has a free load.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "[get_full_name $pin] has no clock arrival"
  }
  expr {[$path arrival] * 1e9}
}
proc sram_lead {name} {
  set times {}
  foreach pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
    foreach clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK] {
      lappend times [late_arrival $clock_pin]
    }
  }
  expr {[tcl::mathfunc::double [expr [join $times +]]] / [llength $times] - [late_arrival [get_pins $name/A_CLK]]}
}
proc stage_up {net} {
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    set kind [expr {$driver eq "" ? "" : [repeater_kind $driver]}]
    if {$kind eq ""} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    set inverted [expr {$inverted ^ ($kind eq "inverter")}]
    if {!$inverted} {
      return $net
    }
  }
}
# An outline may bound the step by skew (SRAM_SKEW_BOUND): a step that
# leaves the macro's clock more than that ahead of the latest register is
# taken back, since one stage can move it by 0.2 ns.
set skew_bound [expr {[info exists ::env(SRAM_SKEW_BOUND)] && $::env(SRAM_SKEW_BOUND) ne "" ? $::env(SRAM_SKEW_BOUND) : ""}]
# A step is also taken back when it gives the macro's clock pin a slew over
# SRAM_CLIMB_SLEW or costs another macro more than 0.05 ns of its lead: a
# macro far from the driver of the net above loads it with a long wire, which
# slows every branch below that driver.
set slew_bound [expr {[info exists ::env(SRAM_CLIMB_SLEW)] && $::env(SRAM_CLIMB_SLEW) ne "" ? $::env(SRAM_CLIMB_SLEW) : ""}]
proc macro_leads {} {
  set leads [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set leads [$inst getName] [sram_lead [$inst getName]]
    }
  }
  return $leads
}
proc lead_cost {before after name} {
  set worst 0.0
  set loser ""
  dict for {other lead} $before {
    if {$other ne $name && $lead - [dict get $after $other] > $worst} {
      set worst [expr {$lead - [dict get $after $other]}]
      set loser $other
    }
  }
  list $worst $loser
}
# Where the net above would drive the macro's clock pin over SRAM_CLIMB_SLEW,
# the macro may still take that net through one buffer of its own
# (SRAM_CLIMB_BUFFER), placed at the net's driver so that it, not the
# tree's buffer, drives the long wire to the macro. The buffer stands if the
# pin's slew, the other macros' leads and the skew bound hold and the
# macro's lead grows by at least 0.02 ns; it is the macro's last step.
proc buffered_step {name clock_pin trunk below lead leads_before direct_slew} {
  global skew_bound slew_bound latest_register
  set block [ord::get_db_block]
  set driver [net_driver $trunk]
  lassign [$driver getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(SRAM_CLIMB_BUFFER) -load_pins [get_pins $name/A_CLK] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_sram -net_name clknet_sram
  set net [$clock_pin getNet]
  set buffer [net_driver $net]
  estimate_parasitics -placement
  set slew [get_property [get_pins $name/A_CLK] slew_max]
  lassign [lead_cost $leads_before [macro_leads] $name] cost loser
  set new_lead [sram_lead $name]
  set ahead [expr {$skew_bound eq "" ? 0.0 : $latest_register - [late_arrival [get_pins $name/A_CLK]]}]
  if {$slew <= $slew_bound && $cost <= 0.05 && ($skew_bound eq "" || $ahead <= $skew_bound) && $new_lead >= $lead + 0.02} {
    puts [format "cts: %s takes %s through %s, since straight it would give its clock pin a slew of %.3f ns: slew %.3f ns (bound %s), %.3f ns taken from the lead of %s (bound 0.05), %s" \
      $name [$trunk getName] [$buffer getName] $direct_slew $slew $slew_bound $cost [expr {$loser eq "" ? "none" : $loser}] \
      [expr {$skew_bound eq "" ? "no skew bound" : [format "%.3f ns ahead of the latest register (bound %s)" $ahead $skew_bound]}]]
    return 1
  }
  puts [format "cts: %s takes no buffer from %s: slew %.3f ns, %.3f ns taken from the lead of %s, lead %.3f ns against %.3f ns without it" \
    $name [$trunk getName] $slew $cost [expr {$loser eq "" ? "none" : $loser}] $new_lead $lead]
  $clock_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $clock_pin connect $below
  estimate_parasitics -placement
  return 0
}
if {$skew_bound ne ""} {
  set latest_register 0.0
  foreach pin [all_registers -clock clk -clock_pins] {
    set latest_register [expr {max($latest_register, [late_arrival $pin])}]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock_pin [$inst findITerm A_CLK]
  set leaf [$clock_pin getNet]
  set lead [sram_lead $name]
  while {$lead < $::env(SRAM_CLOCK_LEAD)} {
    set trunk [stage_up [$clock_pin getNet]]
    if {$trunk eq ""} {
      break
    }
    set loads [llength [lmap iterm [$trunk getITerms] { if {[$iterm getIoType] eq "INPUT"} { set iterm } else continue }]]
    if {$loads >= $::env(FANOUT_LIMIT)} {
      break
    }
    set below [$clock_pin getNet]
    if {$slew_bound ne ""} {
      set leads_before [macro_leads]
    }
    $clock_pin disconnect
    $clock_pin connect $trunk
    estimate_parasitics -placement
    if {$skew_bound ne "" && $latest_register - [late_arrival [get_pins $name/A_CLK]] > $skew_bound} {
      $clock_pin disconnect
      $clock_pin connect $below
      estimate_parasitics -placement
      set lead [sram_lead $name]
      puts [format "cts: %s stays below %s, which would clock it over %s ns ahead of the latest register" \
        $name [$trunk getName] $skew_bound]
      break
    }
    if {$slew_bound ne ""} {
      set slew [get_property [get_pins $name/A_CLK] slew_max]
      lassign [lead_cost $leads_before [macro_leads] $name] cost loser
      if {$slew > $slew_bound && $cost <= 0.05 && [buffered_step $name $clock_pin $trunk $below $lead $leads_before $slew]} {
        set lead [sram_lead $name]
        break
      }
      if {$slew > $slew_bound || $cost > 0.05} {
        $clock_pin disconnect
        $clock_pin connect $below
        estimate_parasitics -placement
        set lead [sram_lead $name]
        puts [format "cts: %s stays below %s, which would give its clock pin a slew of %.3f ns and take %.3f ns from the lead of %s" \
          $name [$trunk getName] $slew $cost $loser]
        break
      }
      # how near the bounds each step that stands comes, for the log
      puts [format "cts: %s steps up to %s: slew %.3f ns (bound %s), %.3f ns taken from the lead of %s (bound 0.05)" \
        $name [$trunk getName] $slew $slew_bound $cost [expr {$loser eq "" ? "none" : $loser}]]
    }
    set lead [sram_lead $name]
  }
  puts [format "cts: %s clocked from %s in place of %s, %.3f ns ahead of its read registers" \
    $name [[$clock_pin getNet] getName] [$leaf getName] $lead]
}

repair_limits
repair_timing -setup

# recovery of setup buffers with slack to spare
# The path list's cones keep theirs, since its loop carries the ECO's
# comparisons. Only limits are repaired afterwards: setup repair would buffer
# the paths that meet again.
set kept {}
foreach pin [get_pins -quiet u_pathlist.*/D] {
  foreach cell [get_fanin -to $pin -only_cells -flat] {
    dict set kept [get_full_name $cell] 1
  }
}
foreach pin [get_pins -quiet u_pathlist.*/Q] {
  foreach cell [get_fanout -from $pin -only_cells -flat] {
    dict set kept [get_full_name $cell] 1
  }
}
proc signal_pins {net} {
  lmap iterm [$net getITerms] { if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set iterm } else continue }
}
set removed {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(rebuffer|fanout|load_slew|max_cap)\d+$} $name] || [dict exists $kept $name] ||
      [$inst isDoNotTouch] || [repeater_kind $inst] ne "buffer"} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [dict exists $touched [$input getName]] ||
      [dict exists $touched [$output getName]] || [llength [$input getBTerms]] || [llength [$output getBTerms]]} {
    continue
  }
  set loads [expr {[llength [signal_pins $input]] - 2 + [llength [signal_pins $output]]}]
  if {$loads > $::env(FANOUT_LIMIT)} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [concat [signal_pins $input] [signal_pins $output]] {
    if {[$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set wire [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set slack [get_property [get_pins $name/X] slack_max]
  if {$wire > $::env(RECOVER_WIRE) || $slack eq "" || $slack < $::env(RECOVER_SLACK)} {
    continue
  }
  lappend removed $name
  dict set touched [$input getName] 1
  dict set touched [$output getName] 1
}
puts "cts: [llength $removed] setup buffers recovered"
if {[llength $removed]} {
  remove_buffers {*}$removed
}
estimate_parasitics -placement
repair_limits

repair_hold

detailed_placement
check_placement
check_macros
check_constrained
global_connect
check_supplies

# reports
file mkdir $::env(REPORTS)
estimate_parasitics -placement
report_clock_latency -digits 3 > $::env(REPORTS)/cts_latency.txt
report_cts -out_file $::env(REPORTS)/cts_tree.txt
report_scenes cts
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS)/cts_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/cts_limits.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
