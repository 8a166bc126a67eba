# A placed layout spoiled in each way that the floorplan check must catch

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# settings: a denser target and a top routing layer above the block's
set ::env(UTILIZATION_TARGET) 75
set ::env(MAX_ROUTING_LAYER) TopMetal1

# energy bank 0 turned about the x axis, to face its pins into the core's edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_energy_bank0.* [$inst getName]]} {
    set bank $inst
  }
}
set x [[$bank getBBox] xMin]
set y [[$bank getBBox] yMin]
set pin_edge [[$bank getBBox] yMax]
$bank setPlacementStatus PLACED
$bank setOrient [expr {[$bank getOrient] eq "R0" ? "MX" : "R0"}]
$bank setLocation $x $y
$bank setPlacementStatus FIRM

# a flop within the bank's keep-out, and cut out of its chain into chain 0
set flop [lindex [lmap inst [$block getInsts] { if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { set inst } else continue }] end]
$flop setLocation [expr {$x + 20 * $dbu}] [expr {$pin_edge + round(1.89 * $dbu)}]
[$flop findITerm SCD] connect [[$block findBTerm {scan_in[0]}] getNet]

# a sample pin moved onto the north edge
set pin [lindex [[$block findBTerm smp_valid] getBPins] 0]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm smp_valid]]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer [expr {$middle - 100}] [expr {[$die yMax] - 500}] [expr {$middle + 100}] [$die yMax]
$pin setPlacementStatus PLACED

# the Metal5 stripes over sample bank 0 taken off its VDD straps
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_sample_bank0.* [$inst getName]]} {
    set sample [$inst getBBox]
  }
}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5" &&
        [$wire yMin] >= [$sample yMin] && [$wire yMax] <= [$sample yMax] && [$wire xMax] <= [$sample xMax]} {
      odb::dbSBox_destroy $wire
    }
  }
}

# a tie cell taken 300 um away from its SRAM pins
foreach inst [$block getInsts] {
  if {[string match tie_share_* [$inst getName]]} {
    $inst setLocation [expr {[[$inst getBBox] xMin] + 300 * $dbu}] [[$inst getBBox] yMin]
    break
  }
}

# a spare gate taken away, another's output wired to a net, and a spare tie
# taken 300 um away from its group
odb::dbInst_destroy [$block findInst spare_entry3_0]
foreach inst [$block getInsts] {
  if {[string match spare_grid*_0 [$inst getName]]} {
    [$inst findITerm Y] connect [odb::dbNet_create $block spoiled_spare_output]
    break
  }
}
set tie [$block findInst spare_tie_0]
$tie setLocation [expr {[[$tie getBBox] xMin] + 300 * $dbu}] [[$tie getBBox] yMin]

# a ring output moved one Metal2 track east of the ring input that it feeds
# in the next searcher (the column outline's abutment)
set pin [lindex [[$block findBTerm {ring_out_data[3]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm {ring_out_data[3]}]]
odb::dbBox_create $pin $layer [expr {$x0 + 480}] $y0 [expr {$x1 + 480}] $y1
$pin setPlacementStatus PLACED
