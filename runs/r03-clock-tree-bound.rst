Run 3: skew bound of the clock tree
===================================

The first clock trees were built on the placed 12-lane design (RTL of commit
7d92425, placed slack +0.84 ns) with the flow of the uncommitted working tree
of 2026-12-22, at 8 threads. Each trial placed the five unit clock gates in the
spine gap and built the tree with a fanout of 8 at the leaves. No timing repair
followed, so only the tree is compared.

The project's clock report (``scripts/clock_report.sh``, placement estimate,
no derates) counts the SRAMs' clock pins with the registers. With the builder
bounded at the 0.6 ns target itself, it reported 565 ps of skew, and the tree
missed the target by the clock report:

::

   clock_report slow clk: 5703 flops and 10 macros, insertion 2.659 ns,
     earliest 2.012 ns (u_coherent_bank2.g_macro.u_macro/A_CLK), skew 0.647 ns
   FAIL clock slow: clk skew 0.647 ns over 0.6 ns

The builder's own figure reads under the report's by about 0.1 ns, most of it
at the SRAMs, whose clock pins arrived up to 0.65 ns before the latest flop. We
tightened the bound rather than move the SRAMs' clocks by hand, since the
builder balances them as sinks once the bound is tight.

=================== ========= ========= =========
skew bound          0.6 ns    0.4 ns    0.3 ns
=================== ========= ========= =========
builder's skew      565 ps    376 ps    236 ps
skew, slow          0.647 ns  0.524 ns  0.306 ns
flops alone, slow   0.245 ns  0.270 ns  0.214 ns
insertion, slow     2.659 ns  2.704 ns  2.592 ns
clock buffers       1,373     1,358     1,554
=================== ========= ========= =========

All three met the 3.0 ns insertion limit. A bound of 0.3 ns left the skew at
half the target for 200 more buffers, so the flow took it. Run 6 later
tightened it to 0.2 ns on the gated RTL. Hold and setup after repair were not
compared between the trials.
