Run 11: power reports
=====================

Power of both revisions of run 11 at the typical corner (1.2 V, 25 C), from
``make checks-routed`` and ``make REVISION=eco checks-routed`` on the routed
layouts of the flow of commit bfa910a. ``tools/idle_power.sh`` simulates the
bench's workload run on the routed netlist, takes each window's activity from
it and reads the typical SPEF extracted from the layout. The windows are the
bench's own:

=========== ======================= ===========
window      time in the run (ns)    length (ns)
=========== ======================= ===========
full load   151,064 to 1,275,611    1,124,543
idle        1,278,584 to 1,423,264  144,679
=========== ======================= ===========

Every one of the 40,782 signal nets of the base (40,892 of the ECO revision)
got its activity from the simulation. Registers are the report's sequential
group, and the clock tree its clock group, which holds the tree's buffers and
the clock gates. The SRAMs' figure is their Liberty's internal power alone.

Base revision, in mW::

   group                 full load      idle
   registers               13.347      0.761
   combinational logic      3.774      0.258
   clock tree               5.134      0.968
   macros                   0.842      0.041
   total                   23.096      2.028

ECO revision, in mW::

   group                 full load      idle
   registers               13.347      0.761
   combinational logic      3.775      0.258
   clock tree               5.134      0.968
   macros                   0.842      0.041
   total                   23.098      2.029

Idle standard-cell power is 1.987 mW against 22.254 mW at full load on the
base (8.9%) and 1.988 against 22.256 mW on the ECO revision (8.9%), under the
specification's 15%. Sign-off's own power check on the same layouts read
23.04 mW at full load for each, 5.11 mW of it in the clock tree.

The lines of the base's report at full load::

   Group                  Internal  Switching    Leakage      Total
                             Power      Power      Power      Power (Watts)
   ----------------------------------------------------------------
   Sequential           1.2568e-02 7.7460e-04 4.0644e-06 1.3347e-02  57.8%
   Combinational        1.2441e-03 2.5259e-03 4.1437e-06 3.7742e-03  16.3%
   Clock                1.6526e-03 3.4806e-03 5.4274e-07 5.1338e-03  22.2%
   Macro                8.3998e-04 0.0000e+00 1.5841e-06 8.4157e-04   3.6%
   ----------------------------------------------------------------
   Total                1.6304e-02 6.7812e-03 1.0335e-05 2.3096e-02 100.0%
