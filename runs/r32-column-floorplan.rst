Runs 32 to 34: the column outline's floorplan
=============================================

The column derivative takes the block to a core of 1305.60 by 2090.34 um
(``OUTLINE=column``). Runs 32 to 34 find its floorplan. Each was built by
``make OUTLINE=column final`` at 8 threads and judged at placement (slack at
6.5104 ns, the trial global route of ``make congestion``, the picture), then
on the routed layout by ``signoff run`` of the groups named and by the
project's clock report and droop estimate at the fast grade. The base
outline's layout did not move: rebuilt with each commit of this job, its
routed DEF of both revisions is equal to b355ceb's byte for byte.

Run 32: rows across the column
------------------------------

**32 A, seven rows.** Coherent banks at the east end of rows 1, 2, 6 and 7,
sample and energy banks side by side in rows 3 and 5, back to back with
coherent banks 1 and 2, and sample bank 2 with the code buffer at
mid-height (picture ``runs/r32-seven-rows.png``). Placement read +0.009 ns.
Global routing stopped::

   [WARNING GRT-1285] 821 nets must cross the edge of the area from (0.0, 655.2)
   to (1325.8, 1418.4) um, but at these settings the router counts 658 tracks
   across it
   [ERROR GRT-0116] Global routing finished with congestion.

At the height of rows 2 and 3 the macros covered the whole width but for a
pocket closed by coherent bank 1's back, so every net between band A and the
middle had to cross over the macros.

**32 B, nine levels** (99eda26). Coherent and energy banks at the east edge,
sample banks at the west edge, never both at one height, so each level leaves
at least 467 um free. Placement +0.122 ns; the trial route left 167 gcell
edges over their adjusted capacity, all with free tracks; the layout routed
with no violation. Sign-off (``--record`` runs of ``srch_column`` and
``srch_column_fast``):

===================== ============= ============= ===========
figure                138.24 MHz    153.60 MHz    base, run 31
===================== ============= ============= ===========
setup (ns)            +0.570        -0.153        +0.882 / +0.159
power (mW)            22.62         25.10         20.98 / 23.29
clock power (mW)      5.37          5.96          4.99 / 5.54
wire length (m)       2.989         2.989         2.585
electrical            one pin over  one pin over  pass
===================== ============= ============= ===========

The power by instance against run 31's at 153.60 MHz: repair buffers
(``rebuffer*``) +0.69 mW, clock tree +0.43 mW, the window's registers
+0.28 mW, remapped logic +0.26 mW. The rotator slices stood at both ends of
the column, about 1,800 um apart, behind lane 0's 64-bit holding chain, and
the lanes filled the south band, far from slices 2 and 3. The fast grade's
worst path crossed from the window to lane 5 on an unbuffered net::

   u_window.window_word[2][43]/Q                       3.224
   _46187_/X (sg13g2_xor2_1)   131.2 fF, slew 1.684    4.894
   ...
   g_lane[5].u_lane.sum[3][14]/D                       8.438   slack -0.153

The flow's own extraction read that path at +0.06 ns, and an inverter's load
(``_44399_/Y``) at 270 fF where sign-off's slow corner read 302.6 fF against
300 fF: the flow extracts with the nominal rules and the slow corner takes 1.12
times their capacitance. Droop at the fast grade: window 75.7 mV, rotators
65.3 mV, energy stage 62.3 mV. A trial of 32 B with taller window bands
(``BAND_OUTER`` 170, ``BAND_ENERGY`` 110 um) read 83.1 mV in the window,
since the window packed as densely as before among more macro edges; it was
dropped. A metal-only ECO trial on 32 B took the change on 109 spares and
the spare flop, with the flow's view at +0.039 ns.

Run 33: the stages in the pipeline's order
-------------------------------------------

The stages now stand up the column in the order of the data, as they stand
along the base's long side: the window between the sample banks, the lanes,
the rotator slices beside two back-to-back pairs of coherent banks, and the
energy stage under the energy banks at the north edge. Sample bank 2 stood
back to back with sample bank 1. The repair on extracted routes also keeps
0.15 ns of setup and 11% of each capacitance limit in hand
(``ROUTED_SETUP_MARGIN``, ``ROUTED_CAP_MARGIN``, 25b34a6). Placement
+0.066 ns; trial route 69 gcell edges over, all with free tracks. Sign-off
at 153.60 MHz: 22.90 mW, electrical passed, setup -0.087 ns on the read of
sample bank 2 across the pair to the window::

   u_sample_bank2.g_macro.u_macro/A_DOUT[4] to u_window.bank2_pin[4]/D   -0.087

Run 34: seven levels
--------------------

Sample banks 0 and 2 stand at the south edge and sample bank 1 with the code
buffer above the window's band, so all four face the window (07b485f).
Sign-off at 153.60 MHz: setup +0.104 ns, hold +0.044 ns, 22.55 mW (clock
5.17 mW), electrical and clocks passed. Two figures were left:

* The clock report read 0.624 ns of skew with the macros at the slow corner
  (flops alone 0.325 ns). Each SRAM's clock climbs the tree until it leads
  its read registers by 0.2 ns, and one step took coherent bank 3 to 0.462 ns
  at the tree (0.490 ns routed).
* Droop at the fast grade: window 59.3 mV (1.7 mV over, within its 12.0 mV),
  rotators 73.1 mV, 15.5 mV over and within their 16.0 mV by 0.5 mV only.

Runs 35 and 36 (``runs/r36-column-release-2.1.rst``) settle both.

========= ============================== =========== ========= ========== ===========
run       floorplan                      placed      setup,    power,     skew with
                                         slack (ns)  fast (ns) fast (mW)  macros (ns)
========= ============================== =========== ========= ========== ===========
32 A      seven rows                     +0.009      not run   not run    not run
32 B      nine levels                    +0.122      -0.153    25.10      0.557
33        pipeline, pair of sample banks +0.066      -0.087    22.90      not read
34        pipeline, seven levels         -0.126      +0.104    22.55      0.624
========= ============================== =========== ========= ========== ===========

Run 34's placement read -0.126 ns at the lanes, and the tree stage's repair
met it. Not run on runs 32 to 34: DRC, LVS and the ECO's sign-off.
