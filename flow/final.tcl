# Final database, netlist, resolved constraints and the block's LEF

set ::clock_tree_built 1
source flow/load.tcl
read_modes

set final $::env(FINAL_DIR)
file mkdir $final

# constraints as the layout resolves them, one file a mode
write_sdc -mode func $final/srch_func.sdc
write_sdc -mode shift $final/srch_shift.sdc

write_abstract_lef -bloat_occupied_layers $final/srch.lef
write_verilog -remove_cells $::env(FILL_CELLS) $final/srch.v
write_def $final/srch.def
write_db $final/srch.odb
write_db $::env(OUT_DB)
