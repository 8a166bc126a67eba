# Zevio-SRCH, level srch: sign-off configuration of the base revision
include = ["signoff/srch.limits.toml", "signoff/srch_common.toml", "signoff/srch_store_256x64.toml", "signoff/srch_feed_base.toml"]
design = "design.json"

[files]
synth = "build/srch/synth/srch.v"
def = "build/srch/final/srch.def"
gds = "build/srch/final/srch.gds"

# The constraints take the core clock's period from CLK_PERIOD, the standard
# grade's 7.2338 ns here, and the droop margins of the outline from OUTLINE.
[[mode]]
name = "func"
sdc = ["flow/srch_func.sdc"]
vars = { CLK_PERIOD = "7.2338", OUTLINE = "base" }

[[mode]]
name = "shift"
sdc = ["flow/srch_shift.sdc"]
vars = { CLK_PERIOD = "7.2338", OUTLINE = "base" }
