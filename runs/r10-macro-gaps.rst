Run 10: gaps between the macros
===============================

Sign-off's DRC treats the SRAMs as black boxes and runs the kit's main rules.
Outside the flow, the kit's full deck (``run_drc.py`` with its extra rules, no
density) was run once by hand on the base GDS of run 9. It did not finish its
extra-rule part within 90 minutes and was stopped, but every other table
reported:

===================== ======= ==============================================
rule                  markers where
===================== ======= ==============================================
M1.b (Metal1 space)   303     where sample banks 1 and 2, and sample bank 0
                              and the code buffer, abut
M2.b (Metal2 space)   14      inside macro sub-cells, in context
metal1_pin_Offgrid    8,192   pin shapes of the SRAM layouts
===================== ======= ==============================================

::

   edge-pair: (606.62,1309.665;606.62,1309.875)|(606.5,1309.875;606.5,1309.665)

Sample bank 1 ends at x = 606.56 um and bank 2 starts there. Each layout draws
Metal1 0.06 um inside its edge, so the two stood 0.12 um apart, under the
rule's minimum. The macros in the GDS equal the kit's layouts layer by layer,
and each kit SRAM alone gives only 8 ``metal1_pin_Offgrid`` markers, so the
Offgrid markers are the kit's and the spacing markers come from the abutment.

The floorplan now keeps 4.8 um between macros side by side in a row and 4.2 um
between the two spine rows (``MACRO_GAP_X``, ``MACRO_GAP_Y``). Both are far
below the 10 um halo in which no cell is placed, so no row is lost. The base
was laid out again from synthesis, and the ECO taken again from its routed
database. The kit's Metal1 and Metal2 tables then reported nothing on either
GDS:

::

   KLayout DRC Check Passed: No DRC violations detected in the layout.

The kit's antenna deck in the stricter form that ignores diodes (see the
layout tool's notes on hardened blocks) found no violation in the base or ECO
GDS of run 9. It was not run again on these layouts.

========================================= ================= =================
figure (sign-off unless named)            run 9, base       run 10, base
========================================= ================= =================
setup WNS, slow                           +0.741 ns         +0.731 ns
hold WNS, fast (shift / func)             +0.046 / +0.066   +0.046 / +0.060
clock skew, insertion                     0.192, 2.16 ns    0.185, 2.11 ns
placed cells, utilization                 39,322, 51.68%    39,348, 51.72%
power at full load, clock                 22.8, 5.0 mW      22.9, 5.0 mW
IR drop                                   0.096%            0.134%
idle power, own script                    8.9%              9.2%
Metal1 and Metal2 spacing, kit's deck     317 markers       0
========================================= ================= =================

The ECO was taken again by the same script. On the new base it added 109
cells and the flop and moved 59 cells, and sign-off passed it with setup
+0.731 ns and hold +0.046 ns (``doc/eco.rst``). Both runs used the flow of
commit 0f79bf8 and were recorded with ``--record``. The own checks passed on
both routed layouts (idle power 9.2% on each), and the ECO's final netlist was
proved equal to the patched RTL.
