# Zevio-SRCH, level srch_column: sign-off configuration of the base revision
# in the column outline (1:1.6, doc/plan.rst, Column outline)
include = ["signoff/srch_column.limits.toml", "signoff/srch_common.toml", "signoff/srch_store_256x64.toml", "signoff/srch_feed_column.toml"]
design = "design.json"

[files]
synth = "build/column/srch/synth/srch.v"
def = "build/column/srch/final/srch.def"
gds = "build/column/srch/final/srch.gds"

# The constraints take the core clock's period from CLK_PERIOD, the standard
# grade's 7.2338 ns here, and the droop margins of the outline from OUTLINE.
[[mode]]
name = "func"
sdc = ["flow/srch_func.sdc"]
vars = { CLK_PERIOD = "7.2338", OUTLINE = "column" }

[[mode]]
name = "shift"
sdc = ["flow/srch_shift.sdc"]
vars = { CLK_PERIOD = "7.2338", OUTLINE = "column" }
