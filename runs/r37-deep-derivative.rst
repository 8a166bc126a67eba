Runs 37 and 38: the deep-bank derivative, release 2.2
=====================================================

The deep-bank derivative (``doc/plan.rst``, Deep-bank derivative) moves the
coherent store from four 256x64 macros to two 512x64, each shared by two
bins, in the base's 1.6:1 shape and pin edges on a core of 4,257 sites by 338
rows. Both runs were built by ``make OUTLINE=deep final eco THREADS=8`` from a
clean build folder of the derivative; run 38 is the release layout.

RTL before the layout
---------------------

On the derivative's RTL (``design_deep.json``) every locked bench run passes,
with ``window_overhead_cycles`` 225 and ``update_overhead_cycles`` 230
(release 2.1: 223 and 228). ``signoff run signoff/srch_deep.toml --only
coverage,mutants`` passed: 99.9% of lines, 98.8% of branches, 27 of 30
mutants over all modules and 20 of 20 in control logic
(``doc/verification.rst``, Release 2.2). ``make slot-table`` held every access,
pin-register load and field of the workload and random runs to the slot table
before the first layout, and ``make slot-table-bad`` failed on the spoiled
pin register. The derivative's synthesized netlist is 547,819 um2 against the
base's 533,688 um2 (``doc/plan.rst``, Area budget).

Run 37: the first layout
------------------------

The floorplan of ``flow/floorplan_deep.tcl`` (the base's macro rows and pins,
a spine of the two banks back to back, centred) was judged at placement, at
6.5104 ns on the slow corner:

====================================== ======================= ======================
figure                                 run 37                  run 38
====================================== ======================= ======================
placed setup slack (flow, 6.5104 ns)   +0.196 ns               +0.189 ns
global-route overflow                  none                    none
placed cells and macros (um2)          1,366,741               1,365,487
setup after the tree (flow)            -0.261 ns               -0.305 ns
setup, extracted routes (flow)         +0.278 ns               +0.228 ns
hold, extracted routes, fast (flow)    +0.073 ns               +0.073 ns
routed cells and macros (um2)          1,387,189 (53.13%)      1,385,230 (53.06%)
decap                                  83,218 cells, 2,816 pF  83,411 cells, 2,820 pF
router violations, antennas, opens     0, 0, 0                 0, 0, 0
====================================== ======================= ======================

The congestion map showed the two logic bands at 60.4% and 63.9% of their
capacity on average, with 136 and 66 gcells over 90% and none over 100%; the
placed picture is ``doc/srch_deep_placed.png``. The tree's setup misses were
the window's code-word paths into lanes 9 and 11 (``u_window.window_word`` to
``g_lane[11].u_lane.hold[3][14]``, -0.261 ns in run 37), launched 0.21 ns later
than their capture through a ``sg13g2_xor2_1`` that drove 55 fF in 0.70 ns;
the repair on extracted routes sized them up, and they met by +0.278 ns.

Sign-off of run 37 (``signoff run --record``): SIGNOFF PASS in ``srch_deep``
and ``srch_deep_fast``, setup +0.939 and +0.215 ns, hold +0.0422 ns, 20.45
and 22.70 mW, IR drop 0.075% and 0.083%, 40,565 placed cells. A trial of the
ECO on run 37's routed base, before it was final (``make OUTLINE=deep eco``):
109 spare gates and the spare flop took the change, 32 of them NOR4, 282 nets
changed, and the changed paths kept +0.50 ns at 6.5104 ns in the flow. Its
sign-off passed frozen (8 of 8), equiv and timing in both grades, so the
spare plan carries the change and the base was not rebuilt for it. The trial's
faults check failed: the spoiled RTL was not carried into the ECO revision's
sources, which its configurations read. Each fault now rebuilds those sources
(``build = "eco/apply.sh build/eco/src"``, ``signoff/srch_store_512x64.toml``).

Two of the project's own checks failed on run 37:

* The clock report read 0.621 ns of skew with the macros at the slow corner,
  over the 0.6 ns target: sample bank 2's clock climbed the tree to 1.697 ns,
  0.585 ns ahead of its read registers, against the latest register at
  2.318 ns (a lane's holding register).
* The gate-activity and droop checks stopped: ``u_drain_delay`` was in no
  unit of ``scripts/size_by_unit.py``.

Run 38: the fixes
-----------------

Each at its cause:

* ``SRAM_SKEW_BOUND`` of 0.35 ns in ``flow/outline_deep.mk``, as the column
  has: each SRAM's clock climbs the tree only while it stays within 0.35 ns
  of the latest register at the slow corner, with placement parasitics. The
  tree took back coherent bank 1's step; sample bank 2 now leads its read
  registers by 0.446 ns.
* ``u_drain_delay`` belongs to the rotator unit, and the derivative's rotator
  region of the droop table's margins takes the shared banks' registers and
  the drain delay, which run on the rotators' clock beside the slices
  (``flow/srch_func.sdc``, under ``OUTLINE`` deep).

====================================== ========================== ==========================
own clock report, clk with the macros  run 37                     run 38
====================================== ========================== ==========================
slow: insertion, skew                  2.318 ns, 0.621 ns         2.512 ns, 0.460 ns
typical: insertion, skew               1.470 ns, 0.416 ns         1.583 ns, 0.306 ns
fast: insertion, skew                  1.010 ns, 0.311 ns         1.086 ns, 0.233 ns
earliest macro clock, slow             1.697 ns (sample bank 2)   2.052 ns (sample bank 2)
====================================== ========================== ==========================

The droop estimate of run 37 (lumped, the worst full-load cycle) put the
window 7.3 mV and the rotators 6.9 mV over the 57.6 mV budget at 138.24 MHz,
and 5.5 and 6.2 mV at 153.60 MHz, every other region within it. The
derivative's row of the droop table is the base's, ``{window 12.0 rotator
16.0}``, which keeps at least 3.6 mV in hand on both runs.

Sign-off of run 38
------------------

``signoff run --record`` on all four deep configurations: SIGNOFF PASS.

======================== ========== ========== ========= =========== ========= ============
configuration            setup (ns) hold (ns)  power     clock power IR drop   cells changed
======================== ========== ========== ========= =========== ========= ============
``srch_deep``            +0.908     +0.0624    20.50 mW  4.66 mW     0.082%    --
``srch_deep_fast``       +0.184     +0.0624    22.76 mW  5.17 mW     0.091%    --
``srch_deep-eco``        +0.893     +0.0623    20.51 mW  4.66 mW     0.082%    0
``srch_deep_fast-eco``   +0.170     +0.0623    22.76 mW  5.17 mW     0.091%    0
======================== ========== ========== ========= =========== ========= ============

Excerpts of the sign-off logs, fast grade, ``signoff run --record
signoff/srch_deep_fast.toml`` and ``signoff/srch_deep_fast_eco.toml``::

   PASS  equiv        6 of 6 items passed, 132 s
   PASS  slack        42 of 42 items passed, 231 s
   PASS  clocks       16 of 16 items passed, 410 s
   PASS  power        4 of 4 items passed, 460 s
   PASS  lvs          12 of 12 items passed, 865 s
   PASS  ir           2 of 2 items passed, 990 s
   PASS  drc          3 of 3 items passed, 1001 s
   SIGNOFF PASS srch_deep_fast: 30 passed; not applicable: frozen, rebuilt, levels, record

   PASS  frozen       8 of 8 items passed, 357 s
   PASS  equiv        6 of 6 items passed, 429 s
   PASS  drc          3 of 3 items passed, 1126 s
   SIGNOFF PASS srch_deep_fast-eco: 31 passed; not applicable: rebuilt, levels, record

Size and power from the reports (``report.json``) of run 38, beside run 31's,
the base of release 2.0 and 2.1 (``runs/r31-clock-gate-copies.rst``):

========================== ================ ================ ================
figure                     run 31           run 38, 7.2338   run 38, 6.5104
========================== ================ ================ ================
placed cells               40,483           40,398           40,398
without spares and ties    39,540           39,428           39,428
cell area (um2)            699,223          702,648          702,648
macro area (um2)           755,100          682,581          682,581
utilization                53.17%           53.06%           53.06%
die (um2)                  2,793,791        2,667,636        2,667,636
setup, slow (ns)           +0.882 / +0.159  +0.908           +0.184
hold, fast (ns)            +0.0361          +0.0624          +0.0624
skew, mean arrival (ns)    0.204, 2.78      0.182, 2.43      0.182, 2.43
port skew (ns)             0.108            0.096            0.096
power, full load (mW)      20.98 / 23.29    20.50            22.76
clock tree (mW)            4.99 / 5.54      4.66             5.17
registers (mW)             10.75 / 11.93    10.93            12.14
SRAMs (mW)                 0.85 / 0.95      0.89             0.99
coherent store (mW)        0.092 / 0.102    0.127            0.141
leakage (mW)               0.075            0.073            0.073
IR drop                    0.074% / 0.083%  0.082%           0.091%
wire (m)                   2.585            2.469            2.469
========================== ================ ================ ================

The coherent store's figure is the sum of its macros' rows in
``power/instances.tsv``; 0.020 mW of the two deep banks' 0.127 mW is
switching on ``A_DOUT``, which the read-latency model's random words drive
while a read settles.

The project's own checks on run 38's base (``make -k OUTLINE=deep
checks-routed delivered-timing``, at 7.2338 ns): four-state reset on RTL and
netlist, gate assertions, the scan shift through all nine chains, the clock
report (above), idle power 10.6% of full load (2.079 of 19.677 mW), gate
activity, droop (window 66.0 mV, rotators 64.4 mV, within their margins),
outline (53.06%, core 1.5993:1, die 1.5962:1), views and delivered timing
(within 5 ps of sign-off) pass. At 6.5104 ns (``GRADE=fast checks-grade
delivered-timing``): idle power 10.5% (2.286 of 21.840 mW), gate activity,
droop (window 64.4 mV, rotators 63.6 mV) and delivered timing pass. The ECO
revision (``REVISION=eco``) passes the same checks on its own routed inputs,
with the same clock report and idle power 10.6% (2.080 of 19.678 mW).

Routed timing against sign-off
------------------------------

The specification asks the derivative's flow to time its routes with the
slow corner's own scaling of the extraction rules (1.12 times their
capacitance), in place of the column's margin. It could not be done: the
layout tool extracts one set of parasitics for both corners of a session,
again inside each round of its repair on extracted routes, and has no
command that scales extracted parasitics (OpenROAD's ``adjust_rc``, which
``flow/spef.tcl`` uses for the delivered SPEF, is not implemented in it).
Rules scaled by 1.12 for the whole session would time hold at the fast
corner on 1.12 times the capacitance where sign-off takes 0.88. So both runs
keep the column's margin, 0.15 ns of setup and 11% of each capacitance limit
(``flow/outline_deep.mk``). With it the flow's routed setup at 6.5104 ns was
+0.278 ns (run 37) and +0.228 ns (run 38) where sign-off read +0.215 and
+0.184 ns: the flow stays 0.04 to 0.06 ns optimistic, within the margin.

Paths of run 38
---------------

Read from run 38's delivered netlist, constraints and slow SPEF at the fast
grade with OpenSTA (a throwaway script, not a check of the project):

================================================= ============ =====================================
path                                              slack (ns)   note
================================================= ============ =====================================
first bin's unregistered fourth field to          +0.925       ``g_rotator[2].u_rotator.m3_coherent``
``u_coherent_bank1.u_macro/A_DIN[51]``                         through the saturating adder and a
                                                               hold delay cell
macro to pin-edge registers, two cycles           +4.602       would be -1.91 ns in one cycle
macro to pin-edge registers, hold                 +6.091       against the launching edge
address into the banks                            +1.782       ``u_coherent_bank0.u_macro/A_ADDR[4]``
================================================= ============ =====================================

Release 2.1's layouts
---------------------

The shared sources changed for the derivative (``rtl/srch.sv``,
``rtl/srch_rotator.sv``, ``flow/srch_func.sdc``, ``tools/synth.tcl``,
``flow/floorplan.tcl``, ``flow/checks.tcl``). After run 38's changes the base
and the column were rebuilt by ``make final eco`` and ``make OUTLINE=column
final eco`` (4 threads): the synthesized netlist, the placed DEF, and the
routed DEF and final netlist of both revisions equal release 2.1's byte for
byte.

The kit's extra rules
---------------------

``make OUTLINE=deep kit-drc-extra`` and ``make OUTLINE=deep REVISION=eco
kit-drc-extra`` (``scripts/kit_drc.sh GDS FOLDER extra``, the kit's deck of
extra rules on one core each, run side by side in the background from the
moment run 38's GDS were fixed): 0 markers on the base's GDS (klayout 5,590
s) and 0 on the ECO's (5,595 s).

Release 2.2
-----------

Release 2.2 is commit ``bf8dce5``. On a clean clone of it, without a build
folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` exited 0 after
177 minutes: SIGNOFF PASS under ``--release`` in all twelve
configurations, with the figures of ``runs/signoff.csv`` (base run 31, column
run 36, derivative run 38) and the project's own checks of all six layouts
passing at both grades. Its synthesized netlists, placed DEFs, routed DEFs
and final netlists equal the working build's byte for byte for the base, the
column and the derivative, both revisions each; the base's and the column's
are release 2.1's. ``--release`` and ``--record`` are not taken together
(a release compares figures with the record), and the base's and the
column's eight configurations were not run with ``--record`` again in release
2.2.
