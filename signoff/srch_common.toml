# Zevio-SRCH, level srch: macros, scan, crossings, power and decks, shared by
# the base and the ECO revision

# The flow platform's Liberty copies of these two macros give every output a
# load limit of 6.4e-14 pF, a unit slip, so the kit's own views are named.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.job_req", "u_ring.abort_req", "u_ring.fresh_ack"]
reason = "start, abort and reset-acknowledge levels of the ring node, each a four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.job_ack", "u_seq.job_aborted", "u_seq.job_late", "u_seq.core_active", "u_seq.core_fresh"]
reason = "job end, its status, the core's activity and its reset flag, levels into the ring node"

[[crossing]]
scheme = "static"
from = ["u_ring.code_number", "u_ring.window_base", "u_ring.coherent_m1", "u_ring.intervals_m1"]
reason = "configuration registers, which the ring node refuses to write from the START write until the core is idle again"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through two-flop synchronizers"

# full-load window of the workload run; its idle window feeds the idle-power script
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
# Feed points where the chip top's TopMetal2 straps, taken as horizontal and
# 200 um apart for each net, cross the block's TopMetal1 stripes of that net.
sources.VDD = [
  ["TopMetal1", 30.88, 100.0],
  ["TopMetal1", 30.88, 300.0],
  ["TopMetal1", 30.88, 500.0],
  ["TopMetal1", 30.88, 700.0],
  ["TopMetal1", 30.88, 900.0],
  ["TopMetal1", 30.88, 1100.0],
  ["TopMetal1", 30.88, 1300.0],
  ["TopMetal1", 106.48, 100.0],
  ["TopMetal1", 106.48, 300.0],
  ["TopMetal1", 106.48, 500.0],
  ["TopMetal1", 106.48, 700.0],
  ["TopMetal1", 106.48, 900.0],
  ["TopMetal1", 106.48, 1100.0],
  ["TopMetal1", 106.48, 1300.0],
  ["TopMetal1", 182.08, 100.0],
  ["TopMetal1", 182.08, 300.0],
  ["TopMetal1", 182.08, 500.0],
  ["TopMetal1", 182.08, 700.0],
  ["TopMetal1", 182.08, 900.0],
  ["TopMetal1", 182.08, 1100.0],
  ["TopMetal1", 182.08, 1300.0],
  ["TopMetal1", 257.68, 100.0],
  ["TopMetal1", 257.68, 300.0],
  ["TopMetal1", 257.68, 500.0],
  ["TopMetal1", 257.68, 700.0],
  ["TopMetal1", 257.68, 900.0],
  ["TopMetal1", 257.68, 1100.0],
  ["TopMetal1", 257.68, 1300.0],
  ["TopMetal1", 333.28, 100.0],
  ["TopMetal1", 333.28, 300.0],
  ["TopMetal1", 333.28, 500.0],
  ["TopMetal1", 333.28, 700.0],
  ["TopMetal1", 333.28, 900.0],
  ["TopMetal1", 333.28, 1100.0],
  ["TopMetal1", 333.28, 1300.0],
  ["TopMetal1", 408.88, 100.0],
  ["TopMetal1", 408.88, 300.0],
  ["TopMetal1", 408.88, 500.0],
  ["TopMetal1", 408.88, 700.0],
  ["TopMetal1", 408.88, 900.0],
  ["TopMetal1", 408.88, 1100.0],
  ["TopMetal1", 408.88, 1300.0],
  ["TopMetal1", 484.48, 100.0],
  ["TopMetal1", 484.48, 300.0],
  ["TopMetal1", 484.48, 500.0],
  ["TopMetal1", 484.48, 700.0],
  ["TopMetal1", 484.48, 900.0],
  ["TopMetal1", 484.48, 1100.0],
  ["TopMetal1", 484.48, 1300.0],
  ["TopMetal1", 560.08, 100.0],
  ["TopMetal1", 560.08, 300.0],
  ["TopMetal1", 560.08, 500.0],
  ["TopMetal1", 560.08, 700.0],
  ["TopMetal1", 560.08, 900.0],
  ["TopMetal1", 560.08, 1100.0],
  ["TopMetal1", 560.08, 1300.0],
  ["TopMetal1", 635.68, 100.0],
  ["TopMetal1", 635.68, 300.0],
  ["TopMetal1", 635.68, 500.0],
  ["TopMetal1", 635.68, 700.0],
  ["TopMetal1", 635.68, 900.0],
  ["TopMetal1", 635.68, 1100.0],
  ["TopMetal1", 635.68, 1300.0],
  ["TopMetal1", 711.28, 100.0],
  ["TopMetal1", 711.28, 300.0],
  ["TopMetal1", 711.28, 500.0],
  ["TopMetal1", 711.28, 700.0],
  ["TopMetal1", 711.28, 900.0],
  ["TopMetal1", 711.28, 1100.0],
  ["TopMetal1", 711.28, 1300.0],
  ["TopMetal1", 786.88, 100.0],
  ["TopMetal1", 786.88, 300.0],
  ["TopMetal1", 786.88, 500.0],
  ["TopMetal1", 786.88, 700.0],
  ["TopMetal1", 786.88, 900.0],
  ["TopMetal1", 786.88, 1100.0],
  ["TopMetal1", 786.88, 1300.0],
  ["TopMetal1", 862.48, 100.0],
  ["TopMetal1", 862.48, 300.0],
  ["TopMetal1", 862.48, 500.0],
  ["TopMetal1", 862.48, 700.0],
  ["TopMetal1", 862.48, 900.0],
  ["TopMetal1", 862.48, 1100.0],
  ["TopMetal1", 862.48, 1300.0],
  ["TopMetal1", 938.08, 100.0],
  ["TopMetal1", 938.08, 300.0],
  ["TopMetal1", 938.08, 500.0],
  ["TopMetal1", 938.08, 700.0],
  ["TopMetal1", 938.08, 900.0],
  ["TopMetal1", 938.08, 1100.0],
  ["TopMetal1", 938.08, 1300.0],
  ["TopMetal1", 1013.68, 100.0],
  ["TopMetal1", 1013.68, 300.0],
  ["TopMetal1", 1013.68, 500.0],
  ["TopMetal1", 1013.68, 700.0],
  ["TopMetal1", 1013.68, 900.0],
  ["TopMetal1", 1013.68, 1100.0],
  ["TopMetal1", 1013.68, 1300.0],
  ["TopMetal1", 1089.28, 100.0],
  ["TopMetal1", 1089.28, 300.0],
  ["TopMetal1", 1089.28, 500.0],
  ["TopMetal1", 1089.28, 700.0],
  ["TopMetal1", 1089.28, 900.0],
  ["TopMetal1", 1089.28, 1100.0],
  ["TopMetal1", 1089.28, 1300.0],
  ["TopMetal1", 1164.88, 100.0],
  ["TopMetal1", 1164.88, 300.0],
  ["TopMetal1", 1164.88, 500.0],
  ["TopMetal1", 1164.88, 700.0],
  ["TopMetal1", 1164.88, 900.0],
  ["TopMetal1", 1164.88, 1100.0],
  ["TopMetal1", 1164.88, 1300.0],
  ["TopMetal1", 1240.48, 100.0],
  ["TopMetal1", 1240.48, 300.0],
  ["TopMetal1", 1240.48, 500.0],
  ["TopMetal1", 1240.48, 700.0],
  ["TopMetal1", 1240.48, 900.0],
  ["TopMetal1", 1240.48, 1100.0],
  ["TopMetal1", 1240.48, 1300.0],
  ["TopMetal1", 1316.08, 100.0],
  ["TopMetal1", 1316.08, 300.0],
  ["TopMetal1", 1316.08, 500.0],
  ["TopMetal1", 1316.08, 700.0],
  ["TopMetal1", 1316.08, 900.0],
  ["TopMetal1", 1316.08, 1100.0],
  ["TopMetal1", 1316.08, 1300.0],
  ["TopMetal1", 1391.68, 100.0],
  ["TopMetal1", 1391.68, 300.0],
  ["TopMetal1", 1391.68, 500.0],
  ["TopMetal1", 1391.68, 700.0],
  ["TopMetal1", 1391.68, 900.0],
  ["TopMetal1", 1391.68, 1100.0],
  ["TopMetal1", 1391.68, 1300.0],
  ["TopMetal1", 1467.28, 100.0],
  ["TopMetal1", 1467.28, 300.0],
  ["TopMetal1", 1467.28, 500.0],
  ["TopMetal1", 1467.28, 700.0],
  ["TopMetal1", 1467.28, 900.0],
  ["TopMetal1", 1467.28, 1100.0],
  ["TopMetal1", 1467.28, 1300.0],
  ["TopMetal1", 1542.88, 100.0],
  ["TopMetal1", 1542.88, 300.0],
  ["TopMetal1", 1542.88, 500.0],
  ["TopMetal1", 1542.88, 700.0],
  ["TopMetal1", 1542.88, 900.0],
  ["TopMetal1", 1542.88, 1100.0],
  ["TopMetal1", 1542.88, 1300.0],
  ["TopMetal1", 1618.48, 100.0],
  ["TopMetal1", 1618.48, 300.0],
  ["TopMetal1", 1618.48, 500.0],
  ["TopMetal1", 1618.48, 700.0],
  ["TopMetal1", 1618.48, 900.0],
  ["TopMetal1", 1618.48, 1100.0],
  ["TopMetal1", 1618.48, 1300.0],
  ["TopMetal1", 1694.08, 100.0],
  ["TopMetal1", 1694.08, 300.0],
  ["TopMetal1", 1694.08, 500.0],
  ["TopMetal1", 1694.08, 700.0],
  ["TopMetal1", 1694.08, 900.0],
  ["TopMetal1", 1694.08, 1100.0],
  ["TopMetal1", 1694.08, 1300.0],
  ["TopMetal1", 1769.68, 100.0],
  ["TopMetal1", 1769.68, 300.0],
  ["TopMetal1", 1769.68, 500.0],
  ["TopMetal1", 1769.68, 700.0],
  ["TopMetal1", 1769.68, 900.0],
  ["TopMetal1", 1769.68, 1100.0],
  ["TopMetal1", 1769.68, 1300.0],
  ["TopMetal1", 1845.28, 100.0],
  ["TopMetal1", 1845.28, 300.0],
  ["TopMetal1", 1845.28, 500.0],
  ["TopMetal1", 1845.28, 700.0],
  ["TopMetal1", 1845.28, 900.0],
  ["TopMetal1", 1845.28, 1100.0],
  ["TopMetal1", 1845.28, 1300.0],
  ["TopMetal1", 1920.88, 100.0],
  ["TopMetal1", 1920.88, 300.0],
  ["TopMetal1", 1920.88, 500.0],
  ["TopMetal1", 1920.88, 700.0],
  ["TopMetal1", 1920.88, 900.0],
  ["TopMetal1", 1920.88, 1100.0],
  ["TopMetal1", 1920.88, 1300.0],
  ["TopMetal1", 1996.48, 100.0],
  ["TopMetal1", 1996.48, 300.0],
  ["TopMetal1", 1996.48, 500.0],
  ["TopMetal1", 1996.48, 700.0],
  ["TopMetal1", 1996.48, 900.0],
  ["TopMetal1", 1996.48, 1100.0],
  ["TopMetal1", 1996.48, 1300.0],
  ["TopMetal1", 2072.08, 100.0],
  ["TopMetal1", 2072.08, 300.0],
  ["TopMetal1", 2072.08, 500.0],
  ["TopMetal1", 2072.08, 700.0],
  ["TopMetal1", 2072.08, 900.0],
  ["TopMetal1", 2072.08, 1100.0],
  ["TopMetal1", 2072.08, 1300.0]
]
sources.VSS = [
  ["TopMetal1", 23.68, 200.0],
  ["TopMetal1", 23.68, 400.0],
  ["TopMetal1", 23.68, 600.0],
  ["TopMetal1", 23.68, 800.0],
  ["TopMetal1", 23.68, 1000.0],
  ["TopMetal1", 23.68, 1200.0],
  ["TopMetal1", 99.28, 200.0],
  ["TopMetal1", 99.28, 400.0],
  ["TopMetal1", 99.28, 600.0],
  ["TopMetal1", 99.28, 800.0],
  ["TopMetal1", 99.28, 1000.0],
  ["TopMetal1", 99.28, 1200.0],
  ["TopMetal1", 174.88, 200.0],
  ["TopMetal1", 174.88, 400.0],
  ["TopMetal1", 174.88, 600.0],
  ["TopMetal1", 174.88, 800.0],
  ["TopMetal1", 174.88, 1000.0],
  ["TopMetal1", 174.88, 1200.0],
  ["TopMetal1", 250.48, 200.0],
  ["TopMetal1", 250.48, 400.0],
  ["TopMetal1", 250.48, 600.0],
  ["TopMetal1", 250.48, 800.0],
  ["TopMetal1", 250.48, 1000.0],
  ["TopMetal1", 250.48, 1200.0],
  ["TopMetal1", 326.08, 200.0],
  ["TopMetal1", 326.08, 400.0],
  ["TopMetal1", 326.08, 600.0],
  ["TopMetal1", 326.08, 800.0],
  ["TopMetal1", 326.08, 1000.0],
  ["TopMetal1", 326.08, 1200.0],
  ["TopMetal1", 401.68, 200.0],
  ["TopMetal1", 401.68, 400.0],
  ["TopMetal1", 401.68, 600.0],
  ["TopMetal1", 401.68, 800.0],
  ["TopMetal1", 401.68, 1000.0],
  ["TopMetal1", 401.68, 1200.0],
  ["TopMetal1", 477.28, 200.0],
  ["TopMetal1", 477.28, 400.0],
  ["TopMetal1", 477.28, 600.0],
  ["TopMetal1", 477.28, 800.0],
  ["TopMetal1", 477.28, 1000.0],
  ["TopMetal1", 477.28, 1200.0],
  ["TopMetal1", 552.88, 200.0],
  ["TopMetal1", 552.88, 400.0],
  ["TopMetal1", 552.88, 600.0],
  ["TopMetal1", 552.88, 800.0],
  ["TopMetal1", 552.88, 1000.0],
  ["TopMetal1", 552.88, 1200.0],
  ["TopMetal1", 628.48, 200.0],
  ["TopMetal1", 628.48, 400.0],
  ["TopMetal1", 628.48, 600.0],
  ["TopMetal1", 628.48, 800.0],
  ["TopMetal1", 628.48, 1000.0],
  ["TopMetal1", 628.48, 1200.0],
  ["TopMetal1", 704.08, 200.0],
  ["TopMetal1", 704.08, 400.0],
  ["TopMetal1", 704.08, 600.0],
  ["TopMetal1", 704.08, 800.0],
  ["TopMetal1", 704.08, 1000.0],
  ["TopMetal1", 704.08, 1200.0],
  ["TopMetal1", 779.68, 200.0],
  ["TopMetal1", 779.68, 400.0],
  ["TopMetal1", 779.68, 600.0],
  ["TopMetal1", 779.68, 800.0],
  ["TopMetal1", 779.68, 1000.0],
  ["TopMetal1", 779.68, 1200.0],
  ["TopMetal1", 855.28, 200.0],
  ["TopMetal1", 855.28, 400.0],
  ["TopMetal1", 855.28, 600.0],
  ["TopMetal1", 855.28, 800.0],
  ["TopMetal1", 855.28, 1000.0],
  ["TopMetal1", 855.28, 1200.0],
  ["TopMetal1", 930.88, 200.0],
  ["TopMetal1", 930.88, 400.0],
  ["TopMetal1", 930.88, 600.0],
  ["TopMetal1", 930.88, 800.0],
  ["TopMetal1", 930.88, 1000.0],
  ["TopMetal1", 930.88, 1200.0],
  ["TopMetal1", 1006.48, 200.0],
  ["TopMetal1", 1006.48, 400.0],
  ["TopMetal1", 1006.48, 600.0],
  ["TopMetal1", 1006.48, 800.0],
  ["TopMetal1", 1006.48, 1000.0],
  ["TopMetal1", 1006.48, 1200.0],
  ["TopMetal1", 1082.08, 200.0],
  ["TopMetal1", 1082.08, 400.0],
  ["TopMetal1", 1082.08, 600.0],
  ["TopMetal1", 1082.08, 800.0],
  ["TopMetal1", 1082.08, 1000.0],
  ["TopMetal1", 1082.08, 1200.0],
  ["TopMetal1", 1157.68, 200.0],
  ["TopMetal1", 1157.68, 400.0],
  ["TopMetal1", 1157.68, 600.0],
  ["TopMetal1", 1157.68, 800.0],
  ["TopMetal1", 1157.68, 1000.0],
  ["TopMetal1", 1157.68, 1200.0],
  ["TopMetal1", 1233.28, 200.0],
  ["TopMetal1", 1233.28, 400.0],
  ["TopMetal1", 1233.28, 600.0],
  ["TopMetal1", 1233.28, 800.0],
  ["TopMetal1", 1233.28, 1000.0],
  ["TopMetal1", 1233.28, 1200.0],
  ["TopMetal1", 1308.88, 200.0],
  ["TopMetal1", 1308.88, 400.0],
  ["TopMetal1", 1308.88, 600.0],
  ["TopMetal1", 1308.88, 800.0],
  ["TopMetal1", 1308.88, 1000.0],
  ["TopMetal1", 1308.88, 1200.0],
  ["TopMetal1", 1384.48, 200.0],
  ["TopMetal1", 1384.48, 400.0],
  ["TopMetal1", 1384.48, 600.0],
  ["TopMetal1", 1384.48, 800.0],
  ["TopMetal1", 1384.48, 1000.0],
  ["TopMetal1", 1384.48, 1200.0],
  ["TopMetal1", 1460.08, 200.0],
  ["TopMetal1", 1460.08, 400.0],
  ["TopMetal1", 1460.08, 600.0],
  ["TopMetal1", 1460.08, 800.0],
  ["TopMetal1", 1460.08, 1000.0],
  ["TopMetal1", 1460.08, 1200.0],
  ["TopMetal1", 1535.68, 200.0],
  ["TopMetal1", 1535.68, 400.0],
  ["TopMetal1", 1535.68, 600.0],
  ["TopMetal1", 1535.68, 800.0],
  ["TopMetal1", 1535.68, 1000.0],
  ["TopMetal1", 1535.68, 1200.0],
  ["TopMetal1", 1611.28, 200.0],
  ["TopMetal1", 1611.28, 400.0],
  ["TopMetal1", 1611.28, 600.0],
  ["TopMetal1", 1611.28, 800.0],
  ["TopMetal1", 1611.28, 1000.0],
  ["TopMetal1", 1611.28, 1200.0],
  ["TopMetal1", 1686.88, 200.0],
  ["TopMetal1", 1686.88, 400.0],
  ["TopMetal1", 1686.88, 600.0],
  ["TopMetal1", 1686.88, 800.0],
  ["TopMetal1", 1686.88, 1000.0],
  ["TopMetal1", 1686.88, 1200.0],
  ["TopMetal1", 1762.48, 200.0],
  ["TopMetal1", 1762.48, 400.0],
  ["TopMetal1", 1762.48, 600.0],
  ["TopMetal1", 1762.48, 800.0],
  ["TopMetal1", 1762.48, 1000.0],
  ["TopMetal1", 1762.48, 1200.0],
  ["TopMetal1", 1838.08, 200.0],
  ["TopMetal1", 1838.08, 400.0],
  ["TopMetal1", 1838.08, 600.0],
  ["TopMetal1", 1838.08, 800.0],
  ["TopMetal1", 1838.08, 1000.0],
  ["TopMetal1", 1838.08, 1200.0],
  ["TopMetal1", 1913.68, 200.0],
  ["TopMetal1", 1913.68, 400.0],
  ["TopMetal1", 1913.68, 600.0],
  ["TopMetal1", 1913.68, 800.0],
  ["TopMetal1", 1913.68, 1000.0],
  ["TopMetal1", 1913.68, 1200.0],
  ["TopMetal1", 1989.28, 200.0],
  ["TopMetal1", 1989.28, 400.0],
  ["TopMetal1", 1989.28, 600.0],
  ["TopMetal1", 1989.28, 800.0],
  ["TopMetal1", 1989.28, 1000.0],
  ["TopMetal1", 1989.28, 1200.0],
  ["TopMetal1", 2064.88, 200.0],
  ["TopMetal1", 2064.88, 400.0],
  ["TopMetal1", 2064.88, 600.0],
  ["TopMetal1", 2064.88, 800.0],
  ["TopMetal1", 2064.88, 1000.0],
  ["TopMetal1", 2064.88, 1200.0]
]

# DRC runs the kit's main rules, as a release of over 10,000 cells does.
[decks]
extra_rules = false
