# Zevio-SRCH, level srch_deep: sign-off configuration of the base revision
# of the deep-bank derivative, whose coherent store is two 512x64 macros
# (doc/plan.rst, Deep-bank derivative)
include = ["signoff/srch_deep.limits.toml", "signoff/srch_common.toml", "signoff/srch_store_512x64.toml", "signoff/srch_feed_deep.toml"]
design = "design_deep.json"

[files]
synth = "build/deep/srch/synth/srch.v"
def = "build/deep/srch/final/srch.def"
gds = "build/deep/srch/final/srch.gds"

# The constraints take the core clock's period from CLK_PERIOD, the standard
# grade's 7.2338 ns here, and the droop margins of the outline from OUTLINE.
[[mode]]
name = "func"
sdc = ["flow/srch_func.sdc"]
vars = { CLK_PERIOD = "7.2338", OUTLINE = "deep" }

[[mode]]
name = "shift"
sdc = ["flow/srch_shift.sdc"]
vars = { CLK_PERIOD = "7.2338", OUTLINE = "deep" }
