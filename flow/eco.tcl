# Metal-only ECO on the routed base layout: OPTIONS.WIDE widens neighbour suppression

# The change is wired in at the nets that eco_cut.py found in the base
# netlist, on spare cells of the base, which keep their masters and places.
# Only wires and vias change, so the clock tree, the macros, fill and decap
# stay as they are.
set ::clock_tree_built 1
source flow/load.tcl
read_modes
source $::env(ECO_CUT)
file mkdir $::env(REPORTS)

set block [ord::get_db_block]
set db [ord::get_db]

# every cell's master and place, to be held to at the end
foreach inst [$block getInsts] {
  set base_cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# A pin joins a net even where the net or the cell is held against repair
# (the reset and scan enable trees, the spares and their ties), which stays so
# afterwards.
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  set inst [$iterm getInst]
  set cell_held [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $cell_held
}

# A pin leaves its net. A spare tie whose last load goes keeps its net, so
# that the netlist still holds the cell.
proc detach {iterm} {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set cell_held [$inst isDoNotTouch]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $cell_held
  $net setDoNotTouch $held
}

# nets by their netlist names, whose brackets the database escapes
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# flops by their register names, without the synthesis suffix
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} register
    set flops($register) $inst
  }
}

proc find_flop {name} {
  global flops
  if {![info exists flops($name)]} {
    error "eco: no flop $name"
  }
  return $flops($name)
}

# spare gates by master
foreach inst [$block getInsts] {
  if {[regexp {^spare_(entry\d+|candidate|ring|read|job|grid\d+_\d+)_\d+$} [$inst getName]]} {
    lappend spares([[$inst getMaster] getName]) $inst
  }
}

proc middle {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A new gate is an unused spare of its master in the group that the plan
# gives to the change at hand, or else the one nearest to the reference cell.
# Its inputs leave their ties for the signals given, and its output gets a net
# of its own.
set used {}
set group ""
proc use_spare {master near pins} {
  global spares used group
  if {![info exists spares($master)] || ![llength $spares($master)]} {
    error "eco: no spare $master is left"
  }
  lassign [middle $near] x y
  set best ""
  set candidates [lmap inst $spares($master) { if {[string match spare_${group}_* [$inst getName]]} { set inst } else continue }]
  if {$group eq "" || ![llength $candidates]} {
    set candidates $spares($master)
  }
  foreach inst $candidates {
    lassign [middle $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $inst
    }
  }
  set spares($master) [lsearch -all -inline -not -exact $spares($master) $chosen]
  lappend used [list $chosen $master [format %.1f [expr {$best / 1000.0}]] [$near getName]]
  foreach {pin net} $pins {
    set iterm [$chosen findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      detach $iterm
    }
    attach $iterm $net
  }
  foreach iterm [$chosen getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_tie_net_* [[$iterm getNet] getName]]} {
      error "eco: [$chosen getName]/[[$iterm getMTerm] getName] is left on its tie"
    }
    if {[$iterm isOutputSignal]} {
      set output [odb::dbNet_create [ord::get_db_block] "eco_wide_net_[llength $used]"]
      attach $iterm $output
      return $output
    }
  }
}

# Liberty gives every cell output a fanout of 8. A new load goes on a copy of
# its signal with one to spare: the net itself, a buffer that it already
# drives, or a spare buffer that takes one of its loads over.
set fanout_limit 8

proc fanout {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc spare {net} {
  global fanout_limit
  if {[fanout $net] < $fanout_limit} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
    if {[$iterm isInputSignal] && $cell ne "" && [$cell is_buffer]} {
      set copy [[lindex [lmap pin [[$iterm getInst] getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0] getNet]
      if {$copy ne "NULL" && [fanout $copy] < $fanout_limit} {
        return $copy
      }
    }
  }
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  set copy [use_spare sg13g2_buf_2 [$load getInst] [list A $net]]
  detach $load
  attach $load $copy
  return $copy
}

# A register's output goes first on the nearest buffer, not a delay cell, that
# the register already drives with a load to spare, and only then on the
# register's own net, since a 1x flop drives the long wires to the entries too
# slowly (1.0 ns for 157 fF on run 39's column).
proc register_net {name {near ""}} {
  global fanout_limit
  set net [[[find_flop $name] findITerm Q] getNet]
  if {$near ne ""} {
    lassign [middle $near] x y
    set best ""
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets from]
      foreach iterm [$from getITerms] {
        set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
        if {![$iterm isInputSignal] || $cell eq "" || ![$cell is_buffer] ||
            [string match *dlygate* [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        set copy [[lindex [lmap pin [[$iterm getInst] getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0] getNet]
        if {$copy eq "NULL"} {
          continue
        }
        lappend nets $copy
        if {[fanout $copy] >= $fanout_limit} {
          continue
        }
        lassign [middle [$iterm getInst]] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set chosen $copy
        }
      }
    }
    if {$best ne ""} {
      return $chosen
    }
  }
  spare $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: [$net getName] has no driver"
}

# loads of a net move to another, but for the cells named
proc move_loads {from to keep} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $keep} {
      detach $iterm
      attach $iterm $to
    }
  }
}

# Wires of the nets that change go, and are routed again.
set touched {}
proc touch {args} {
  global touched
  foreach net $args {
    if {$net ni $touched} {
      lappend touched $net
    }
  }
}

open_edits

# OPTIONS.WIDE register
# The base holds it as the spare flop u_ring.wide_spare, clocked on a leaf of
# the configuration registers' gated clock, reset with the ring node and on
# chain 8. Its output net takes the register's name.
set wide_flop [$block findInst u_ring.wide_spare]
if {$wide_flop eq "NULL"} {
  error "eco: the base has no spare flop u_ring.wide_spare"
}
set wide [[$wide_flop findITerm Q] getNet]
$wide rename u_ring.wide
set clock [[$wide_flop findITerm CLK] getNet]
set chain_driver [driver_of [[$wide_flop findITerm SCD] getNet]]
puts "eco: [$wide_flop getName] holds OPTIONS.WIDE on the clock net [$clock getName], after [$chain_driver getName] on its scan chain"
set anchor [find_flop u_ring.intervals_m1\[0\]]

# write decode of register 7 and the held value
set group ring
set register [lmap bit {0 1 2 3} { register_net u_ring.access_register[$bit] }]
set low_bits [use_spare sg13g2_nand3_1 $wide_flop [list A [lindex $register 0] B [lindex $register 1] C [lindex $register 2]]]
set options [use_spare sg13g2_nor2_1 $wide_flop [list A $low_bits B [lindex $register 3]]]
set next [use_spare sg13g2_mux2_1 $wide_flop [list A0 $wide A1 [register_net u_ring.in_data[0]] S $options]]
detach [$wide_flop findITerm D]
attach [$wide_flop findITerm D] $next
touch {*}$register $wide $next

# read data, bit 0 of OPTIONS into the output register's data
set group read
set output_flop [find_flop u_ring.ring_out_data[0]]
set slot [register_net u_ring.data_slot]
set access_read [register_net u_ring.access_read]
set read [use_spare sg13g2_and4_1 $output_flop [list A $slot B $access_read C $options D $wide]]
set data [[$output_flop findITerm D] getNet]
set merged [use_spare sg13g2_or2_1 $output_flop [list A $data B $read]]
detach [$output_flop findITerm D]
attach [$output_flop findITerm D] $merged
touch $slot $access_read $options $data

# the core's copy, taken with the job's configuration
# The base holds it as the spare flop u_seq.job_wide_spare, on a leaf of the
# copies' gated clock. It takes the register's output directly.
set job_flop [$block findInst u_seq.job_wide_spare]
if {$job_flop eq "NULL"} {
  error "eco: the base has no spare flop u_seq.job_wide_spare"
}
set job_wide [[$job_flop findITerm Q] getNet]
$job_wide rename u_seq.job_wide
detach [$job_flop findITerm D]
attach [$job_flop findITerm D] $wide
touch $wide $job_wide
puts "eco: [$job_flop getName] holds the job's copy on the clock net [[[$job_flop findITerm CLK] getNet] getName]"

# path list: an entry exactly two half-chips below the candidate is a neighbour too when wide
proc cut_net {key} {
  global eco_cut fanout_limit
  if {![info exists eco_cut($key)]} {
    return ""
  }
  foreach copy $eco_cut($key) {
    lassign $copy name polarity
    set net [find_net $name]
    if {[fanout $net] < $fanout_limit} {
      return [list $net $polarity]
    }
  }
  lassign [lindex $eco_cut($key) 0] name polarity
  list [spare [find_net $name]] $polarity
}

# The copy drives the long wire to the path list through a buffer of its
# own, and candidate bit 0 reaches the new comparisons through two more,
# since its flop already starts the list's critical loop. Each has two
# drivers, one for entries 0 to 7 and one for 8 to 15.
set cand_flop [find_flop u_pathlist.cand_delay_q[0]]
set group job
set wide_far [use_spare sg13g2_buf_4 $job_flop [list A $job_wide]]
set group candidate
set cand_q [register_net u_pathlist.cand_delay_q[0]]
touch $cand_q
foreach half {0 1} {
  lassign [cut_net exists] exists polarity
  if {$polarity eq "true"} {
    lappend wide_pair [use_spare sg13g2_and2_2 $cand_flop [list A $wide_far B $exists]]
  } else {
    lappend wide_pair [use_spare sg13g2_nor2b_2 $cand_flop [list A $exists B_N $wide_far]]
  }
  touch $exists
  lappend cand0 [use_spare sg13g2_buf_2 $cand_flop [list A $cand_q]]
}

for {set entry 0} {$entry < 16} {incr entry} {
  set group entry$entry
  lassign [lindex $eco_cut(near,$entry) 0] name near_polarity
  set near [find_net $name]
  set at [driver_of $near]

  # mismatches of the entry's delay with the candidate's delay minus two
  set mismatches {}
  for {set bit 0} {$bit < 7} {incr bit} {
    set found [cut_net lower,$entry,$bit]
    # A bit that the base holds nowhere is formed next to the entry. The
    # previous pair's bit is the candidate's bit flipped by the borrow from
    # below, which comes last, so that the borrow chain sees one gate more.
    if {$found eq ""} {
      set pair_bit [expr {$bit + 1}]
      set entry_bit [register_net u_pathlist.entry_delay[$entry][$pair_bit]]
      set cand_bit [register_net u_pathlist.cand_delay_q[$pair_bit] $at]
      set same [use_spare sg13g2_xor2_1 $at [list A $entry_bit B $cand_bit]]
      lassign [cut_net borrow,$bit] borrow polarity
      set master [expr {$polarity eq "true" ? "sg13g2_xor2_1" : "sg13g2_xnor2_1"}]
      set found [list [use_spare $master $at [list A $same B $borrow]] true]
      touch $entry_bit $cand_bit $borrow
    }
    lassign $found net net_polarity
    touch $net
    if {$net_polarity ne "true"} {
      set net [use_spare sg13g2_inv_1 $at [list A $net]]
    }
    lappend mismatches $net
  }
  set entry_bit [register_net u_pathlist.entry_delay[$entry][0]]
  lappend mismatches [use_spare sg13g2_xor2_1 $at [list A $entry_bit B [lindex $cand0 [expr {$entry / 8}]]]]
  set valid [register_net u_pathlist.entry_valid[$entry]]
  touch $entry_bit $valid

  set upper [use_spare sg13g2_nor4_1 $at [list A [lindex $mismatches 0] B [lindex $mismatches 1] C [lindex $mismatches 2] D [lindex $mismatches 3]]]
  set lower [use_spare sg13g2_nor4_1 $at [list A [lindex $mismatches 4] B [lindex $mismatches 5] C [lindex $mismatches 6] D [lindex $mismatches 7]]]
  set second [use_spare sg13g2_and4_1 $at [list A $upper B $lower C $valid D [lindex $wide_pair [expr {$entry / 8}]]]]

  # the neighbour term takes the second neighbour in
  if {$near_polarity eq "true"} {
    set widened [use_spare sg13g2_or2_2 $at [list A $near B $second]]
  } else {
    set widened [use_spare sg13g2_nor2b_2 $at [list A $second B_N $near]]
  }
  move_loads $near $widened [list [[driver_of $widened] getName]]
  touch $near $widened

  # A clone of the term's gate keeps its own loads, which take the widened
  # term too.
  foreach clone [lrange $eco_cut(near,$entry) 1 end] {
    lassign $clone name polarity
    if {$polarity ne $near_polarity} {
      error "eco: entry $entry's neighbour term has copies of both polarities ($name)"
    }
    set copy [find_net $name]
    move_loads $copy $widened {}
    touch $copy
    puts "eco: entry $entry: the loads of [$copy getName], a clone of [$near getName], take the widened term"
  }
}
puts "eco: [llength $used] spare gates and the spare flops u_ring.wide_spare and u_seq.job_wide_spare take the change"

# the spares used, by kind, and their distance from the cell that they serve
set report [open $::env(REPORTS)/eco_spares.txt w]
set kinds [dict create]
foreach item $used {
  lassign $item inst master distance reference
  dict incr kinds $master
  puts $report "[$inst getName] $master $distance um from $reference"
}
dict for {master count} $kinds {
  puts $report "kind $master $count"
  puts "eco: $count $master"
}
close $report

# The base constraints were read before the register and its copy had their
# names. Their crossing joins the other configuration registers' now, in both
# modes.
foreach mode {func shift} {
  set_mode $mode
  read_constraints $::env(ECO_CROSSINGS)
}
set_mode func

# routing of the changed nets alone
# Every cell is locked meanwhile, so that nothing is placed anew.
set statuses {}
foreach inst [$block getInsts] {
  lappend statuses $inst [$inst getPlacementStatus]
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
foreach item $used {
  foreach iterm [[lindex $item 0] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      touch [$iterm getNet]
    }
  }
}
puts "eco: [llength $touched] nets change"
set result [finish_edits $::env(RCX_RULES)]
puts "eco: edits routed: $result"

# Antenna faults of the new wires are cured by metal alone: the router's
# bridges to a higher layer next to the gate.
set antennas [check_antennas]
if {$antennas} {
  repair_antennas_by_metal
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}

# Every cell keeps its master and place, and none is added or removed.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists base_cells($name)]} {
    lappend changed "$name added"
  } elseif {$base_cells($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name changed"
  }
  unset -nocomplain base_cells($name)
}
foreach name [array names base_cells] {
  lappend changed "$name removed"
}
if {[llength $changed]} {
  error "eco: [llength $changed] cells differ from the base, such as [join [lrange $changed 0 4] {, }]"
}
check_placement
check_macros
check_supplies

# checks of the changed layout
set violations [routing_violations $::env(REPORTS)/eco_drc.rpt]
set antennas [check_antennas -report_file $::env(REPORTS)/eco_antennas.txt]
set faults [wiring_faults]
puts "eco: $violations routing violations, $antennas antenna violations, $faults wiring faults"

time_extracted $::env(RCX_RULES)
report_scenes eco

# setup and hold of the paths through the change's own nets
set change_nets [get_nets {eco_wide_net_* u_ring.wide u_seq.job_wide}]
report_checks -path_delay max -scenes slow -through $change_nets -group_path_count 5 -format end > $::env(REPORTS)/eco_setup_change.txt
report_checks -path_delay min -scenes fast -through $change_nets -group_path_count 5 -format end > $::env(REPORTS)/eco_hold_change.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/eco_limits.txt
report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
if {$violations || $antennas || $faults} {
  error "the changed layout has $violations routing violations, $antennas antenna violations and $faults wiring faults"
}
