# Outline of the column derivative (OUTLINE=column): the same block in a
# 1:1.6 rectangle standing on its short side, for a chip that stacks four
# searchers in one column (doc/plan.rst, Column outline)
# 2,720 sites (0.48 um) by 553 rows (3.78 um) give a core of 1305.60 by
# 2090.34 um, 1:1.6010. Run 31's 1,454,470 um2 of cells and macros is 53.29%
# of it, and with the base's margins of 10.08 and 7.56 um the die is
# 1325.76 x 2105.46 um, 2,791,335 um2, under the 2,794,000 um2 of the limits.
export CORE_WIDTH := 1305.60
export CORE_HEIGHT := 2090.34
# the outline check's aspect ratio, width to height
export ASPECT_RATIO := 0.625

# Band heights and the west corridor of the floorplan (flow/floorplan_column.tcl):
# the outer bands A and D hold the rotator slices and lanes, the energy bands
# B and C the energy stage and path list, and the window's bands take the rest
# of each half.
export BAND_OUTER := 200
export BAND_ENERGY := 140
export WEST_CORRIDOR := 130
# The ring pairs: the centre of their span on the south and north edges, in
# die coordinates, and their pitch, ten Metal2 tracks.
export RING_PIN_X := 270
export RING_PIN_PITCH := 4.8

# spare grid: columns and rows of fields over the core, about the base's
# field of 262 by 186 um: 261 by 209 um, since 5 by 11 took 1.11% of the
# logic area, over SPARE_GRID_SHARE
export SPARE_GRID := 5 10
# The floorplan check's bound on the spares' reach, the base's.
export SPARE_REACH := 420

# the settings of this outline's floorplan, for the stage's stamp
OUTLINE_SETTINGS := $(BAND_OUTER) $(BAND_ENERGY) $(WEST_CORRIDOR) $(RING_PIN_X) $(RING_PIN_PITCH)
OUTLINE_PICTURE := doc/srch_column_layout.png
OUTLINE_ECO_PICTURE := doc/srch_column_eco_layout.png
