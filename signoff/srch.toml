# Zevio-SRCH, level srch: sign-off configuration of the base revision
include = ["signoff/srch.limits.toml", "signoff/srch_common.toml"]
design = "design.json"

[files]
synth = "build/srch/synth/srch.v"
def = "build/srch/final/srch.def"
gds = "build/srch/final/srch.gds"

[[mode]]
name = "func"
sdc = ["flow/srch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/srch_shift.sdc"]
