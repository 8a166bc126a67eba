OPTIONS.WIDE engineering change
===============================

The late change lets one customer widen the path list's neighbour suppression
from one to two half-chips. With OPTIONS.WIDE set, an entry two half-chips
below a candidate counts as its neighbour too, so a candidate at delay d is
suppressed by a stronger entry at d - 2 and removes a weaker one there. The
bit awaits the customer's approval, so both revisions are delivered: the base
revision, in which the bit is reserved, and the ECO revision described here.
The ECO is made on the base's routed database, whose clock tree and macros
stay as they are.

Function
--------

OPTIONS (ring register 0x7) bit 0 WIDE reads back what was written and resets
to 0 with the ring reset. Like the other configuration registers it is written
only while BUSY is low, so a job runs with the value that WIDE had at its
START. The path list rules of ``doc/spec.rst`` then apply with W = 2.

The path list already computes the wide case behind its ``wide`` input, which
the base revision ties low. The RTL change is therefore small: the ring node
gets the register and its read path, and the top connects it to the path list.

Sources
-------

The base sources stay as frozen. ``eco/wide.patch`` holds every change of the
ECO revision, and ``eco/apply.sh`` applies it to a copy in ``build/eco/src``,
generates the cases there and writes ``build/eco/design.json``:

=============================== ====================================================
file                            change
=============================== ====================================================
``rtl/srch_ring.sv``            register ``wide``, its write on the configuration
                                clock and its read as OPTIONS bit 0
``rtl/srch.sv``                 ``u_ring.wide`` drives ``u_pathlist.wide``
``flow/srch_crossings.sdc``     ``u_ring.wide`` joins the static configuration
                                registers (7.2338 ns, no hold check)
``model/srch_model.py``         W = 2 for a job started with WIDE set
``tests/cases/make_cases.py``   OPTIONS read and write, run ``wide``
``tb/srch_tb.sv``               cases read from beside the testbench file
``design.json``                 run ``wide`` in place of ``ring_registers``
=============================== ====================================================

The sign-off allows at most 12 bench runs, so run ``wide`` takes the place of
``ring_registers`` and plays its register checks first, with the OPTIONS
expectations of this revision. It then runs three jobs with WIDE set, cleared
and set again on one energy map and on the map shifted by one delay, so that
every case comes at both candidate parities: suppression by an entry at d - 2,
removal of an entry at d - 2 or d - 1, ties at d - 1 and d - 2, candidates at
delays 0 to 3 and a full list. Each job also writes the other WIDE value while
BUSY and reads back the old one. The run fails against the base RTL (18
errors, the first a read of OPTIONS that gave 0) and against the ECO RTL with
the path list's ``wide`` tied low (14 errors, the first a path entry).

Layout
------

No tool computes the functional patch, and the layout tool's netlist update,
given the resynthesized ECO netlist, brought 366 cells and took 40 away,
because the new synthesis of the path list shares little with the base's. The
change is therefore wired in by ``flow/eco.tcl`` at nets of the base netlist
that ``scripts/eco_cut.py`` finds by simulation. The script evaluates the
final netlist on 4,096 patterns of the path list's registers, in which most
entries lie one to four half-chips below the candidate, and matches each net
against the RTL's terms: the neighbour term ``near`` of every entry, the seven
bit mismatches of each entry's delay with the candidate's previous pair, the
borrow chain of that pair and the test that it exists. A match on patterns is
no proof. The equivalence checks below are.

For each entry the change forms

    second = wide & exists & valid & (delay[7:1] == pair - 1) & (delay[0] == candidate[0])

from the mismatch nets (two NOR4 and an AND4, an XOR2 for bit 0, and an
inverter where the base holds a bit as a match) and ORs it into the entry's
``near`` net, whose loads move to the new gate. The base holds bit 6 of the
previous pair for entries 3, 4 and 13 nowhere, so two XOR2 next to each of
these entries form it from the entry's bit, the candidate's bit and the
borrow, the borrow last because it arrives last. In the ring node a NAND3 and
a NOR2 decode register 7, a MUX2 holds the register's value between writes,
and an AND4 and an OR2 put it into bit 0 of the output register's data. The
register drives the long wire to the path list through a BUF4. Candidate bit 0
reaches the 16 new comparisons through two BUF2 of its own, because its flop
already starts the list's critical loop, and two AND2 give the WIDE term,
each to 8 entries.

.. image:: srch_eco_cells.png
   :alt: the ECO's cells in the path list, highlighted

The picture (``make eco``) shows 103 of the 109 new cells, in a box of 185 um
by 297 um in the path list. The ring node's six lie near the ring ports.

Liberty limits every cell output to a fanout of 8. Each new load therefore
goes on a copy of its signal with a load to spare: one of the copies that the
script found, a buffer that the net already drives, or else a new buffer that
takes one of the net's loads over. On the final base layout every new load
found a copy with a load to spare.

============================================= =========
cells added by the ECO script                 count
============================================= =========
path list, 5 for each of the 16 entries       80
bit 6 of entries 3, 4 and 13                  6
inverters of match nets                       13
ring node: decode, hold, read                 5
drivers of the WIDE term and candidate bit 0  5
register ``u_ring.wide``                      1 flop
============================================= =========

The new scan flop takes the clock net of ``u_ring.intervals_m1[0]``, a leaf
of the configuration clock behind ``u_ring.u_gate_ring_config``, or else that
of the nearest configuration register whose leaf has a load to spare. On the
base layout of run 11 that leaf, ``clknet_leaf_4__00516_``, had a load to
spare (on run 10's it was full, and the flop joined the leaf of
``u_ring.intervals_m1[5]``). On release 1.1's base (run 14) it was full, and
the flop joined ``clknet_leaf_3__00516_``, the leaf of
``u_ring.coherent_m1[0]``. Its reset comes from the nearest ring node flop,
and its scan enable from the nearest flop whose net has a load to spare. It
follows the flop whose leaf it takes on scan chain 8. The cells that drive clock nets
are locked while the layout tool's ``follow_edits`` places the new cells,
takes the fillers out, routes the changed nets in detail and extracts, so
that the clock tree stays where it was. The stage puts the fillers back,
checks antennas, routing, wiring, placement and supplies, and writes
``build/eco/srch/layout/8_eco.odb``. ``scripts/eco_cut.py --verify`` then looks
for the neighbour term of each entry in the changed netlist, of width 1 with
WIDE at 0 and of width 2 with WIDE at 1, which takes seconds where the proofs
take minutes. The final stage, the parasitics, views, GDS and picture are
those of the base flow, run by ``make REVISION=eco``.

Sign-off
--------

``signoff/srch_eco.toml`` holds the same limits as the base, the ECO's modes
and crossing, a ``[frozen]`` table against the base's routed DEF (ports, clock
tree, pins, pin order and outline, with the new flop excepted from the clock
tree) and a goal of at most 300 cells added or moved. The equivalence of the
final ECO netlist with the patched RTL is proved by ``make REVISION=eco
equivalence`` as well as by sign-off's own equivalence checks.

``make eco`` builds the revision after the base's ``make final``, and ``make
signoff`` signs off both revisions and runs the own checks on each.

Results
-------

.. image:: srch_eco_layout.png
   :alt: routed layout of the ECO revision

The figures come from the two ``signoff run --record`` runs of release 1.1
(``runs/r14-release-1.1.rst``), on the layouts that ``make final`` and
``make eco`` build, with release 1.0's ECO (run 11) beside them.
``runs/r08-eco-wide.rst`` records how the ECO script came about, on an earlier
base layout.

=================================== ====================== ====================== ======================
figure                              base revision, 1.1     ECO revision, 1.1      ECO revision, 1.0
=================================== ====================== ====================== ======================
verdict                             SIGNOFF PASS           SIGNOFF PASS           SIGNOFF PASS
setup WNS, slow                     +0.534 ns              +0.375 ns              +0.562 ns
hold WNS, fast                      +0.013 ns              +0.013 ns              +0.109 ns
clock skew, insertion delay         0.270 ns, 2.47 ns      0.269 ns, 2.47 ns      0.200 ns, 2.15 ns
placed cells                        37,774                 37,884                 40,380
cells added, moved, removed,        not applicable         110, 62, 0, 0          110, 48, 0, 0
resized
nets rerouted                       not applicable         510                    476
utilization                         52.89%                 52.94%                 53.29%
power at full load                  20.1 mW                20.1 mW                23.0 mW
idle power, own script              9.1%                   9.1%                   8.9%
=================================== ====================== ====================== ======================

The ten macros are placed exactly as in the base: their lines of the two final
DEF files are equal (compared with ``grep`` on run 14, outside the flow).

The run ``wide`` exercises the new bit on the RTL and, in sign-off's gate-level
simulation, on the final netlist. Coverage of the patched RTL is 99.9% of lines
and 98.9% of branches in release 1.1, and the mutants are killed as in the base
(28 of 30 and 19 of 20). The two survivors are the base's, in the existence test of the
previous pair, which no input reaches. In release 1.1 the control draw has
a survivor in both revisions, which inverts ``u_seq.have_last``
(``doc/verification.rst``, Release 1.1).
