# Zevio-SRCH, level srch: macros, scan, crossings, power and decks, shared by
# the base and the ECO revision of every outline. The coherent store's macro
# is in signoff/srch_store_256x64.toml (base and column outlines) or
# signoff/srch_store_512x64.toml (deep-bank derivative).

# The flow platform's Liberty copies of these macros give every output a
# load limit of 6.4e-14 pF, a unit slip, so the kit's own views are named.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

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
to = ["u_seq.job_code_number", "u_seq.job_window_base", "u_seq.job_coherent_m1", "u_seq.job_intervals_m1"]
reason = "configuration registers, copied by the core at the edge that takes the start request and read nowhere else. The ring node refuses to write them from the START write until the core is idle again. A ring reset that clears them drops the request too, and the core cancels the job within two cycles, while it waits for a frame and its state follows none of the copies"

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
# The IR feed points follow the outline's grid: signoff/srch_feed_base.toml
# and signoff/srch_feed_column.toml, each included by its outline's
# configurations.

# DRC runs the kit's main rules, as a release of over 10,000 cells does.
[decks]
extra_rules = false
