Integration notes
=================

The chip holds four identical searchers, each an instance of the hardened
block ``srch``. This page tells the chip top what the block needs from it and
what it delivers. Ports and registers are in ``doc/interface.rst``.

Hand-off views
--------------

``make final`` builds the views of the routed block under ``build/srch/final``,
and ``make eco`` those of the ECO revision (``doc/eco.rst``) under
``build/eco/srch/final``. Both revisions have the same ports, pins and outline.

=============================== ==================================================
view                            contents
=============================== ==================================================
``srch.gds``                    layout, merged with the SRAM macros, no fill
``srch.lef``                    abstract: outline, pins, obstructions
``views/srch_slow.lib``,        timing views, one per corner, each written in a
``srch_typical.lib``,           session of its own
``srch_fast.lib``
``srch.v``                      final netlist with the scan chains stitched
``spef/CORNER.spef``            parasitics of each corner
``srch_MODE_CORNER.sdc``        constraints of each mode (``func``, ``shift``) and
                                corner (``slow``, ``typical``, ``fast``), resolved
                                on the routed layout; ``srch_fast_MODE_CORNER.sdc``
                                for the fast grade
=============================== ==================================================

The constraints that sign-off reads (``flow/srch_func.sdc``,
``flow/srch_shift.sdc``) count the port delays from the mean clock arrival at
the block's registers, through a helper of the sign-off installation that the
chip top does not have. Each delivered SDC is written from an OpenROAD
session on the delivered DEF with the clock tree built and one corner's
delivered SPEF, so each port delay names the register whose clock arrives
nearest that mean at that corner as its ``-reference_pin``, and every value
is a number. Sign-off makes the same pick one corner at a time in OpenROAD,
and the register can differ between corners, so the chip top reads each
corner's own file. Thousands of registers lie within a few picoseconds of
the mean, so the pick follows the timer's least digits: the layout tool's
own timer picked other registers than sign-off's. In the constraints, the
clock pins of the window's and the rotators' registers carry their droop
margin as setup uncertainty and the specification's 50 ps as hold
uncertainty; ``make uncertainty-pairs`` fails where a clock or pin of the
delivered files has one of the two alone. The
files source nothing. A header lists each exception and case analysis with
its reason, since the written constraints carry no comments. The driving cell
names no library, so the corner's library serves.

Two checks hold the views together. ``make check-views`` fails when the LEF's
pins, directions or supply uses differ from the netlist's ports or the DEF's
pins, when the LEF's outline differs from the routed DEF's die, or when a
timing view's pins differ from the netlist's. ``make delivered-timing`` times
each mode at the slow and fast corners in a fresh session that reads only the
netlist, the corner's SPEF, the delivered SDC and the kit's and macros'
Liberty, and fails where setup or hold WNS lies more than 5 ps from sign-off's.
In run 46 every figure of the three products, on both revisions at both
grades, lies within 0.05 ps of sign-off's
(``runs/r46-hold-uncertainty-sram-buffers.rst``). ``make signoff`` runs both
checks, and ``make uncertainty-pairs``, on each revision.

Where the picked register lies in the window or the rotators, its clock pin
carries that region's droop margin as setup uncertainty, and so do the port
delays that name it. Sign-off times the ports the same way, so the delivered
budgets are then tighter by that margin in both.

Timing views
------------

Each timing view is an extracted model of the routed block at one corner,
written from the functional constraints and that corner's parasitics. It
describes the block at its pins only, and every value counts from the clock at
the block's clock pin, so the block's insertion delay is already inside the
setup and hold checks and the clock-to-output delays. The driving cell of the
inputs is left out of the view's constraints, because it would count into every
arc and hide hold at the chip top. The views of release 2.0 are written from
the constraints at the fast grade's period, 6.5104 ns, which the flow closes;
the arcs do not depend on the period, and ``minimum_period`` tells what the
block meets. The figures below come from the slow view of run 31 (release
2.0), at the smallest input slew and load of each table, with run 16's
(release 1.2) in brackets. They were read from ``build/srch/final/views/srch_slow.lib``
with a throwaway parser, not by a check of the project.

=========================== ========================================== =======================================
pins                        arcs and limits                            slow corner, run 31 (run 16)
=========================== ========================================== =======================================
``clk``, ``ring_clk``       ``min_clock_tree_path`` and                earliest and latest clock arrival
                            ``max_clock_tree_path`` over the input     inside 2.31 and 2.84 ns (1.81, 2.23)
                            slew, ``min_pulse_width``,                 on ``clk``, 0.73 and 0.78 ns (0.46,
                            ``minimum_period``                         0.54) on ``ring_clk``, minimum period
                                                                       6.35 (6.65) and 3.32 (3.31) ns
data inputs                 ``setup_rising`` and ``hold_rising`` to    ``smp_*`` setup -1.98 to -1.74 ns
                            their own clock, over both slews           (-1.62 to -1.38), hold 2.13 to 2.39 ns
                                                                       (1.71 to 1.94)
outputs                     ``rising_edge`` clock-to-output over the   ``path_*`` but ``path_ready`` 3.41 to
                            input slew and the load                    4.06 ns (2.75 to 3.28)
``rst_n``, ``ring_rst_n``   ``setup_rising`` only                      -1.72 and -0.19 ns (-1.12 and 0.05)
``scan_en``, ``test_mode``  capacitance only                           held at 0 in the view
=========================== ========================================== =======================================

Every input has its pin capacitance (4 to 34 fF, and 170 fF on ``scan_en``).
Every pin has a ``max_transition`` of about 2.5 ns and every output a
``max_capacitance`` of 0.3 pF. These are the ends of the tables, not limits of
the design. ``scan_in[8]`` and ``scan_out[8]`` are timed to ``ring_clk`` and
the other scan pins to ``clk``. Each output has two ``rising_edge`` groups, and
the one with an ``sdf_cond`` holds the early times for hold. The two differ by
at most 6 ps.

The views leave out the following:

* Paths inside the block. Register-to-register paths appear only as the
  ``minimum_period`` of each clock, and the crossings between ``clk`` and
  ``ring_clk`` do not appear at all.
* Removal. The recovery check at each reset synchronizer appears as the
  ``setup_rising`` arc of ``rst_n`` or ``ring_rst_n``. There is no removal or
  hold arc, because the functional constraints cut hold from the reset pins.
* Scan shift. Only the functional mode has a view, so ``scan_en`` and
  ``test_mode`` have no arcs. The shift mode is timed on the delivered netlist,
  SPEF and ``srch_shift_CORNER.sdc``.
* On-chip variation. The arcs do not contain the 5% derate of the block's
  sign-off: their early and late clock-to-output times differ by at most 6 ps.
  The chip top's own derate on the block's arcs covers variation inside it.
* Power. The views hold no leakage or internal power, which the power reports
  give instead.
* Operating conditions. A view names its corner only by ``nom_voltage`` and
  ``nom_temperature``. The fast view gives -55 C, the temperature of the SRAM
  models, while its standard cells are characterized at -40 C.

Parasitics
----------

The delivered SPEF and sign-off extract with the same rules, the kit's OpenRCX
pattern rules (``IHP_rcx_patterns.rules``, of which the flow platform's
``rcx_patterns.rules`` is an equal copy). The rules are nominal. Sign-off
scales capacitance by 1.12 at the slow corner and 0.88 at the fast one, and
since release 1.1 the delivered SPEF scale it alike and leave resistance as it
is. Release 1.0's SPEF also scaled resistance by 1.23 and 0.77, the spread that
the kit's minimum and maximum rule sets for Magic
(``ihp-sg13g2.min.magic.rules``, ``max``) give about their nominal set, and
reproduced sign-off's slack within 4 ps in run 11. On release 1.1's clock
tree, whose slew aim leaves longer wires between its buffers, that resistance
made the fast views read hold up to 26 ps better than sign-off, so the
resistance scaling was dropped. The Magic-derived sets were tried as the
corners in run 4 and gave 660 to 835 pF of total capacitance against 298 pF
from the pattern rules, 2.5 times as much.

Power reports
-------------

``make signoff`` writes the idle and full-load power of each revision, from
the bench's workload run on its routed netlist with the typical SPEF, by group
(registers, combinational logic, clock tree, macros), in
``build/srch/checks/power/power.log`` and ``build/eco/srch/checks/power``.
``runs/r16-release-1.2.rst`` has excerpts of run 16, ``runs/r14-release-1.1.rst``
of run 14 and ``runs/r11-power.rst`` of run 11. At full load the base of
release 1.2 takes 20.2 mW, 4.2 mW of it in the clock tree and
0.86 mW in the SRAMs, and idle it takes 1.9 mW (release 1.1: 20.1,
4.3, 0.84 and 1.8 mW). Release 2.0's base (run 31) takes 20.98 mW at full load
at 138.24 MHz, 4.99 mW of it in the clock tree and 0.85 mW in the SRAMs, and
23.29, 5.54 and 0.95 mW at 153.60 MHz; idle it takes 2.46 and 2.71 mW
(``runs/r31-clock-gate-copies.rst``). ``make gate-activity`` gives the power by unit and by
clock gate (``doc/plan.rst``, Registers and clock gates).

Spares and decoupling
---------------------

Release 1.2's base holds 649 spare cells in 63 groups and their 187 ties,
which sign-off counts in placed cells and utilization. They serve metal-only
changes (``doc/plan.rst``, Spare cells): their inputs are tied low, their
outputs open, and the spare flops are clocked, reset and on the scan chains
with D tied low. The chip top needs do nothing for them. The base also holds
47,971 decap cells (44,961 ``sg13g2_decap_8`` and 3,010 ``sg13g2_decap_4``,
592,886 um2, 1,649 pF between VDD and VSS by the cells' simulated
capacitance), which sign-off counts in neither, and which leak about 37 uW at
the typical corner. They were placed before detailed routing and are part of
the GDS; the chip top's fill must leave them as they are. Release 2.0's base
(run 31) holds 943 spare cells and spare ties, and 85,367 decap cells (77,408
``sg13g2_decap_8`` and 7,959 ``sg13g2_decap_4``), placed at a density of 0.40
so that every unit has decap within one TopMetal1 stripe pitch.

Clocks and resets
-----------------

``clk`` must be 138.24 MHz (standard grade) or 153.60 MHz (fast grade) from
the chip's clock generator, and ``ring_clk`` 25 MHz. The two are asynchronous inside the block, so they need no phase
relation at the top. The block's clock tree adds its own insertion delay, and
the port budgets count from the mean arrival at the block's registers, so the
top balances its tree against the latency that the timing views give.

``rst_n`` and ``ring_rst_n`` may be asserted at any time and released at any
time. Each is synchronized inside the block. ``test_mode`` must be held at 0
in functional mode and at 1 in scan shift, and ``scan_en`` at 0 and 1. Neither
may change while the block runs a job.

Ring
----

The four searchers sit in one ring with the controller: the controller's output
feeds the first searcher's ``ring_in``, each ``ring_out`` feeds the next
searcher's ``ring_in``, and the last one's ``ring_out`` returns to the
controller. A searcher is addressed by its position in the ring: the header's
HOP field is 0 for the first searcher, 1 for the second, and so on. Each
searcher adds two ``ring_clk`` cycles of latency, so a read's answer returns
after eight cycles plus the controller's own.

Budgets at the ports
--------------------

The block meets these delays outside it, counted from the mean clock arrival
at its registers, with an ``sg13g2_buf_4`` driving each input and 20 fF on each
output:

================ ================================ =========================
interface        ports                            outside delay
================ ================================ =========================
samples          ``smp_*``                        2.9 ns into the block
decisions        ``dec_*``                        3.6 ns both ways
path report      ``path_*``                       3.25 ns both ways
ring             ``ring_in_*``, ``ring_out_*``    20 ns each way
scan             ``scan_*``                       half the shift period
================ ================================ =========================

Pins and power
--------------

Samples enter on the west edge, decisions and the path report share the north
edge, and the ring, clocks, resets and test pins are on the south edge. Signal
pins are on Metal2 and Metal3, and no signal uses a layer above Metal5. The
supply pins VDD and VSS are TopMetal1 stripes across the block, for the chip's
TopMetal2 straps to land on. TopMetal2 is the chip top's.

The block has 28 pairs of vertical TopMetal1 stripes, 2.2 um wide and 75.6 um
apart, with VSS at x = 23.68 um and VDD 7.2 um to its east in each pair. Its
static IR drop is measured with ideal feed points where the chip top's straps
cross those stripes: horizontal TopMetal2 straps of each net every 200 um,
VDD at y = 100, 300 to 1,300 um and VSS at y = 200, 400 to 1,200 um, each joined
to every stripe of its net that it crosses. Sign-off then reads 0.087% (1.05 mV) of the
supply in run 16, 0.101% (1.21 mV) in run 14 and 0.084% in run 11. The specification gives the block 3% of the supply
on each rail. For that share to hold, the chip top must provide:

* TopMetal2 straps of each net across the block no further apart than 200 um,
  with TopVia2 to each TopMetal1 stripe of that net that they cross;
* a grid that holds the voltage at those crossings within the chip's own share
  of the budget. The analysis takes them as ideal sources, so the chip's drop
  down to them adds to the block's.

The strap pitch and direction are an assumption of the block, which the chip
top must confirm. With straps further apart or running the other way, the
feed points of ``signoff/srch_common.toml`` must be moved to the real crossings
and the block signed off again.

Fill and density
----------------

The GDS has no metal or active fill. The chip top fills it, with the kit's
fill flow, after the block is placed, and checks density over the chip.

Drawn metal over the block's outline (2099.52 x 1315.44 um) in the base
GDS of release 1.2 (run 16), macros included, from ``scripts/metal_density.py``
(``make metal-density``), against the kit's global density rules, with release
1.1's (run 14) beside it. Every layer lies under the kit's minimum, so each
needs fill at the chip top. Release 1.2's decap cells bring Metal1 from 25.9%
to 33.2%. The ECO revision differs by a few hundred wires.

========= ========== ======= ======= =====================
layer     drawn um2  density run 14  kit's global range
========= ========== ======= ======= =====================
Metal1    918,027    33.2%   25.9%   35 to 60%
Metal2    384,139    13.9%   13.8%   35 to 60%
Metal3    451,319    16.3%   16.2%   35 to 60%
Metal4    466,609    16.9%   16.9%   35 to 60%
Metal5    223,047    8.1%    8.2%    35 to 60%
TopMetal1 160,265    5.8%    5.8%    25 to 70%
TopMetal2 0          0.0%    0.0%    25 to 70%
========= ========== ======= ======= =====================

ECO revision
------------

The ECO revision (``doc/eco.rst``) is delivered beside the base, for use once
the customer approves OPTIONS.WIDE. The chip top receives:

* the same set of views as the base, from ``build/eco/srch/final``, with the
  same ports, pins, outline and clock tree, and from release 1.2 on the same
  cells in the same places: only metal and vias differ, so its GDS can follow
  the base's masks of the base layers;
* ``eco/wide.patch``, every change of the RTL, model, cases, bench and
  constraints, and ``eco/apply.sh``, which applies it to a copy of the sources;
* ``flow/eco.tcl`` and ``scripts/eco_cut.py``, the script on the base's routed
  database and the finder of the nets that it cuts;
* the equivalence proof of the ECO's final netlist against the patched RTL
  (``make REVISION=eco equivalence``) and its sign-off
  (``signoff/srch_eco.toml``).

``make eco`` rebuilds it from a clean checkout: it builds the base to its
routed database, applies the patch in ``build/eco/src`` and takes the ECO on
the base's database to its own GDS and views. Sign-off's ``frozen`` check holds
the base's cells and their places, clock tree, ports, pins, outline and the
grid's TopVia1 and TopMetal1, and its goals hold the change to no cell added,
removed, moved or resized, within the specification's 300 cells added or
moved.

Column outline
--------------

A chip that stacks its four searchers in one column takes the column
derivative (Zevio-SRCH implementation plan, Column outline), the same block in
a die of 1325.76 x 2105.46 um that stands on its short side. Its ports,
function, constraints and port budgets are the base's. Every make target takes
the outline from ``OUTLINE``. ``make OUTLINE=column final`` builds the views of
the column's base revision under ``build/column/srch/final``, and ``make
OUTLINE=column eco`` those of its ECO revision under
``build/column/eco/srch/final``, with the same file names as the base's.
``make signoff`` signs off both outlines, the base first, in these
configurations:

======================== ===================================== ================================
configuration            file                                  layout
======================== ===================================== ================================
``srch_column``          ``signoff/srch_column.toml``          ``build/column/srch/final``
``srch_column_fast``     ``signoff/srch_column_fast.toml``     ``build/column/srch/final``
``srch_column-eco``      ``signoff/srch_column_eco.toml``      ``build/column/eco/srch/final``
``srch_column_fast-eco`` ``signoff/srch_column_fast_eco.toml`` ``build/column/eco/srch/final``
======================== ===================================== ================================

Pins
~~~~

Places are in um of the die, from its south-west corner. The west and east
pins are on Metal3, the south and north pins on Metal2. The pin placer puts
the west and east pins within their regions, and the ring pins stand at the
places listed under Ring abutment.

=================== =============================================== ==========================
edge                pins                                            region
=================== =============================================== ==========================
west                ``smp_*``                                       y = 146.34 to 366.34
west, mid-height    ``clk``, ``rst_n``                              y = 1,042.73 to 1,062.73
west, mid-height    ``ring_clk``, ``ring_rst_n``, ``test_mode``,    y = 982.73 to 1,122.73
                    ``scan_en``, ``scan_in[0..7]``,
                    ``scan_out[0..7]``
east                ``dec_*``, ``path_*``                           y = 1,638.64 to 1,959.12
south               ``ring_in_*``, ``scan_in[8]``                   x = 630.24 to 695.52
north               ``ring_out_*``, ``scan_out[8]``                 x = 630.24 to 695.52
=================== =============================================== ==========================

Ring abutment
~~~~~~~~~~~~~

The searchers of the column abut, with no channel at the seam. Each
``ring_out`` bit stands on the north edge over the ``ring_in`` bit that it
feeds in the next searcher, at the same x, on Metal2 and with the same shape,
0.2 by 0.72 um, and ``scan_out[8]`` stands over ``scan_in[8]`` in the same
way. No other pin stands on either edge. The 18 pairs are 3.84 um apart,
eight Metal2 tracks (``RING_PIN_PITCH``), centred on x = 662.88 um
(``RING_PIN_X``), and every centre lies on the 0.48 um track grid:

========================================= ===========================
pins, south and north                     x of the centre (um)
========================================= ===========================
``ring_*_data[k]``, k from 0 to 15        630.24 + 3.84 k
``ring_*_valid``                          691.68
``scan_in[8]``, ``scan_out[8]``           695.52
========================================= ===========================

The south pins reach from the die's edge to y = 0.72 um and the north pins
from y = 2,104.74 um to the edge. They stand in the 112.64 um gap between the
two macros at each edge, 23.58 um clear of either.

The searchers thus join in the ring and in chain 8 without a wire of the chip
top. The controller feeds ``ring_in`` of the first searcher (HOP 0) at the
south end of the column and takes ``ring_out`` of the last one at the north
end. Chain 8 of the four searchers forms one chain in the same way, from
``scan_in[8]`` at the south end to ``scan_out[8]`` at the north end. The chip
top times each seam with the two searchers' timing views, as any ring
connection. The floorplan check's ``abutment`` item tests the rule on the
placed layout (``make OUTLINE=column check-floorplan``). Its spoiled case
moves ``ring_out_data[3]`` one Metal2 track east, and ``make OUTLINE=column
check-floorplan-bad`` fails unless the item fails on it.

Clock entry
~~~~~~~~~~~

``clk`` and ``rst_n`` enter on the west edge within 10 um of mid-height
(1,052.73 um), with the ring clock and reset and the test pins beside them.
The chip top brings ``ring_clk`` and ``ring_rst_n`` to each searcher, since
they are not passed up the column. In the column the four searchers' ``clk``
pins stand one above the other, 2,105.46 um apart. The column's own timing
views, from ``make OUTLINE=column final``, give the clock latency that the chip
top balances against. The base's figures (Timing views, above) do not apply to
it.

IR feed points
~~~~~~~~~~~~~~

The column has 17 VDD and 18 VSS TopMetal1 stripes, at the base's pitch of
75.6 um from the core's west edge, with VSS at x = 23.68 um and VDD 7.2 um to
its east in each pair. Its static IR drop is measured with the chip top's
TopMetal2 straps taken as horizontal and 200 um apart for each net, VDD at
y = 100, 300 to 1,900 um and VSS at y = 200, 400 to 2,000 um. That gives 170
VDD and 180 VSS feed points in ``signoff/srch_feed_column.toml``, which
``scripts/feed_points.py`` writes from the column's grid (``make
OUTLINE=column feed-points``). The chip top must provide straps and vias as
for the base (Pins and power, above), at these heights in each searcher.
With straps elsewhere, the feed points must be moved to the real crossings and
the column signed off again.

Decoupling
~~~~~~~~~~

The column keeps the base's decap settings. Its decap cells, their capacitance
and their leakage are given in the run record of its routed layout. As in the
base, they are part of the GDS and the chip top's fill must leave them as they
are.

Deep-bank derivative
--------------------

A chip that needs a smaller searcher takes the deep-bank derivative
(Zevio-SRCH implementation plan, Deep-bank derivative): the same ports,
function, constraints and port budgets as the base, in the base's 1.6:1 shape
and pin edges, with the coherent store in two 512x64 macros for four 256x64.
Its die is 2063.52 x 1292.76 um (2,667,636 um2), 4.5% smaller than the
base's. ``make OUTLINE=deep final`` builds the views of its base revision
under ``build/deep/srch/final``, and ``make OUTLINE=deep eco`` those of its ECO
revision under ``build/deep/eco/srch/final``, with the same file names as the
base's. ``make signoff`` signs it off after the base and the column, in these
configurations:

======================== ===================================== ================================
configuration            file                                  layout
======================== ===================================== ================================
``srch_deep``            ``signoff/srch_deep.toml``            ``build/deep/srch/final``
``srch_deep_fast``       ``signoff/srch_deep_fast.toml``       ``build/deep/srch/final``
``srch_deep-eco``        ``signoff/srch_deep_eco.toml``        ``build/deep/eco/srch/final``
``srch_deep_fast-eco``   ``signoff/srch_deep_fast_eco.toml``   ``build/deep/eco/srch/final``
======================== ===================================== ================================

Macros
~~~~~~

Eight IHP single-port macros, of which the chip's GDS merge and LVS need the
kit's views of three kinds:

=========================== ==== ====================================== ============================
instance                    no.  macro                                  use
=========================== ==== ====================================== ============================
``u_sample_bank0..2``       3    ``RM_IHPSG13_1P_256x48_c2_bm_bist``    samples, as the base
``u_code_buffer``           1    ``RM_IHPSG13_1P_256x16_c2_bm_bist``    code, as the base
``u_coherent_bank0..1``     2    ``RM_IHPSG13_1P_512x64_c2_bm_bist``,   bins 2b and 2b + 1 at
                                 784.48 x 191.34 um                     {bin bit 0, delay}
``u_energy_bank0..1``       2    ``RM_IHPSG13_1P_256x48_c2_bm_bist``    energies, as the base
=========================== ==== ====================================== ============================

The 512x64's LEF and Liberty are the kit's own (``libs.ref/sg13g2_sram``):
the flow platform's Liberty copy gives ``A_DOUT`` a ``max_capacitance`` of
6.4e-14 pF. Its read data comes 6.42 to 6.56 ns after its clock at the slow
corner, so inside the block each read is taken at the second edge after it,
under a multicycle path of the derivative's constraints; nothing of that
reaches the block's pins. A chip-level simulation of the block's RTL or
netlist should use the project's read-latency model of the 512x64
(``model/RM_IHPSG13_1P_512x64_c2_bm_bist.v``), which stops on a slot rule
broken and hides nothing that the kit's model would.

Pins
~~~~

The pins are the base's, on the base's edges (Pins and power, above), at
places that follow the derivative's die. Places are in um of the die, from
its south-west corner; the west pins are on Metal3, the north and south pins
on Metal2.

=================== =============================================== ==========================
edge                pins                                            region
=================== =============================================== ==========================
west                ``smp_*``                                       y = 496.38 to 796.38
north               ``dec_*``, ``path_*``                           x = 1,227.84 to 1,436.96
south               ``clk``, ``rst_n``                              x = 1,122.56 to 1,182.56
south               ``ring_*``, ``scan_*``, ``test_mode``           x = 868.16 to 1,436.96
=================== =============================================== ==========================

IR feed points
~~~~~~~~~~~~~~

The derivative has 27 VDD and 27 VSS TopMetal1 stripes, at the base's pitch
of 75.6 um from the core's west edge, VSS at x = 23.68 um and VDD 7.2 um to
its east in each pair, the last at 1,989.28 and 1,996.48 um. Its static IR
drop is measured with the chip top's TopMetal2 straps taken as horizontal
and 200 um apart for each net, as for the base: VDD at y = 100 to 1,100 um
and VSS at y = 200 to 1,200 um. That gives 162 feed points of each net in
``signoff/srch_feed_deep.toml``, which ``scripts/feed_points.py`` writes from
the derivative's grid (``make OUTLINE=deep feed-points``). The chip top must
provide straps and vias as for the base; with straps elsewhere, the feed
points must be moved to the real crossings and the derivative signed off
again.
