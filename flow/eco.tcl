# ECO on the routed base layout: OPTIONS.WIDE widens neighbour suppression

# The change is wired in at the nets that eco_cut.py found in the base
# netlist, so the rest of the layout, its clock tree and its macros stay as
# they are. New cells take names starting with eco_wide.
set ::clock_tree_built 1
source flow/load.tcl
read_modes
source $::env(ECO_CUT)
file mkdir $::env(REPORTS)

set block [ord::get_db_block]
set db [ord::get_db]
set added 0

# A pin joins a net even where the net is held against repair (the reset
# and scan enable trees), which stays so afterwards.
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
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

# Liberty gives every cell output a fanout limit of 8. A new load goes on a
# copy of its signal with one to spare: the net itself, a buffer that it
# already drives, or a new buffer that takes one of its loads along.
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
  set copy [add_cell sg13g2_buf_2 [$load getInst] [list A $net]]
  $load disconnect
  attach $load $copy
  return $copy
}

proc register_net {name} {
  spare [[[find_flop $name] findITerm Q] getNet]
}

# a cell placed at a reference cell, its output on a net of its own
proc add_cell {master near pins} {
  global added
  set block [ord::get_db_block]
  set name [format "eco_wide_%03d" [incr added]]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    attach [$inst findITerm $pin] $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [odb::dbNet_create $block "${name}_[[$iterm getMTerm] getName]"]
      attach $iterm $output
      return $output
    }
  }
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
      $iterm disconnect
      attach $iterm $to
    }
  }
}

open_edits

# OPTIONS.WIDE register
# The flop joins an existing leaf of the configuration clock, and follows
# INTERVALS bit 0, or the configuration register nearest to it whose clock net
# has a load to spare, on its scan chain. Its reset comes from the nearest
# ring node flop, and its scan enable from the nearest flop, whose net of that
# pin has a load to spare, or else from a buffer that takes one load over.
proc by_distance {insts origin} {
  lmap item [lsort -integer -index 0 [lmap inst $insts {
    lassign [$inst getLocation] x y
    list [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}] $inst
  }]] { lindex $item 1 }
}

proc nearest_spare {insts pin} {
  global fanout_limit
  foreach inst $insts {
    set net [[$inst findITerm $pin] getNet]
    if {[fanout $net] < $fanout_limit} {
      return [list $inst $net]
    }
  }
  set inst [lindex $insts 0]
  list $inst [spare [[$inst findITerm $pin] getNet]]
}

set origin [[find_flop u_ring.intervals_m1[0]] getLocation]
set configuration {}
set ring {}
foreach name [array names flops] {
  if {[regexp {^u_ring\.(code_number|window_base|coherent_m1|intervals_m1)\[} $name]} {
    lappend configuration $flops($name)
  }
  if {[string match u_ring.* $name]} {
    lappend ring $flops($name)
  }
}
lassign [nearest_spare [by_distance $configuration $origin] CLK] anchor clock
set ring [by_distance $ring [$anchor getLocation]]
set wide_flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] {u_ring.wide$_DFFE_PP0P_}]
$wide_flop setLocation {*}[$anchor getLocation]
$wide_flop setPlacementStatus PLACED
attach [$wide_flop findITerm CLK] $clock
attach [$wide_flop findITerm RESET_B] [lindex [nearest_spare $ring RESET_B] 1]
attach [$wide_flop findITerm SCE] [lindex [nearest_spare [by_distance [lmap {name flop} [array get flops] { set flop }] [$anchor getLocation]] SCE] 1]
puts "eco: [$wide_flop getName] takes the clock net [$clock getName] of [$anchor getName]"
set wide [odb::dbNet_create $block u_ring.wide]
attach [$wide_flop findITerm Q] $wide
set anchor_q [[$anchor findITerm Q] getNet]
set successor ""
foreach iterm [$anchor_q getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set successor $iterm
  }
}
if {$successor eq ""} {
  error "eco: the scan chain does not continue from [$anchor getName] directly"
}
set chain_net [$successor getNet]
$successor disconnect
attach $successor $wide
attach [$wide_flop findITerm SCD] $chain_net
puts "eco: [$wide_flop getName] follows [$anchor getName] on its scan chain, ahead of [[$successor getInst] getName]"

# write decode of register 7 and the held value
set register [lmap bit {0 1 2 3} { register_net u_ring.access_register[$bit] }]
set low_bits [add_cell sg13g2_nand3_1 $anchor [list A [lindex $register 0] B [lindex $register 1] C [lindex $register 2]]]
set options [add_cell sg13g2_nor2_1 $anchor [list A $low_bits B [lindex $register 3]]]
set next [add_cell sg13g2_mux2_1 $anchor [list A0 $wide A1 [register_net u_ring.in_data[0]] S $options]]
attach [$wide_flop findITerm D] $next

# read data, bit 0 of OPTIONS into the output register's data
set output_flop [find_flop u_ring.ring_out_data[0]]
set read [add_cell sg13g2_and4_1 $output_flop [list A [register_net u_ring.data_slot] B [register_net u_ring.access_read] C $options D $wide]]
set data [[$output_flop findITerm D] getNet]
set merged [add_cell sg13g2_or2_1 $output_flop [list A $data B $read]]
[$output_flop findITerm D] disconnect
attach [$output_flop findITerm D] $merged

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

# The register drives the long wire to the path list through a buffer of
# its own, and candidate bit 0 reaches the new comparisons through another,
# since its flop already starts the list's critical loop.
# Each has two drivers, one for entries 0 to 7 and one for 8 to 15.
set cand_pin [find_flop u_pathlist.cand_delay_q[0]]
set wide_far [add_cell sg13g2_buf_4 $wide_flop [list A $wide]]
foreach half {0 1} {
  lassign [cut_net exists] exists polarity
  if {$polarity eq "true"} {
    lappend wide_pair [add_cell sg13g2_and2_2 $cand_pin [list A $wide_far B $exists]]
  } else {
    lappend wide_pair [add_cell sg13g2_nor2b_2 $cand_pin [list A $exists B_N $wide_far]]
  }
  lappend cand0 [add_cell sg13g2_buf_2 $cand_pin [list A [register_net u_pathlist.cand_delay_q[0]]]]
}

for {set entry 0} {$entry < 16} {incr entry} {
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
      set same [add_cell sg13g2_xor2_1 $at [list A [register_net u_pathlist.entry_delay[$entry][$pair_bit]] B [register_net u_pathlist.cand_delay_q[$pair_bit]]]]
      lassign [cut_net borrow,$bit] borrow polarity
      set master [expr {$polarity eq "true" ? "sg13g2_xor2_1" : "sg13g2_xnor2_1"}]
      set found [list [add_cell $master $at [list A $same B $borrow]] true]
    }
    lassign $found net net_polarity
    if {$net_polarity ne "true"} {
      set net [add_cell sg13g2_inv_1 $at [list A $net]]
    }
    lappend mismatches $net
  }
  lappend mismatches [add_cell sg13g2_xor2_1 $at [list A [register_net u_pathlist.entry_delay[$entry][0]] B [lindex $cand0 [expr {$entry / 8}]]]]

  set upper [add_cell sg13g2_nor4_1 $at [list A [lindex $mismatches 0] B [lindex $mismatches 1] C [lindex $mismatches 2] D [lindex $mismatches 3]]]
  set lower [add_cell sg13g2_nor4_1 $at [list A [lindex $mismatches 4] B [lindex $mismatches 5] C [lindex $mismatches 6] D [lindex $mismatches 7]]]
  set second [add_cell sg13g2_and4_1 $at [list A $upper B $lower C [register_net u_pathlist.entry_valid[$entry]] D [lindex $wide_pair [expr {$entry / 8}]]]]

  # the neighbour term takes the second neighbour in
  if {$near_polarity eq "true"} {
    set widened [add_cell sg13g2_or2_2 $at [list A $near B $second]]
  } else {
    set widened [add_cell sg13g2_nor2b_2 $at [list A $second B_N $near]]
  }
  move_loads $near $widened [list [[driver_of $widened] getName]]
}
puts "eco: $added cells and one flop added"

# The base constraints were read before the new register existed. Its
# crossing joins the other configuration registers' now, in both modes.
foreach mode {func shift} {
  set_mode $mode
  read_constraints $::env(ECO_CROSSINGS)
}
set_mode func

# placement, routing and timing of the edits
# The clock tree's cells are locked meanwhile, so that they stay where they
# are. Locking every cell of the base left the new cells too far from their
# loads (setup -0.09 ns against +0.24 ns in the tool's own extraction).
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
      break
    }
  }
}
puts "eco: [llength $held] cells of the clock tree locked"
set result [finish_edits $::env(RCX_RULES)]
puts "eco: edits placed and routed: $result"

# antennas of the new wires, and fill of the gaps that the edits left
set antennas [check_antennas]
if {$antennas} {
  repair_antennas $::env(ANTENNA_CELL)
  detailed_placement
  global_connect
  global_route
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
filler_placement $::env(FILL_CELLS)
global_connect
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/eco_limits.txt
report_design_area

foreach inst $held {
  $inst setPlacementStatus PLACED
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
if {$violations || $antennas || $faults} {
  error "the changed layout has $violations routing violations, $antennas antenna violations and $faults wiring faults"
}
