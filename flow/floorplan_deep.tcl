# Floorplan of the deep-bank derivative (OUTLINE=deep), sourced by
# flow/floorplan.tcl: the base's north and south macro rows and pin edges
# across a 1.6:1 core, and a spine of the two 512x64 coherent banks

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

# Every macro has its pins on its bottom edge. R0 faces them south, MX north.
lassign [macro_size $macro(u_sample_bank1)] sample_width macro_height
lassign [macro_size $macro(u_code_buffer)] code_width
lassign [macro_size $macro(u_coherent_bank0)] coherent_width coherent_height
set west $margin_x
set east [expr {$margin_x + $width}]
set south $margin_y
set north [expr {$margin_y + $height - $macro_height}]

# Neighbouring macros keep a gap between them. The SRAM layouts draw metal
# within 0.06 um of their edges, so abutted macros break the kit's metal
# spacing rules, which sign-off cannot see inside its black boxes.
set gap_x $::env(MACRO_GAP_X)
set gap_y $::env(MACRO_GAP_Y)

# north row: sample banks 1 and 2, the decision and report pins, energy bank 1
place_at $macro(u_sample_bank1) $west $north R0
place_at $macro(u_sample_bank2) [expr {$west + $sample_width + $gap_x}] $north R0
place_at $macro(u_energy_bank1) [expr {$east - $sample_width}] $north R0

# south row: sample bank 0, code buffer, the ring, clock and test pins, energy bank 0
place_at $macro(u_sample_bank0) $west $south MX
place_at $macro(u_code_buffer) [expr {$west + $sample_width + $gap_x}] $south MX
place_at $macro(u_energy_bank0) [expr {$east - $sample_width}] $south MX

# Spine of the two deep coherent banks, back to back about the core's middle
# line and centred, so that the two logic bands join in wide channels at both
# ends. Bank 0 faces its pins south to the rotator slices of bins 0 and 1,
# bank 1 north to those of bins 2 and 3.
set middle [expr {$margin_y + round($height / 2 / 0.42) * 0.42}]
set spine_west [expr {$margin_x + round(($width - $coherent_width) / 2 / 0.48) * 0.48}]
set upper [expr {$middle + $gap_y / 2}]
set lower [expr {$middle - $gap_y / 2 - $coherent_height}]
place_at $macro(u_coherent_bank1) $spine_west $upper MX
place_at $macro(u_coherent_bank0) $spine_west $lower R0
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
set north_gap [list [expr {$west + 2 * $sample_width + $gap_x + 20}] [expr {$east - $sample_width - 20}]]
set south_gap [list [expr {$west + $sample_width + $gap_x + $code_width + 20}] [expr {$east - $sample_width - 20}]]
set south_middle [expr {([lindex $south_gap 0] + [lindex $south_gap 1]) / 2}]

# samples on the west edge, level with the capture logic
set_io_pin_constraint -pin_names [port_names smp_*] -group -order \
  -region left:[expr {$die_height / 2 - 150}]-[expr {$die_height / 2 + 150}]

# decisions and path report on the north edge, between sample bank 2 and energy bank 1
set_io_pin_constraint -pin_names [port_names {dec_* path_*}] -group \
  -region top:[join $north_gap -]

# ring, clocks, resets and test on the south edge, between the code buffer and energy bank 0
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -group \
  -region bottom:[expr {$south_middle - 30}]-[expr {$south_middle + 30}]
set_io_pin_constraint -pin_names [port_names {ring_* scan_* test_mode}] \
  -region bottom:[join $south_gap -]
place_pins -hor_layers $::env(PIN_HORIZONTAL_LAYER) -ver_layers $::env(PIN_VERTICAL_LAYER)
