# Deliberately bad case for the scan shift check, sourced by scripts/scan_chains.tcl before the trace.
# make scan-shift-bad runs it on a copy of the netlist and expects the check to fail.

set block [ord::get_db_block]
set db [ord::get_db]

# a tie-low net for the spoiled pins
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spoiled_tie]
set low [odb::dbNet_create $block spoiled_low]
[$tie findITerm L_LO] connect $low

# scan flops whose scan input comes straight from another flop's output
proc scan_driver {flop} {
  set net [[$flop findITerm SCD] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
      return [$iterm getInst]
    }
  }
  return ""
}
set linked {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [scan_driver $inst] ne ""} {
    lappend linked $inst
  }
}

# one flop in mid-chain that no longer shifts: its scan enable is held low
set stuck [lindex $linked [expr {[llength $linked] / 3}]]
[$stuck findITerm SCE] disconnect
[$stuck findITerm SCE] connect $low
puts "spoiled: [$stuck getName] holds its scan enable low"

# one flop taken out of its chain, which closes over the gap
foreach inst [lrange $linked [expr {2 * [llength $linked] / 3}] end] {
  set before [scan_driver $inst]
  set after ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set after [$iterm getInst]
    }
  }
  if {$after ne "" && [$after findITerm SCE] ne "NULL"} {
    [$after findITerm SCD] disconnect
    [$after findITerm SCD] connect [[$before findITerm Q] getNet]
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $low
    puts "spoiled: [$inst getName] is cut out of its chain"
    break
  }
}
