# Outline of the column derivative (OUTLINE=column): the same block in a
# 1:1.6 rectangle standing on its short side, for a chip that stacks four
# searchers in one column (doc/plan.rst, Column outline)
# 2,720 sites (0.48 um) by 553 rows (3.78 um) give a core of 1305.60 by
# 2090.34 um, 1:1.6011. Run 31's 1,454,322 um2 of cells and macros (the
# outline check's count) is 53.29% of it, and with the base's margins of 10.08 and 7.56 um the die is
# 1325.76 x 2105.46 um, 2,791,335 um2, under the 2,794,000 um2 of the limits.
export CORE_WIDTH := 1305.60
export CORE_HEIGHT := 2090.34
# the outline check's aspect ratio, width to height
export ASPECT_RATIO := 0.625

# Band heights of the floorplan (flow/floorplan_column.tcl): the window's
# band between the sample banks, the lanes' band, the rotators' band between
# the coherent banks' pairs, and the energy stage's band takes the rest.
export BAND_WINDOW := 260
export BAND_LANES := 330
export BAND_ROTATOR := 300
# The ring pairs: the centre of their span on the south and north edges, in
# die coordinates, in the middle of the 112.64 um gap between the energy banks,
# and their pitch, eight Metal2 tracks.
export RING_PIN_X := 662.88
export RING_PIN_PITCH := 3.84

# Repair on extracted routes keeps setup slack and capacitance in hand, since
# the flow extracts with the nominal rules and sign-off's slow corner takes
# 1.12 times their capacitance. On the first column layout (run 32) the long
# nets from the window to the lanes read 0.21 ns worse at sign-off than in the
# flow, and an inverter's 270 fF load read 302.6 fF, over its 300 fF limit.
export ROUTED_SETUP_MARGIN := 0.15
export ROUTED_CAP_MARGIN := 11

# Each SRAM's clock climbs the tree towards SRAM_CLOCK_LEAD only while it
# stays within this bound of the latest register at the slow corner, with
# placement parasitics. Routing added about 0.17 ns: with a bound of 0.45 ns
# the clock report read 0.618 ns of skew with the macros (run 35), with
# 0.35 ns 0.546 ns (run 36). Without a bound (run 34) coherent bank 3 climbed
# to 0.462 ns ahead of its read registers in one step, and the skew was 0.624 ns.
export SRAM_SKEW_BOUND := 0.35

# spare grid: columns and rows of fields over the core, about the base's
# field of 262 by 186 um: 261 by 209 um, since 5 by 11 took 1.11% of the
# logic area, over SPARE_GRID_SHARE
export SPARE_GRID := 5 10
# The floorplan check's bound on the spares' reach, the base's.
export SPARE_REACH := 420

# the settings of this outline's floorplan, for the stage's stamp
OUTLINE_SETTINGS := $(BAND_WINDOW) $(BAND_LANES) $(BAND_ROTATOR) $(RING_PIN_X) $(RING_PIN_PITCH)
OUTLINE_PICTURE := doc/srch_column_layout.png
OUTLINE_ECO_PICTURE := doc/srch_column_eco_layout.png
