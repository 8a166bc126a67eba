Run 46: hold uncertainty on the droop pins, and buffered SRAM clock steps, release 2.5
=====================================================================================

The functional constraints put each droop region's margin on the clock pins
of the window's and the rotators' registers as setup uncertainty. A pin's
uncertainty replaces its clock's for both checks, so those pins now carry
the specification's 50 ps of hold uncertainty beside it (``-hold 0.05``,
``flow/srch_func.sdc``): 2,226 pins in the base and the column, 2,317 in the
derivative. The flow's own pin uncertainties follow the same rule: the path
list's loop margin in ``flow/cts.tcl`` and ``flow/route.tcl``, and the hold
margins on the SRAMs' and reset synchronizers' clock pins in
``flow/load.tcl``, which keep 0.22 ns of setup beside them.

A timing session on run 45's derivative at the fast corner (the layout of
``b299af6``) shows what the change does: with the earlier constraints the
window's worst hold end (``u_window.code_position[2]``) was required at
0.99 ns, with the new ones at 1.04 ns, and the worst end of the rotator
region (``u_drain_delay.wait_delay[0]``) fell from +0.13 to +0.08 ns. Every
layout of this run was first rebuilt with the new constraints alone: the
hold repair changed nothing, and all six DEFs came out byte for byte as run
45's.

The SRAM clock climb (``doc/plan.rst``, Fast grade) had stopped three sample
banks short of ``SRAM_CLOCK_LEAD`` (0.2 ns), where the next step would have
driven the macro's clock pin over ``SRAM_CLIMB_SLEW``. Such a step now tries
a buffer of the macro's own (``SRAM_CLIMB_BUFFER``, ``sg13g2_buf_8``) at the
driver of the net above. The log of ``flow/cts.tcl`` (placement parasitics,
slow corner):

======================= ====================== ============== =================== ====================
product, macro          direct step's slew     lead before    lead with buffer    pin slew with buffer
======================= ====================== ============== =================== ====================
base, sample bank 1     0.821 ns               0.155 ns       0.202 ns            0.167 ns
base, sample bank 2     0.782 ns               0.091 ns       0.165 ns            0.156 ns
derivative, bank 2      0.608 ns               0.069 ns       0.201 ns            0.115 ns
======================= ====================== ============== =================== ====================

The column takes no buffer, and its layout is run 45's, byte for byte. The
same log now gives each step's slew, lead cost and skew against their
bounds: the derivative's bank 2 took its first step at 0.491 ns of slew and
0.113 ns ahead of the latest register, against bounds of 0.59 and 0.35 ns.

All layouts were built by ``make OUTLINE=... final eco THREADS=8`` from the
sources of commit ``e6c4ac2``; later commits add a check, pictures, records
and documents. Setup is sign-off's at 6.5104 ns on the slow corner, the
worst of both modes.

Layouts
-------

======================================= ============== ============== ==============
figure                                  base           column         derivative
======================================= ============== ============== ==============
setup at 6.5104 ns, routed (flow)       +0.107         +0.226         +0.109
setup at 6.5104 ns (s)                  +0.263         +0.097         +0.128
setup at 7.2338 ns (s)                  +0.970         +0.820         +0.835
hold (s)                                +0.0680        +0.0582        +0.0668
power at 7.2338 / 6.5104 ns (s), mW     20.36 / 22.60  20.39 / 22.62  20.58 / 22.84
clock power at 6.5104 ns (s)            5.02 mW        5.31 mW        5.21 mW
area, cells and macros (um2)            1,450,141      1,456,814      1,391,798
placed cells                            39,410         40,336         40,858
spares and their ties                   948            880            975
ECO change paths at 6.5104 ns (flow)    +0.81          +0.58          +0.68
======================================= ============== ============== ==============

The flow's routed setup of the base (+0.107 ns) is the path list's entries,
which carry the flow's extra 0.70 ns of loop margin; sign-off, without it,
reads +0.263 ns on the sample bank 1 to window paths. The derivative's
fast-grade setup is now bound by sample bank 0's window pin 7 (+0.128 ns);
bank 2's window pins, which bound it at +0.104 ns in run 45, gained about
0.13 ns.

Sign-off
--------

``signoff run --record`` (signoff 1.6d) on all twelve configurations, in the
working build, three at a time: SIGNOFF PASS in each.

======================== ========== ========= ======== =========== ======= =============
configuration            setup (ns) hold (ns) power    clock power IR drop cells changed
======================== ========== ========= ======== =========== ======= =============
``srch``                 +0.970     +0.0680   20.36 mW 4.52 mW     0.059%  --
``srch_fast``            +0.263     +0.0680   22.60 mW 5.02 mW     0.066%  --
``srch-eco``             +0.970     +0.0680   20.36 mW 4.52 mW     0.059%  0
``srch_fast-eco``        +0.263     +0.0680   22.60 mW 5.02 mW     0.066%  0
``srch_column``          +0.820     +0.0582   20.39 mW 4.78 mW     0.074%  --
``srch_column_fast``     +0.097     +0.0582   22.62 mW 5.31 mW     0.082%  --
``srch_column-eco``      +0.820     +0.0582   20.39 mW 4.79 mW     0.074%  0
``srch_column_fast-eco`` +0.097     +0.0582   22.62 mW 5.31 mW     0.082%  0
``srch_deep``            +0.835     +0.0668   20.58 mW 4.69 mW     0.084%  --
``srch_deep_fast``       +0.128     +0.0668   22.84 mW 5.21 mW     0.093%  --
``srch_deep-eco``        +0.835     +0.0668   20.58 mW 4.69 mW     0.084%  0
``srch_deep_fast-eco``   +0.128     +0.0668   22.84 mW 5.21 mW     0.093%  0
======================== ========== ========= ======== =========== ======= =============

In each run's constraints as read (``timing/func/fast_1p32V_m40C/effective.sdc``),
2,226 pins of the base and the column and 2,317 of the derivative carry
``set_clock_uncertainty -setup`` and the same pins ``-hold 0.05``.
signoff 1.6d has no check for a pin that takes one of the two alone; other
versions of the command report one as ``NAME:sdc:uncertainty/func``. The
project's own ``make uncertainty-pairs`` reads the delivered constraints for
it; on ``b299af6``'s derivative it fails on 2,317 pins of
``srch_func_slow.sdc``, and its spoiled case (``make uncertainty-pairs-bad``)
fails as it must.

Excerpt of ``signoff run --record signoff/srch_deep_fast.toml`` (run 46)::

   PASS  slack        42 of 42 items passed
   PASS  sdc          23 of 23 items passed
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch_deep_fast: 30 passed; not applicable: frozen, rebuilt, levels, record

Machines
--------

On two other machines, ``make signoff`` on a clean checkout of ``b299af6``
failed ``srch_deep_fast`` and ``srch_deep_fast-eco`` at -0.069 ns
(``u_sample_bank2`` ``A_DOUT[46]`` to ``u_window.bank2_pin[46]``, 19 of
12,465 endpoints, 0.315 ns in all). On this machine the same commit rebuilds
the derivative's layout with the same DEFs, byte for byte, at 4 and 8
threads and with the build held to 6 cores, and sign-off reads +0.104 ns
there, with ``bank2_pin[46]`` at +0.115 ns. Shifting this machine's slacks
alike does not give the other machines' list (51 ends would fail, by 1.3 to
1.9 ns in all), so the other machines built a different layout; the cause
was not found here. The bank 2 paths now keep about 0.13 ns more.

Delivered constraints
---------------------

``flow/sdc.tcl`` ran in the layout tool, on its database, and its timer
picked other reference registers than sign-off's OpenROAD session: on run
46's base at 7.2338 ns, fast corner, ``g_lane[3].u_lane.sum[3][12]`` against
sign-off's ``u_window.bank2_pin[2]``, and ``make delivered-timing`` failed by
8.4 ps (setup 2.661 against 2.653 ns). In OpenROAD, on sign-off's own
database and SPEF and on the delivered DEF with the flow's SPEF alike, the
pick is ``u_window.bank2_pin[2]``. The delivered constraints are now
resolved in OpenROAD from the delivered DEF (commit ``cccaa3c``); OpenROAD's
``with_output_to_variable`` runs its body in its own scope, so
``flow/sdc.tcl`` reads the constraints itself and fails on a warning, an
error or no clock (seen on a file that names a missing port).

The project's own checks
------------------------

``make OUTLINE=... checks-routed`` at 7.2338 ns, ``GRADE=fast checks-grade``
at 6.5104 ns on the routed outputs, the same with ``REVISION=eco`` and
``equivalence``, ``delivered-timing`` at both grades and
``uncertainty-pairs`` on both revisions (the derivative's outline and views
checks with ``make -k``, after its droop check fails):

==================================== ===================== ===================== =====================
check                                base                  column                derivative
==================================== ===================== ===================== =====================
clock report, slow: insertion, skew  1.990 ns, 0.555 ns    2.498 ns, 0.510 ns    2.629 ns, 0.424 ns
idle power, 7.2338 / 6.5104 ns       10.5% / 10.4%         9.9% / 9.8%           10.0% / 9.9%
droop, window, 7.2338 / 6.5104 ns    61.6 / 60.0 mV        60.0 / 58.2 mV        59.9 / 58.5 mV
droop, rotators                      65.4 / 64.0 mV        72.1 / 69.8 mV        69.8 / 67.7 mV
droop, worst quarter                 under the budget      under the budget      60.3 / 58.0 mV (fail)
margins held (window, rotators)      12.0, 16.0 mV         16.0, 20.0 mV         12.0, 16.0 mV
delivered timing within 5 ps         both grades, 0.05 ps  both grades, 0.05 ps  both grades, 0.05 ps
uncertainty pairs                    pass                  pass                  pass
four-state reset, scan shift,        pass                  pass                  pass
gate assertions, outline, views
ECO equivalence (eqcheck)            EQUIVALENT            EQUIVALENT            EQUIVALENT
==================================== ===================== ===================== =====================

The ECO revisions read as their bases, within 0.002 ns of insertion and 0.1
point of idle power. The derivative's north-west
quarter stays over the budget, by 2.7 and 0.4 mV, which the estimate gives
16 to 17 ps and 2 to 3 ps on the quarter's longest register path; the droop
table covers the window and the rotators only.

The kit's decks (``make OUTLINE=... kit-drc``) on the run 46 GDS of the
base's and the derivative's base revisions: 0 markers of the metal tables
(1,567 and 1,561 s) and of the strict antenna deck (3,103 and 3,107 s), at
the lowest priority while sign-off runs took the machine. The column's GDS is
run 45's, byte for byte. The extra rules (``make ... kit-drc-extra``) on the
ECO revisions' GDS of the base and the derivative: 0 markers (11,267 and
11,505 s on one core); on the two base revisions' GDS they had not ended when
this record was written.

CI (``.ci/run`` with an empty HOME) passed in 1,163 s on a clean clone of
``cccaa3c``, while sign-off runs and the kit's decks shared the machine.

Release run: a clean clone of ``80d6300`` with an empty build folder rebuilt
all six layouts, by ``make OUTLINE=... final eco THREADS=8``, with the same
DEF, byte for byte, as the working build's. On that clone, brought to
``72d4067`` (which adds only a check and the record), ``signoff run --release``
gave SIGNOFF PASS in all twelve configurations, three at a time, the record
check among them::

   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srch_deep_fast: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS srch_deep-eco: 32 passed; not applicable: rebuilt, levels

Not run: the kit's density rules and fill.
