Run 7: own checks on the routed layout
======================================

The layout of run G was built again from commit 842ad10 at 8 threads, from a
clean build folder. Its timing views gave the same slack as in run G (setup
+0.742 ns slow func, hold +0.046 ns fast shift), so the layout is the one that
the whole sign-off run of that commit judged. The project's own checks then
ran on the hand-off outputs (``build/srch/final``) instead of the placed
netlist: the final netlist, the routed DEF and the typical-corner SPEF that
OpenROAD extracted from it. ``make signoff`` now passes these inputs to
``make checks``, while CI keeps the placed netlist.

Idle power rose from 6.9% to 8.9% of full load. The placed netlist had no clock
tree, no hold buffers and estimated wires, so both windows were cheaper there,
and the idle window, in which the capture path and the free-running tree keep
switching, lost more of its advantage.

::

   idle_power load: standard cells 22.043 mW, macros 0.842 mW (left out), total 22.885 mW
   idle_power idle: standard cells 1.965 mW, macros 0.041 mW (left out), total 2.006 mW
   idle_power: idle 1.965 mW is 8.9% of full load 22.043 mW (limit 15%)
   SCAN chain 5: 717 flops, 300 bits arrived after exactly 717 shifts
   SCAN chain 8: 105 flops, 912 bits arrived after exactly 105 shifts
   SCAN PASS: 9 chains shifted
   check_outline: 39322 cells 685036 um2, macros 755099 um2, core 2786826 um2, utilization 51.68% (limit 53%)

========================================= ===================== =====================
check                                     placed netlist        routed layout
========================================= ===================== =====================
idle standard-cell power, share of load   6.9% (1.003 of        8.9% (1.965 of
                                          14.577 mW)            22.043 mW)
scan shift, chains and lengths            9, 105 to 717 flops   9, 105 to 717 flops,
                                                                pass
four-state reset check, netlist           synthesized netlist,  final netlist, 733
                                          pass                  checks, pass
skew and insertion, slow, extracted       not applicable        0.333 ns, 2.295 ns
                                                                (flops alone 0.193 ns)
skew and insertion, fast, extracted       not applicable        0.141 ns, 0.960 ns
utilization, core aspect                  not applicable        51.68%, 1.6013:1
========================================= ===================== =====================

Every check passed. The idle figure uses the standard cells alone, as the
specification asks. The macros, left out of both windows, draw 0.842 mW at full
load and 0.041 mW idle.
