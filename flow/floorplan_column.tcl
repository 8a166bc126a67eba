# Floorplan of the column outline (OUTLINE=column), sourced by flow/floorplan.tcl:
# a 1:1.6 core standing on its short side, seven macro levels, the samples and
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

# The stages follow the data up the column, as they follow it along the base's
# long side: capture and the window between the sample banks and the code
# buffer, the lanes, the rotator slices beside their coherent banks, and the
# energy stage and path list between the energy banks. Each stage's wide buses
# (the window's samples to the lanes, the holding chain, lane 0 to every
# slice, the slices to the energy stage) then stay short. Between the edges no
# two macros of the ones that the data passes stand at one height, so every
# level leaves at least 467 um of the width free for the wires between
# neighbouring stages.
#   1  south edge: sample banks 0 west and 2 east, pins north
#                                          band W: capture, window
#   2  sample bank 1 west and the code buffer, pins south
#                                          band L: lanes, rotator slice 0
#   3  coherent bank 0 east, pins south, back to back with
#   4  coherent bank 1 east, pins north
#                                          band R: rotator slices 1 and 2, sequencer
#   5  coherent bank 2 east, pins south, back to back with
#   6  coherent bank 3 east, pins north
#                                          band E: rotator slice 3, energy stage, path list
#   7  north edge: energy banks 0 west and 1 east, pins south
# The banks at each edge leave the same 112.64 um gap, where the ring passes.
set band_window $::env(BAND_WINDOW)
set band_lanes $::env(BAND_LANES)
set band_rotator $::env(BAND_ROTATOR)
set level2 [on_grid [expr {$south + $macro_height + $band_window}]]
set level3 [on_grid [expr {$level2 + $macro_height + $band_lanes}]]
set level4 [on_grid [expr {$level3 + $macro_height + $gap_y}]]
set level5 [on_grid [expr {$level4 + $macro_height + $band_rotator}]]
set level6 [on_grid [expr {$level5 + $macro_height + $gap_y}]]
set band_energy [expr {$north - $level6 - $macro_height}]
if {$band_energy < 200} {
  error "floorplan_column.tcl: the energy stage's band is [format %.1f $band_energy] um high, under 200 um"
}
set coherent_x [on_grid [expr {$east - $coherent_width}]]
set east_x [on_grid [expr {$east - $sample_width}]]

place_at $macro(u_sample_bank0) $west $south MX
place_at $macro(u_sample_bank2) $east_x $south MX
place_at $macro(u_sample_bank1) $west $level2 R0
place_at $macro(u_code_buffer) [on_grid [expr {$west + $sample_width + $gap_x}]] $level2 R0
place_at $macro(u_coherent_bank0) $coherent_x $level3 R0
place_at $macro(u_coherent_bank1) $coherent_x $level4 MX
place_at $macro(u_coherent_bank2) $coherent_x $level5 R0
place_at $macro(u_coherent_bank3) $coherent_x $level6 MX
place_at $macro(u_energy_bank0) $west $north R0
place_at $macro(u_energy_bank1) $east_x $north R0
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
# pairs stand RING_PIN_PITCH apart, centred on RING_PIN_X, in the gap between
# the banks at each edge, on the vertical pin layer's tracks.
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

# samples on the west edge, level with capture in band W
set_io_pin_constraint -pin_names [port_names smp_*] -group -order \
  -region left:[expr {$south + $macro_height + 20}]-[expr {$level2 - 20}]

# clocks, resets and test on the west edge at mid-height, beside coherent banks 0 and 1
set middle [expr {$margin_y + $height / 2}]
set clock_pins [port_names {clk rst_n ring_clk ring_rst_n test_mode scan_en}]
foreach chain {0 1 2 3 4 5 6 7} {
  lappend clock_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -group \
  -region left:[expr {$middle - 10}]-[expr {$middle + 10}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -regexp $clock_pins {^(clk|rst_n)$}] \
  -region left:[expr {$middle - 70}]-[expr {$middle + 70}]

# decisions and path report on the east edge, beside the path list in band E
set_io_pin_constraint -pin_names [port_names {dec_* path_*}] -group \
  -region right:[expr {$level6 + $macro_height + 20}]-[expr {$north - 20}]
place_pins -hor_layers $::env(PIN_HORIZONTAL_LAYER) -ver_layers $::env(PIN_VERTICAL_LAYER)
