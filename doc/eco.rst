OPTIONS.WIDE engineering change
===============================

The late change lets one customer widen the path list's neighbour suppression
from one to two half-chips. With OPTIONS.WIDE set, an entry two half-chips
below a candidate counts as its neighbour too, so a candidate at delay d is
suppressed by a stronger entry at d - 2 and removes a weaker one there. The
bit awaits the customer's approval, so both revisions are delivered: the base
revision, in which the bit is reserved, and the ECO revision described here.
The ECO is made on the base's routed database. From release 1.2 on it changes
metal and vias alone, on spare cells that the base already holds, so it can
follow the approval even after the base layers of the masks are made. Releases
1.0 and 1.1 took it as an all-layer change that added 110 cells, and stay
buildable from their commits.

Function
--------

OPTIONS (ring register 0x7) bit 0 WIDE reads back what was written and resets
to 0 with the ring reset. Like the other configuration registers it is written
only while BUSY is low, and the core copies it with them as it takes the start
request, so a job runs with the value that WIDE had at its START. The path
list rules of ``doc/spec.rst`` then apply with W = 2.

The path list already computes the wide case behind its ``wide`` input, which
the base revision ties low. The RTL change is therefore small: the ring node
gets the register and its read path, the sequencer copies it into
``job_wide`` with the job's configuration, and the top connects the copy to
the path list.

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
``rtl/srch_seq.sv``             the copy ``job_wide``, loaded with the job's
                                configuration
``rtl/srch.sv``                 ``u_ring.wide`` drives ``u_seq.wide``, and
                                ``u_seq.job_wide`` drives ``u_pathlist.wide``
``flow/srch_crossings.sdc``     ``u_ring.wide`` to ``u_seq.job_wide`` joins the
                                static configuration crossing (one period, no
                                hold check)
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
``near`` net, whose loads move to the new gate (an OR2, or a NOR2B where the
base holds ``near`` inverted). Timing repair may clone the gate that forms
``near``, and a clone serves loads of its own, so the search gives every net
of the term whose driver reads no other copy of it, and the loads of each
clone move to the new gate too. Where the base holds bit 6 of the previous pair
nowhere, an XOR2 and an XOR2 or XNOR2 next to the entry form it from the
entry's bit, the candidate's bit and the borrow, the borrow last because it
arrives last. In the ring node a NAND3 and a NOR2 decode register 7, a MUX2
holds the register's value between writes, and an AND4 and an OR2 put it into
bit 0 of the output register's data. The copy in the sequencer drives the long
wire to the path list through a BUF4 of its own group. Candidate bit 0 reaches the 16 new comparisons
through two BUF2 of its own, because its flop already starts the list's
critical loop, and two AND2 give the WIDE term, each to 8 entries.

Every one of these gates is a spare of the base (``doc/plan.rst``, Spare
cells). The script takes each gate from the group that the plan gives to its
part of the change, an entry's cells from that entry's group, or else the
nearest unused spare of the master, and moves the gate's inputs from their
spare tie to the change's nets. A tie whose last load goes keeps its net, so
that the cell stays in the netlist. The register is the spare flop
``u_ring.wide_spare``: the base already clocks it on a leaf of the
configuration clock behind ``u_ring.u_gate_ring_config``, resets it with the
ring node and stitches it into chain 8, so the change only moves its D pin
from the tie to the MUX2 and gives its output net the name ``u_ring.wide``.
The copy is the spare flop ``u_seq.job_wide_spare``, which the base clocks
on a leaf of the copies' clock behind ``u_seq.u_gate_seq_config`` and
stitches into a chain of ``clk``. Its D pin moves from the tie to
``u_ring.wide``, and its output net takes the name ``u_seq.job_wide``.

Liberty limits every cell output to a fanout of 8. Each new load therefore
goes on a copy of its signal with a load to spare: one of the copies that the
script found, a buffer that the net already drives, or else a spare buffer
that takes one of the net's loads over. A candidate bit that the change forms
beside an entry goes on the nearest buffer that the candidate register already
drives, before the register's own net, because a 1x flop drives the long wires
to several entries too slowly (1.0 ns for 157 fF on run 39's column).

Every cell is locked while the layout tool's ``follow_edits`` routes the
changed nets in detail and extracts, and the stage then compares every cell's
master, place and orientation with the base and fails on any difference, as
it does on routing violations, antenna faults and wiring faults. No diode can
be added. An antenna fault of the new wires would be cured by the router's
bridges to a higher layer next to the gate (``repair_antennas_by_metal``), and
the candidate and ring groups each hold a spare diode for the long wire
between them.
Fill and decap stay where they are. ``scripts/eco_cut.py --verify`` then looks
for the neighbour term of each entry in the changed netlist, of width 1 with
WIDE at 0 and of width 2 with WIDE at 1, and with WIDE at 1 it fails where a
net that still carries the term of width 1 feeds any cell but the change's
own spares. That takes seconds where the proofs take minutes, and ``make
REVISION=eco eco-verify-bad`` hands it a netlist in which one load of entry
0's widened term went back to the old term. The final stage, the parasitics, views, GDS and picture are
those of the base flow, run by ``make REVISION=eco``.

.. image:: srch_eco_cells.png
   :alt: the spares that the ECO rewired, highlighted in the path list

The picture (``make eco``) shows the path list, with the spares that the ECO
rewired in the first highlight colour and the unused spares in the second.

On release 1.2's base (run 16) the change takes 109 spare gates and the
spare flop, by kind:

============== ====== ============================================
kind           used   of
============== ====== ============================================
NOR4           32     32, two in each entry group
AND4           17     16 in the entry groups, one in the read group
XOR2           24     32 in the entry groups, 44 on the grid
INV            10     16 in the entry groups, 88 on the grid
OR2 (x2)       11     16 in the entry groups
NOR2B (x2)     5      18 in the entry and candidate groups
BUF2           3      16 in the entry groups, 3 in the candidate
                      group, 44 on the grid
AND2 (x2)      2      2 in the candidate group
NAND3          1      1 in the ring group
NOR2           1      ring, read and grid groups
MUX2           1      ring and grid groups
BUF4           1      1 in the ring group
OR2            1      1 in the read group
scan flop      1      ``u_ring.wide_spare``
============== ====== ============================================

A spare stands on average 27.2 um and at most 91.8 um from the cell that it
serves (``build/eco/srch/layout/reports/eco_spares.txt``). The farthest is the
one spare buffer that took a load of a full net over: entry 13's BUF2 took
an XOR2 of entry 10's group, because the script moves the last load that it
finds on the net. Two BUF2 drive candidate bit 0. On run 16 the flop's clock
net is ``clknet_leaf_5__00516_``, and it follows ``u_ring.intervals_m1[1]`` on
chain 8. The stage rewires 282 nets.

Sign-off
--------

``signoff/srch_eco.toml`` holds the same limits as the base, the ECO's modes
and crossing, and a ``[frozen]`` table against the base's routed DEF. It keeps
``base_layers`` (every cell's master and place, fill and decap too), the clock
tree, ports, pins, pin order and outline, and the layers TopVia1 and
TopMetal1, which carry only the grid. The signal layers are not listed, since
the router moves neighbouring wires of the changed nets too, and nothing is
excepted. Two goals hold the change: at most 300 cells added or moved, as the
specification allows, and none added, removed, moved or resized
(``eco_cells_changed``). The equivalence of the final ECO netlist with the
patched RTL is proved by ``make REVISION=eco equivalence`` as well as by
sign-off's own equivalence checks.

``make eco`` builds the revision after the base's ``make final``, and ``make
signoff`` signs off both revisions and runs the own checks on each. The
all-layer ECO of releases 1.0 and 1.1 builds from their commits
(``README.md``).

Results
-------

.. image:: srch_eco_layout.png
   :alt: routed layout of the ECO revision

The figures come from the two ``signoff run --record`` runs of release 1.2
(``runs/r16-release-1.2.rst``), on the layouts that ``make final`` and
``make eco`` build, with release 1.1's all-layer ECO (run 14) beside them.
``runs/r15-metal-only-trial.rst`` records the trial that fixed the spare plan,
and ``runs/r08-eco-wide.rst`` how the ECO script came about.

=================================== ====================== ====================== ======================
figure                              base revision, 1.2     ECO revision, 1.2      ECO revision, 1.1
=================================== ====================== ====================== ======================
verdict                             SIGNOFF PASS           SIGNOFF PASS           SIGNOFF PASS
setup WNS, slow                     +0.588 ns              +0.588 ns              +0.375 ns
hold WNS, fast                      +0.027 ns              +0.027 ns              +0.013 ns
clock skew, insertion delay         0.242 ns, 2.19 ns      0.242 ns, 2.19 ns      0.269 ns, 2.47 ns
placed cells                        38,772                 38,772                 37,884
cells added, moved, removed,        not applicable         0, 0, 0, 0             110, 62, 0, 0
resized
nets rerouted                       not applicable         347                    510
utilization                         53.27%                 53.27%                 52.94%
power at full load                  20.2 mW                20.2 mW                20.1 mW
=================================== ====================== ====================== ======================

Every cell, macros, fill and decap included, keeps its master and place:
sign-off's ``base_layers`` item found no change, and the ECO stage fails on
any difference before it writes its database.

The run ``wide`` exercises the new bit on the RTL and, in sign-off's gate-level
simulation, on the final netlist. Coverage of the patched RTL is 99.9% of lines
and 98.9% of branches in release 1.2, and the mutants are killed as in the base
(28 of 30 and 20 of 20). The two survivors are the base's, in the existence
test of the previous pair, which no input reaches. The control survivor of
release 1.1, which inverts ``u_seq.have_last``, is caught in both revisions
(``doc/verification.rst``, Release 1.2).

Fast grade
----------

From release 2.0 the same ECO revision is signed off at 138.24 MHz
(``srch-eco``) and at 153.60 MHz (``srch_fast-eco``). ``eco/apply.sh`` writes a
design description for each grade, ``design.json`` and ``design_fast.json``
beside the patched sources, with the same run swap and the core clock at
7.2338 and 6.5104 ns, so that each configuration runs the bench and takes the
power's activity at its own clock. The patch's constraint hunk edits the
crossing bound as the variable ``$crossing_bound``, which follows
``CLK_PERIOD``.

The change's gates sit in the list's loop, which has least room at the fast
grade. Two trials on fast-grade bases missed setup there (``runs/r24-release-2.0.rst``):
the candidate's spare group had stood beside candidate bit 0, which the
spread placement put in the other logic band, and the two gates of an entry's
neighbour term cost 0.24 ns against the base's +0.15 ns on the loop. The
candidate's group now stands in the middle of the entries' groups, and the
base's repair keeps 0.35 ns more at the entries. On the release layout 108
spare gates and ``u_ring.wide_spare`` take the change, on leaf
``clknet_leaf_4__00516_`` and chain 8 after ``u_ring.intervals_m1[4]``.

Deep-bank derivative
--------------------

The patch applies unchanged to the derivative's sources, whose ``rtl/srch.sv``
holds the deep store under ``SRCH_DEEP``: ``eco/apply.sh`` also writes
``design_deep.json`` and ``design_deep_fast.json`` beside the patched
sources, the derivative's description with the patched files and the patched
bench runs, for ``srch_deep-eco`` and ``srch_deep_fast-eco``. The spare plan
is the 2.0 plan's, with the entry groups beside the path list's entries. A
trial on run 37's routed base, before it was final, took the change on 109
spare gates and the spare flop with +0.50 ns on the changed paths in the flow
at 6.5104 ns, and its sign-off passed frozen, equiv and timing, so the plan
stood. On the release layout (run 38) 109 spare gates, 32 of them NOR4, and
``u_ring.wide_spare`` take the change, on leaf ``clknet_leaf_7__00388_`` and
chain 8 after ``u_ring.done``; 283 nets change, and no cell is added, removed,
moved or resized (``runs/r37-deep-derivative.rst``).

Release 2.3
-----------

The base the patch applies to copies the job's configuration into the core,
so the patch adds the copy of WIDE beside the others and the base holds a
second spare flop for it, ``u_seq.job_wide_spare``, in a group of its own
with a BUF4 for the wire to the list (``doc/plan.rst``, Spare cells). Each
entry's group now stands at the comparators of its neighbour term. On the
release layouts (base run 44, column and derivative run 43) 106, 111 and 110
spare gates and both spare flops take the change, 281, 287 and 284 nets
change, no cell is added, removed, moved or resized, and the changed paths
keep +1.02, +0.84 and +0.62 ns at 6.5104 ns in the flow
(``runs/r39-rtl-mends.rst``).

Release 2.4
-----------

On the derivative's run 45 layout, timing repair had cloned the gates of the
neighbour terms of entries 1 and 14, and each clone fed the list's suppress
logic on its own. The search cut each term at its first net only, so with
WIDE set those two entries still suppressed at one half-chip: sign-off's
equivalence check found 560 path-list registers apart from the patched RTL,
and a random simulation of the list's next state differed in 5 to 8 of 4,096
patterns. The search now gives each clone, and the loads of both clones take
the widened terms. On the release layouts (run 45) 107, 107 and 114 spare
gates and both spare flops take the change, 281, 281 and 292 nets change, no
cell is added, removed, moved or resized, and the changed paths keep +0.69,
+0.58 and +0.62 ns at 6.5104 ns in the flow (``runs/r45-first-frame-decision.rst``).

Release 2.5
-----------

The base's and the derivative's layouts changed with the buffered SRAM clock
steps, and the column's did not. On the release layouts (run 46) 107, 107 and
112 spare gates and both spare flops take the change, 283, 281 and 289 nets
change, no cell is added, removed, moved or resized, and the changed paths
keep +0.81, +0.58 and +0.68 ns at 6.5104 ns in the flow
(``runs/r46-hold-uncertainty-sram-buffers.rst``). In the derivative, timing repair
cloned the gate of entry 14's neighbour term alone this time, and the loads
of that clone (``net9668``) take the widened term.

