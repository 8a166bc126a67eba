# Zevio-SRCH, level srch_deep_fast: sign-off configuration of the base
# revision of the deep-bank derivative in the fast grade, 153.60 MHz, on the
# same layout as srch_deep
include = ["signoff/srch_deep_fast.limits.toml", "signoff/srch_common.toml", "signoff/srch_store_512x64.toml", "signoff/srch_feed_deep.toml"]
# design_deep.json with clk at 6.5104 ns, written by scripts/grade_design.py (make fast-design)
design = "build/fast/design_deep.json"

[files]
synth = "build/deep/srch/synth/srch.v"
def = "build/deep/srch/final/srch.def"
gds = "build/deep/srch/final/srch.gds"

# The constraints take the core clock's period from CLK_PERIOD, the fast
# grade's 6.5104 ns here, and the droop margins of the outline from OUTLINE.
[[mode]]
name = "func"
sdc = ["flow/srch_func.sdc"]
vars = { CLK_PERIOD = "6.5104", OUTLINE = "deep" }

[[mode]]
name = "shift"
sdc = ["flow/srch_shift.sdc"]
vars = { CLK_PERIOD = "6.5104", OUTLINE = "deep" }
