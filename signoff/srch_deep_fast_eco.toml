# Zevio-SRCH, level srch_deep_fast: sign-off configuration of the ECO revision
# (OPTIONS.WIDE) of the deep-bank derivative in the fast grade, 153.60 MHz, on
# the same layout as srch_deep-eco
include = ["signoff/srch_deep_fast.limits.toml", "signoff/srch_common.toml", "signoff/srch_store_512x64.toml", "signoff/srch_feed_deep.toml"]
name = "srch_deep_fast-eco"
# the patched design_deep.json with clk at 6.5104 ns, written by eco/apply.sh
design = "build/eco/design_deep_fast.json"

[files]
synth = "build/deep/eco/srch/synth/srch.v"
def = "build/deep/eco/srch/final/srch.def"
gds = "build/deep/eco/srch/final/srch.gds"

# The constraints take the core clock's period from CLK_PERIOD, the fast
# grade's 6.5104 ns here, and the droop margins of the outline from OUTLINE.
[[mode]]
name = "func"
sdc = ["build/eco/src/flow/srch_func.sdc"]
vars = { CLK_PERIOD = "6.5104", OUTLINE = "deep" }

[[mode]]
name = "shift"
sdc = ["build/eco/src/flow/srch_shift.sdc"]
vars = { CLK_PERIOD = "6.5104", OUTLINE = "deep" }

[[crossing]]
scheme = "static"
from = ["u_ring.wide"]
to = ["u_seq.job_wide"]
reason = "OPTIONS.WIDE, a configuration register copied by the core with the others at the edge that takes the start request and read nowhere else, as the common entry gives"

# The ECO starts from the base revision's routed layout and changes only its
# signal wires and vias. Every cell keeps its master and place, fill and decap
# too. The spare flop u_ring.wide_spare, already on a leaf of the
# configuration clock and on chain 8, takes the register, and the spare flop
# u_seq.job_wide_spare, on a leaf of the job copies' clock, its copy. The grid's TopVia1
# and TopMetal1 stay exactly as they were.
[frozen]
start = "build/deep/srch/final/srch.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]

# at most 300 cells added or moved, and a metal-only change adds, removes,
# moves and resizes none
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0
