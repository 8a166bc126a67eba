# One flop's supply pin taken off its net, which the flow must refuse
source flow/load.tcl
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
check_supplies
