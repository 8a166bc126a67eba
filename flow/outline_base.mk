# Outline of the base (OUTLINE=base): release 2.0's 1.6:1 block
# Closed at the fast grade, the placed and clock-built layout holds 1.444 mm2
# of cells and macros (runs/r18-fast-placement.rst), 53.4% of release 1.2's
# core before routing adds its cells. The core grows to the largest outline
# whose die stays within 2,794,000 um2: 4,370 sites (0.48 um) by 345 rows
# (3.78 um), 2097.60 by 1304.10 um, 1.6085:1. The margin outside the core,
# 10.08 um (21 sites) east and west and 7.56 um (two rows, since rows start
# on the row grid) north and south, carries the pins and nothing else. The die
# is then 2117.76 x 1319.22 um, 2,793,791 um2; doc/plan.rst derives the figures.
export CORE_WIDTH := 2097.60
export CORE_HEIGHT := 1304.10
export SPINE_GAP := 100
# the outline check's aspect ratio, width to height
export ASPECT_RATIO := 1.6

# The tree builder spaces its buffers at most this far apart. On run 43 the
# base's 160 um could not be kept (the builder's warning gave cells up to
# 311 um apart), and the tree took 1,735 buffers, 199 of them 8x and 16x, and
# 7.03 mW at 6.5104 ns, over the grade's 23.5 mW in all. At 320 um the same
# placement took 1,324 buffers and 2.1 to 2.3 ns of latency in place of 2.5
# to 2.7 ns.
export CTS_BUF_DISTANCE := 320

# spare grid: columns and rows of fields over the core
export SPARE_GRID := 8 7
# The floorplan check's bound on the spares' reach. The farthest logic cells
# are the input buffers in the channel between the south macros.
export SPARE_REACH := 420

# the settings of this outline's floorplan, for the stage's stamp
OUTLINE_SETTINGS := $(SPINE_GAP)
OUTLINE_PICTURE := doc/srch_layout.png
OUTLINE_ECO_PICTURE := doc/srch_eco_layout.png
