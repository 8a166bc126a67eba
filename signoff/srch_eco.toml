# Zevio-SRCH, level srch: sign-off configuration of the ECO revision (OPTIONS.WIDE)
include = ["signoff/srch.limits.toml", "signoff/srch_common.toml"]
name = "srch-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/srch/synth/srch.v"
def = "build/eco/srch/final/srch.def"
gds = "build/eco/srch/final/srch.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/flow/srch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/flow/srch_shift.sdc"]

[[crossing]]
scheme = "static"
from = ["u_ring.wide"]
reason = "OPTIONS.WIDE, a configuration register that the ring node refuses to write from the START write until the core is idle again"

# The ECO starts from the base revision's routed layout. Its clock tree,
# ports, pins and outline stay as they were, and the new flop joins the
# existing leaf of the ring node's configuration clock.
[frozen]
start = "build/srch/final/srch.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_ring.wide*"]
reason = "the OPTIONS.WIDE register is the one flop that the change adds to the configuration clock's leaf"

# at most 300 cells added or moved
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300
