Run 5: which clock gates go to the spine gap
============================================

Runs A to C took every ``sg13g2_slgcp_1`` in the netlist into the spine gap.
That was right for the first RTL, which had the five unit gates alone, but the
RTL of those runs had five more inside the units (sequencer, capture, code
generator and the ring registers). Their registers then hung off a gate in the
middle of the die, and the ring clock, whose port and registers lie on the
south edge, made a detour through the gap. The tree builder reported the ring
clock at its gate 620 ps before its last register, and a latency of 908 to
912 ps in run C (its log lines are in ``tools/README.rst``).

The stage now takes only the gates of the top level (``u_gate_*``) and stops
if it finds other than five. The finer gates stay where placement put them,
beside their registers. Run D repeated the layout stages of run C with this
alone changed (same netlist, flow of the uncommitted working tree of
2026-12-22, 8 threads).

============================== ================= =================
figure                         run C             run D
============================== ================= =================
ring_clk latency (builder)     908 to 912 ps     604 to 612 ps
clk latency (builder)          1,648 to 1,926 ps 1,925 to 2,244 ps
clk skew (builder)             278 ps            319 ps
setup WNS, slow (routed)       +0.771 ns         +0.815 ns
hold WNS, fast (routed)        +0.036 ns         +0.024 ns
DRC / antennas                 0 / 0             0 / 0
============================== ================= =================

The clock gets later by about 0.3 ns, because the finer gates no longer sit
next to the root, and its skew grew. Run 6 takes that up. The routed hold
figure of run D was read with the SRAMs' repair margin still in the
constraints, a fault of the report that run 6 also describes.
