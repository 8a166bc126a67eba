# Zevio-SRCH: the coherent store of the deep-bank derivative, two 512x64
# banks (doc/plan.rst, Deep coherent store). The kit's own views are named,
# since the flow platform's Liberty copy gives A_DOUT a max_capacitance of
# 6.4e-14 pF, as its copies of the 256-word macros do. Simulations take the
# read-latency model of model/, which drives random data on A_DOUT from the
# read edge until just before the second edge after it and stops the run on
# an access in the cycle after an access; the kit's model gives the data at
# the read edge and would hide a register that loads one edge early.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = "model/RM_IHPSG13_1P_512x64_c2_bm_bist.v"

# The read-latency model must fail the bench on a pin-edge register that
# loads one edge early, and on an access in the cycle after an access. The
# build writes the ECO revision's sources again from the spoiled RTL, which
# the ECO revision's configurations read.
[[fault]]
patch = "tests/cases/deep_early_load.patch"
build = "eco/apply.sh build/eco/src"
fails = "bench"

[[fault]]
patch = "tests/cases/deep_back_to_back.patch"
build = "eco/apply.sh build/eco/src"
fails = "bench"
