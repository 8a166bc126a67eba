# Holds a placed layout to the floorplan and scan plan of srch

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failed 0
proc verdict {item faults detail} {
  global failed
  if {[llength $faults]} {
    puts "FAIL $item: [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
    set failed 1
  } else {
    puts "PASS $item: $detail"
  }
}
proc um {value} {
  format %.2f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]

# utilization: cells and macros over the core, with room kept for the clock
# tree and hold buffers that come after placement
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set used [expr {100 * $cell_area / $core_area}]
set expected [expr {$::env(UTILIZATION_TARGET) - $::env(UTILIZATION_RESERVE)}]
set faults {}
if {abs($used - $expected) > $::env(UTILIZATION_TOLERANCE)} {
  lappend faults [format "%.1f%% placed, where %.1f%% leaves %s points for the tree and hold buffers" $used $expected $::env(UTILIZATION_RESERVE)]
}
verdict utilization $faults [format "%.1f%% placed, %.1f%% expected" $used $expected]

# keep-outs: no cell within the halo of a macro
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keep_outs [lmap macro $macros {
  set box [$macro getBBox]
  list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
}]
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [corners [$inst getBBox]]
  foreach keep_out $keep_outs macro $macros {
    if {[overlaps $box $keep_out]} {
      lappend faults "[$inst getName] within $::env(MACRO_HALO) um of [$macro getName]"
    }
  }
}
verdict keep_outs $faults "no cell within $::env(MACRO_HALO) um of a macro"

# macros: the rows of the outline's plan (doc/plan.rst), never turned by 90
# degrees, pins towards the logic
if {$::env(OUTLINE) eq "column"} {
  set row_orient {
    u_sample_bank0 MX u_sample_bank2 MX u_sample_bank1 R0 u_code_buffer R0
    u_coherent_bank0 R0 u_coherent_bank1 MX u_coherent_bank2 R0 u_coherent_bank3 MX
    u_energy_bank0 R0 u_energy_bank1 R0
  }
} elseif {$::env(OUTLINE) eq "deep"} {
  set row_orient {
    u_sample_bank1 R0 u_sample_bank2 R0 u_energy_bank1 R0
    u_coherent_bank1 MX
    u_coherent_bank0 R0
    u_sample_bank0 MX u_code_buffer MX u_energy_bank0 MX
  }
} else {
  set row_orient {
    u_sample_bank1 R0 u_sample_bank2 R0 u_energy_bank1 R0
    u_coherent_bank1 MX u_coherent_bank2 MX
    u_coherent_bank0 R0 u_coherent_bank3 R0
    u_sample_bank0 MX u_code_buffer MX u_energy_bank0 MX
  }
}
set faults {}
set placed {}
foreach macro $macros {
  regexp {^(u_[a-z_]+[0-9]?)\.} [$macro getName] -> name
  lappend placed $name
  set orient [$macro getOrient]
  if {![dict exists $row_orient $name]} {
    lappend faults "$name is not in the plan"
    continue
  }
  if {$orient ne [dict get $row_orient $name]} {
    lappend faults "$name is $orient, the plan has [dict get $row_orient $name]"
  }
  # The signal pins lie on one edge; the strip in front of it must be core and free of macros.
  set clock [[$macro findITerm A_CLK] getBBox]
  set box [$macro getBBox]
  if {abs([$clock yMin] - [$box yMin]) < abs([$clock yMax] - [$box yMax])} {
    set front [list [$box xMin] [expr {[$box yMin] - 2 * $halo}] [$box xMax] [$box yMin]]
  } else {
    set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + 2 * $halo}]]
  }
  if {[lindex $front 1] < [$core yMin] || [lindex $front 3] > [$core yMax]} {
    lappend faults "$name faces its pins to the core edge"
  }
  foreach other $macros {
    if {$other ne $macro && [overlaps $front [corners [$other getBBox]]]} {
      lappend faults "$name faces its pins to [$other getName]"
    }
  }
}
foreach name [dict keys $row_orient] {
  if {$name ni $placed} {
    lappend faults "$name is missing"
  }
}
verdict macros $faults "[llength $macros] macros in their rows, pins facing the logic"

# Metal5 stripes cross every Metal4 supply strap of every macro
set faults {}
set straps 0
foreach macro $macros {
  set placed_box [$macro getBBox]
  set mirrored [expr {[$macro getOrient] eq "MX"}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {$net eq "NULL"} {
      lappend faults "[$macro getName]/[[$iterm getMTerm] getName] is unconnected"
      continue
    }
    set stripes {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5"} {
          lappend stripes [corners $wire]
        }
      }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "Metal4"} {
          continue
        }
        # only R0 and MX pass the check above, so the strap moves or mirrors in y alone
        set x0 [expr {[$placed_box xMin] + [$shape xMin]}]
        set x1 [expr {[$placed_box xMin] + [$shape xMax]}]
        if {$mirrored} {
          set strap [list $x0 [expr {[$placed_box yMax] - [$shape yMax]}] $x1 [expr {[$placed_box yMax] - [$shape yMin]}]]
        } else {
          set strap [list $x0 [expr {[$placed_box yMin] + [$shape yMin]}] $x1 [expr {[$placed_box yMin] + [$shape yMax]}]]
        }
        incr straps
        set crossed 0
        foreach stripe $stripes {
          if {[overlaps $strap $stripe]} {
            set crossed 1
            break
          }
        }
        if {!$crossed} {
          lappend faults "[$macro getName]/[[$iterm getMTerm] getName] at x [um [lindex $strap 0]]"
        }
      }
    }
  }
}
verdict grid $faults "Metal5 crosses all $straps supply straps of the macros"

# pins: each interface on its outline's edge, clear of the macros' rows
if {$::env(OUTLINE) eq "column"} {
  set sides {
    smp_* west
    dec_* east path_* east
    ring_in_* south {scan_in\[8\]} south
    ring_out_* north {scan_out\[8\]} north
    clk west rst_n west ring_clk west ring_rst_n west test_mode west scan_* west
  }
} else {
  set sides {
    smp_* west
    dec_* north path_* north
    ring_* south clk south rst_n south test_mode south scan_* south
  }
}
set faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [lindex [lsort -integer -index 1 [list \
    [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
  if {$side eq ""} {
    lappend faults "$name belongs to no interface"
  } elseif {$edge ne $side} {
    lappend faults "$name is on the $edge edge, not $side"
  }
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {($edge in {north south} && $x > [$macro_box xMin] && $x < [$macro_box xMax] &&
         ($edge eq "north" ? [$macro_box yMax] == [$core yMax] : [$macro_box yMin] == [$core yMin])) ||
        ($edge eq "west" && $y > [$macro_box yMin] && $y < [$macro_box yMax] && [$macro_box xMin] == [$core xMin]) ||
        ($edge eq "east" && $y > [$macro_box yMin] && $y < [$macro_box yMax] && [$macro_box xMax] == [$core xMax])} {
      lappend faults "$name lies in front of [$macro getName]"
    }
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set wanted [expr {$edge in {north south} ? $::env(PIN_VERTICAL_LAYER) : $::env(PIN_HORIZONTAL_LAYER)}]
  if {[$layer getName] ne $wanted} {
    lappend faults "$name is on [$layer getName], not $wanted"
  }
}
verdict pins $faults "$pin_count signal pins on their edges"

# abutment (column outline): the searchers of the chip's column join by
# abutment, so the south and north edges hold only pairs. Each ring_out bit
# and scan_out[8] stands on the north edge at the x, on the layer and with the
# shape of the ring_in bit and scan_in[8] that it feeds in the next searcher
# on the south edge, and no other pin stands on either edge. The base outline
# stacks nothing, so the item is not asked of it.
if {$::env(OUTLINE) eq "column"} {
  proc pin_shape {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [[$box getTechLayer] getName] [$box xMin] [$box xMax] [expr {[$box yMax] - [$box yMin]}]
  }
  set faults {}
  set pairs 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set near_edge [lindex [lsort -integer -index 1 [list \
      [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
      [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
    if {$near_edge ni {north south}} {
      continue
    }
    if {$near_edge eq "north"} {
      if {[regexp {^ring_out_(.*)$} $name -> bit]} {
        set partner "ring_in_$bit"
      } elseif {$name eq "scan_out\[8\]"} {
        set partner "scan_in\[8\]"
      } else {
        lappend faults "$name stands on the north edge with no partner in the next searcher"
        continue
      }
    } else {
      if {[regexp {^ring_in_(.*)$} $name -> bit]} {
        set partner "ring_out_$bit"
      } elseif {$name eq "scan_in\[8\]"} {
        set partner "scan_out\[8\]"
      } else {
        lappend faults "$name stands on the south edge with no partner in the next searcher"
      }
      continue
    }
    set other [$block findBTerm $partner]
    if {$other eq "NULL"} {
      lappend faults "$name has no partner $partner"
      continue
    }
    set other_box [$other getBBox]
    if {[expr {([$other_box yMin] + [$other_box yMax]) / 2}] - [$die yMin] > [$die yMax] - [expr {([$other_box yMin] + [$other_box yMax]) / 2}]} {
      lappend faults "$partner, the partner of $name, is not on the south edge"
      continue
    }
    if {[pin_shape $bterm] ne [pin_shape $other]} {
      lappend faults "$name is [pin_shape $bterm] (layer, x from, x to, length) and $partner is [pin_shape $other]"
      continue
    }
    incr pairs
  }
  set wanted [expr {[llength [$block getBTerms]] > 0 ? [llength [lsearch -all [lmap b [$block getBTerms] { $b getName }] ring_out_*]] + 1 : 0}]
  if {$pairs != $wanted} {
    lappend faults "$pairs pairs abut, where the ring and chain 8 have $wanted"
  }
  verdict abutment $faults "$pairs ring and chain 8 pins on the north edge over their partners on the south edge, no other pin on either"
}

# layers: signals within Metal1 to Metal5, supplies brought out on TopMetal1
set faults {}
set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set bottom [$tech findLayer $::env(MIN_ROUTING_LAYER)]
if {$top eq "NULL" || $bottom eq "NULL"} {
  lappend faults "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) are not in the technology"
} elseif {$::env(MAX_ROUTING_LAYER) ne "Metal5" || [$bottom getRoutingLevel] < 1} {
  lappend faults "signals may route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not within Metal1 to Metal5"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} {
            lappend faults "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
          }
        }
      }
    }
    if {![llength [$net getBTerms]]} {
      lappend faults "supply [$net getName] has no pins"
    }
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set step [$decoder next]] ne "END_DECODE"} {
      if {$step in {PATH JUNCTION SHORT VWIRE} && [[$decoder getLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        lappend faults "[$net getName] routes on [[$decoder getLayer] getName]"
        break
      }
    }
  }
}
verdict layers $faults "signals within $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply pins on TopMetal1"

# scan chains: nine from scan_in to scan_out, each on one clock, every scan flop once
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}
# the port that reaches a pin through buffers and clock gates
proc source_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } elseif {[set iterm [single_input $inst]] eq ""} {
      return ""
    }
  }
  return ""
}
# the scan pins and scan output reached from a net through buffers
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[[$inst getMaster] isCore] && ![[$inst getMaster] isSequential] && [single_input $inst] ne ""} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}
set faults {}
set flops [lmap inst [$block getInsts] { if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { set inst } else continue }]
set lengths {}
set chain_count [expr {$::env(SCAN_CHAINS_CLK) + $::env(SCAN_CHAINS_RING)}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [expr {$chain < $::env(SCAN_CHAINS_CLK) ? "clk" : "ring_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      lappend faults "chain $chain forks or stops after $length flops"
      break
    }
    set next [lindex $next 0]
    if {$next eq "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_out* $next]} {
      lappend faults "chain $chain ends at $next"
      break
    }
    set last $next
    set name [$last getName]
    if {[info exists seen($name)]} {
      lappend faults "$name is in chains $seen($name) and $chain"
      break
    }
    set seen($name) $chain
    incr length
    if {[set flop_clock [source_port [$last findITerm CLK]]] ne $clock} {
      lappend faults "$name in chain $chain is clocked by '$flop_clock', not $clock"
    }
    if {[[$last findITerm SCE] getNet] eq "NULL" || [source_port [$last findITerm SCE]] ne "scan_en"} {
      lappend faults "$name does not shift on scan_en"
    }
    set net [[$last findITerm Q] getNet]
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
foreach inst $flops {
  if {![info exists seen([$inst getName])]} {
    lappend faults "[$inst getName] is in no chain"
  }
}
verdict chains $faults "[llength $flops] scan flops in $chain_count chains of [join $lengths {, }]"

# ties: each tie serves one cell, or spare cells alone, at most
# TIE_MAX_LOADS pins, within TIE_MAX_WIRE um of half-perimeter
set faults {}
set ties 0
set tied 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  incr ties
  set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
  if {$net eq "NULL"} {
    lappend faults "[$inst getName] drives nothing"
    continue
  }
  set loads [lmap iterm [$net getITerms] { if {[$iterm getInst] ne $inst} { set iterm } else continue }]
  set owners [lsort -unique [lmap iterm $loads { [$iterm getInst] getName }]]
  set box [$inst getBBox]
  set xs [list [expr {([$box xMin] + [$box xMax]) / 2}]]
  set ys [list [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set wire [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set spare_tie [string match spare_tie_* [$inst getName]]
  if {[llength $loads] == 0 || [llength $loads] > $::env(TIE_MAX_LOADS)} {
    lappend faults "[$inst getName] has [llength $loads] loads"
  } elseif {$spare_tie && [llength [lsearch -all -inline -not -regexp $owners {^spare_|^u_ring\.wide_spare$|^u_seq\.job_wide_spare$}]]} {
    lappend faults "spare tie [$inst getName] ties pins of [lindex [lsearch -all -inline -not -regexp $owners {^spare_|^u_ring\.wide_spare$|^u_seq\.job_wide_spare$}] 0], which is no spare"
  } elseif {!$spare_tie && [llength $owners] > 1} {
    lappend faults "[$inst getName] ties pins of [llength $owners] cells"
  } elseif {$wire > $::env(TIE_MAX_WIRE) * $dbu} {
    lappend faults "[$inst getName] spans [um $wire] um"
  }
  incr tied [llength $loads]
}
verdict ties $faults "$tied constant pins on $ties ties of at most $::env(TIE_MAX_LOADS) pins and $::env(TIE_MAX_WIRE) um"

# spares: the plan's groups and kinds, gates tied low with open outputs,
# flops clocked, reset and on a chain, and the reach from the logic
proc spare_name {name} {
  regexp {^spare_|^u_ring\.wide_spare$|^u_seq\.job_wide_spare$} $name
}
set faults {}
set groups [dict create]
set spare_area 0.0
set grid_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![spare_name $name] || [string match spare_tie_* $name]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set spare_area [expr {$spare_area + $area}]
  if {$name eq "u_ring.wide_spare"} {
    set group ring
  } elseif {$name eq "u_seq.job_wide_spare"} {
    set group job
  } elseif {![regexp {^spare_(entry\d+|candidate|ring|read|job|grid\d+_\d+)_} $name -> group]} {
    lappend faults "$name belongs to no group of the plan"
    continue
  }
  if {[string match grid* $group]} {
    set grid_area [expr {$grid_area + $area}]
  }
  dict lappend groups $group [list $inst [$master getName]]
  if {[$master findMTerm SCD] ne "NULL"} {
    set clock [[$inst findITerm CLK] getNet]
    set reset [[$inst findITerm RESET_B] getNet]
    set data [[$inst findITerm D] getNet]
    set clocked 0
    if {$clock ne "NULL"} {
      foreach iterm [$clock getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && ![spare_name [[$iterm getInst] getName]]} {
          set clocked 1
        }
      }
    }
    if {!$clocked} {
      lappend faults "spare flop $name shares no register's clock net"
    }
    set driver [expr {$reset eq "NULL" ? "" : [driver_of $reset]}]
    if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend faults "spare flop $name has no reset net"
    }
    if {$data eq "NULL" || ![string match spare_tie_net_* [$data getName]]} {
      lappend faults "spare flop $name has D on [expr {$data eq "NULL" ? "nothing" : [$data getName]}], not on a spare tie"
    }
    foreach pin {SCD SCE Q} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend faults "spare flop $name has $pin open"
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_tie_net_* [$net getName]]} {
        lappend faults "$name/[[$iterm getMTerm] getName] is not on a spare tie"
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend faults "$name/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
    }
  }
}

# kinds of each group, against the plan
proc kinds {masters} {
  lsort [lmap master $masters { regsub {^sg13g2_sdfrbpq_\d+$} $master sg13g2_sdfrbpq }]
}
set planned [dict create candidate [kinds [concat $::env(SPARE_CANDIDATE_CELLS) $::env(SPARE_FLOP)]] \
  ring [kinds [concat $::env(SPARE_RING_CELLS) $::env(SPARE_FLOP)]] read [kinds [concat $::env(SPARE_READ_CELLS) $::env(SPARE_FLOP)]] \
  job [kinds [concat $::env(SPARE_JOB_CELLS) $::env(SPARE_FLOP)]]]
for {set entry 0} {$entry < 16} {incr entry} {
  dict set planned entry$entry [kinds $::env(SPARE_ENTRY_CELLS)]
}
set grid_groups 0
dict for {group members} $groups {
  if {[regexp {^grid(\d+)_(\d+)$} $group -> column row]} {
    set flop [expr {($column + $row) % 2 == 0 ? $::env(SPARE_FLOP) : ""}]
    dict set planned $group [kinds [concat $::env(SPARE_GRID_CELLS) $flop]]
    incr grid_groups
  }
}
dict for {group expected} $planned {
  set found [expr {[dict exists $groups $group] ? [kinds [lmap member [dict get $groups $group] { lindex $member 1 }]] : {}}]
  if {$found ne $expected} {
    lappend faults "group $group holds [llength $found] cells, where the plan has [llength $expected] of other kinds"
  }
}
if {![llength [lsearch -all [dict keys $groups] grid*]]} {
  lappend faults "no group on the grid"
}
set wide [$block findInst u_ring.wide_spare]
set configuration ""
foreach inst [$block getInsts] {
  if {[string match {u_ring.intervals_m1\[0\]*} [string map {\\ {}} [$inst getName]]]} {
    set configuration $inst
  }
}
if {$wide ne "NULL" && $configuration ne "" && [[$wide findITerm CLK] getNet] ne [[$configuration findITerm CLK] getNet]} {
  lappend faults "u_ring.wide_spare is not on the configuration registers' clock"
}
set job_wide [$block findInst u_seq.job_wide_spare]
set copies ""
foreach inst [$block getInsts] {
  if {[string match {u_seq.job_intervals_m1\[0\]*} [string map {\\ {}} [$inst getName]]]} {
    set copies $inst
  }
}
if {$job_wide ne "NULL" && $copies ne "" && [[$job_wide findITerm CLK] getNet] ne [[$copies findITerm CLK] getNet]} {
  lappend faults "u_seq.job_wide_spare is not on the job configuration's clock"
}

# reach: the largest distance from a logic cell to the middle of its nearest group
set centres {}
dict for {group members} $groups {
  set x 0
  set y 0
  foreach member $members {
    set box [[lindex $member 0] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}
set reach 0
set distances {}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [spare_name [$inst getName]] || ![string match CORE* [$master getType]] ||
      [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
  if {![llength $centres]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set reach [expr {max($reach, $nearest)}]
  lappend distances $nearest
}
set distances [lsort -integer $distances]
set reach_99 [expr {[llength $distances] ? [lindex $distances [expr {[llength $distances] * 99 / 100}]] : 0}]
if {$reach > $::env(SPARE_REACH) * $dbu} {
  lappend faults "a logic cell lies [um $reach] um from the nearest spare group, over $::env(SPARE_REACH) um"
}
set grid_share [expr {100 * $grid_area / $logic_area}]
if {$grid_share > $::env(SPARE_GRID_SHARE)} {
  lappend faults [format "the grid's spares take %.2f%% of the logic cells' area, over %s%%" $grid_share $::env(SPARE_GRID_SHARE)]
}
verdict spares $faults [format "%d groups (%d on the grid), %.0f um2 of spares, grid %.2f%% of the logic area, reach %s um (99%% of the logic within %s um)" \
  [dict size $groups] $grid_groups [expr {$spare_area / $dbu / $dbu}] $grid_share [um $reach] [um $reach_99]]

if {$failed} {
  puts "check_floorplan: FAIL"
  exit 1
}
puts "check_floorplan: PASS"
