# Spare cells for metal-only changes, placed after the first global placement

# Each group stands at one place, its gates held with every input tied low and
# every output open. Its flops take the clock and reset of a register beside
# them and join the scan chains, with D tied low. doc/plan.rst gives each
# group the change that it serves.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
source $::env(SPARE_CUT)

# registers by name, without the synthesis suffix
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} register
    set registers($register) $inst
  }
}
proc register {name} {
  global registers
  if {![info exists registers($name)]} {
    error "spares: no register $name"
  }
  return $registers($name)
}
proc middle_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "spares: [$net getName] has no driver"
}

# A spare flop copies the clock and reset of its anchor. Without one, the
# nearest register with a reset net of its own serves, synchronizers aside.
proc reset_driven {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  expr {![string match sg13g2_tie* [[[driver_of $net] getMaster] getName]]}
}
proc nearest_register {place} {
  global registers
  set best ""
  foreach {name inst} [array get registers] {
    if {[string match *sync* $name] || [string match spare_* $name] || ![reset_driven $inst]} {
      continue
    }
    lassign [middle_of $inst] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $inst
    }
  }
  return $found
}

# Cells of a group go into two rows about the place, left to right, and are
# legalized with the rest in the detail stage.
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_count 0
set tie_count 0
proc add_group {group place masters flops} {
  global block db row_height site_width scan_enable spare_count tie_count core
  set width 0
  foreach master [concat $masters [lrepeat [expr {[llength $flops] / 2}] $::env(SPARE_FLOP)]] {
    incr width [[$db findMaster $master] getWidth]
  }
  set x [expr {max([$core xMin], min([lindex $place 0] - $width / 4, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min([lindex $place 1] - $row_height, [$core yMax] - 3 * $row_height))}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set columns [list $x $x]
  set tied {}
  set held {}
  set index 0
  foreach master $masters {
    set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_$index"]
    set row [expr {$index % 2}]
    $inst setLocation [lindex $columns $row] [expr {$y + $row * $row_height}]
    lset columns $row [expr {[lindex $columns $row] + [[$inst getMaster] getWidth]}]
    $inst setPlacementStatus PLACED
    lappend held $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend tied $iterm
      }
    }
    incr index
    incr spare_count
  }
  foreach {name anchor} $flops {
    set inst [odb::dbInst_create $block [$db findMaster $::env(SPARE_FLOP)] $name]
    set row [expr {$index % 2}]
    $inst setLocation [lindex $columns $row] [expr {$y + $row * $row_height}]
    lset columns $row [expr {[lindex $columns $row] + [[$inst getMaster] getWidth]}]
    $inst setPlacementStatus PLACED
    foreach pin {CLK RESET_B} {
      [$inst findITerm $pin] connect [[$anchor findITerm $pin] getNet]
    }
    [$inst findITerm SCE] connect $scan_enable
    lappend tied [$inst findITerm D]
    incr index
    incr spare_count
  }

  # one low tie for every TIE_MAX_LOADS inputs, at their middle
  for {set first 0} {$first < [llength $tied]} {incr first $::env(TIE_MAX_LOADS)} {
    set loads [lrange $tied $first [expr {$first + $::env(TIE_MAX_LOADS) - 1}]]
    set xs [lmap iterm $loads { lindex [middle_of [$iterm getInst]] 0 }]
    set ys [lmap iterm $loads { lindex [middle_of [$iterm getInst]] 1 }]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_tie_$tie_count"]
    set tie_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    $tie setLocation [expr {$tie_x - $tie_x % $site_width}] [expr {$y + 2 * $row_height}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "spare_tie_net_$tie_count"]
    [$tie findITerm L_LO] connect $net
    foreach iterm $loads {
      $iterm connect $net
    }
    lappend held $tie
    $net setDoNotTouch 1
    incr tie_count
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# path list: one group at the comparator cells that drive each entry's
# neighbour term, which the change joins, and the candidate's group in the
# middle of those groups, since its outputs go to every entry. The term's own
# driver can stand beside the entry's registers after global placement and
# move to the comparators in repair (run 39, entries 5 and 9 of the column,
# 185 um). Candidate bit 0 may be placed far from the list at the spread
# density (run 24), and its flop lends the group's flop its clock.
proc comparator_middle {net} {
  set xs {}
  set ys {}
  foreach iterm [[driver_of $net] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal]} {
        lassign [middle_of [$source getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return [middle_of [driver_of $net]]
  }
  list [expr {[tcl::mathfunc::round [expr ([join $xs +]) / double([llength $xs])]]}] \
    [expr {[tcl::mathfunc::round [expr ([join $ys +]) / double([llength $ys])]]}]
}
set list_flop [register u_pathlist.cand_delay_q\[0\]]
set entry_xs {}
set entry_ys {}
for {set entry 0} {$entry < 16} {incr entry} {
  set near [$block findNet [lindex $eco_cut(near,$entry) 0 0]]
  if {$near eq "NULL"} {
    error "spares: no neighbour term of entry $entry"
  }
  set place [comparator_middle $near]
  add_group entry$entry $place $::env(SPARE_ENTRY_CELLS) {}
  lappend entry_xs [lindex $place 0]
  lappend entry_ys [lindex $place 1]
}
set entries_middle [list [expr {[tcl::mathfunc::round [expr ([join $entry_xs +]) / 16.0]]}] \
  [expr {[tcl::mathfunc::round [expr ([join $entry_ys +]) / 16.0]]}]]
add_group candidate $entries_middle $::env(SPARE_CANDIDATE_CELLS) [list spare_candidate_flop $list_flop]

# ring node: the configuration registers' group holds the flop that an
# OPTIONS bit would take, on their gated clock; the read group stands at the
# output register
set configuration [register u_ring.intervals_m1\[0\]]
set output [register u_ring.ring_out_data\[0\]]
add_group ring [middle_of $configuration] $::env(SPARE_RING_CELLS) [list u_ring.wide_spare $configuration]
add_group read [middle_of $output] $::env(SPARE_READ_CELLS) [list spare_read_flop $output]

# job configuration: the flop that would hold the core's copy of an OPTIONS
# bit, on the copies' gated clock, and a driver for its wire to the path list
set copies [register u_seq.job_intervals_m1\[0\]]
add_group job [middle_of $copies] $::env(SPARE_JOB_CELLS) [list u_seq.job_wide_spare $copies]

# Groups over the logic on a grid of the core. Each grid cell that holds at
# least SPARE_GRID_MIN_CELLS logic cells gets a group, at the logic cell
# nearest to their middle, so that no group stands in an empty channel. Every
# second field of a checkerboard holds a spare flop.
lassign $::env(SPARE_GRID) columns rows
set buckets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [middle_of $inst] x y
  set column [expr {min($columns - 1, ($x - [$core xMin]) * $columns / [$core dx])}]
  set row [expr {min($rows - 1, ($y - [$core yMin]) * $rows / [$core dy])}]
  dict lappend buckets "$column $row" [list $x $y]
}
set grid_groups 0
foreach key [lsort -dictionary [dict keys $buckets]] {
  set places [dict get $buckets $key]
  if {[llength $places] < $::env(SPARE_GRID_MIN_CELLS)} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  set centre [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
  set best ""
  foreach place $places {
    set distance [expr {abs([lindex $place 0] - [lindex $centre 0]) + abs([lindex $place 1] - [lindex $centre 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $place
    }
  }
  lassign $key column row
  set flops {}
  if {($column + $row) % 2 == 0} {
    set flops [list spare_grid${column}_${row}_flop [nearest_register $chosen]]
  }
  add_group grid${column}_$row $chosen $::env(SPARE_GRID_CELLS) $flops
  incr grid_groups
}
puts "spares: $spare_count spare cells in [expr {$grid_groups + 20}] groups, $grid_groups of them on the grid, with $tie_count ties"
