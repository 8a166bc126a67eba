# Outline of the deep-bank derivative (OUTLINE=deep): the base's 1.6:1 block
# and pin edges, with the coherent store in two 512x64 macros for four 256x64
# (doc/plan.rst, Deep-bank derivative)
# Run 31's 1,454,322 um2 of cells and macros (the outline check's count) less
# the 72,517 um2 that the two deep banks save is 1,381,805 um2. 4,257 sites
# (0.48 um) by 338 rows (3.78 um) give a core of 2043.36 by 1277.64 um,
# 1.5993:1, of which that is 52.93%; the banks' sharing logic and the drain
# delay add about 0.3 points (doc/plan.rst, Deep-bank derivative, area
# budget). With the base's margins of 10.08 and 7.56 um the die is 2063.52 x
# 1292.76 um, 2,667,636 um2, under the 2,700,000 um2 of the limits.
export CORE_WIDTH := 2043.36
export CORE_HEIGHT := 1277.64

# The floorplan check's placed utilization: the derivative's clock tree, hold
# buffers and antenna cells took 0.79 points after placement on run 45
# (placed 52.53%, routed 53.32%), not the 1.4 points of the base's run 10, so
# its placed design aims at 52.2% +/- 0.5 point, the outline check's 53.0%
# +/- 0.5 less that growth.
export UTILIZATION_RESERVE := 0.8
export UTILIZATION_TOLERANCE := 0.5
# the outline check's aspect ratio, width to height
export ASPECT_RATIO := 1.6

# Repair on extracted routes keeps setup slack and capacitance in hand, as the
# column's does (flow/outline_column.mk): the layout tool extracts one set of
# parasitics for both corners of a session, with the nominal rules, inside
# every round of that repair, and has no scaling of extracted parasitics, so
# the slow corner's 1.12 times their capacitance cannot be given to setup
# alone without giving it to hold at the fast corner too.
export ROUTED_SETUP_MARGIN := 0.15
export ROUTED_CAP_MARGIN := 11

# Each SRAM's clock climbs the tree towards SRAM_CLOCK_LEAD only while it
# stays within this bound of the latest register at the slow corner, with
# placement parasitics, as on the column (flow/outline_column.mk). Without a
# bound (run 37) sample bank 2's clock led its read registers by 0.585 ns on
# the routed layout, and the clock report read 0.621 ns of skew with the
# macros at the slow corner, over the 0.6 ns target.
export SRAM_SKEW_BOUND := 0.35

# spare grid: columns and rows of fields over the core, the base's 8 by 7,
# fields of 255 by 183 um
export SPARE_GRID := 8 7
# The floorplan check's bound on the spares' reach, the base's.
export SPARE_REACH := 420

# the settings of this outline's floorplan, for the stage's stamp
OUTLINE_SETTINGS :=
OUTLINE_PICTURE := doc/srch_deep_layout.png
OUTLINE_ECO_PICTURE := doc/srch_deep_eco_layout.png
