Zevio-SRCH implementation plan
==============================

The searcher is one flat hardened level, ``srch``, in IHP SG13G2 with ten
single-port SRAM macros. This page derives the sizes and margins of the design:
lane count, window timing, memories, floorplan, clocks, power grid and scan. The
function is in ``doc/spec.rst`` and the ports in ``doc/interface.rst``.

Units
-----

============== =================== ===============================================================
unit           module              job
============== =================== ===============================================================
capture        ``srch_capture``    pairs half-chip samples into one 48-bit word per chip, writes the
                                   sample buffer, keeps the chip count and frame starts
code           ``srch_code``       uplink long scrambling code, two bits per chip, eight chips a word
window         ``srch_window``     one sample word a cycle into an L/2-word shift register, so the
                                   lanes see consecutive half-chip delays
lanes          ``srch_lane``       L copies, each despreads one delay on both antennas a cycle
rotator        ``srch_rotator``    four slices, one per Doppler bin: phasor, complex multiply,
                                   read-modify-write of the slice's coherent bank
energy         ``srch_energy``     squares and adds the final coherent sums into the energy banks,
                                   and scans them into the path list
path list      ``srch_pathlist``   16 entries, neighbour suppression, report
sequencer      ``srch_seq``        job state, decision rules, window start, clock enables
ring node      ``srch_ring``       ring protocol, registers, crossings to and from the core
============== =================== ===============================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``srch_sram``,
``srch_clock_gate`` and ``srch_sync``.

Window timing
-------------

With L lanes a window takes G = ceil(256 / L) groups of 256 cycles. In group g
and cycle j the window reads chip j + (g + 1) L / 2 - 1 of the symbol, counted
from its first chip A, and before the group it has read the L / 2 - 1 chips
below that from the idle banks. Capture adds one chip every 36 cycles. A window
that starts with C chips captured never waits for capture if, for every g and j,

  min(j + (g + 1) L / 2 - 1, 382) <= C - 1 + floor((256 g + j) / 36)

The worst case is the last group at L of 16 or more, where reads gain L / 2 chips
a group on capture's 7.1. At 16 lanes it is g = 15, j = 255, which needs
C >= 270. The earliest safe start R_E adds two chips for sample jitter and
the write latency, so R_E = 272 at 16 lanes.

Capture overwrites chip x when it writes chip x + 768. A window read of chip x at
cycle t is safe while C - 1 + floor(t / 36) < x + 768. The first group is the
tightest at L of 14 or more, since later groups run ahead of capture, and the
prefill of the first group is read before the window's first cycle. The latest
start R_L = 760 keeps eight chips of margin for the start-up and the pipeline.
At 12 lanes the reads fall behind capture by 1.1 chips a group, and R_L drops
to 736.

========= ===== ===== ======== ============ ====================
lanes L   R_E   R_L   groups   window time  bound 65,536/L + 300
========= ===== ===== ======== ============ ====================
12        256   736   22       5,632        5,761
14        257   760   19       4,864        4,981
16        272   760   16       4,096        4,396
18        284   760   15       3,840        3,940
20        293   760   13       3,328        3,576
22        300   760   12       3,072        3,278
24        307   760   11       2,816        3,030
========= ===== ===== ======== ============ ====================

The window time is G x 256 cycles plus the tail: the last group's drain through
the rotator, its read-modify-write pipeline and, for the last symbol of an
interval, the energy update. Every even lane count leaves at least 100 cycles for
the tail.

The chip count is 17 bits wide and wraps every 131,072 chips (34 ms), so every
difference of two chip counts is taken at 17 bits before it is extended. A
window or a held decision may straddle the wrap.

Once a job is cancelled, by an abort request or by the ring reset dropping the
start request, its window no longer waits for capture: it reads its remaining
chips at one a cycle and ends as usual, and the drain, the rotators and the
energy stage empty behind it. The abort then ends within one window time and
tail of the request, whether samples come or not. What the cancelled window
writes goes nowhere, because the next job's first symbol writes the coherent
banks without reading them, and its first interval the energy banks.

The code buffer holds 2,048 chips. A symbol's code chips 256s to 256s + 255 are
written as capture passes them. At 16 lanes the last group reads code chip 0 of
the symbol when capture stands at most B + 760 + 107 chips past it, and the chip
is overwritten 2,048 chips after it was written, so any window base below 1,181
chips is safe. The 10-bit window base (up to 1,023 chips, cells out to about
40 km) lies within that.

Memories
--------

All ten are IHP single-port macros with one cycle of read latency.

=========================== ==== ==================== ======================= =========================
instance                    no.  macro                use                     addressing
=========================== ==== ==================== ======================= =========================
``u_sample_bank0..2``       3    256x48, 596 x 119 um one chip of both        chip c in bank c mod 3,
                                                      antennas, both halves   address (c mod 768) / 3
``u_code_buffer``           1    256x16, 237 x 119 um eight chips of (a, b)   chip c at (c mod 2048) / 8
``u_coherent_bank0..3``     4    256x64, 784 x 119 um bin b: two antennas x   delay
                                                      (I, Q) x 16 bits
``u_energy_bank0..1``       2    256x48, 596 x 119 um two bins x 24 bits      delay
=========================== ==== ==================== ======================= =========================

The chip count that addresses both buffers is free-running, because a frame of
38,400 chips is a multiple of 768 but not of 2,048. Interleaving the sample buffer
by chip means that consecutive window reads visit the three banks in turn, so a
capture write finds its bank free within two cycles.

The macros' read data arrives about 5.2 ns after the clock at the slow corner.
Every read is registered in flops next to the macro's pin edge, and logic starts
in the next cycle. The macros need about 0.9 ns of hold on their inputs at the
slow corner, which the flow buffers.

The macros take 755,100 um2: five 256x48 at 70,850, four 256x64 at 93,180 and
the 256x16 at 28,130.

Floorplan
---------

The core is sized for 53% utilization, cells and macros over the core, at
1.6:1. Release 2.0 closes the layout at the fast grade, whose repair and
clock tree took the layout to 1.444 mm2 before routing (run 18), 53.4% of
release 1.2's core. So the core grows to the largest outline whose die stays
under 2,794,000 um2 on ``die_area_um2``: 4,370 sites by 345 rows, 2097.60 um by
1304.10 um (2,735,480 um2, 1.6085:1). The die adds a margin for the pins and
nothing else: 10.08 um (21 sites) on the east and west edges and 7.56 um (two
rows, since rows start on the row grid from the die's origin) on the north and
south edges. It is 2117.76 um by 1319.22 um, 2,793,791 um2 (1.6053:1). Release
1.2's core was 2079.36 um by 1300.32 um, and its die 2,761,793 um2.

Everything that the floorplan places follows the core's edges: the macro rows,
the pin gaps between the macros, and the spare grid's 8 by 7 fields. The
TopMetal1 stripes keep their pitch of 75.6 um from the core's west edge, so
the stripes of release 1.2 stand where they stood and the 18 um more of core
in the east gets no stripe of its own. The IR feed points of the sign-off
configuration therefore stay as they are (the northernmost row at 1,300 um
still lies inside the core, which now ends at 1,311.66 um).

Macros lie in four horizontal rows with their pin edge facing the logic, never
rotated by 90 degrees. The pins of every macro are on its bottom edge, so a row
whose pins face south is placed as drawn (R0) and one whose pins face north is
mirrored about the x axis (MX). Macros side by side in a row stand 4.8 um
apart, and the two spine rows 4.2 um apart, because the SRAM layouts draw metal
within 0.06 um of their edges and abutted macros break the kit's Metal1 and
Metal2 spacing rules (``runs/r10-macro-gaps.rst``).

============ ============================================================= ==============
row          macros, west to east                                          pins face
============ ============================================================= ==============
north edge   sample bank 1, sample bank 2, gap for decision and report      south
             pins, energy bank 1
spine upper  coherent banks 1 and 2                                        north
spine lower  coherent banks 0 and 3, back to back with the upper row       south
south edge   sample bank 0, code buffer, gap for ring, clock and test       north
             pins, energy bank 0
============ ============================================================= ==============

All the following figures are from the core's south-west corner. The north
row takes 2 x 596.48 + 4.8 = 1,197.8 um at the west and 596.48 um at the east,
which leaves a gap of 303.3 um for the decision and report pins, placed at least
20 um clear of either macro (263.3 um). The south row takes 596.48 + 4.8 +
236.8 = 838.1 um at the west and 596.48 um at the east, a gap of 663.0 um for
the ring, clock and test pins (623.0 um of pin span). The spine rows take
2 x 784.48 + 100 = 1,669.0 um, centred on the site grid with about 214.3 um free
at each end and 100 um in the middle.

The two logic bands between the rows are 1,304.10 - 4 x 118.78 - 4.2 = 824.8 um
high together, 412.4 um on each side of the spine, whose middle line sits on
the Metal3 track grid. The 10 um halo round every macro leaves about 390 um of
rows in each band. The bands join at both ends of the spine and in its middle
gap.

Capture sits at the west edge, where the samples enter. The window and lanes
sit in the west third between the sample banks, each rotator slice in the band
beside its own coherent bank, and the energy stage and path list in the east
third between the energy banks, with the path list under the report pins. The
sequencer and the clock root sit in the middle gap of the spine.

Clocks
------

``clk`` (7.2338 ns) clocks everything but the ring, and ``ring_clk`` (40 ns) the
ring node and registers. They are asynchronous. The start and abort requests,
the job's end and the core's reset flag cross as levels through two-flop
synchronizers. The configuration fields cross as static signals into the
sequencer's copies (``job_code_number``, ``job_window_base``,
``job_coherent_m1``, ``job_intervals_m1``), which load at the edge that takes
the start request, on a clock gate that opens for that edge alone. The ring
refuses configuration writes from the START write until the core is idle, so
the fields are static when the copies load, and the core reads nothing else of
them. A ring reset clears the ring's registers at any time, but it also drops
the start request, and the core cancels the job within two cycles, while it
still waits for a frame and no state decision reads a copy.

Lanes, window, rotator, energy and path list each sit behind their own clock
gate, enabled by the sequencer only while the unit has work. At idle (capture
running, no job) all five are closed. Gating near the root lengthens the
insertion delay and adds skew between gated and free subtrees, and the path
list's flops talk to free ones. The tree is built for 0.6 ns of skew and
3.0 ns of insertion delay.

Up to release 2.0's run 30 the five unit gates stood together in the spine gap
beside the clock root. At the fast grade's placement, spread for decap, the
lanes lie on both sides of the window and the window over the west half, and
the tree builder balanced every branch to the longest way through a gate:
3.216 ns at the slow corner in run 30, at a rotator register. From run 31 the
unit gates stand where placement puts them, at their loads, and a gate behind
another gate whose loads fall in two groups at least 400 um apart
(``CLOCK_GATE_SPLIT``) gets a copy that drives the second group from its
centre, with the same clock, enable and test enable: the twelve lanes' holding
gates but lane 0's and lane 1's, and the window's prefill gate, eleven copies
in all. The unit gates keep one cell each. Insertion fell to 2.876 ns at the
slow corner (``runs/r31-clock-gate-copies.rst``). The copies are equal to their
gates in function, and the equivalence checks prove the layout's netlist
against the RTL with them.

Synthesis infers no clock gates from register enables in this design, so the
fine-grain gates are written in the RTL, eleven of them behind the same
wrapper. They hold the registers that load only during a job (the sequencer's
decision, classification and counter registers, the code generator), on a
sample or a chip word (capture), or on a configuration write (the ring
registers), and they sit beside their registers, not at the root. Since
release 1.1 each lane's holding registers have a gate of their own too
(RTL freeze, below), twelve more. Only 59 flops of ``clk`` stay on the free
clock: the synchronizers, the sequencer's state and ``dec_ready``, and
capture's input registers. Every gate opens in shift mode through
``scan_en``.

Timing budgets
--------------

Port delays count from the mean clock arrival at the registers. At 7.2338 ns less
0.22 ns of uncertainty, an input with 2.9 ns of outside delay leaves about 4.1 ns
for the input buffer, routing and setup of the boundary register, and the
decision ports (3.6 ns) and path report (3.25 ns) leave 3.4 and 3.8 ns. Outputs
come straight from flops. The ring ports have 20 ns each way of the 40 ns ring
period. The long paths inside are the SRAM read into its pin-edge register, the
path list loop and the rotator multiply, which is pipelined from the start.

Fast grade
----------

A chip whose baseband clock is 40 times the chip rate runs the searcher at
153.60 MHz (6.5104 ns) in place of 138.24 MHz. One layout serves both grades.
The flow times, repairs and closes it at the fast grade's period, and sign-off
judges the same routed layouts of the base and of the ECO revision in each
grade (``srch``, ``srch-eco``, ``srch_fast`` and ``srch_fast-eco``). Every
other target holds unchanged, and the function does not change.

The two clocks stay as they are, with ``clk`` at 6.5104 ns, ``ring_clk`` at
40 ns and scan shift at 25 MHz. The constraints take the core period from the
variable ``CLK_PERIOD``, which sign-off sets for each mode and the flow in
``flow/config.mk``. The scan ports' half period and the bounds of the resets
and crossings follow it, and the hand-off gets resolved constraints for each
grade, mode and corner (``srch_MODE_CORNER.sdc`` and
``srch_fast_MODE_CORNER.sdc``).

At 6.5104 ns less 0.22 ns of uncertainty the port budgets leave the block:

==================================== ============= ================== ==================
ports                                outside delay  left at 7.2338 ns  left at 6.5104 ns
==================================== ============= ================== ==================
samples                              2.9 ns        4.11 ns            3.39 ns
decisions and ``dec_ready``          3.6 ns        3.41 ns            2.69 ns
``path_ready`` and the path report   3.25 ns       3.76 ns            3.04 ns
ring                                 20 ns of 40   20 ns              20 ns
==================================== ============= ================== ==================

The long paths inside shrink by 0.72 ns each. The one that the period cannot
buy back is the SRAM read. The slow Liberty gives 5.26 to 5.55 ns from the
macro's clock to ``A_DOUT``, by clock slew and load, and with the 5% derate
the routed layout of release 1.2 read 5.58 ns in the sample banks and 5.45 ns
in the coherent banks. That leaves about 0.7 ns of the 6.29 ns for the wire to
the pin register and its setup of about 0.3 ns, so the pin registers stay at
the macros' pin edges and the read data drives nothing else. The macros'
inputs need no setup to speak of (their Liberty gives -0.2 to -1.3 ns), and
their address, data and enable paths had at least 1.7 ns to spare in release
1.2 at 6.5104 ns. So the tree clocks each macro one buffer stage ahead of its
read registers: after the tree is built, each macro's clock pin moves from its
leaf to the net that drives the leaf's buffer, where that net has a free load.
A step is taken back when it gives the macro's clock pin a slew over 0.59 ns,
the macros' limit, or costs another macro more than 0.05 ns of its lead
(``SRAM_CLIMB_SLEW``, with placement parasitics at the slow corner). A macro
far from the driver of the net above loads it with a long wire, which slows
every branch below that driver: in run 39 of the deep-bank derivative sample
bank 0's step left its own clock pin at 0.716 ns of slew in sign-off and the
code buffer, on the same branch, 0.42 ns late for its read registers.
Where the slew alone refuses a step, the macro may take the net above
through one buffer of its own (``SRAM_CLIMB_BUFFER``, ``sg13g2_buf_8``),
placed at that net's driver, so that the buffer and not the tree's driver
drives the long wire. The buffer stands only where the pin's slew, the other
macros' leads and the skew bound hold and the lead grows by at least 0.02 ns,
and it is that macro's last step. The log of ``flow/cts.tcl`` gives each
step's slew, lead cost and skew against their bounds.
``make clock-report`` gives, at each corner, each macro's clock arrival
against the mean arrival at its read registers.

The path list loop takes a candidate into the list in one cycle and holds the
ECO's change, and it had +0.29 ns at 6.5104 ns in release 1.2, so it stays as
it is. The lanes' despreading started from one code-pair register that fed all
twelve lanes. Each lane now has its own copy, placed beside it.

Release 1.2 timed at 6.5104 ns (``runs/r17-fast-grade-on-1.2.rst``) missed
only on the lanes and left these margins:

=================================================== ===========
path class                                          setup slack
=================================================== ===========
lanes' sums and holds from ``u_window.step_code``    -0.135 ns
sample bank reads into ``u_window.bank2_pin``        +0.072 ns
coherent bank reads into the rotators' pins          +0.139 ns
``path_ready`` into the path report registers       +0.169 ns
energy bank reads into ``u_energy.energy_pin``      +0.212 ns
rotators' ``m1`` multiply stage                     +0.229 ns
path list loop, ``cand_energy_q`` to the entries    +0.288 ns
=================================================== ===========

Closing at the shorter period costs cells: repair sizes up and buffers more.
The utilization band of 53% +/- 0.5 point left about 6,000 um2 on release
1.2's core, less than the fast grade's first placed and clock-built layout
needed, so the core grows to the largest outline under the die limit
(Floorplan, below).

Full-load power grows with the clock, since a cycle takes about the same
energy. Release 1.2's 20.17 mW at 138.24 MHz scales to about 22.4 mW at
153.60 MHz, under the fast grade's 23.5 mW. The spread placement that the
droop asks for (Decoupling, below) lengthens the wires and the clock tree,
which took run 23 to 23.63 mW, so release 2.0 gates the window's prefill
words (Registers and clock gates, below). The bench's case data spaces the
samples in cycles, one chip every 36 cycles in both grades, so at 153.60 MHz it
stands for a sample stream 11% faster than a 40-times clock gives (one chip
every 40 cycles). Capture and its sample bank writes then run 11% more often than
in the chip, so the fast grade's full-load and idle power overstate those
two. The lanes, rotator and energy stage do a fixed amount of work a window,
so their share is not affected.

Power grid
----------

Metal1 rails feed the rows, with Metal5 and TopMetal1 stripes above them. The
Metal5 stripes run across every macro's Metal4 supply pins. The block's supply
pins are on TopMetal1, for the chip top to strap from TopMetal2. Static IR drop
must stay within 3% on each rail, measured with the feed points that the chip's
TopMetal2 straps give.

Scan
----

Every flop is replaced by its scan version after the floorplan and stitched by
location after the first global placement into nine chains: chains 0 to 7 on
``clk`` and chain 8 on ``ring_clk``, so no chain crosses a domain and no lockup
latch is needed. No chain ends on a synchronizer's first stage. ``scan_en`` gets
its own buffer tree.

RTL freeze and outline
----------------------

The RTL is frozen at the commit that strengthened the bench against the
surviving mutants, after the first full pass from RTL to GDS and with
coverage at 99.9% of lines and 99.2% of branches. Its synthesized netlist has
31,741 cells and 5,808 flops. With scan flops in place it takes 1.367 mm2 with
the macros, and the routed layout adds the clock tree and hold buffers for
1.440 mm2 in all.

The first outline, a core of 2112.48 um by 1319.22 um, was sized before the
tree and hold buffers were known and held the routed layout at 51.7%. The
outline now follows the routed size: 1.441 mm2 at 53% and 1.6:1 gives a core of
about 2,086 um by 1,304 um, and with the pin margins a die of at most
2,794,000 um2, the goal on ``die_area_um2``. Release 1.0 rounded that to the
site and row grid (2,778,593 um2 of die), and release 1.1 shrinks the core
with its cells (Floorplan, above). The project's outline check holds
the routed layout to 53.0% +/- 0.5 point and the die and core to 1.60:1 +/- 1%.
Later RTL changes need a reason from a report, a review or a failing test.

One change followed, for release 1.1, and its reason is a measurement. The
workload's activity on run 11 (``make gate-activity``) showed each lane's
64 holding registers clocked whenever the lanes' gate is open, 58% of the
full-load cycles, while they load on a group's last step or a drain shift
alone, 4.9% of those cycles. Their clock pins took 2.3 mW. Each lane now gates
them with the load condition itself, so the function is unchanged, and an
assertion in ``srch_lane`` checks at every clock that a holding register
loaded whenever it had to. The assertion runs in the bench's workload and
random runs of both revisions (``make gate-assertions``), and a lane whose gate
misses the group's last step fails it (``make gate-assertions-bad``).

Size
----

The specification estimates about 30,000 placed cells. The frozen RTL at
12 lanes synthesizes to 31,741 cells, close to that, but the routed layout has
40,270 (run 11). The table counts each unit's cells, flops and cell area in
the synthesized netlist and in the routed netlist of run 11, with the macros
(755,099 um2) left out. ``make size-table`` writes it with
``scripts/size_by_unit.py``. Synthesis keeps names only for flops, clock gates
and macros, so a gate without one is counted in the unit whose registers it
feeds, or else in the unit that it reads from. Unit boundaries are therefore
right to a few dozen cells.

============================= ================= ================= ====================== ============ ============ =================
unit                          synthesized cells synthesized flops synthesized area (um2) placed cells placed flops placed area (um2)
============================= ================= ================= ====================== ============ ============ =================
capture                       590               197               12,915                 543          197          15,462
code                          332               78                5,990                  302          78           6,870
window                        3,026             825               59,152                 2,781        825          69,394
lanes                         10,719            1,536             163,910                9,936        1,536        180,167
rotator                       6,448             1,377             114,234                6,166        1,377        132,244
energy                        3,365             618               56,390                 3,215        618          64,398
path list                     4,783             638               70,730                 4,352        638          76,867
sequencer                     2,050             426               36,197                 2,011        426          42,148
ring node                     309               93                6,440                  297          93           7,703
clock gates and synchronizers 31                20                1,319                  31           20           1,609
tree and hold buffers         0                 0                 0                      8,812        0            83,967
tie cells                     2                 0                 15                     1,678        0            12,178
antenna diodes                0                 0                 0                      69           0            376
top level / other             86                0                 703                    77           0            737

total                         31,741            5,808             527,994                40,270       5,808        694,122
============================= ================= ================= ====================== ============ ============ =================

The layout adds three kinds of cell that synthesis does not count:

* 8,812 buffers: 2,966 from setup repair, 2,316 from hold repair at 0.1 ns,
  1,320 in the clock tree, 834 in the scan enable's tree, 832 in the reset
  trees and 544 for fanout, slew, capacitance and the ports.
* 1,678 tie cells. The layout ties each constant pin of an SRAM with a tie
  cell of its own: 512 bit-mask pins at one, 1,154 pins of the BIST port at
  zero and the ten ``A_DLY`` pins at one.
* 69 antenna diodes at the input ports.

Timing repair at the same time replaces about 2,000 of synthesis's buffers
and gates inside the units. The planned size is therefore about 40,000 placed
cells at 12 lanes: 31,700 synthesized, less 2,000 replaced, plus 8,800
buffers, 1,700 tie cells and the diodes. Before hold was repaired to 0.1 ns the
routed layout had 39,348 cells (run 10).

Release 1.1 has 37,774 placed cells (run 14): 31,854 synthesized, with the
lanes' twelve new gates, and 7,671 buffers of the layout, 230 tie cells and
70 diodes. ``runs/r14-release-1.1.rst`` gives its table beside this one, and
the layout's cells by kind.


Recovery budget of release 1.1
-------------------------------

Release 1.1 keeps every target of 1.0 and brings the base to at most 38,000
placed cells and 22.0 mW at full load. Run 11 has 40,270 cells and reads
23.04 mW at sign-off, so 2,270 cells and 1.04 mW have to go. The budget below
was set from run 11's records before the first run of 1.1: sign-off's
instance power list of its workload window, its netlists and stage logs, the
workload's activity by clock gate (``scripts/gate_activity.py``) and a census
of the hold ends after the tree.

========================= ============ ================= ============ ==========
item                      run 11        ceiling           budget       budget
                          cells, mW     of the saving     cells        mW
========================= ============ ================= ============ ==========
tie cells                 1,678, 0      1,456 cells       -1,440       0
hold repair               2,316, 0.13   repair between    -900         -0.05
                                        0.03 and 0.1 ns
setup repair              2,966, 0.68   paths that met    -300         -0.10
clock tree                1,320, 5.07   slew aim          0            -0.40
registers                 5,808, 13.29  load share        +30          -0.60
========================= ============ ================= ============ ==========

The budgets add up to 2,610 cells and 1.15 mW, a little over what is needed.
Each figure rests on the following.

* Tie cells have no switching and 12.6 pW of leakage each. The Liberty's
  fanout limit of 8, which sign-off's electrical check holds every net to,
  needs at least 222 ties for the 1,684 constant pins of the ten SRAMs, so
  1,456 is the ceiling. Pins are shared along one macro edge, one polarity at
  a time, within 80 um, which a trial placement met with 230 ties.
* Hold repair at 0.1 ns put 2,316 buffers and delay cells into run 11, where
  run 10 at 0.03 ns had about 1,000 fewer. They take only 0.13 mW, since most
  sit on short paths with little activity.
* Setup repair buffers sit mostly on paths that meet by far: the slow corner
  ends run 11 with 0.74 ns of slack, and the repair's own logs show whole
  sizing passes after "no setup violations". They take 0.68 mW.
* The clock tree takes 5.07 mW, 2.37 mW of it in the 525 buffers above the
  leaves. It aims at 84 ps of slew at the registers at the slow corner, where
  sign-off allows 150 ps at the typical corner. A softer aim needs smaller
  buffers.
* Registers take 13.29 mW, of which 9.5 mW is clock-pin power that a flop pays
  on every edge it sees, whether it loads or not. The workload's activity shows
  where a flop is clocked far more often than it loads (Registers and clock
  gates, below). A finer gate there costs one gate cell and its enable.

Run 14, the layout of release 1.1, came out against the budget as follows,
with sign-off's power groups and the layout's added cells by kind
(``make repair-census``):

========================= ============ ============ ========= ==========
item                      budget cells run 14 cells budget mW run 14 mW
========================= ============ ============ ========= ==========
tie cells                 -1,440       -1,448       0         0
hold repair               -900         -1,373       -0.05     in comb.
setup repair              -300         -129         -0.10     in comb.
clock tree                0            +171         -0.40     -0.86
registers and gates       +30          +92          -0.60     -2.12
other repair, trees       0            +191         0         0
combinational, all        n/a          n/a          n/a       +0.03
total                     -2,610       -2,496       -1.15     -2.96
========================= ============ ============ ========= ==========

The registers' row counts the units' own cells, whose synthesis gained 113
cells with the lanes' twelve gates. The clock tree came out larger in cells but
smaller in power: the softer
slew aim takes smaller buffers, and the lanes' twelve new gates each start a
subtree. Setup recovery fell short of its budget, since repair of the limits
put back 160 of the 289 buffers that it took out, and most setup buffers sit
on nets of more than eight loads. The lanes' gate alone covered the power.

Hold repair
-----------

Hold is checked at the fast corner with 0.05 ns of uncertainty in both modes'
constraints, which is the chip's own allowance. The repair keeps a margin on
top of that for the difference between its extraction and sign-off's: the
flow times the fast corner on nominal parasitics, sign-off on the kit's minimum
set. Release 1.0 raised the margin from 0.03 to 0.1 ns for the whole design to
lift one end, the ring reset synchronizer's removal check in shift mode, at
+0.045 ns after the tree. Its cause is local: the ring reset port drives the
synchronizer's ``RESET_B`` through its input buffer alone, and the port's
minimum delay counts from the early clock arrival at the reference register,
while the synchronizer captures 0.02 ns later (OCV on 0.2 ns of latency). A
leaf nearer the root gains under 5 ps, since the ring tree's leaves lie within
9 ps of each other. So the two reset synchronizers now get 0.1 ns of their own,
as the SRAMs' inputs do, and the rest of the design 0.03 ns again.

After the tree of run 11, 92 ends of the fast scene lay between 0.03 and
0.1 ns: 30 from ports, 36 from the rotator, 17 from capture, the rest from the
sequencer, code and lanes. Tracing each hold cell of run 11 to the ends it
serves, 1,122 of its 2,351 hold cells served only ends that were at 0.03 ns or
more before repair, at both corners. The margin alone does not explain all of
them: the repair also kept slack in hand at ends that already met its margin,
413 buffers for 10 ends on the global routes of one trial. It now pads only the
ends under the margin. Run 14 has 978 hold cells.

The ECO adds logic in the path list and reroutes a few hundred nets, so it
needs hold headroom on the nets it touches, not across the block. The ends
that the flow leaves at +0.03 ns read +0.013 ns at sign-off in run 14, so the
spread between the two extractions is about 0.02 ns and the margin covers it.
The ECO revision of run 14 reads +0.013 ns at sign-off as well.

Registers and clock gates
-------------------------

``make gate-activity`` reads the workload's full-load activity of a routed
netlist and tells, for each clock gate, how often it opens and how its flops
load while it is open, with the power of the registers and trees behind it.
A gate is open in a cycle when its gated clock pulses. A flop's load share is
the number of times its output changes over the gate's pulses, a lower bound
of how often it loads. The figures below are from run 11's routed netlist, in
the 155,453 clock cycles of the full-load window, at the typical corner, in mW.
A simulation of the RTL with a counter on each gate's enable gave the same
pulse counts.

============================ ====== ====== ======== ========= =========
gate                         flops  open   load     registers tree
                                           share
============================ ====== ====== ======== ========= =========
free ``clk``                 59     1.000  0.216    0.459     0.887
free ``ring_clk``            61     1.000  0.295    0.090     0.044
``u_gate_lanes``             1,536  0.580  0.122    5.619     1.622
``u_gate_window``            825    0.581  0.233    3.559     1.097
``u_gate_rotator``           1,377  0.222  0.193    2.173     0.896
``u_gate_energy``            618    0.028  0.114    0.135     0.052
``u_gate_pathlist``          638    0.000  0        0.001     0.002
``u_gate_code``              78     1.000  0.010    0.367     0.158
``u_gate_seq_job``           114    1.000  0.041    0.678     0.351
``u_gate_seq_classify``      291    0.0003 (48      0.081     0.002
                                           pulses)
``u_gate_capture_sample``    75     0.056  0.253    0.159     0.010
``u_gate_capture_word``      92     0.033  0.055    0.019     0.009
``u_gate_ring_config``       44     0      0        0.005     0.000
============================ ====== ====== ======== ========= =========

Power by unit in run 11, in mW:

============= ========= ===== ============= ====== =====
unit          registers clock combinational macros total
============= ========= ===== ============= ====== =====
lanes         5.619     1.622 2.213         0      9.455
window        3.559     1.097 0.358         0      5.015
rotator       2.173     0.896 0.547         0      3.617
sequencer     0.922     0.354 0.128         0      1.403
memories      0         0     0.176         0.842  1.018
free tree     0         0.932 0             0      0.932
capture       0.463     0.019 0.133         0      0.615
code          0.367     0.158 0.007         0      0.533
energy        0.135     0.052 0.041         0      0.229
ring node     0.092     0     0.013         0      0.106
path list     0.001     0.002 0.001         0      0.004
other         0.015     0     0.155         0      0.170
total         13.347    5.134 3.774         0.842  23.096
============= ========= ===== ============= ====== =====

Of the registers' 12.57 mW of internal power, 9.5 mW is paid on clock edges
alone. The candidates for a finer gate, each with the share of its parent
gate's open cycles in which its registers load and the saving that the
clock-pin power of its flops and their share of the tree promise:

=============================================== ===== ====== ========= ===========
registers                                       flops loads  saving    cost
                                                             (mW)
=============================================== ===== ====== ========= ===========
lanes' holding registers                        768   0.049  2.6 to    12 gates
                                                             2.9
window's prefill words                          240   0.020  0.8 to    1 to 2 gates
                                                             0.9
code generator, enable tightened                78    0.056  0.4 to    3 cells
                                                             0.5
sequencer's per-window registers                51    rare   0.35 to   1 to 2 gates
                                                             0.45
window's bank pin registers                     144   0.333  0.3 to    3 gates
                                                             0.4
rotator's coherent pin registers                256   0.104  0.3       4 gates
window's last, part-used lane group             n/a   n/a    0.1       8 gates
path list's linger of 15 cycles                 n/a   n/a    < 0.001   none
=============================================== ===== ====== ========= ===========

Only the first was needed at release 1.1: it alone takes the block under
22 mW with room to spare, for twelve gate cells and one assertion (RTL freeze
and outline, above). Release 2.0 adds the second, one gate for the window's
240 prefill flops, since the fast grade's spread layout read 23.63 mW at full
load against its 23.5 mW (run 23). With it the standard grade read 20.55 mW
in place of 21.29 mW (run 24). An assertion in ``srch_window`` checks at every
clock that the prefill words loaded whenever they had to, in the same runs as
the lanes' (``make gate-assertions``).
The others stay as they are, since each adds gates and checks for a saving of
under 1 mW at full load. The path list's gate pulsed twice in the whole
full-load window, so its linger costs nothing there.

Spare cells
-----------

The OPTIONS.WIDE change (``doc/eco.rst``) awaits one customer's approval. If
it comes after the base layers of the masks are made, no cell can be added or
moved, so release 1.2 puts spare cells into the base and takes the change as a
metal-only ECO. Each spare group serves a change or a class of fix, and the
plan gives it below. ``flow/spares.tcl`` places the groups after the first
global placement, ahead of the scan stitch, and the settings stand in
``flow/config.mk``.

=============== ====== ====================================== ===================================
group           groups cells of each                          serves
=============== ====== ====================================== ===================================
path list entry 16     2 NOR4, AND4, 2 XOR2, XNOR2, OR2 (x2), OPTIONS.WIDE's second-neighbour
                       NOR2B (x2), INV, BUF2                  term of that entry, or a fix of
                                                              the entry's neighbour logic
candidate       1      3 BUF2, 2 AND2 (x2), 2 NOR2B (x2),     drivers of candidate bit 0 and
                       delay cell, antenna diode, scan flop   the WIDE term to the entries
ring node       1      NAND3, NOR2, MUX2, BUF4, NAND2, INV,   decode and hold of an OPTIONS bit
                       AOI21, OAI21, antenna diode, scan
                       flop ``u_ring.wide_spare``
job copies      1      BUF4, delay cell, scan flop            the core's copy of an OPTIONS bit,
                       ``u_seq.job_wide_spare``               taken with the job's configuration,
                                                              and the long wire to the list
ring read       1      AND4, OR2, NAND2, NOR2, INV, AOI21,    read path of a new register bit
                       scan flop
grid            44     NAND2, NOR2, 2 INV, AOI21, OAI21,      ordinary fixes anywhere in the
                       XOR2, MUX2, BUF2, delay cell, and a    logic: gates, buffers, a hold
                       scan flop in every second field        delay, a register
=============== ====== ====================================== ===================================

.. image:: srch_spares.png
   :alt: the base of run 16 with its spare cells highlighted

The picture (``make final``) shows the base of run 16 with every spare cell
and spare tie highlighted: the path list's groups in the east of the upper
band, the ring node's at the south edge and the grid's over both bands.

The kinds come from the cells that release 1.1's all-layer ECO added (103 in
the path list, six in the ring node and one flop) and from what an ordinary
fix needs. The path list holds 169 spare gates, about 1.6 times the 1.1
change's 103, with every kind that either polarity of the base's terms can ask
for:
an entry whose neighbour term is held inverted takes NOR2B in place of OR2, and
an entry whose previous-pair bit 6 is held nowhere takes two XOR2 or an XOR2
and an XNOR2 more. The change sits in the list's critical loop, where release
1.1's cells cost 0.159 ns of setup at their loads and one XOR driving across
the list cost 0.62 ns (run 8, layout K), so each entry's group stands at the
middle of the comparator cells that drive that entry's neighbour term, which
the change joins. The ECO's net search (``scripts/eco_cut.py``) finds those
16 terms in the netlist of the first global placement. The term's own driver
is no anchor: global placement can leave it beside the entry's registers and
repair then moves it over to the comparators, as it did for entries 5 and 9 of
run 39's column, whose groups ended 189 and 195 um from their terms and whose
ECO missed setup by 0.48 ns at 6.5104 ns. The candidate's group, whose outputs
go to every entry, stands in the middle of the 16 groups. Up to release 1.2 it stood beside
candidate bit 0's flop, which the spread placement of release 2.0 put in the
other logic band, 530 um from the list, and the change then missed setup by
1.5 ns at 6.5104 ns (``runs/r24-release-2.0.rst``). In run 14's ECO layout release 1.1's cells of each entry lay around the
same drivers.

The grid's groups spread over both logic bands. The core is cut into 8 by 7
fields, and every field that holds at least 30 logic cells gets a group at the
logic cell nearest to the middle of the field's cells, so no group stands in an
empty channel or a macro's keep-out. On the layout of run 16, 44 fields hold
a group, and the fields of one colour of a checkerboard, 22 of them, also hold
a spare flop. With a flop in every grid group the clock tree of a trial base
grew to 1,667 nets against 1,466 in release 1.1, and the cells outside the
spares to 38,023. The reach, the largest distance from any logic cell to the
middle of its nearest group, is 410 um, and 99% of the logic cells lie within
181 um (``make check-floorplan``). The farthest cells are the input buffers
in the channel between the south macros.

The utilization band of 53% +/- 0.5 point leaves about 16,500 um2 on the 1.1
core for spares and ties together. Run 16 uses 11,200 um2 of it, so the core
keeps its size:

=========================== ====== ==========
item                        cells  area (um2)
=========================== ====== ==========
path list groups            170    2,047
ring node groups            17     265
grid groups                 462    5,868
spare ties                  187    1,357
SRAM ties (as in 1.1)       230    1,669
total                       1,066  11,206
=========================== ====== ==========

The grid's spares take 0.91% of the logic cells' area, against the aim of
about 1%.

Spare flops are clocked, reset and scanned in the base, so that metal alone
can use them. Each takes the clock and reset nets of an anchor register,
beside it but for the candidate's: candidate bit 0 for the candidate's group (the path list's gated
clock), ``u_ring.intervals_m1[0]`` for the ring group (the configuration
clock), ``u_ring.ring_out_data[0]`` for the read group, and for a grid group
the nearest register whose reset comes from a reset tree. The clock tree then
builds them into its leaves with the other sinks, the scan stitch puts them on
the chains of their clock, and D is tied low. A flop with a tied clock would
fail the flow's check of unclocked ends, would never be stitched, and would
change the frozen tree and possibly find its leaf full once connected. The
flop that will hold WIDE is named ``u_ring.wide_spare``, and the one that will
hold the core's copy ``u_seq.job_wide_spare``, on a leaf of the copies' gated
clock, so that the patched constraints and the ECO's crossing entry
(``u_ring.wide*`` to ``u_seq.job_wide*``) find them and sign-off's frozen
figures, which key cells by name, see no cell added or removed. The ECO gives
their output nets the registers' names.

Every input of a spare gate and the D pin of every spare flop are tied low.
Spare inputs share ties: one tie for every 8 of them, at their middle, as
Liberty's fanout limit allows, so a group takes two or three. The tie stage of
``flow/detail.tcl`` leaves these ties and the spare buffers and inverters on
them whole, and outputs stay open. Gates and ties are held against repair;
flops are not, since a held flop stops the tree builder.

Sign-off counts spares and their ties in placed cells, cell area and
utilization, and the README gives the count without them beside its own. The
spares need no sign-off setting. Their outputs are open and the spare flops
hold 0, visible only on the scan path, so ``equiv`` and ``rtl`` find nothing
to compare, and ``structure`` passed on run 15 with no entry. LVS extracts
them as the cells they are. The scan shift check shifts through the spare
flops with the rest of their chains. In the power check the spare gates do not
switch and leak a few nanowatts, while the spare flops' clock pins toggle with
their leaves.

The floorplan check (``make check-floorplan``) holds the placed design to this
plan: every group with the kinds and counts of the plan, every spare input
on a spare tie and every output open, every spare flop on a register's clock
net, on a reset net and on a chain, the reach within 420 um and the grid under
1.1% of the logic area. The spoiled case in ``tests/cases/floorplan_bad.tcl``
takes a spare away, connects a spare's output and moves a spare tie 300 um.

Decoupling
----------

The block draws its supply charge in two bursts a cycle, and the package and
the chip top deliver only about the cycle's average current. So the charge of
the bursts must come from capacitance on the die. At run 14's sign-off power
(20.08 mW, typical corner, full load) a cycle takes Q = P / (V f) =
121.05 pC. We placed each instance's full-load charge of sign-off's power list
at its pins' arrival times, using the typical parasitics of run 14. About 65% of it comes within 2 ns of the
clock leaves' rising edge and 26% at their falling edge, because the
registers' clock pins take about the same energy on both edges. Against a
constant average current the die must supply 0.429 of a cycle's charge.

The average understates the worst cycle. In the bench's workload the lanes
and window gates are open in 58% of the cycles, the rotator's in 22% and the
energy stage's in 2.8%. All four are open together in 3,990 of the 155,453
load cycles, in runs of up to about 100. Each unit's power divided by its
gate's open share gives about 48.0 mW (289.6 pC) for such a cycle. This is an
estimate, since it assumes that a unit draws the same power in every open
cycle.

The slow-corner library is characterized at 1.08 V, 10% under nominal. We
give 5% of VDD to what lies outside the block and keep 5% (60 mV) for the
block's own drop. Run 14's static drop takes 0.101% on each rail, 2.4 mV in
all, and that leaves 57.6 mV for the dynamic droop. The setup slack of
+0.534 ns at the slow corner is not counted. At about 1.2 to 1.5% more delay
per 10 mV, it would absorb roughly another 60 mV.

The block already holds about 506 pF between the rails that we count on. The
quiet gate inputs give 155 pF, which is half their Liberty capacitance weighted
by the share of cycles in which each net does not toggle. The SRAMs give
351 pF from their bit cells and built-in fill capacitors. The SRAM figure is an
estimate from the kit's schematic, because the macros' Liberty gives no such
figure. Quiet wires would add about 140 pF. We leave them out, together with
the N-well junction and the grid's own capacitance.

=========================== ============ ============ ============ ============
figure                      average      worst cycle  one          one
                            cycle        (estimate)   decap_8      decap_4
=========================== ============ ============ ============ ============
power                       20.08 mW     48.0 mW
charge per cycle            121.05 pC    289.6 pC
charge from the die         51.9 pC      124.2 pC
capacitance for 57.6 mV     902 pF       2,157 pF
less capacitance present    506 pF       506 pF
decap to insert             396 pF       1,650 pF
capacitance per cell                                  35.47 fF     17.92 fF
area per cell                                         12.70 um2    7.26 um2
leakage per cell, typical                             791 pW       396 pW
=========================== ============ ============ ============ ============

The cell capacitances come from ``make decap-capacitance``, a small-signal
simulation of the kit's transistor netlists of the two cells with its typical
models at 1.2 V, and stay within 5% over the slow and fast corners and down to
1.08 V. We insert the worst-cycle target, 1,650 pF, mostly as decap_8, which
gives more capacitance per area, with ``insert_decap`` in ``flow/route.tcl``
(``DECAP_TARGET`` and ``DECAP_CELLS`` in ``flow/config.mk``, in pF, the
Liberty's capacitance unit). A trial on a copy of run 14's final layout, with
fill removed, placed 45,028 decap_8 and 2,949 decap_4, 593,300 um2, which is
52% of the room in the rows. They leak 36.8 uW at the typical corner (137 uW
fast, 9 uW slow). In run 16 the flow placed 47,971 (44,961 decap_8 and 3,010
decap_4), 592,886 um2 and 1,649 pF, which sign-off counts in neither cells
nor utilization, and the static drop read 0.087% against run 14's 0.101%.

That was release 1.2's derivation for the whole block. The total fits, but
the current is not spread evenly. In release 1.2 the window and lanes, in the
north-west quarter of the core, drew 55% of the power at 69 to 80% local
utilization, and between the TopMetal1 stripes the current flows east and west
only in the Metal1 rails, so decap more than about one stripe pitch away helps
little within a nanosecond.

Release 2.0 takes the derivation region by region, with ``make
droop-estimate`` (``scripts/droop_estimate.py``). It places each instance's
full-load charge from the workload's activity at its switching times within
the cycle, at the typical corner, scales each unit behind one of the four
large clock gates by the gate's measured opening for the worst cycle, and
counts the decap, the quiet gate inputs and the SRAMs' share of 351 pF within
each region. A region is the set of 75.6 um tiles, one stripe pitch, in which a
unit draws the most power, so it follows the floorplan. The charge per cycle is
the same at both grades, since the activity per cycle is, and the share that
the die must supply falls slightly at 6.5104 ns (0.414 of the cycle's charge
for the block against 0.422 at 7.2338 ns), because the bursts take a larger
part of a shorter cycle. So the droop is about the same in both grades, and
only the timing that covers it shrinks. On release 1.2's layout the estimate
reads 161 mV in the worst cycle of the north-west quarter at 6.5104 ns
(166 mV at 7.2338 ns, against the hand estimate's 190 mV), 240 mV in the lanes
and 171 mV in the rotators.

The layout gives every unit rows for its decap. Placement aims at a density of
0.40, and every free gap of the rows takes decap, less 5% of it for the repair
on extracted routes. Runs 19 to 23 led to that:

=========================== ===== ======== ======== ========= =========
worst cycle (mV), 6.5104 ns 1.2   run 20   run 21   run 22    run 23
=========================== ===== ======== ======== ========= =========
density, decap reserve      0.8   0.5, 0.2 0.4, 0.1 0.4, 0.05 0.4, 0.05
decap (pF)                  1,649 2,458    2,732    2,879     2,900
block                       57.8  42.9     40.0     38.4      38.3
north-west quarter (1)      160.6 83.9     54.4     53.2      47.1
window                      206.8 107.5    65.2     62.6      61.5
lanes                       240.3 77.2     44.8     43.5      42.3
rotators                    170.8 107.9    67.4     63.6      63.8
energy stage                89.7  65.5     53.2     50.3      48.7
=========================== ===== ======== ======== ========= =========

(1) In release 1.2 the quarter of the window and lanes, x up to 842 um and y
from 658 um; later runs split the core at its centre.

In run 23 every region but two meets the 57.6 mV budget. The window stays
3.9 mV over it and the rotators 6.2 mV. The slow library's cells take 1.80 to
1.96% more delay for each 10 mV at 1.08 V (``make delay-per-mv``: an
alpha-power fit to the library's 1.08 and 1.35 V views, whose chord gives
1.16%). So the registers of the two regions hold extra setup uncertainty in
the functional constraints, 0.196% of the period for each mV, at first 6.0 mV for
the window and 7.0 mV for the rotators, which kept 1 mV in hand over run
22's figures. The droop estimate reads those figures from the constraints
and fails a region only beyond them. On run 26, whose placement moved with
the prefill gate and the spare plan, the rotators read 69.4 mV at 7.2338 ns
and 68.4 mV at 6.5104 ns, 11.8 mV over the budget and so beyond their
7.0 mV, and the window 60.6 and 59.0 mV, within its 6.0 mV. With the
rotators at 14.0 mV, run 28's layout read the window 66.3 mV (8.7 mV over,
beyond its 6.0 mV) and the rotators 70.2 mV (12.6 mV over, within). Each
placement thus moves the figures by up to 6 mV, so the window now holds
12.0 mV and the rotators 16.0 mV, over 3 mV in hand over run 28: 153 and
204 ps at 6.5104 ns, 170 and 227 ps at 7.2338 ns. On run 26 the rotators'
worst setup end at 6.5104 ns, a ``coherent_pin`` register behind its SRAM,
had +0.23 ns with 7.0 mV, and the window's worst, a sample bank's pin
register, +0.30 ns with 6.0 mV. A pin's uncertainty replaces the clock's
for both checks, so these pins are given the specification's 50 ps of hold
uncertainty beside their setup margin: droop is held in setup alone.
It is a lumped estimate, not a sign-off figure: it has no
grid resistance, inductance or package, and sign-off judges the static drop
alone.

The decap cells go in before detailed routing, so that the router keeps its
wires clear of their Metal1. In a test layout outside the flow, every cell that
the design uses, abutted to both decap cells in every orientation, passed the
kit's DRC with its extra rules. Sign-off's DRC of the routed layout is the
check of record (``runs/r16-release-1.2.rst``).

Column outline
--------------

A chip that stacks its four searchers in one column takes the column
derivative of the block. It has the same RTL, constraints and sign-off limits
as the base, in a core of 1:1.6 that stands on its short side, and the ring
passes up the column from each searcher to the next by abutment. The base
outline of release 2.0 stays as it is. The variable ``OUTLINE`` selects the
outline in every make target (``make OUTLINE=column final``).
``flow/outline_column.mk`` holds the column's settings and
``flow/floorplan_column.tcl`` places its macros and pins. Of the
specification's pin sides the column keeps the samples on the west edge and
the ring's entry on the south edge. The decisions and the path report move to
the east edge and the ring's exit to the north edge, so that the searchers can
stack.

Outline
~~~~~~~

The column keeps the base's pin margins, 10.08 um on the east and west edges
and 7.56 um on the north and south edges, and the limit of 2,794,000 um2 on
``die_area_um2``. Its core is 2,720 sites of 0.48 um by 553 rows of 3.78 um.

======================== ===================== =====================
figure                   base (release 2.0)    column
======================== ===================== =====================
core, sites by rows      4,370 by 345          2,720 by 553
core (um)                2097.60 x 1304.10     1305.60 x 2090.34
core area (um2)          2,735,480             2,729,148
core, width to height    1.6085:1              1:1.6011
die (um)                 2117.76 x 1319.22     1325.76 x 2105.46
die area (um2)           2,793,791             2,791,335
run 31 over the core     53.17%                53.29%
======================== ===================== =====================

Run 31, the base of release 2.0, has 1,454,322 um2 of cells and macros by
its outline check. The outline check takes the column's aspect ratio as 0.625,
width to height (``ASPECT_RATIO``), and the die and core lie within its 1% of
that.

Macro levels
~~~~~~~~~~~~

The stages stand up the long side of the column in the order of the data:
capture and the window between the sample banks and the code buffer, then the
lanes, the rotator slices beside their coherent banks, and the energy stage and
path list under the energy banks. The wide buses of the pipeline then stay
short, because each joins two neighbouring stages: the window's 24 sample bits
and two code bits for each lane (``step_samples``, ``step_code``), the holding
chain from lane to lane towards lane 0 (``hold_chain``), the 64 bits of lane 0
to all four rotator slices, and the slices' final sums to the energy stage. The
base's data also runs along its long side, from capture in the west to the path
list in the east. The chip fixes only the edges of the pins (samples west,
report east, clocks at mid-height on the west edge, the ring from south to
north), so only the port nets cross the short side.

The macros stand in seven levels with four logic bands between them. Levels 3
and 4, and 5 and 6, stand back to back. Between the edges no two of the macros
that the data passes stand at one height, so each of levels 2 to 6 leaves at
least 467 um of the width free for the wires between neighbouring stages. Each
macro's pins are on its bottom edge, so a macro whose pins face south is placed
as drawn (R0) and one whose pins face north is mirrored (MX). No macro is
rotated. Figures are in um of the die, from its south-west corner, and the core
runs from (10.08, 7.56) to (1315.68, 2097.90).

===== ============================== ================ ========== ==========
level macros, west to east           x                y          pins face
===== ============================== ================ ========== ==========
7     energy banks 0 and 1           10.08, 719.20    1,979.12   south (R0)
6     coherent bank 3                531.20           1,499.86   north (MX)
5     coherent bank 2                531.20           1,376.88   south (R0)
4     coherent bank 1                531.20           958.10     north (MX)
3     coherent bank 0                531.20           835.12     south (R0)
2     sample bank 1, code buffer     10.08, 611.36    386.34     south (R0)
1     sample banks 0 and 2           10.08, 719.20    7.56       north (MX)
===== ============================== ================ ========== ==========

Every macro is 118.78 um high. Level 1 lies on the core's south edge and
level 7 on its north edge, at 2,097.90 - 118.78 = 1,979.12 um. The levels
between follow from the band heights of ``flow/outline_column.mk`` and the
back-to-back gap of 4.2 um (``MACRO_GAP_Y``):

* level 2: 7.56 + 118.78 + 260 (``BAND_WINDOW``) = 386.34 um
* level 3: 386.34 + 118.78 + 330 (``BAND_LANES``) = 835.12 um
* level 4: 835.12 + 118.78 + 4.2 = 958.10 um
* level 5: 958.10 + 118.78 + 300 (``BAND_ROTATOR``) = 1,376.88 um
* level 6: 1,376.88 + 118.78 + 4.2 = 1,499.86 um

The energy stage's band takes the rest, 1,979.12 - 1,499.86 - 118.78 =
360.48 um, and the script stops if it comes out under 200 um. In x, the
sample banks and energy banks on the west stand on the core's west edge, and
those on the east and the coherent banks end on its east edge (1,315.68 -
596.48 = 719.20 um and 1,315.68 - 784.48 = 531.20 um). The code buffer stands
4.8 um east of sample bank 1 (``MACRO_GAP_X``), at 611.36 um, and leaves
467.52 um free east of it. West of the coherent banks 521.12 um are free, so
the clock and test pins at mid-height on the west edge face rows.

====== ======================== ========= =========================================
band   from, to (um)            height    logic
====== ======================== ========= =========================================
E      1,618.64 to 1,979.12     360.48    rotator slice 3, energy stage, path list
R      1,076.88 to 1,376.88     300.00    rotator slices 1 and 2, sequencer
L      505.12 to 835.12         330.00    lanes, rotator slice 0
W      126.34 to 386.34         260.00    capture, window
====== ======================== ========= =========================================

Each macro faces the logic that uses it. The three sample banks and the code
buffer face band W from both sides, where capture writes them and the window
reads them. Each coherent bank faces its own rotator slice: bank 0 faces band
L, banks 1 and 2 face band R from both sides, and bank 3 faces band E. The
energy banks face band E, where the energy stage writes them and scans them
into the path list. The floorplan check holds the macros to these
orientations, with their pins towards the logic.

How the floorplan was found
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four plans were tried on the column's core. The first left no way up the
column but over the macros. The second routed, but it put the rotator slices
at both ends of the column, about 1,800 um apart, and missed the fast grade's
23.5 mW and the standard grade's 22.0 mW. The third set the stages in the
pipeline's order and met power, but missed setup on the one sample bank that
stood across a back-to-back pair from the window. The committed plan keeps
that order with all three sample banks facing the window's band.

======= ============================================ =============================================
run     plan                                         result
======= ============================================ =============================================
32 A    seven rows, sample and energy banks side by  global routing stopped: 821 nets had to
        side at the height of the coherent rows      cross the middle third, where the router
                                                     counted 658 tracks
32 B    nine levels, coherent and energy banks       2.989 m of wire against the base's 2.585 m,
        east, sample banks west                      25.10 mW at 153.60 MHz and 22.62 mW at
                                                     138.24 MHz, window droop 75.7 mV at the fast
                                                     grade
33      stages in pipeline order, sample bank 2      22.90 mW at the fast grade, sample bank 2's
        back to back with sample bank 1              read to the window missed by 0.087 ns
34      the seven levels above                       22.55 mW at the fast grade, setup +0.104 ns
                                                     and hold +0.044 ns at sign-off
======= ============================================ =============================================

Run 34 left two figures that the column settles with settings of its own: the
skew of the macros' clocks (Clock tree, below) and the rotators' droop (Droop
margins, below).

Pins
~~~~

Every pin stands on the edge of its interface and clear of the macros that
touch that edge, as the floorplan check requires. The west and east pins are on
Metal3 and the south and north pins on Metal2, as in the base.

* The samples enter on the west edge level with band W, from 146.34 to
  366.34 um, 20 um clear of sample banks 0 and 1.
* ``clk`` and ``rst_n`` enter on the west edge within 10 um of the core's
  middle line at 1,052.73 um. ``ring_clk``, ``ring_rst_n``, ``test_mode``,
  ``scan_en`` and chains 0 to 7 stand within 70 um of it.
* The decisions and the path report stand on the east edge level with band E,
  from 1,638.64 to 1,959.12 um, 20 um clear of coherent bank 3 and energy
  bank 1.
* The ring and chain 8 stand on the south and north edges (Ring abutment,
  below).

Ring abutment
~~~~~~~~~~~~~

The four searchers of the column abut, with no channel between them, so the
ring passes from one to the next without a wire of the chip top. Each
``ring_out`` bit stands on the north edge at the x, on the layer and with the
shape of the ``ring_in`` bit that it feeds in the next searcher on the south
edge, and ``scan_out[8]`` stands over ``scan_in[8]`` in the same way, so chain
8 also passes up the column. No other pin stands on either edge.

The 18 pairs are Metal2 pins of 0.2 by 0.72 um, ``RING_PIN_PITCH`` (3.84 um,
eight Metal2 tracks) apart and centred on ``RING_PIN_X`` (662.88 um). Their
centres run from x = 630.24 to 695.52 um, every one on the 0.48 um track grid.
They lie in the middle of the 112.64 um gap that the two macros at each edge
leave, between sample banks 0 and 2 at the south edge (606.56 to 719.20 um)
and between energy banks 0 and 1 at the north edge. The integration notes
(Column outline) list the place of each pin. ``ring_clk`` and ``ring_rst_n``
are not passed up the column, because the chip top brings them to each
searcher, so they enter on the west edge with the other clocks. The floorplan
check's ``abutment`` item holds the placed layout to this rule, and CI runs it
on the column's placement.

Area budget
~~~~~~~~~~~

The outline check holds the routed layout to 53.0% +/- 0.5 point. At 53.5% of
the column's core, 1,460,094 um2, the cells that the column adds over run 31
may take 1,460,094 - 1,454,322 = 5,772 um2, mostly repair buffers and clock
tree on the column's longer wires. The routed column (run 36) holds
1,449,410 um2, 53.11%: 4,912 um2 less than run 31, since the pipeline's
order took the repair buffers down (``runs/r36-column-release-2.1.rst``).

Clock tree
~~~~~~~~~~

The clock tree, the clock gates and their copies come from the base's scripts
and settings. Each SRAM's clock climbs the tree until it leads its read
registers by ``SRAM_CLOCK_LEAD``, as in the base (Fast grade, above). In
run 34 coherent bank 3's clock came 0.490 ns ahead of its read registers, and
the clock report read 0.624 ns of skew with the macros against the 0.6 ns
target. One stage can move a macro's clock by about 0.2 ns, so the column
bounds the climb with ``SRAM_SKEW_BOUND``. A step that would clock a macro
more than that ahead of the latest register at the slow corner, with
placement parasitics, is taken back. Routing adds about 0.17 ns to that
estimate: a bound of 0.45 ns read 0.618 ns of skew (run 35) and 0.35 ns read
0.546 ns (run 36), so the bound is 0.35 ns. The base sets no bound, so its
steps are unchanged.

Routed repair margins
~~~~~~~~~~~~~~~~~~~~~

The flow extracts the routed layout with the nominal rules, and sign-off's slow
corner takes 1.12 times their capacitance (Integration notes, Parasitics). On
the long nets of the column that difference was larger than the repair's
slack. Run 32 read -0.153 ns of setup and a 302.6 fF load at sign-off where
the flow had read +0.06 ns and 270 fF, over the 300 fF limit. So on the column
alone the repair on extracted routes keeps 0.15 ns of setup slack in hand
(``ROUTED_SETUP_MARGIN``) and 11% of each capacitance limit
(``ROUTED_CAP_MARGIN``). The 11% holds a 300 fF limit to 267 fF in the flow,
which the slow corner's factor takes to 299 fF. The base sets neither, so its
repair is unchanged.

Grid and feed points
~~~~~~~~~~~~~~~~~~~~

The grid is the base's script, ``flow/grid.tcl``, unchanged. The TopMetal1
stripes keep their pitch of 75.6 um from the core's west edge, with VSS at
x = 23.68 um and VDD 7.2 um to its east in each pair. On the column's core
that gives 18 VSS stripes, the last at 1,308.88 um, and 17 VDD stripes, the
last at 1,240.48 um, since an 18th VDD stripe at 1,316.08 um would lie past the
core's east edge at 1,315.68 um.

The chip top's TopMetal2 straps are taken as horizontal and 200 um apart for
each net, VDD at y = 100, 300 to 1,900 um and VSS at y = 200, 400 to 2,000 um.
Each crossing with a stripe of the same net is a feed point. That gives 10 on
each stripe, 170 for VDD and 180 for VSS. ``scripts/feed_points.py`` writes
them from the grid into ``signoff/srch_feed_column.toml`` (``make
OUTLINE=column feed-points``), and ``check-feed-points`` holds the committed
file to the placed layout's grid.

Spare grid
~~~~~~~~~~

The spare groups of the path list, the candidate and the ring node are the
base's. The grid's fields follow the core, 5 by 10 fields of 261.12 by
209.03 um, close to the base's 262.20 by 186.30 um. On 5 by 11 fields the
grid's spares took 1.11% of the logic area, over the bound of 1.1%
(``SPARE_GRID_SHARE``). The reach bound stays at 420 um.

Droop margins
~~~~~~~~~~~~~

The excess of each region over the 57.6 mV droop budget is covered by extra
setup uncertainty (Decoupling, above), and each outline has its own row in the
table ``droop_excess_mv_by_outline`` of ``flow/srch_func.sdc``. The droop
check reads the same line (``scripts/checks.mk``).

======== =========================== ===================================
outline  row                         reason
======== =========================== ===================================
base     {window 12.0 rotator 16.0}  run 28 (Decoupling, above)
column   {window 16.0 rotator 20.0}  runs 34 and 43
deep     {window 12.0 rotator 16.0}  runs 37 and 38 (Deep droop margins, below)
======== =========================== ===================================

At the fast grade run 34 read 59.3 mV in the window, 1.7 mV over the budget
and within its 12.0 mV, and 73.1 mV in the rotators, 15.5 mV over. That left
only 0.5 mV in hand under the base's 16.0 mV, where each placement moves the
figures by up to 6 mV. So the column's rotators hold 20.0 mV, 4.5 mV in hand,
which is 255 ps of extra setup uncertainty at 6.5104 ns and 284 ps at 7.2338 ns.
Run 43 read 70.6 mV in the column's window at 7.2338 ns, 13.0 mV over the
budget and beyond the 12.0 mV that the row then held, so the window holds
16.0 mV, 3 mV in hand. On run 45 the column's window reads 60.0 mV and its
rotators 72.1 mV at 7.2338 ns.

Deep-bank derivative
--------------------

A third chip takes a smaller searcher: the same function, bench, constraints
and targets, in the same two revisions and two grades, with the base outline's
1.6:1 shape and pin edges, and one memory changed. The coherent store moves
from four ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (93,180.5 um2 each) to two
``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um, 150,102.4 um2
each): the same 1,024 words in 72,517 um2 less macro area. The base and
column outlines stay exactly as release 2.1 built them. ``OUTLINE=deep``
selects the derivative in every make target; its builds go to
``build/deep/srch`` and ``build/deep/eco/srch``, and its sign-off
configurations are ``srch_deep``, ``srch_deep_fast``, ``srch_deep-eco`` and
``srch_deep_fast-eco``.

The derivative has a design description of its own, ``design_deep.json``. It
adds ``rtl/srch_coherent_pair.sv``, names the 512x64 in its macro list, and
sets the define ``SRCH_DEEP``, which selects the deep store in ``rtl/srch.sv``
and ``rtl/srch_rotator.sv``. Its bench and runs are the locked ones. Without
the define the RTL elaborates as release 2.1's: the base's synthesized
netlist, and the base's and the ECO's placed and routed DEFs and final
netlists, rebuilt from these sources, are byte-equal to release 2.1's.

Deep coherent store
~~~~~~~~~~~~~~~~~~~

Bank b (``u_coherent_bank0`` and ``u_coherent_bank1``, each a
``srch_coherent_pair``) holds bins 2b and 2b + 1, the first and the second bin
of the bank, at address {bin bit 0, delay}. The 512-word macro gives its read
data 6.42 to 6.56 ns after its clock at the slow corner, beyond the fast
grade's 6.5104 ns period and with no room at 7.2338 ns once uncertainty and
OCV are counted, and the kit's Liberty states no minimum cycle time. So each
bank access is followed by one cycle without access, and each bin's pin-edge
register (``pin_first``, ``pin_second``) takes the read data at the second edge
after the read.

The four rotator slices stay in step on one drain, eight cycles a delay,
because the energy stage takes the final fields of all four bins on slice 0's
valid and pairs two bins in each energy word. Both reads of a bank must be back
before the slices take the first field, so the slices see the drain two cycles
late (``srch_drain_delay``): the drain's valid, step, delay and last flag pass
through two registers, and the upper half of the lane's holding register, which
steps 6 and 7 multiply after the chain has shifted, is kept for those steps.
The reads are issued from the drain itself.

Slot table of one bank, in edges of its clock, with D the cycle of the
drain's step 0 of a delay d and R = D + 2 the first bin's read edge of d:

======= ================================================================
edge    the bank and its slices
======= ================================================================
R - 1   the read of the first bin of d is presented (drain step 0 ended)
R       read, first bin, address {0, d}
R + 1   no access; the word settles before R + 2
R + 2   read, second bin, address {1, d}; ``pin_first`` takes the first
        bin's word
R + 3   no access
R + 4   write, first bin of d - 1; ``pin_second`` takes the second bin's
        word; the first bin's fourth field goes to ``hold_first``
R + 5   no access; the slices take field 0 of d
R + 6   write, second bin of d - 1
R + 7   no access; field 1
R + 8   read, first bin of d + 1
R + 9   no access; field 2
R + 10  read, second bin of d + 1; ``pin_first`` takes d + 1's word
R + 11  no access; the slices take field 3 of d, the first bin's from
        ``hold_first``
R + 12  write, first bin of d, whose fourth field comes straight from its
        slice's saturating adder; ``pin_second`` takes d + 1's word
R + 13  no access; field 0 of d + 1
R + 14  write, second bin of d, from its slice's write register
======= ================================================================

The first bin's pin register reloads at R + 10, before the slices take the
fourth field at R + 11, so each bank keeps that 16-bit field in its hold
register from R + 4. The first bin writes in the cycle its fourth field is
summed, one cycle before that field would reach its write register, so its
write data is ``{field 3 from the adder, fields 2 to 0 from the register}``;
the second bin's write waits two cycles in the bank and takes its slice's
write register, whose field 0 changes only at R + 16. The first symbol of an
interval writes without reading, the last reads without writing. Every access
is followed by an edge without one, within a delay and from one delay to the
next. Within a group the lanes drain back to back, which continues the table
from delay to delay. A group takes 256 window steps of at least a cycle each
(``rtl/srch_window.sv``) and its drain at most 12 x 8 = 96 cycles, so the next
group's first read comes at least 160 cycles after the last write of the one
before.

``tools/slot_table.sh`` (``make slot-table``) runs the bench's workload and
random runs with the monitor ``tests/cases/deep_slot_monitor.sv`` beside the
RTL. It plans every event of the table from each drain step 0 and holds each
bank's accesses, each pin-edge register's load (by its enable and by its
value) and the slices' first and fourth fields to their planned edges. It
passed with 73,728 events of 4,096 delays in the workload run and 40,960 of
3,072 in the random run; ``make slot-table-bad``, with the first pin register
loading one edge early (``tests/cases/deep_early_load.patch``), fails it.

The derivative adds two window and update cycles: the bench reads
``window_overhead_cycles`` 225 and ``update_overhead_cycles`` 230 (release
2.1: 223 and 228), under the limit of 300.

Multicycle path and its proof
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's one timing exception, in ``flow/srch_func.sdc`` under
``OUTLINE`` deep: two cycles for setup and hold against the launching edge
itself, from the 512x64 macros' clock pins (``u_coherent_bank*.u_macro/A_CLK``)
to their pin-edge registers (``u_coherent_bank*.pin_first*/D``,
``pin_second*/D``). Its proof is the read-latency model
``model/RM_IHPSG13_1P_512x64_c2_bm_bist.v``, which the derivative's
configurations name for the macro (``signoff/srch_store_512x64.toml``), so that
sign-off's bench, coverage, mutants and gate-level runs of the synthesized and
final netlists all use it. The kit's model gives the read data at the read
edge itself, and cells simulate with no delay, so a register that loads one
edge early would pass every run with it. The project's model drives random
data on ``A_DOUT`` from the read edge until the falling edge before the second
edge after it, and stops the run with an error on an access at the edge after
an access. Sign-off's faults check plants two spoiled cases in every deep
configuration: ``tests/cases/deep_early_load.patch`` (the first pin register
loads at the first edge after the read) fails the bench with wrong path
energies, and ``tests/cases/deep_back_to_back.patch`` (the second bin's write
one cycle early) stops it on the model's error.

The pin registers' enables are in ``srch_coherent_pair`` beside them, as
pipelines of the read strobes that the gated rotator clock runs while the bank
is busy (the bank's ``busy`` keeps the clock gate open). No assertion is kept
in the wrapper: the model holds the rule in every simulation, flat netlists
included, where a wrapper's assertion would be gone.

Deep outline
~~~~~~~~~~~~

The derivative keeps the base's pin margins, 10.08 um east and west and
7.56 um north and south, under its own limit of 2,700,000 um2 on
``die_area_um2`` (``signoff/srch_deep.limits.toml``). Run 31's 1,454,322 um2
of cells and macros by the outline check, less the 72,517 um2 that the deep
banks save, is 1,381,805 um2. The core that holds it at 53% in 1.6:1 is 4,257
sites of 0.48 um by 338 rows of 3.78 um (``flow/outline_deep.mk``):

======================== ===================== =====================
figure                   base (release 2.0)    deep
======================== ===================== =====================
core, sites by rows      4,370 by 345          4,257 by 338
core (um)                2097.60 x 1304.10     2043.36 x 1277.64
core area (um2)          2,735,480             2,610,699
core, width to height    1.6085:1              1.5993:1
die (um)                 2117.76 x 1319.22     2063.52 x 1292.76
die area (um2)           2,793,791             2,667,636
run 31 less 72,517 um2   --                    52.93%
======================== ===================== =====================

Area budget
~~~~~~~~~~~

What the derivative adds over release 2.1's RTL, by item, from the
synthesized netlists of the base and the derivative (the typical Liberty's
cell areas; ``make synth`` and ``make OUTLINE=deep synth``):

================================================ ======== ==============
item                                             flops    area (um2)
================================================ ======== ==============
rotator slices: pin registers and access         -301     -14,726
registers go to the banks
banks' sharing logic (``u_coherent_bank*``):     +336     +16,460
pin-edge and hold registers, read and write
strobes, the second bin's write address
drain delay (``u_drain_delay``): two stages of   +58      +2,841
the drain and the upper half of the hold
register
logic outside the registers: the banks' address  --       +9,555
and write-data selects, the first bin's
unregistered fourth field, sizing
total at synthesis                               +93      +14,131
================================================ ======== ==============

The synthesized netlist grows from 533,688 to 547,819 um2 (+2.6%). The first
routed layout (run 37) holds 1,387,189 um2 of cells and macros, 53.13% of
the core, within the outline check's 53.0% +/- 0.5 point: 5,384 um2 over the
budget's 1,381,805 um2, where routing added 20,448 um2 to the placed
1,366,741 um2 (the base's routing added 29,634 um2 in run 31). The release
layout (run 38) holds 1,385,230 um2, 53.06% by the outline check.

Deep floorplan
~~~~~~~~~~~~~~

The north and south macro rows, the pins and their edges are the base's
(``flow/floorplan_deep.tcl`` is ``flow/floorplan_base.tcl`` with its own
spine): sample banks 1 and 2 and energy bank 1 on the north edge, sample bank
0, the code buffer and energy bank 0 on the south edge, pins facing the
logic. The two 512x64 banks form the spine, back to back about the core's
middle line and centred, 4.2 um apart (``MACRO_GAP_Y``): bank 0 below, its
pins south towards the rotator slices of bins 0 and 1, and bank 1 above
(mirrored about the x axis), its pins north towards those of bins 2 and 3.
The spine is 784.48 um wide against the base's two pairs and their 100 um
gap (1,668.96 um), so the two logic bands join in channels of about 630 um at
both ends of it, where the base's joined in three narrower places. The
macros are placed by query from their wrapper instances, keep the 10 um halo
and the base's gaps, and are never turned by 90 degrees; the floorplan check
holds them to their rows and orientations (``scripts/check_floorplan.tcl``).

Run 37 judged it at placement, at the fast grade's 6.5104 ns on the slow
corner: +0.196 ns of setup slack, no global-route overflow (the two logic
bands' gcells used 60.4% and 63.9% on average, 136 and 66 over 90%, none over
100%), and 1,366,741 um2 placed. No region crowds: the placer spreads the
logic at a density of 0.40, as on the base.

Deep grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the base's script, ``flow/grid.tcl``, unchanged: TopMetal1
stripes at a pitch of 75.6 um from the core's west edge, VSS at x = 23.68 um
and VDD 7.2 um to its east in each pair, 27 of each on the derivative's core,
the last VSS at 1,989.28 um and the last VDD at 1,996.48 um. The Metal5
stripes cross every Metal4 strap of the eight macros (the floorplan check
counts 1,216). The chip top's TopMetal2 straps are taken as horizontal and
200 um apart for each net, as on the base: VDD at y = 100 to 1,100 um and VSS
at y = 200 to 1,200 um, six of each over the die's 1,292.76 um. Each crossing
with a stripe of the same net is a feed point: 162 for VDD and 162 for VSS,
which ``scripts/feed_points.py`` writes into ``signoff/srch_feed_deep.toml``
(``make OUTLINE=deep feed-points``); ``check-feed-points`` holds the committed
file to the placed layout's grid.

Decap rows follow the base's rule (Decoupling, above): every free gap of the
rows less 5% for the repair on extracted routes. Run 37's routed layout holds
83,218 decap cells, 2,816 pF by the Liberty, over the 1,650 pF target (the
base's holds 2,891 pF).

Deep spare grid
~~~~~~~~~~~~~~~

The spare groups of the path list's entries, the candidate and the ring node
are the base's, by the 2.0 plan, the entry groups beside the path list's
entries. The grid keeps the base's 8 by 7 fields, 255.4 by 182.5 um on the
derivative's core: 73 groups, 54 of them on the grid, 9,513 um2 of spares,
1.07% of the logic area (bound 1.1%), and 99% of the logic within 185 um of a
spare (reach 222 um, bound 420 um).

Deep routed repair margins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification asks the derivative to give the flow's routed timing the
slow corner's own scaling of the extraction rules, 1.12 times their
capacitance, in place of the column's margins. The layout tool can't: it
extracts one set of parasitics for both corners of a session, inside each
round of the repair on extracted routes (``repair_routed_timing`` extracts
again after each round's routing), and it has no command that scales
extracted parasitics (``adjust_rc`` is OpenROAD's, which the layout tool does
not implement). Rules scaled by 1.12 for the whole session would time hold at
the fast corner on 1.12 times the capacitance where sign-off takes 0.88,
which would hide hold misses that the hold margin now covers. So the
derivative keeps the column's margins in ``flow/outline_deep.mk``: 0.15 ns of
setup and 11% of each capacitance limit in the repair on extracted routes.

Deep droop margins
~~~~~~~~~~~~~~~~~~

The derivative's row of the droop table is the base's, ``{window 12.0
rotator 16.0}``. Its rotator region's registers, which take the margin, are
the slices' and, in the derivative alone, the shared banks' and the drain
delay's, which run on the rotators' clock beside the slices
(``flow/srch_func.sdc``). The lumped estimate of the worst full-load cycle:

====== ======================== ======================== ======================== ========================
run    window, 138.24 MHz       rotators, 138.24 MHz     window, 153.60 MHz       rotators, 153.60 MHz
====== ======================== ======================== ======================== ========================
37     64.9 mV (7.3 over)       64.5 mV (6.9 over)       63.1 mV (5.5 over)       63.8 mV (6.2 over)
38     66.0 mV (8.4 over)       64.4 mV (6.8 over)       64.4 mV (6.8 over)       63.6 mV (6.0 over)
====== ======================== ======================== ======================== ========================

Every other region is within the 57.6 mV budget. The row keeps at least
3.6 mV in hand for the window and 9.1 mV for the rotators.

Deep clock tree
~~~~~~~~~~~~~~~

The derivative bounds each SRAM's climb up the tree as the column does,
``SRAM_SKEW_BOUND`` of 0.35 ns (``flow/outline_deep.mk``). Without it, in run
37, sample bank 2's clock led its read registers by 0.585 ns and the clock
report read 0.621 ns of skew with the macros at the slow corner; with it, in
run 38, 0.460 ns, with 2.512 ns of insertion (``runs/r37-deep-derivative.rst``).
