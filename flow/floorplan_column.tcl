# Floorplan of the column outline (OUTLINE=column), sourced by flow/floorplan.tcl:
# a 1:1.6 core standing on its short side, nine macro levels, the samples and
# clocks on the west edge, the report on the east edge, and the ring passing
# from the south edge to the north edge at the same x (doc/plan.rst, Column
# outline)

# macros by wrapper instance
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^(u_[a-z_]+[0-9]?)\.} [$inst getName] -> wrapper]} {
    set macro($wrapper) $inst
  }
}
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
# a coordinate on the placement grid of 0.01 um
proc on_grid {value} {
  expr {round($value * 100) / 100.0}
}

# Every macro has its pins on its bottom edge. R0 faces them south, MX north.
lassign [macro_size $macro(u_sample_bank1)] sample_width macro_height
lassign [macro_size $macro(u_code_buffer)] code_width
lassign [macro_size $macro(u_coherent_bank0)] coherent_width
set west $margin_x
set east [expr {$margin_x + $width}]
set south $margin_y
set north [expr {$margin_y + $height - $macro_height}]
set gap_x $::env(MACRO_GAP_X)
set gap_y $::env(MACRO_GAP_Y)

# Nine macro levels, south to north. Coherent and energy banks stand at the
# east edge and sample banks at the west edge, never both at one height, so
# every level leaves at least 467 um of the width free for the wires that
# run up the column, and a band of rows spans the whole width between levels.
#   1  coherent bank 0, pins north                     band A: rotator slices 0 and 1, lanes
#   2  coherent bank 1, pins south, back to back with
#   3  energy bank 0, pins north                       band B: energy stage
#   4  sample bank 0, pins north                       band ML: capture, window
#   5  sample bank 2 and the code buffer, pins north, a corridor west of them
#                                                      band MU: window
#   6  sample bank 1, pins south                       band C: path list
#   7  energy bank 1, pins south, back to back with
#   8  coherent bank 2, pins north                     band D: rotator slices 2 and 3, lanes
#   9  coherent bank 3, pins south
# Level 5 stands at mid-height, so the two halves are the same height. The
# outer bands are BAND_OUTER high, the energy bands BAND_ENERGY, and the
# window's bands ML and MU take the rest of each half.
set band_outer $::env(BAND_OUTER)
set band_energy $::env(BAND_ENERGY)
set middle [expr {$margin_y + $height / 2}]
set level5 [on_grid [expr {$middle - $macro_height / 2}]]
set band_window [expr {$level5 - $south - 4 * $macro_height - $gap_y - $band_outer - $band_energy}]
if {$band_window < 120} {
  error "floorplan_column.tcl: the window's bands are [format %.1f $band_window] um high, under 120 um"
}
set level2 [on_grid [expr {$south + $macro_height + $band_outer}]]
set level3 [on_grid [expr {$level2 + $macro_height + $gap_y}]]
set level4 [on_grid [expr {$level3 + $macro_height + $band_energy}]]
set level6 [on_grid [expr {$level5 + $macro_height + $band_window}]]
set level7 [on_grid [expr {$level6 + $macro_height + $band_energy}]]
set level8 [on_grid [expr {$level7 + $macro_height + $gap_y}]]
set coherent_x [on_grid [expr {$east - $coherent_width}]]
set energy_x [on_grid [expr {$east - $sample_width}]]
# level 5 leaves a corridor at the west edge for the clock, reset and test pins
set corridor $::env(WEST_CORRIDOR)
set level5_x [on_grid [expr {$west + $corridor}]]

place_at $macro(u_coherent_bank0) $coherent_x $south MX
place_at $macro(u_coherent_bank1) $coherent_x $level2 R0
place_at $macro(u_energy_bank0) $energy_x $level3 MX
place_at $macro(u_sample_bank0) $west $level4 MX
place_at $macro(u_sample_bank2) $level5_x $level5 MX
place_at $macro(u_code_buffer) [on_grid [expr {$level5_x + $sample_width + $gap_x}]] $level5 MX
place_at $macro(u_sample_bank1) $west $level6 R0
place_at $macro(u_energy_bank1) $energy_x $level7 R0
place_at $macro(u_coherent_bank2) $coherent_x $level8 MX
place_at $macro(u_coherent_bank3) $coherent_x $north R0
foreach name [array names macro] {
  $macro($name) setPlacementStatus FIRM
}
check_macros

# Rows stop short of the macros, which leaves a keep-out all round each.
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}
set die_height [expr {$height + 2 * $margin_y}]

# The ring and chain 8 cross the column: each ring_out bit stands on the north
# edge at the x, on the layer and with the shape of the ring_in bit that it
# feeds in the next searcher, so that stacked searchers join by abutment. The
# pairs stand RING_PIN_PITCH apart, centred on RING_PIN_X, west of the
# coherent banks of rows 1 and 7, on the vertical pin layer's tracks.
set pairs {}
foreach port [lsort -dictionary [port_names ring_in_*]] {
  lappend pairs $port [string map {ring_in_ ring_out_} $port]
}
lappend pairs {scan_in[8]} {scan_out[8]}
set track 0.48
set pitch $::env(RING_PIN_PITCH)
set first [expr {$::env(RING_PIN_X) - $pitch * ([llength $pairs] / 2 - 1) / 2.0}]
set pin_width 0.2
set pin_length 0.72
set index 0
foreach {south_pin north_pin} $pairs {
  set x [expr {round(($first + $index * $pitch) / $track) * $track}]
  place_pin -pin_name $south_pin -layer $::env(PIN_VERTICAL_LAYER) -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length]
  place_pin -pin_name $north_pin -layer $::env(PIN_VERTICAL_LAYER) -location [list $x [expr {$die_height - $pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length]
  incr index
}

# samples on the west edge, level with capture in band ML
set_io_pin_constraint -pin_names [port_names smp_*] -group -order \
  -region left:[expr {$level4 + $macro_height + 10}]-[expr {$level5 - 10}]

# clocks, resets and test on the west edge at mid-height, in front of row 4's corridor
set clock_pins [port_names {clk rst_n ring_clk ring_rst_n test_mode scan_en}]
foreach chain {0 1 2 3 4 5 6 7} {
  lappend clock_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -group \
  -region left:[expr {$middle - 10}]-[expr {$middle + 10}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -regexp $clock_pins {^(clk|rst_n)$}] \
  -region left:[expr {$level5 + 5}]-[expr {$level5 + $macro_height - 5}]

# decisions and path report on the east edge, between energy banks 0 and 1
set_io_pin_constraint -pin_names [port_names {dec_* path_*}] -group \
  -region right:[expr {$level3 + $macro_height + 20}]-[expr {$level7 - 20}]
place_pins -hor_layers $::env(PIN_HORIZONTAL_LAYER) -ver_layers $::env(PIN_VERTICAL_LAYER)
