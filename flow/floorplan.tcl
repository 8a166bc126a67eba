# Floorplan: outline, rows, tracks, macro rows and pins

source flow/load.tcl
check_constrained

# outline
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set width $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

# The kit's cells sit on a 0.48 by 0.42 um grid, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# macro rows and pins of the outline
if {![info exists ::env(OUTLINE)] || $::env(OUTLINE) ni {base column deep}} {
  error "floorplan.tcl: OUTLINE is base, column or deep"
}
source flow/floorplan_$::env(OUTLINE).tcl

write_db $::env(OUT_DB)
