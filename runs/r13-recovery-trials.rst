Run 13: recovery trials for release 1.1
=======================================

Release 1.0 (run 11) met every target with 40,270 cells and 23.04 mW at full
load. Run 13 took the budget of ``doc/plan.rst`` (Recovery budget of release
1.1) item by item. Each trial is a whole layout from synthesis to the hand-off
views, built at 4 threads in a work tree of its own from the commits named
below, with the project's own clock report and idle-power script on its
routed outputs. Power here is the idle-power script's full-load figure of the
standard cells, in mW, with 0.84 mW of macros on top, and cells leave out fill
and the ten macros. Trials a to h ran on
the 1.0 outline, j and k on the 1.1 outline.

====== ========================================== =========== ========== ========= ========== ======== =============
trial  change over the trial before               cells       setup (ns) hold (ns) tree cells std. mW  clock tree mW
====== ========================================== =========== ========== ========= ========== ======== =============
run 11 release 1.0                                40,270      +0.706     +0.111    1,320      22.25    5.13
a      shared ties                                38,960      +0.714     +0.111    1,332      22.68    5.57
b      a, tree skew aim 0.35 ns                   not counted not read   not read  1,363      22.12    5.03
c      a, tree without inverters                  not counted not read   not read  1,384      stopped  stopped
d      a, hold margins by cause                   37,949      +0.732     +0.047    1,332      22.61    5.56
e      d, tree slew aim 0.15 ns                   38,580      +0.743     +0.056    1,477      21.28    4.21
f      d, tree slew aim 0.12 ns                   38,141      +0.774     +0.052    1,456      21.26    4.22
g      f, gate of the lanes' holding registers    38,132      +0.815     +0.066    1,397      19.17    4.07
h      g, setup repair of failing paths alone     38,805      +0.519     +0.058    1,695      19.54    4.40
j      g, the 1.1 outline                         38,432      +0.820     +0.059    1,491      not read not read
k      j, setup buffer recovery, hold misses only 37,774      +0.629     +0.034    1,491      19.29    4.27
====== ========================================== =========== ========== ========= ========== ======== =============

Trial c stopped at the clock report, with 3.385 ns of insertion delay at the
slow corner, over the 3.0 ns budget.

Slack is the flow's own on the routed layout, at the slow corner for setup and
the fast one for hold, the worse of both modes.

Tie cells
---------

Placement's repair had given each of the 1,684 constant SRAM pins its own tie
(``RSZ-9912 Tie cells held too many pins or too much wire: added 1676``). The
detail stage now shares them (trial a): 230 ties, each on one macro edge, one
polarity, at most 8 pins within 80 um. The macro's bit-mask pins stand 11.24 um
apart and its BIST data and mask pins 5.6 um apart, so a tie-high serves eight
mask bits and a tie-low four bits' BIST pins. No pin needs a tie of its own:
the BIST clock pin is a clock pin in the Liberty, but no clock is defined on
it and it stays at 0, so its net is timed like the others. The floorplan check
holds every tie to 8 pins of one cell and 100 um of half-perimeter.

Trial a moved the clock tree as well. It had about as many buffers as
run 11 (1,332 against 1,320) but took 0.43 mW more, most of it in the internal power of the 16x
buffers and inverters of the trunk.

Hold
----

Run 11's hold cells came from two causes. The ring reset synchronizer's
removal check sat at +0.045 ns after the tree, above the 0.03 ns repair aim,
because the port's minimum delay counts from the early clock arrival at the
reference register, and the synchronizer captures 0.02 ns later (OCV on 0.2 ns
of latency) behind one input buffer of 0.043 ns. Moving the flops to an earlier
leaf gains under 5 ps, since the ring tree's leaves lie within 9 ps. The repair
now aims at 0.1 ns at the two reset synchronizers and the SRAMs, and at
0.03 ns elsewhere (trial d). The ring reset check then routed at +0.13 ns.

After the tree, 92 ends of the fast scene lay between 0.03 and 0.1 ns, 30 of
them from ports, 36 from the rotator and 17 from capture. The repair at 0.1 ns
lifted them, and also padded ends that already met the margin: in the outline
trial j the repair on global routes inserted 413 buffers for 10 ends under the
margin, and the repair on extracted routes 138 for one. Padding only the ends
under the margin (trial k) cut the route stage's hold cells from 551 to 61.

Clock tree
----------

A skew aim of 0.35 ns (trial b) saved 0.5 mW on trial a's tree but added
buffers and measured 0.438 ns of skew at the slow corner. A tree without
inverters (trial c) had 1,366 buffers and 3.385 ns of insertion delay, over the
3.0 ns budget. The builder's own slew aim was 84 ps at the registers, where
sign-off allows 150 ps at the typical corner. An aim of 0.12 ns at the slow
corner (trial f) took the tree from 5.56 to 4.22 mW on the same placement; at
0.15 ns (trial e) the insertion delay reached 2.95 ns.

Registers
---------

``make gate-activity`` on run 11 gave each gate's open share and the share of
its flops that load while it is open. The lanes' gate is open in 58% of the
full-load cycles, and their 768 holding registers load in 4.9% of those, so a
gate of their own saves their clock-pin power (trial g, 2.1 mW less).

Setup repair
------------

``make repair-census`` on run 11 found 2,959 setup buffers, all with over
0.5 ns of slack, 2,250 of them from timing-driven placement, and 1,589 of those
on nets of more than 8 loads. Repair of failing paths alone (trial h) lost
0.3 ns of slack and its placement grew the tree by 300 cells. Trial k instead
removes, after the tree, the buffers on paths with 0.5 ns to spare where the
driver takes the loads within the fanout limit and 300 um, outside the path
list's cones: 289 went, and repair of the limits put 160 back. Setup repair
after the recovery bought back 303 buffers on paths that met, so it is left
out there.

The ECO
-------

``make eco`` on trial g reached +0.550 ns and on trial k +0.485 ns, with hold at
+0.066 and +0.034 ns, 109 and 110 cells added, the new flop among them.

Not checked
-----------

The trials' skew, insertion and power come from the project's own scripts.
Sign-off ran on none of them, and ``make eco`` on trials g and k alone, so the
ECO's headroom was judged on those two bases only. Trial b's cells and slack were not read, and
trial c stopped at the clock report.
