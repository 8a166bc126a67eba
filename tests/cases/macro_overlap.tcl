# Sample bank 2 pushed halfway over sample bank 1, which the flow must refuse
source flow/load.tcl
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_sample_bank2.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[[$inst getBBox] xMin] - 300000}] [[$inst getBBox] yMin]
    $inst setPlacementStatus FIRM
  }
}
check_macros
