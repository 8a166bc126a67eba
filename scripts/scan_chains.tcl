# Traces the scan chains of srch from scan_in to scan_out, for the shift simulation
# openroad -exit scripts/scan_chains.tcl, with NETLIST or DEF, OUT, the views and the chain counts in the environment

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(DEF)]} {
  read_def $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design srch
}
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

set block [ord::get_db_block]
set faults {}

# cell kinds from Liberty
proc liberty_kind {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    return other
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  if {[$cell is_buffer]} {
    return buffer
  }
  return other
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# scan inputs and scan outputs reached from a net through buffers and
# inverters, each with the number of inversions on the way
proc scan_loads {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst $inversions]
      continue
    }
    set kind [liberty_kind $inst]
    if {$kind ne "other"} {
      set output [output_of $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
      }
    }
  }
  return $found
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $inversions]
    }
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    set kind [liberty_kind $inst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } elseif {$kind ne "other"} {
      set iterm [input_of $inst]
      incr inversions [expr {$kind eq "inverter"}]
    } else {
      return [list "" $inversions]
    }
  }
  return [list "" $inversions]
}

# every register but the macros
set flops {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    lappend flops $inst
  }
}

set core_chains $::env(SCAN_CHAINS_CLK)
set chain_count [expr {$core_chains + $::env(SCAN_CHAINS_RING)}]
set summary [open $::env(OUT)/chains.txt w]
set order [open $::env(OUT)/order.txt w]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] is missing or unconnected"
    lappend lengths -
    continue
  }
  set net [$port getNet]
  set inversions 0
  set length 0
  set complete 0
  while 1 {
    set next [scan_loads $net $inversions]
    if {[llength $next] != 1} {
      lappend faults "chain $chain forks or stops after $length flops ([llength $next] scan loads)"
      break
    }
    lassign [lindex $next 0] kind item inversions
    if {$kind eq "port"} {
      if {$item eq "scan_out\[$chain\]"} {
        set complete 1
      } else {
        lappend faults "chain $chain ends at $item"
      }
      break
    }
    set name [$item getName]
    if {[info exists seen($name)]} {
      lappend faults "$name is in chains $seen($name) and $chain"
      break
    }
    set seen($name) $chain
    incr length
    puts $order "$chain $length $name"
    lassign [clock_port [$item findITerm CLK]] source clock_inversions
    if {$source ne $clock || $clock_inversions % 2} {
      lappend faults "$name in chain $chain is clocked by '$source' with $clock_inversions inversions, not by $clock"
    }
    set net [[$item findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $chain stops at the open output of $name"
      break
    }
  }
  lappend lengths $length
  if {$complete} {
    puts $summary "$chain $clock $length [expr {$inversions % 2}]"
  }
}
close $order
close $summary

set orphans 0
foreach inst $flops {
  if {![info exists seen([$inst getName])]} {
    incr orphans
    if {$orphans <= 10} {
      lappend faults "[$inst getName] is in no chain"
    }
  }
}
if {$orphans > 10} {
  lappend faults "[expr {$orphans - 10}] more flops are in no chain"
}

# netlist for the simulation, with any spoiled case applied
write_verilog $::env(OUT)/srch.v

puts "scan_chains: [llength $flops] flops, chains of [join $lengths {, }]"
foreach fault $faults {
  puts "FAIL chains: $fault"
}
if {[llength $faults]} {
  puts "scan_chains: FAIL"
  exit 1
}
puts "scan_chains: PASS"
