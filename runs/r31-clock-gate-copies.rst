Run 31: clock gate copies and the insertion delay
=================================================

Run 30 closed every target of release 2.0 but one: the project's clock report
read 3.216 ns of insertion delay at the slow corner, at
``g_rotator[1].u_rotator.coherent_pin[41]``, against the 3.0 ns target. Run
31 finds the cause in the tree, cures it in ``flow/cts.tcl`` (a692523) and is
the release layout. Every layout below was built by ``make final`` and ``make
eco`` at 8 threads.

Run 30's tree, rebuilt at 8 threads
-----------------------------------

The flow of 4a72fe2 (that of beb0f09, run 30's, built there at 6 threads)
rebuilt at 8 threads gives the same tree: the clock report reads 3.216, 1.991
and 1.333 ns at the slow, typical and fast corners at the same registers, and
the hand-off view +0.089 ns of setup at 6.5104 ns (sign-off's +0.091 ns on run
30). The tree builder's own figures: latency 2,915 to 3,109 ps, path depth 22
to 36 cells, 1,841 buffers.

The slow register's clock, at the slow corner without derates, on run 30's
slow SPEF (arrival after each cell)::

   clk port (1150, 0)                               0.010
   clkbuf_0_clk .. clkbuf_4_0_0_clk   to (1052, 537) 0.676
   clkbuf_7_2_0_clk .. clkbuf_leaf_3_clk, five cells of one load each,
     out to (959, 813) and back to the gate        1.587
   u_gate_rotator.u_cell (1054, 662), spine gap     1.735
   15 inverters and buffers, nine of one load,
     inv_1 and inv_2 among them, to (684, 805)     3.212
   g_rotator[1].u_rotator.coherent_pin[41]/CLK      3.216

Every branch carries such chains. A count of cells that drive one load
within 40 um, a delay and no wire, gave every register of ``clk`` at least
0.37 ns of them, and the code generator's registers 1.2 ns: the builder
balances every branch to the longest way through a gate, and that way was not
the rotators'. Where the gates stood and where their loads lay
(``openroad`` on the final DEF, slow corner)::

   gate                             place         loads  clock at gate  loads
   u_gate_window.u_cell             (1051, 665)   852    0.823          3.018 to 3.195
   u_window.u_gate_prefill.u_cell   (202, 760)    240    2.080          3.106 to 3.195
   u_gate_lanes.u_cell              (1055, 654)   1543   0.932          2.979 to 3.135
   g_lane[10].u_lane.u_gate_hold    (533, 873)    64     2.032          3.086 to 3.126

The five unit gates stood together in the spine gap beside the clock root
(run 5). Behind the window's and the lanes' gates sit further gates: the
prefill gate, whose 240 registers span 680 by 810 um, and each lane's
holding gate, whose 64 registers lie in two groups, about 44 west of the
window and 20 east of it, up to 1,590 um apart. The placement that spreads
the lanes for their decap (runs 18 to 22) put them there. The clock then
crosses the core to the unit gate, again to the inner gate, and again to the
registers, and that way set the tree's latency.

Trials at the clock tree
------------------------

Each trial took run 30's placed database (``6_detail.odb``) through the
stage's steps up to the tree, with one change, and read the tree builder's
latency for ``clk`` (``CTS-0901``; it leaves out routing, which added about
0.1 ns in the clock report).

======================================== ================ =========
change                                   latency (ps)     depth
======================================== ================ =========
none                                     2,915 to 3,109   22 to 36
``-no_tree_balance``                     the same         the same
``-may_skew 0 -useful_skew 0``           the same         the same
``-clone_clock_gates``                   the same         the same
``-no_timing``                           4,907 to 5,007   30 to 35
``-no_insertion_delay``                  1,397 to 4,514   16 to 55
``-max_slew 0.10``                       2,960 to 3,148   19 to 32
unit gates where placement puts them     2,706 to 2,881   28 to 40
  and ``set_effort high`` or ``top``     2,706 to 2,881   28 to 40
  and ``-apply_ndr full``                2,706 to 2,881   28 to 40
  and ``-may_skew 0.3``                  2,706 to 2,881   28 to 40
  and ``-load_ratio 0.8``                2,983 to 3,140   27 to 40
  and ``-max_skew 0.3``                  2,731 to 2,961   27 to 39
  and inner gates copied at 300 um       2,809 to 2,941   24 to 30
  and inner gates copied at 400 um       2,280 to 2,434   24 to 33
  and inner gates copied at 600 um       2,978 to 3,123   33 to 41
  and all gates copied at 250 um         2,123 to 2,328   22 to 29
  and all gates copied at 400 um         2,087 to 2,341   22 to 29
gates in the gap, inner copied at 400 um 2,714 to 2,944   22 to 37
======================================== ================ =========

The builder's own option to copy gates made no copy. The builder's answer
moves by 0.2 to 0.5 ns between neighbouring settings (300, 400 and 600 um),
so a setting is judged on the routed layout's clock report, not on the
builder's figure alone.

Full flow trials
----------------

The copy step went into ``flow/cts.tcl``: a gate whose loads fall in two
groups (two-means by place, started at the ends of the wider side) whose
centres lie at least ``CLOCK_GATE_SPLIT`` (400 um) apart gets a copy with the
same clock, enable and test enable, at the centre of the second group, and
the gate moves to the centre of the first. The unit gates are no longer
taken to the spine gap. Two variants went through the whole flow, with 0.55
ns in hand at the path list's entries:

========================================= ============ ============== ============= ==============
variant                                   insertion,   skew with      setup, view   ECO setup,
                                          slow (ns)    macros, slow   6.5104 ns     view
========================================= ============ ============== ============= ==============
unit and inner gates copied (18 copies)   2.870        0.546          +0.160        not built
inner gates copied (11 copies)            2.883        0.480          +0.171        +0.005
========================================= ============ ============== ============= ==============

The flow copies only the gates behind another gate: the unit gates then
keep one cell each, which the droop estimate and the gate activity report
read per unit, and the skew with the macros keeps 0.12 ns to the 0.6 ns
target instead of 0.05 ns. The copies are the lanes' holding gates of lanes
2 to 11 (416 to 1,586 um between the groups' centres) and the window's prefill
gate (717 um); lanes 0 and 1 stay whole.

The ECO's hand-off view read +0.005 ns at 6.5104 ns, on
``u_pathlist.entry_energy[5][0]``: the change's gates in the path list's loop
cost more on the new tree than the 0.55 ns kept in hand. Run 31 keeps 0.70 ns
(``LOOP_SETUP_MARGIN``, a692523); the ECO's view then reads +0.158 ns, the
same as the base.

Run 31, the release layout
--------------------------

Flow of a692523, ``make final eco THREADS=8``. The tree builder: latency 2,632
to 2,820 ps, 11 gates copied. ``signoff run --record`` on each configuration:

================= ========== ========== ========= =========== ========
configuration     setup (ns) hold (ns)  power     clock power IR drop
================= ========== ========== ========= =========== ========
``srch``          +0.882     +0.0361    20.98 mW  4.99 mW     0.074%
``srch_fast``     +0.159     +0.0361    23.29 mW  5.54 mW     0.083%
``srch-eco``      +0.882     +0.0366    20.98 mW  4.99 mW     0.074%
``srch_fast-eco`` +0.159     +0.0366    23.29 mW  5.54 mW     0.083%
================= ========== ========== ========= =========== ========

Utilisation 53.17%, 40,483 placed cells (39,540 without the 943 spares and
spare ties), cell area 699,223 um2, sign-off skew 0.204 ns and port skew
0.108 ns, mean clock arrival 2.78 ns at the slow corner (3.07 ns in run 30),
coverage 99.9% of lines and 98.7% of branches, mutants 27 of 30 and 20 of
20. The layout holds 1,026 hold buffers. The ECO: 108 spare gates and
``u_ring.wide_spare`` on ``clknet_leaf_5__00516_`` after ``u_ring.aborted`` on
its chain, 281 nets changed, frozen 8 of 8.

Excerpts of the sign-off logs, fast grade, ``signoff run --record
signoff/srch_fast.toml`` and ``signoff/srch_fast_eco.toml``::

   PASS  slack        42 of 42 items passed, 154 s
   PASS  clocks       16 of 16 items passed, 373 s
   PASS  power        4 of 4 items passed, 514 s
   PASS  lvs          12 of 12 items passed, 1114 s
   PASS  drc          3 of 3 items passed, 1250 s
   PASS  ir           2 of 2 items passed, 1346 s
   SIGNOFF PASS srch_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  equiv        6 of 6 items passed, 191 s
   PASS  frozen       8 of 8 items passed, 287 s
   PASS  drc          3 of 3 items passed, 972 s
   SIGNOFF PASS srch_fast-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Size and power from the reports (``report.json``) of run 31, beside run 30's
(``runs/signoff.csv`` at 4a72fe2 and ``runs/r27-release-2.0-closing.rst``):

========================== ================ ================ ================
figure                     run 30           run 31, 7.2338   run 31, 6.5104
========================== ================ ================ ================
placed cells               40,456           40,483           40,483
cell area (um2)            700,758          699,223          699,223
utilization                53.22%           53.17%           53.17%
setup, slow (ns)           +0.798 / +0.091  +0.882           +0.159
hold, fast (ns)            +0.0406          +0.0361          +0.0361
skew, mean arrival (ns)    0.261, 3.07      0.204, 2.78      0.204, 2.78
port skew (ns)             0.147            0.108            0.108
power, full load (mW)      20.95 / 23.26    20.98            23.29
clock tree (mW)            4.98 / 5.53      4.99             5.54
registers (mW)             not kept         10.75            11.93
SRAMs (mW)                 not kept         0.85             0.95
leakage (mW)               not kept         0.075            0.075
IR drop                    0.111% / 0.124%  0.074%           0.083%
wire (m)                   2.604            2.585            2.585
========================== ================ ================ ================

The slowest register's clock now (slow SPEF, slow corner, no derates)::

   clk port (1150, 0)                                0.010
   trunk to u_gate_lanes.u_cell at (773, 835)        1.325
   nine inverters and buffers west to (132, 620)     2.222
   g_lane[8].u_lane.u_gate_hold.u_cell (165, 643)    2.382
   five inverters to (121, 503)                      2.844
   g_lane[8].u_lane.hold[1][15]/CLK                  2.848

The project's own checks on run 31's base (``make -k checks-routed
delivered-timing``, at 7.2338 ns): four-state reset on RTL and netlist, gate
assertions, the scan shift through all nine chains, the clock report
(insertion 2.876, 1.814 and 1.233 ns and skew with the macros 0.442, 0.308
and 0.237 ns at the slow, typical and fast corners; flops alone 0.204, 0.153
and 0.133 ns), idle power 12.2% of full load (2.457 of 20.189 mW), gate
activity, droop (window 55.6 mV, rotators 68.6 mV, 11.0 mV over and within
16.0 mV), outline, views and delivered timing (within 5 ps of sign-off) pass.
At 6.5104 ns (``make GRADE=fast checks-grade delivered-timing`` with the
routed inputs): idle power 12.1% (2.706 of 22.410 mW), gate activity, droop
(window 54.2 mV, rotators 66.5 mV, 8.9 mV over) and delivered timing pass.
Idle power rose from 11.1% in run 30; that the part of the tree above the
gates, which stays on at idle, grew when the unit gates left the gap is a
reading of the layout, not a measured split.

The ECO revision (``make -k REVISION=eco equivalence checks-routed
delivered-timing``): EQUIVALENT, and four-state reset, gate assertions, scan
shift, the clock report (insertion 2.884 ns at the slow corner, skew with
the macros 0.450 ns, flops alone 0.211 ns), idle power 12.2% (2.458 of 20.191
mW), gate activity, droop (window 55.6 mV, rotators 68.6 mV), outline, views
and delivered timing pass. At 6.5104 ns with the ECO's own routed inputs
(``make -k REVISION=eco GRADE=fast checks-grade delivered-timing``): idle
power 12.1% (2.708 of 22.412 mW), gate activity, droop (window 54.2 mV,
rotators 66.5 mV) and delivered timing pass.

A fault in ``make signoff``
---------------------------

Reading the Makefile for this run showed that ``make signoff`` passed the
base's routed inputs, its typical SPEF among them, to the ECO revision's
fast-grade idle power, gate activity and droop, which so read the ECO
netlist with the base's parasitics (runs 26 to 30). 817506d gives each
revision its own; run 31's ECO figures come from its own SPEF.

Release 2.0
-----------

Release 2.0 is commit b355ceb, which differs from the flow of run 31 only in
documents and in the Makefile's ``make signoff`` recipe. A clean clone of
b6a6091 had run ``make signoff THREADS=8 SIGNOFF_ARGS=--release``: its first
pair, ``srch`` and ``srch_fast``, gave SIGNOFF PASS under ``--release``, and
then make stopped with error 1, because ``tail -1`` with two files stops with
"option used in invalid context" and the recipe runs under ``-e``. b355ceb
prints the pairs' last lines with ``tail -n 1``.

On a clean clone of b355ceb, without a build folder, ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` exited 0 after 60 minutes (508 minutes of CPU)::

   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srch-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS srch_fast-eco: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal run 31's to the digits above (setup +0.8819, +0.1592,
+0.8819 and +0.1591 ns, hold +0.0361 and +0.0366 ns, 20.982, 23.291, 20.984
and 23.293 mW, 40,483 placed cells), its routed DEF equals run 31's byte for
byte, and its own checks pass on both revisions in both grades (clock report
2.876 and 2.884 ns, idle power 12.2% and 12.1%, droop, delivered timing,
EQUIVALENT). ``.ci/run`` on another clean clone of b355ceb, with an empty
HOME, exited 0 after 6.6 minutes.

The kit's extra rules (``scripts/kit_drc.sh GDS FOLDER extra``) ran on run
31's base and ECO GDS, written in the build of a692523's flow whose DEF the
clean clone reproduces: 0 markers on each, in 5,626 s and 5,561 s on one core.
