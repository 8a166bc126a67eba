Run 6: skew bound and hold after routing
========================================

Runs E to G went from synthesis to the hand-off views on the RTL of commit
45d0960, with the flow of the uncommitted working tree of 2026-12-22 at 8
threads. Run G is the layout that the figures of the hand-off come from.

Skew on the gated RTL
---------------------

Run E passed every target, but the clock skew came close to its limit once
the finer gates stayed in the units:

::

   clock_report slow clk: 5703 flops and 10 macros, insertion 2.448 ns
     (u_pathlist.report_done$_DFF_PP0_/CLK), earliest 1.921 ns
     (u_code_buffer.g_macro.u_macro/A_CLK), skew 0.527 ns       (extracted, slow)

The builder had reported 346 ps against its bound of 0.3 ns and let it pass.
We tried the builder's own evening of a standing tree first, bounded at
0.3 ns, which took its only round back because skew rose to 402 ps. A bound of
0.2 ns (run F) then gave a better tree on every count: skew 0.273 ns, insertion
2.387 ns and setup +0.695 ns after the clock tree stage, against 0.509 ns,
2.544 ns and +0.660 ns in run E, all on the same placement.

Hold after routing
------------------

In run F the routed report showed a hold slack of +0.008 ns at
``u_sample_bank0.g_macro.u_macro/A_DIN[0]``. The stage had left the SRAMs'
extra hold uncertainty, which gives their repair its 0.1 ns margin, in place
after the repair, so the report read each SRAM input 0.07 ns short. Reading
the constraints again does not clear an uncertainty set on pins. The margin is
now removed with ``unset_clock_uncertainty`` after each repair. Run G also
repairs on the extracted routes, with the same two margins, before fill. It found the worst end at -0.013 ns against those
margins, added 113 hold buffers, routed again without violation and kept the
round at +0.045 ns.

====================================== ============ ============ ============
figure                                 run E        run F        run G
====================================== ============ ============ ============
clock tree bound                       0.3 ns       0.2 ns       0.2 ns
skew, slow (clock report, extracted)   0.527 ns     not read     0.333 ns
insertion, slow (extracted)            2.448 ns     not read     2.295 ns
setup WNS, slow (own views)            +0.672 ns    +0.737 ns    +0.742 ns
hold WNS, fast (own views)             +0.044 ns    +0.038 ns    +0.046 ns
setup / hold, sign-off                 +0.675 /     not run      +0.741 /
                                       +0.044 ns                 +0.046 ns
TNS, setup and hold                    0            0            0
overflow / DRC / antennas              0 / 0 / 0    0 / 0 / 0    0 / 0 / 0
standard cells (no fill)               39,226       not counted  39,322
area with macros, utilization          1,436,890    not counted  1,440,135
                                       um2, 52%                  um2, 52%
====================================== ============ ============ ============

The own views time each mode in a session of one corner with the corner's
SPEF, as sign-off does, and agree with sign-off within 3 ps on these runs.
Sign-off's layout checks were run on run C only, so routing, antennas,
placement, macros and the grid of run G rest on the router's own check
(no violation) and on the flow's antenna, wiring and placement checks.
DRC and LVS with the kit's decks, power and IR drop were not run.
