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
``srch.gds``                    layout, merged with the SRAM macros
``srch.lef``                    abstract: outline, pins, obstructions
``views/srch_slow.lib`` and     timing views, one per corner, each written alone
others
``srch.v``                      final netlist with the scan chains stitched
``spef/CORNER.spef``            parasitics for each corner
``srch_func.sdc``,              constraints by mode
``srch_shift.sdc``
=============================== ==================================================

``make signoff`` adds the idle and full-load power reports of each revision,
from the workload run on its routed netlist with the typical SPEF, in
``build/srch/checks/power/power.log`` and ``build/eco/srch/checks/power``.

Clocks and resets
-----------------

``clk`` must be 138.24 MHz from the chip's clock generator, and ``ring_clk``
25 MHz. The two are asynchronous inside the block, so they need no phase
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

============================ ============================ ========================
interface                    ports                        outside delay
============================ ============================ ========================
samples                      ``smp_*``                    2.9 ns into the block
decisions                    ``dec_*``                    3.6 ns both ways
path report                  ``path_*``                   3.25 ns both ways
ring                         ``ring_in_*``, ``ring_out_*`` 20 ns each way
scan                         ``scan_*``                   half the shift period
============================ ============================ ========================

Pins and power
--------------

Samples enter on the west edge, decisions and the path report share the north
edge, and the ring, clocks, resets and test pins are on the south edge. Signal
pins are on Metal2 and Metal3, and no signal uses a layer above Metal5. The
supply pins VDD and VSS are TopMetal1 stripes across the block, for the chip's
TopMetal2 straps to land on. TopMetal2 is the chip top's. The block's static IR
drop is measured with feed points where those straps cross its stripes, and its
share of the chip's drop budget is 3% of the supply on each rail.
