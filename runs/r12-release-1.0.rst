Run 12: release 1.0
===================

Release 1.0 is commit 0d8d7a6, tagged ``v1.0``. Its layouts are those of
run 11: later commits up to it changed only the written constraints, checks
and documents, and the base's and ECO's final databases rebuilt byte for byte
equal after the change of ``flow/final.tcl`` (md5 of ``9_final.odb``).

Release sign-off
----------------

``signoff run --release`` ran on both revisions in the working tree of the
release, on the layouts of run 11, one after the other. A release runs every
check, compares the main figures with ``runs/signoff.csv`` and allows no open
item. For a block of over 10,000 cells it leaves out the kit's extra DRC rules.

::

   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srch-eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed 24 of 24 figures on the base and 25 of 25 on the ECO
revision. The runs took 15 and 17 minutes.

Sign-off's notes say what its checks left out, on both revisions:

* DRC ran without the kit's extra rules and without density, and treats the
  SRAMs as black boxes, as LVS does.
* The equivalence check is no full proof for 12 compare points of the base and
  13 of the ECO revision (``u_energy.s1_high_low[0][10]`` and others), which
  rest on 20,000 random cycles. The own proof of the ECO's final netlist
  (``make REVISION=eco equivalence``) gave EQUIVALENT.
* Power comes from a run without cell delays, so glitch power is left out.
* The router's checker skips some LEF58_ENCLOSURE rules, and nets with a
  non-default rule were held to the LEF's spacing.
* The static crossings (``u_ring.code_number`` and the other configuration
  registers) are listed with a reason and not verified by the check.

Clean checkout
--------------

``make signoff THREADS=8`` ran once on a fresh clone of the release commit
(``git checkout v1.0``) with no ``build/`` folder. It synthesized and laid out
the base, applied the ECO patch, took the ECO revision from the base's routed
database, and signed off both, each followed by the project's own checks on its
routed layout, the views check and the delivered-timing comparison, and for
the ECO its equivalence proof. It took 47 minutes 46 seconds and exited 0.

::

   SIGNOFF PASS srch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS srch-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check had nothing to compare in a clone outside the project's own
folder, so it printed N/A there; it passed in the release runs above. Both
record checks passed. The routed DEF of each revision came out equal byte for
byte to that of run 11, and every figure below equals run 11's.

======================================= ================ ================
figure                                  base             ECO
======================================= ================ ================
setup WNS, slow                         +0.742 ns        +0.562 ns
hold WNS, fast                          +0.109 ns        +0.109 ns
clock skew, insertion                   0.201, 2.15 ns   0.200, 2.15 ns
placed cells                            40,270           40,380
cells added, moved                      not applicable   110, 48
utilization (own check)                 53.24%           53.29%
die area                                2,778,594 um2    2,778,594 um2
power at full load                      23.0 mW          23.0 mW
IR drop                                 0.084%           0.084%
idle power, own script                  8.9%             8.9%
four-state reset, scan shift            pass             pass
skew and insertion at slow, own report  0.278, 2.265 ns  0.278, 2.265 ns
ECO equivalence with the patched RTL    not applicable   EQUIVALENT
======================================= ================ ================

The power reports of this run equal the excerpts of ``runs/r11-power.rst``.

Views and constraints
---------------------

``make check-views`` passed on both revisions: the netlist has 132 port bits
(69 inputs, 63 outputs), the LEF and the routed DEF 134 pins with VDD and VSS,
the LEF's outline equals the DEF's die of 2106.24 x 1319.22 um, and each of
the three timing views has the 132 pins. ``make delivered-timing`` read only
the final netlist, the corner's SPEF, the delivered SDC of the mode and the
kit's and macros' Liberty, one corner a session, and compared with sign-off's
report of the same run (ns, difference in ps):

::

   base
   mode   corner  setup WNS delivered / sign-off  diff   hold WNS delivered / sign-off  diff
   func   slow         0.7424 / 0.7425            -0.1        0.3178 / 0.3165           +1.3
   func   fast         2.6246 / 2.6234            +1.2        0.1073 / 0.1086           -1.3
   shift  slow         1.6405 / 1.6437            -3.2        0.3178 / 0.3165           +1.3
   shift  fast         5.0152 / 5.0115            +3.7        0.1066 / 0.1086           -2.0

   ECO
   func   slow         0.5587 / 0.5621            -3.4        0.3178 / 0.3165           +1.3
   func   fast         2.6139 / 2.6133            +0.6        0.1071 / 0.1085           -1.4
   shift  slow         1.6389 / 1.6422            -3.2        0.3178 / 0.3165           +1.3
   shift  fast         5.0148 / 5.0111            +3.7        0.1072 / 0.1085           -1.3

Every figure lies within 5 ps. The largest differences are in setup, and the
shift mode's worst setup path is the ring-to-core crossing, which is bounded
without clock latency, so its slack is data delay alone. The difference there
is taken to come from the parasitics: the delivered SPEF and sign-off's own
extraction use the same rules, but only the SPEF scales resistance
(``doc/integration.rst``, Parasitics). This was not traced path by path.

Each check was seen to fail on a spoiled input: ``make check-views-bad`` flips
a LEF pin's direction, renames a pin, changes the LEF's size and a supply's
use, and drops and flips pins of the slow view, and every item is reported;
``make delivered-timing-bad`` takes the clock uncertainty out of the delivered
SDC and moves the ring inputs' minimum delay, and six figures fail.

Kit's full deck
---------------

Outside sign-off, the kit's DRC runner (``run_drc.py``, every table, no
density, ``--mp=8``) ran once by hand on the base GDS of the release. Its 38
tables of main rules, offgrid and angle checks finished in 15 minutes: 37
reported no marker, and the offgrid table reported the 8,192
``metal1_pin_Offgrid`` markers of the SRAM layouts' own pins that run 10
found. The part with the extra rules ran as one KLayout process of about one
core and had not finished after 96 minutes, so it was stopped. The extra rules
stay unchecked at release 1.0.
