Run 11: the outline at 53% and 1.6:1
=====================================

Run 10 signed off on a core of 2112.48 x 1319.22 um that held the routed
design at 51.72%, so the block was 2.4% larger than the specification's 53% at
1.6:1. The core is now 2086.08 x 1304.10 um (4,346 sites by 345 rows), sized
for the 1.441 mm2 of routed cells and macros of run 10, and the die is
2106.24 x 1319.22 um with 10.08 um of pin margin east and west and 7.56 um
north and south. A first try with 10.08 um all round was stopped at the
floorplan: the core's lower edge snapped to the next row, 11.34 um, since rows
start on the row grid, and that die would have been 2,794,538 um2, over the goal
of 2,794,000 um2. The macro rows, gaps and pins follow ``doc/plan.rst``.

Global route
------------

The new floorplan was judged on the placed layout before the tree. The
router's trial global route (``make congestion``) reported

::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

so there was no overflow. ``make congestion-map`` gives the heat map of that
route (``runs/r11-congestion.png``) and the usage of the two logic bands:

::

   congestion: lower band y 126.3 to 538.9 um, 16644 gcells, usage mean 55.2%, 99th percentile 100.0%, max 100.0%, over 90% 314, over 100% 0
   congestion: upper band y 780.7 to 1192.9 um, 16936 gcells, usage mean 63.5%, 99th percentile 100.0%, max 100.0%, over 90% 479, over 100% 0

In the picture the fullest gcells lie in the dense logic at the west and east
ends of the upper band, in the spine's middle gap, and in columns that line up
with the grid's TopMetal1 stripes.
Placed setup slack was +0.917 ns at the slow corner, and the placed design took
51.6% of the core, so detailed routing went ahead.

Hold at the fast corner
-----------------------

Runs 6 to 10 ended with +0.046 ns of hold at the fast corner, on the removal
check of the ring reset synchronizer in shift mode. After the tree the flow
read it as:

::

   Startpoint: ring_rst_n (input port clocked by ring_clk)
   Endpoint: u_ring_reset_sync.u_sync.q$_DFF_PN0_ (removal check against rising-edge clock ring_clk)
                            0.198    0.198   clock network delay (propagated)
                            0.000    0.198 ^ input external delay
        1    0.012    0.019    0.006    0.204 ^ ring_rst_n (in)
        3    0.019    0.016    0.043    0.247 ^ input6595/X (sg13g2_buf_8)
                   0.016    0.001    0.248 ^ u_ring_reset_sync.u_sync.q$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                            0.218    0.218   clock network delay (propagated)
                            0.050    0.268   clock uncertainty
                           -0.065    0.203   library removal time
                                     0.045   slack (MET)

In shift mode the reset inputs are timed (in functional mode they are
asynchronous crossings). The port's minimum input delay of 0 ns counts from
the mean clock arrival, 0.198 ns, while the synchronizer's flops are clocked
0.020 ns later, and only one buffer lies between port and pin. The margin
rested on the flow's repair target: hold was repaired to 0.03 ns, and at
0.045 ns the path lay above it, so nothing was done. About 80 ends of each fast
scene lay under 0.1 ns after the tree. ``HOLD_MARGIN`` is now 0.1 ns, and the
flow read +0.100 ns after the tree and +0.111 ns on the routed layout.
Sign-off reads +0.109 ns in both modes at the fast corner.

Results
-------

Both revisions were signed off in whole ``signoff run --record`` runs with the
flow of commit bfa910a, and the project's own checks passed on both routed
layouts (``make checks-routed``, and for the ECO revision ``make REVISION=eco
equivalence checks-routed``).

::

   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS srch-eco: 30 passed; not applicable: rebuilt, levels, faults, record

========================================= ================= =================
figure (sign-off unless named)            run 10, base      run 11, base
========================================= ================= =================
core                                      2112.48 x         2086.08 x
                                          1319.22 um        1304.10 um
die area                                  2,861,770 um2     2,778,594 um2
utilization (own check)                   51.72%            53.24%
aspect ratio, core and die                1.601, 1.589      1.600, 1.597
setup WNS, slow (func / shift)            +0.731 / +1.681   +0.742 / +1.644
hold WNS, fast (shift / func)             +0.046 / +0.060   +0.109 / +0.109
clock skew, insertion                     0.185, 2.11 ns    0.201, 2.15 ns
port skew                                 0.117 ns          0.102 ns
placed cells                              39,348            40,270
power at full load, clock                 22.9, 5.0 mW      23.0, 5.1 mW
IR drop                                   0.134%            0.084%
idle power, own script                    9.2%              8.9%
skew and insertion at slow, own report    0.288, 2.245 ns   0.278, 2.265 ns
========================================= ================= =================

The 922 cells more than run 10 are mostly the hold repair at its new target:
the routed netlist holds 719 delay cells. The cause of the lower IR drop was
not studied.

ECO revision
------------

``make eco`` took the ECO again from the new base's routed database. The
script added 109 gates and the flop ``u_ring.wide``, which it put on the clock
leaf ``clknet_leaf_4__00516_`` and on chain 8 behind
``u_ring.intervals_m1[0]``, and both simulation checks of the cut passed
(16 of 16 entries with WIDE at 0 and at 1).

========================================= =================
figure (sign-off)                         run 11, ECO
========================================= =================
cells added, moved, removed, resized      110, 48, 0, 0
nets rerouted                             476
setup WNS, slow                           +0.562 ns
hold WNS, fast                            +0.109 ns
clock skew                                0.200 ns
utilization (own check)                   53.29%
placed cells                              40,380
========================================= =================

The equivalence proof of the final netlist against the patched RTL gave
EQUIVALENT, and the own checks passed (idle power 8.9%).

Kit decks outside sign-off
--------------------------

``scripts/kit_drc.sh`` (``make kit-drc``) ran the kit's Metal1 to Metal5
tables (``run_drc.py`` with the tables ``metal1`` and ``metaln``, no density)
and its antenna deck in the stricter form that gives a diode no credit on the
layers below the metal that joins it, on both merged GDS of run 11. Naming the
tables turns the runner's offgrid checks off, so the SRAM layouts' own
``metal1_pin_Offgrid`` markers of run 10 do not appear.

================================ =================== ===================
deck                             base                ECO
================================ =================== ===================
Metal1 to Metal5, 30 rules       0 markers, 293 s    0 markers, 258 s
antenna, 31 rules, no diode      0 markers, 1,086 s  0 markers, 1,138 s
credit
================================ =================== ===================

The script ran directly on copies of the two GDS (equal by md5), each deck at
two threads with both revisions side by side.

Two Metal1 bars 0.10 um apart (``tests/cases/kit_drc_bad.py``) fail the
script on M1.b, as they must (``make kit-drc-bad``).
