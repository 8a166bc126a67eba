Runs 35 and 36: the column's clock and droop, release 2.1's column layout
=========================================================================

Run 34 (``runs/r32-column-floorplan.rst``) met setup, hold and power on the
column at both grades, but its clock report read 0.624 ns of skew with the
macros at the slow corner, over the 0.6 ns target, and the rotators' droop
stood 15.5 mV over the budget against the 16.0 mV that the constraints cover.
Runs 35 and 36 settle both. Each was built by ``make OUTLINE=column final``
at 8 threads; run 36 is the release layout.

Skew of the macros' clocks
--------------------------

Each SRAM's clock climbs the tree one stage at a time until it leads the
mean of its read registers by ``SRAM_CLOCK_LEAD`` (0.2 ns). On the column
one step took coherent bank 3 from under 0.2 ns to 0.462 ns at the tree, and
0.490 ns once routed, while the latest register, in rotator slice 3 at the
north end of the column, clocked at 2.58 ns. The skew with the macros is the
latest register against the earliest macro clock, so that step set it.

``flow/cts.tcl`` now takes a step back where it would clock the macro more
than ``SRAM_SKEW_BOUND`` ahead of the latest register, at the slow corner with
placement parasitics (07b485f). The base sets no bound, and its tree is
unchanged. The bound is on the tree's estimate; routing added about 0.17 ns:

====== ======== ================= ============= ================ =============
run    bound    steps taken back  skew with     earliest macro   latest
                                  macros (ns)   clock (ns)       register (ns)
====== ======== ================= ============= ================ =============
34     none     none              0.624         1.957 (bank 3)   2.581
35     0.45 ns  none              0.618         2.079 (energy 0) 2.697
36     0.35 ns  coherent 1 and 2, 0.546         2.179 (energy 1) 2.725
                energy 0,
                sample 2
====== ======== ================= ============= ================ =============

Run 36's four macros whose step was taken back still lead their read
registers (the clock report lists each lead), and sign-off's setup is met.

Droop of the rotators
---------------------

The column's row of the droop table (``flow/srch_func.sdc``) covers 20.0 mV
for the rotators' registers, since run 34 read 15.5 mV over the budget and
each placement moves the figure by several millivolts (07b485f). The
window's 12.0 mV stays. At 6.5104 ns that is 0.255 ns of extra setup
uncertainty on the rotators' registers, which the flow's repair closes:

====== ================= ================= ================== ==========
run    window, fast      rotators, fast    setup, fast (ns)   power,
       (mV)              (mV)              sign-off           fast (mW)
====== ================= ================= ================== ==========
34     59.3 (1.7 over)   73.1 (15.5 over)  +0.104             22.55
35     63.2 (5.6 over)   69.2 (11.6 over)  +0.043             23.12
36     63.7 (6.1 over)   69.4 (11.8 over)  +0.131             23.14
====== ================= ================= ================== ==========

The 20.0 mV margin and the tighter macro clocks cost about 0.6 mW at the fast
grade against run 34, in the tree (5.17 to 5.39 mW) and in repair.

Run 36, the release layout
--------------------------

Flow of 629d719, ``make OUTLINE=column final eco THREADS=8``. ``signoff run
--record`` on each configuration, all SIGNOFF PASS:

========================= ========== ========== ========= =========== ========
configuration             setup (ns) hold (ns)  power     clock power IR drop
========================= ========== ========== ========= =========== ========
``srch_column``           +0.855     +0.0541    20.86 mW  4.86 mW     0.065%
``srch_column_fast``      +0.131     +0.0541    23.14 mW  5.39 mW     0.072%
``srch_column-eco``       +0.855     +0.0542    20.86 mW  4.86 mW     0.065%
``srch_column_fast-eco``  +0.131     +0.0542    23.14 mW  5.39 mW     0.072%
========================= ========== ========== ========= =========== ========

Utilization 53.11%, 39,660 placed cells (38,785 without the 875 spares and
spare ties), 967 hold buffers, 2.707 m of signal wire (the base 2.585 m),
85,367 decap cells of 2,895 pF. The worst setup path at 153.60 MHz runs from
``u_window.window_word[3][1]`` to ``g_lane[6].u_lane.sum[0][15]`` (+0.131 ns),
the class that missed by 0.153 ns in run 32 B. Shift mode: +1.800 and
+1.077 ns. Port skew 0.237 ns.

The ECO took the change on 110 spare gates and the spare flop
``u_ring.wide_spare``, on ``clknet_leaf_3__00516_`` and on chain 8 after
``u_ring.code_number[2]``; 287 nets change, 0 cells changed, and sign-off's
frozen check passes 8 of 8. The spare plan of release 2.0 carried the change
on the first column base that was routed (run 32 B, 109 spares) and on every
one after.

The project's own checks on run 36 (``make OUTLINE=column checks-routed
delivered-timing`` and the fast grade's ``checks-grade delivered-timing`` on
the routed inputs) pass:

========================= =========================== ===========================
check                     138.24 MHz                  153.60 MHz
========================= =========================== ===========================
clock report, slow        insertion 2.725 ns, skew    the same layout
                          0.546 ns with the macros
                          (typical 1.704 / 0.341,
                          fast 1.134 / 0.229)
idle power                10.2% (2.055 of 20.064 mW)  10.1% (2.249 of 22.261 mW)
droop, window             65.9 mV, 8.3 over, within   63.7 mV, 6.1 over
                          12.0
droop, rotators           72.4 mV, 14.8 over, within  69.4 mV, 11.8 over
                          20.0
droop, energy stage       49.4 mV                     48.9 mV
scan shift                9 chains                    the same netlist
four-state reset          RTL and final netlist       the same
outline                   53.11%, core 0.07% and die  the same layout
                          0.75% from 1:1.6
views                     pass                        pass
delivered timing          within 5 ps of sign-off     within 5 ps of sign-off
========================= =========================== ===========================

Not run on the column: the kit's density rules, and metal fill, as on the
base.

Release 2.1
-----------

Release 2.1 is commit 54c7a31, whose flow files are run 36's (629d719); the
commits after 629d719 change the records, the documents and the floorplan
check's spoiled case.

On a clean clone of 54c7a31, without a build folder, ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` exited 0 after 111 minutes (6,665 s) on 15 cores.
It built both revisions of the base outline, signed them off and ran the own
checks, then did the same for the column::

   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srch-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_fast-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_column: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_column_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_column-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_column_fast-eco: 31 passed; not applicable: rebuilt, levels, faults

Its figures, from each configuration's ``report.json``:

======================== ========== =========== ========= ============ =========
configuration            setup (ns) hold (ns)   power     placed cells IR drop
======================== ========== =========== ========= ============ =========
``srch``                 +0.8819    +0.0361     20.982 mW 40,483       0.074%
``srch_fast``            +0.1592    +0.0361     23.291 mW 40,483       0.083%
``srch-eco``             +0.8819    +0.0366     20.984 mW 40,483       0.074%
``srch_fast-eco``        +0.1591    +0.0366     23.293 mW 40,483       0.083%
``srch_column``          +0.8545    +0.0541     20.855 mW 39,660       0.065%
``srch_column_fast``     +0.1311    +0.0541     23.140 mW 39,660       0.072%
``srch_column-eco``      +0.8545    +0.0542     20.857 mW 39,660       0.065%
``srch_column_fast-eco`` +0.1311    +0.0542     23.142 mW 39,660       0.072%
======================== ========== =========== ========= ============ =========

Both ECO revisions changed 0 cells and are EQUIVALENT to the patched RTL. The
own checks pass on all four layouts at both grades: clock report at the slow
corner 2.876 ns and 0.442 ns (base), 2.884 and 0.450 ns (base ECO), 2.725 and
0.546 ns (column and column ECO); idle power 12.2% and 12.1% (base), 10.2%
and 10.1% (column); droop, outline, views and delivered timing within 5 ps.

``cmp`` finds the clean clone's routed DEF, placed DEF and netlist of each of
the four layouts equal to the working build's, whose base DEFs equal release
2.0's (b355ceb). Its GDS of the base and the column differ from the working
build's in 2,898 and 2,892 bytes; read record by record, they differ only in
the time stamps of the BGNLIB and BGNSTR records.
