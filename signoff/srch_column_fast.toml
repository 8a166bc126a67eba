# Zevio-SRCH, level srch_column_fast: sign-off configuration of the base
# revision in the column outline and the fast grade, 153.60 MHz, on the same layout as srch_column
include = ["signoff/srch_column_fast.limits.toml", "signoff/srch_common.toml", "signoff/srch_store_256x64.toml", "signoff/srch_feed_column.toml"]
# design.json with clk at 6.5104 ns, written by scripts/grade_design.py (make fast-design)
design = "build/fast/design.json"

[files]
synth = "build/column/srch/synth/srch.v"
def = "build/column/srch/final/srch.def"
gds = "build/column/srch/final/srch.gds"

# The constraints take the core clock's period from CLK_PERIOD, the fast
# grade's 6.5104 ns here, and the droop margins of the outline from OUTLINE.
[[mode]]
name = "func"
sdc = ["flow/srch_func.sdc"]
vars = { CLK_PERIOD = "6.5104", OUTLINE = "column" }

[[mode]]
name = "shift"
sdc = ["flow/srch_shift.sdc"]
vars = { CLK_PERIOD = "6.5104", OUTLINE = "column" }
