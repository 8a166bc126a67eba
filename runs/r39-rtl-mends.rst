Runs 39 to 44: the mended RTL in all three layouts, release 2.3
================================================================

Release 2.2's RTL had three faults, common to the base, the column and the
deep-bank derivative:

* The running r of a held or started decision took the difference of two
  17-bit chip counts at 19 bits, so after the count wrapped (every 131,072
  chips, 34 ms) a window never ended and a held decision never started.
* An ABORT or a ring reset waited for the cancelled job's window, which waited
  for capture, so with samples stopped the job never ended.
* A ring reset cleared the configuration registers while the core still read
  them, through the two cycles that its synchronizer takes to cancel the job.

The RTL now takes chip-count differences at 17 bits, lets the window of a
cancelled job read on without waiting for capture, and copies the
configuration into the core's own registers as it takes the start request
(``doc/plan.rst``, Clocks and Window timing). A fourth fault of the same kind
came to light in a scratch simulation of the mend: a cancel that met the
registering of a window start ended the job at once, and the window then ran
after it with its captured count frozen. The sequencer now counts a window
start on its way as busy, and the assertion ``idle_window`` holds every idle
state to an idle window.

The bench shows each fault: the cases ``count_wrap`` and ``stalled_abort``,
played after ``decisions`` and ``abort`` in the runs of those names, fail on
the RTL of release 2.2 (``decisions not taken`` at cycle 1,089,562; STATUS
``0001`` where ``0004`` and then ``0000`` were expected), and the sweep of
cancels against a window start in ``stalled_abort`` fails on the assertion
without the fourth mend (``doc/verification.rst``). The crossings check of
every configuration lists each configuration bit to its copy and nowhere else
(``signoff/srch_common.toml``).

All runs were built by ``make OUTLINE=... final eco THREADS=8``. Setup is at
6.5104 ns on the slow corner, the flow's routed figure or, marked (s),
sign-off's slack group.

Run 39: the first layouts
-------------------------

============================ ============ ============ ============
figure                       base         column       derivative
============================ ============ ============ ============
setup, routed (flow)         +0.211       +0.123       -0.030
setup (s)                    +0.113       +0.028       -0.085
ECO setup (s)                not run      -0.476       not run
============================ ============ ============ ============

Three causes:

* Derivative: the code buffer's clock came 0.419 ns after its read registers'
  (clock report, slow corner), where the tree had placed it 0.113 ns ahead.
  Sample bank 0, about 1,000 um from the buffers of its branch, had stepped
  up onto the net of a 1x buffer (``clkbuf_19_3_0_clk``) that also drives the
  code buffer's branch: that net's other load saw 0.77 ns of slew, the code
  buffer's clock pin 0.52 ns, and sample bank 0's own pin 1.05 ns with
  placement parasitics (0.716 ns in sign-off, over the macros' 0.595 ns).
  The worst path was ``u_code_buffer`` to ``u_window.code_pin[4]``, -0.085 ns.
* Column, ECO: ``u_pathlist.cand_delay_q[7]`` drove 157 fF in 1.01 ns, since
  the change took candidate bits from the flop's own net for seven entries;
  with that mended, -0.227 ns through ``_27971_``, a base XNOR2 of entry 9
  that now drove 66.6 fF in 0.85 ns. The groups of entries 5 and 9 stood 189
  and 195 um from their neighbour terms' drivers: global placement had left
  those drivers beside the entries' registers, and repair moved them over to
  the comparators.
* Column, base: sign-off read +0.028 ns, the lanes' despreading from
  ``u_window.window_word``.

Runs 40 to 42
-------------

Run 40 took back an SRAM's step up the tree when it left a tree load of the
net above with over 0.3 ns of slew: the derivative read +0.082 ns (s) and
passed the slew check. Run 41 anchored each entry's spare group at the
middle of the comparator cells that drive its neighbour term, in all three
outlines (on the final layouts of runs 43 and 44 the groups stand 16, 22 and
27 um on average and at most 43, 72 and 107 um from their terms' drivers in
the base, the column and the derivative), but the derivative's sample bank 2 stayed at its leaf (-0.041 ns ahead of its
registers) and the column's sample bank 1 came 0.34 ns late after the other
sample banks' steps on its branch (-0.042 ns (s)). Run 42 replaced the slew
bound by the rule that stands (``flow/config.mk``, ``SRAM_CLIMB_SLEW``): a
step is taken back when it gives the macro's own clock pin a slew over
0.59 ns or costs another macro over 0.05 ns of its lead.

Run 43: the mended RTL with the fourth mend
-------------------------------------------

Run 43 added the fourth mend and the climbing rule in all outlines.

============================ ============ ============ ============
figure                       base         column       derivative
============================ ============ ============ ============
setup, routed (flow)         +0.256       +0.183       +0.214
setup (s)                    +0.282       +0.036       +0.104
hold (s)                     +0.043       +0.058       +0.050
power at 6.5104 ns (s)       24.50 mW     22.72 mW     22.91 mW
clock power (s)              7.03 mW      4.95 mW      5.46 mW
ECO change paths (flow)      +0.67        +0.84        +0.62
============================ ============ ============ ============

The base's power missed the fast grade's 23.5 mW. Its tree held 1,735
buffers, 175 of them 8x and 24 16x, against the column's 1,620, 63 and 9; 126
of the large buffers drove nets under 150 um across. The tree builder had
warned that it could not keep the 160 um between buffers, with cells up to
311 um apart. A trial of the base's run 41 placement with the old anchors
took 94 large buffers but 3.2 to 3.4 ns of latency, over the clock report's
3.0 ns.

Run 44: the base's tree at 320 um
---------------------------------

With buffers up to 320 um apart (``flow/outline_base.mk``), run 43's base
placement took 1,324 buffers, 82 of them 8x and 20 16x, and 2.1 to 2.3 ns of
latency. The column and the derivative keep run 43.

Sign-off
--------

``signoff run --record`` on all twelve configurations, in the working build,
three at a time: SIGNOFF PASS in each. Base from run 44, column and
derivative from run 43.

======================== ========== ========= ======== =========== ======= =============
configuration            setup (ns) hold (ns) power    clock power IR drop cells changed
======================== ========== ========= ======== =========== ======= =============
``srch``                 +0.940     +0.0329   19.90 mW 4.16 mW     0.081%  --
``srch_fast``            +0.234     +0.0329   22.09 mW 4.62 mW     0.090%  --
``srch-eco``             +0.940     +0.0331   19.90 mW 4.16 mW     0.081%  0
``srch_fast-eco``        +0.234     +0.0331   22.10 mW 4.62 mW     0.090%  0
``srch_column``          +0.759     +0.0577   20.48 mW 4.46 mW     0.068%  --
``srch_column_fast``     +0.036     +0.0577   22.72 mW 4.95 mW     0.075%  --
``srch_column-eco``      +0.759     +0.0577   20.48 mW 4.46 mW     0.068%  0
``srch_column_fast-eco`` +0.036     +0.0577   22.72 mW 4.95 mW     0.075%  0
``srch_deep``            +0.828     +0.0498   20.64 mW 4.91 mW     0.086%  --
``srch_deep_fast``       +0.104     +0.0498   22.91 mW 5.46 mW     0.096%  --
``srch_deep-eco``        +0.827     +0.0498   20.64 mW 4.91 mW     0.086%  0
``srch_deep_fast-eco``   +0.104     +0.0498   22.91 mW 5.46 mW     0.096%  0
======================== ========== ========= ======== =========== ======= =============

Excerpt of ``signoff run --record signoff/srch_fast.toml`` (run 44)::

   PASS  bench        16 of 16 items passed, 30 s
   PASS  crossings    6 of 6 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  slack        42 of 42 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  power        4 of 4 items passed, 411 s
   PASS  mutants      2 of 2 items passed, 474 s
   PASS  drc          3 of 3 items passed, 1028 s
   PASS  routing      6 of 6 items passed, 1321 s
   SIGNOFF PASS srch_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The crossings table (``crossings/crossings.tsv``) gives each configuration
bit one line, to its copy::

   func  u_ring.code_number[0]  ring_clk  u_seq.job_code_number[0]  clk  static/u_ring.code_number

The project's own checks
------------------------

``make -k OUTLINE=... checks-routed delivered-timing`` at 7.2338 ns, ``GRADE=fast
checks-grade delivered-timing`` at 6.5104 ns on the routed outputs, and the
same with ``REVISION=eco`` and ``equivalence``:

==================================== ===================== ===================== =====================
check                                base, run 44          column, run 43        derivative, run 43
==================================== ===================== ===================== =====================
clock report, slow: insertion, skew  2.319 ns, 0.499 ns    2.576 ns, 0.532 ns    2.938 ns, 0.450 ns
idle power, 7.2338 / 6.5104 ns       9.5% / 9.4%           9.6% / 9.4%           10.6% / 10.5%
droop, window, 7.2338 / 6.5104 ns    64.2 / 62.4 mV        70.6 / 68.6 mV        59.1 / 57.5 mV
droop, rotators                      68.8 / 68.4 mV        74.9 / 72.3 mV        64.1 / 62.4 mV
margins held (window, rotators)      12.0, 16.0 mV         12.0, 20.0 mV         12.0, 16.0 mV
delivered timing within 5 ps         both grades           6.5104 ns only        both grades
four-state reset, scan shift,        pass                  pass                  pass
gate assertions, outline, views
==================================== ===================== ===================== =====================

Two column checks fail at 7.2338 ns. The window's droop is 1.0 mV beyond the
12.0 mV that the droop table holds for it. The delivered constraints' fast
corner reads 2.316 ns of setup against sign-off's 2.529 ns: their single
reference register for the port budgets is a rotator register, picked over
both corners, whose clock pin carries the rotators' droop uncertainty, while
sign-off picks a lane register at the fast corner. Both mend in
``flow/srch_func.sdc``, which every layout reads; they stand open in the
README until the next layout of all three products.

The kit's decks (``make OUTLINE=... kit-drc`` and ``kit-drc-extra``, and
``REVISION=eco kit-drc-extra``) on the final GDS: 0 markers of the metal
tables and the strict antenna deck on the three base revisions, 0 markers of
the extra rules on the three base revisions (3,638, 3,547 and 3,697 s on one
core), and 0 markers of the extra rules on the three ECO revisions (3,641,
3,509 and 3,686 s).

Not run: a release run on a clean clone, the kit's density rules and fill.
