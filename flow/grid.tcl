# Power grid: Metal1 rails, Metal5 and TopMetal1 stripes, block pins on TopMetal1

source flow/load.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid. The rails run along the rows like Metal5, so they meet TopMetal1
# through via stacks. Metal5 over the cells would block those stacks and take
# signal tracks, so it is kept to the macros.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 5.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAMs bring their supplies up on Metal4 straps from edge to edge. Metal5
# stripes across each macro meet every strap.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_*} -voltage_domains Core -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_supplies

write_db $::env(OUT_DB)
