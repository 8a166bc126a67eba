Run 8: the OPTIONS.WIDE ECO on the routed layout
================================================

The ECO revision was taken from the routed database of run 7 (the base layout
of commit 842ad10, rebuilt at 8 threads) to a signed-off layout in six
layouts, H to M. Each started from the same base database. ``doc/eco.rst``
describes the change and the final script.

Netlist update
--------------

The first try gave the layout tool the resynthesized ECO netlist, with the
base's scan flops and chain order put back, and let its netlist update find
what had changed:

::

   [INFO ECO-0020] Of 31455 inputs of registers, blocks and output ports 7 get another signal.
     256 gates of the new netlist come, 2 signals are mended by a few gates, 136 inputs of gates move.
   [INFO ECO-0023] Of 138482 cells 40 go and 366 come; 41 pins of cells that stay change nets

With 366 cells added before any were moved, the change would have broken the
limit of 300 cells. The new synthesis of the path list, with ``wide`` free,
shares little with the base's. The change was then wired in at nets of the base
netlist found by simulation (``scripts/eco_cut.py``). All 16 neighbour terms,
109 of the 112 bit mismatches with the previous pair, the borrow chain and the
pair's existence were found. Bit 6 of entries 3, 4 and 13 was not.

Layouts
-------

Layout H read only the base constraints, so the new register's path into the
list was timed as an ordinary crossing from ``ring_clk`` (setup -4.158 ns).
The patched crossings file, read once the register exists, bounds it at
7.2338 ns like the other configuration registers. The first correct layout
then had +0.116 ns in the tool's extraction: the 16 new bit-0 comparisons
loaded ``u_pathlist.cand_delay_q[0]``, which starts the list's loop, with
0.146 pF (slew 0.92 ns). Two buffers of its own (layout I) gave +0.241 ns and
sign-off +0.084 ns, but sign-off failed two checks:

::

   FAIL  electrical   13 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 5 pins over; worst eco_wide_007/X 16 (at most 8), eco_wide_008/X 16 (at most 8)
   FAIL  frozen       4 of 6 items passed
         fail clock_tree: 2 changes: clkbuf_leaf_4__00514_ (was sg13g2_inv_4 on clkbuf_14_1__f__00514_.Y
           at 1602.24 1028.16 MX, is sg13g2_inv_4 on clkbuf_14_1__f__00514_.Y at 1608.0 1028.16 MX),
           u_ring.wide$_DFFE_PP0P_ (added)

The five pins were the two new drivers of 16 loads each, and three base nets
that had 8 loads and got a ninth: a borrow net, a reset buffer and
``u_pathlist.cand_delay_q[7]``. The legalizer had also moved a leaf inverter
of the path list's clock by 5.76 um to make room. Layout J locked every base
cell while the new ones were placed. The new cells then lay too far from their
loads (-0.092 ns in the tool's extraction). Layout K locked the 1,361 cells
that drive clock nets only, split each 16-load driver in two, and took every
new load from a copy of its signal with a load to spare. It reached +0.073 ns.
Its worst path ran through one XOR that formed bit 6 of the previous pair for
entries 3, 4 and 13 and drove all three across the list (0.62 ns at a slew of
0.6 ns).

Layout L formed that bit next to each entry, with the late borrow at the last
gate. Sign-off's gate-level simulation then failed run ``wide`` on it:

::

   FAIL  gatesim      23 of 24 items passed
         fail final/test=wide: fails from seed1, seed2, seed3, ones: BENCH FAIL at 431815.5 ns,
           cycle 59692: path entry delay 30 bin 0 energy 9 last 0, expected 132 0 9 0

In the new branch the borrow's polarity was read into the variable that held
the polarity of the entry's neighbour term, so entries 3 and 13, whose terms
the base holds inverted, got an OR where a NOR with an inverted input belongs.
The neighbour terms were then checked by simulation on the changed netlist,
which found the fault in seconds (``FAIL 14 of 16 entries with WIDE = 1``,
entries 3 and 13 not found), and that check now follows the ECO stage. With
the variable renamed, layout M passed it (16 of 16 with WIDE at 0 and at 1),
the equivalence proof of its final netlist with the patched RTL, the whole
sign-off and the project's own checks.

============================== ========= ========= ========= ========= ==========
figure                         layout I  layout J  layout K  layout L  layout M
============================== ========= ========= ========= ========= ==========
cells added (and one flop)     105       107       107       110       110
setup WNS, slow, tool's own    +0.241 ns -0.092 ns +0.073 ns +0.501 ns +0.689 ns
extraction
setup WNS, slow, own views     +0.074 ns not run   not run   +0.392 ns +0.611 ns
setup / hold, sign-off         +0.084 /  not run   not run   not read  +0.618 /
                               +0.046 ns                               +0.046 ns
pins over the fanout limit     5         not read  not read  0         0
clock tree cells moved         1         not run   not run   0         0
cells added + moved (sign-off) 173       not run   not run   not read  111 + 76
verdict                        FAIL      not run   not run   FAIL      PASS
============================== ========= ========= ========= ========= ==========

Layout M's own checks on its final netlist, routed DEF and SPEF all passed:
scan shift through the 9 chains (chain 8 now 106 flops), the four-state reset
check, the clock report at three corners, idle power at 8.9% (1.966 of
22.045 mW) and utilization 51.72%. ``make REVISION=eco eqcheck`` proved the
final netlist equal to the patched RTL (EQUIVALENT, exit 0). The base layout
was not touched: run 7's figures stand for it.
