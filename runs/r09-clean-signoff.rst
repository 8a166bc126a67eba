Run 9: make signoff from a clean checkout
=========================================

``make signoff THREADS=8`` ran once on a fresh clone of commit 8e2fd42 with an
empty build folder. It synthesized and laid out the base revision, applied the
ECO patch, took the ECO revision from the base's routed database, signed off
both and ran the project's own checks on both routed layouts, with the ECO's
equivalence proof.

::

   SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srch-eco: 31 passed; not applicable: rebuilt, levels, faults

Both runs passed the record check, which holds their main figures within 2%
of ``runs/signoff.csv``. The slack, cell counts and power below are the
recorded ones to the last digit shown, so both layouts rebuilt as before.

======================================= ================ ================
figure                                  base             ECO
======================================= ================ ================
setup WNS, slow                         +0.741 ns        +0.618 ns
hold WNS, fast                          +0.046 ns        +0.046 ns
clock skew                              0.192 ns         0.192 ns
placed cells                            39,322           39,433
cells added, moved                      not applicable   111, 76
utilization                             51.68%           51.72%
power at full load                      22.8 mW          22.8 mW
IR drop                                 0.096%           0.096%
own checks                              pass             pass
idle power, own script                  8.9%             8.9%
equivalence with the RTL (own proof)    placed netlist,  final netlist,
                                        in CI            EQUIVALENT
======================================= ================ ================

The run took 48 minutes on the 15-core machine, most of it in the two sign-off
runs, while a CI run of the same commit shared the machine for its first six
minutes.
