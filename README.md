# Zevio-SRCH

Zevio-SRCH is the decision-directed path searcher of a WCDMA base-station uplink
receiver: one of four identical searchers, in IHP SG13G2 at 138.24 MHz, with ten
SRAM macros. It captures two antennas' samples, correlates each DPCCH symbol
over 256 half-chip delays once the rake's decision for it arrives, adds the
results coherently over up to 16 symbols in four Doppler bins, and reports the
16 strongest paths to the finger manager. It is built at 12 lanes.

![routed layout](doc/srch_layout.png)

This is release 1.1, commit `4e34e5c` (tag `v1.1`),
which recovers cells and power from release 1.0 (commit `0d8d7a6`, tag `v1.0`)
and keeps every target of 1.0. Two revisions are delivered: the base, and the
ECO revision, which adds the ring bit OPTIONS.WIDE to widen the path list's
neighbour suppression to two half-chips (`doc/eco.rst`) and is for use once the
customer approves it. The ECO is a script on the base's routed database, with
a frozen clock tree, ports and outline and the same limits, and its final
netlist is proved equal to the patched RTL.

Release 1.1 shares the SRAMs' tie cells, repairs hold by cause, aims the clock
tree at sign-off's slew bar, removes setup buffers on paths with slack, gates
each lane's holding registers with their load condition (the one RTL change
since the freeze at `45d0960`, with an assertion that no write is lost), and
shrinks the outline with the cells (`doc/plan.rst`, Recovery budget of
release 1.1; `runs/r13-recovery-trials.rst`).

## Targets and results

Release 1.1 figures come from `signoff run signoff/srch.toml --record` on the
layout that `make final` builds at 8 threads (run 14, `runs/r14-release-1.1.rst`),
release 1.0 figures from run 11 (`runs/r11-outline-53.rst`), unless the row names
another source.

| target | specification | release 1.0 (run 11) | release 1.1 (run 14) | status |
|---|---|---|---|---|
| core clock, setup, slow corner | 7.2338 ns, uncertainty 0.22 ns, 5% OCV | +0.742 ns (func), +1.644 ns (shift) | +0.534 ns (func), +1.576 ns (shift), TNS 0 | met |
| hold, fast corner | 0.05 ns uncertainty, both modes | +0.109 ns | +0.013 ns | met |
| ring clock | 25 MHz, asynchronous | crossings pass | crossings pass | met |
| port budgets | samples 2.9, decisions 3.6, report 3.25, ring 20 ns | port skew 0.102 ns | port skew 0.161 ns; sdc, constrained and clocks pass | met |
| skew, insertion delay | 0.6 ns, 3.0 ns | 0.201, 2.15 ns (sign-off); 0.278, 2.265 ns at slow (own report) | 0.270, 2.47 ns (sign-off); 0.412/0.262/0.195 ns and 2.584/1.602/1.059 ns at slow/typical/fast (own report, SRAM clock pins included) | met |
| idle standard-cell power | at most 15% of full load | 8.9% | 9.1% (1.758 of 19.290 mW), `tools/idle_power.sh` | met |
| full-load power | at most 22.0 mW (1.1) | 23.04 mW, 5.11 mW clock | 20.08 mW, 4.25 mW clock; own script 20.13 mW (0.3% apart) | met |
| placed cells | at most 38,000 at 12 lanes (1.1) | 40,270 | 37,774 | met |
| static IR drop | 3% per rail | 0.084% | 0.101% (1.21 mV), feed points on an assumed 200 um TopMetal2 strap pitch | met |
| outline | 1.6:1, 53% +/- 0.5 | core 2086.08 x 1304.10 um, 53.24%, die 2,778,594 um2 | core 2079.36 x 1300.32 um (1.599:1), 52.89%, die 2,761,793 um2, goal 2,794,000 | met |
| window, update overhead | at most 300 cycles each | 223, 228 | 223, 228 | met |
| DRC, LVS, antennas, routing | no violation | pass | pass (kit's main rules, SRAMs as black boxes) | met |
| kit's extra rules | outside sign-off | 0 markers in 6,043 s on the 1.0 base GDS (`runs/r14-release-1.1.rst`) | 0 markers in 7,567 s on the 1.1 base GDS, all 272 rules (`make kit-drc-extra`) | met |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.9% / 99.2%; 28 of 30, 20 of 20 | 99.9% / 98.9%; 28 of 30, 19 of 20 | met |

### ECO revision

| target | specification | release 1.0 (run 11) | release 1.1 (run 14) | status |
|---|---|---|---|---|
| function | OPTIONS.WIDE sets W = 2 | bench run `wide`; proved equal to the patched RTL | bench run `wide` on RTL and final netlist; proved equal to the patched RTL (`make REVISION=eco equivalence`: EQUIVALENT) | met |
| change size | at most 300 cells added or moved | 110 added, 48 moved | 110 added, 62 moved, 0 removed or resized; 510 nets rerouted (sign-off's frozen figures) | met |
| frozen | clock tree and macros | unchanged but the new flop | clock tree, ports, pins and outline unchanged but the new flop; macro DEF lines equal to the base's | met |
| new flop | on an existing clock leaf and scan chain | leaf `clknet_leaf_4__00516_`, chain 8 after `u_ring.intervals_m1[0]` | leaf `clknet_leaf_3__00516_`, chain 8 after `u_ring.coherent_m1[0]` | met |
| setup, hold | as the base | +0.562, +0.109 ns | +0.375 ns slow, +0.013 ns fast; every other figure within 1% of the base (power 20.08 mW, 37,884 cells, 52.94%) | met |

## What is closed and what is open

Closed at release 1.1: every target of the tables above on both revisions,
with the cells and power of 1.1 (`runs/r14-release-1.1.rst`). Both revisions
also pass `signoff run --release` on the release commit `4e34e5c` (tag
`v1.1`), and one `make signoff` on a clean clone of it rebuilt both routed
layouts byte for byte equal to run 14's and passed every check in 61 minutes.
CI (`make ci`) passed on a clean clone of `f6ebcaf` in 9 minutes. Closed at
release 1.0 and kept: the outline rule, the hand-off views and their checks
(`make check-views`, and `make delivered-timing`, which times the delivered
netlist, SPEF and SDC alone against sign-off), and the power reports.

Open:

- The IR-drop feed points assume the chip top's TopMetal2 straps run
  horizontally, 200 um apart for each net. The chip top must confirm the pitch
  and provide what `doc/integration.rst` (Pins and power) lists.
- Sign-off's DRC runs the kit's main rules, without its extra rules or density
  checks, as a release of over 10,000 cells does, and treats the SRAMs as black
  boxes. The kit's extra rules run outside sign-off (`make kit-drc-extra`, on
  one core, about two hours) and found no marker on the base GDS of 1.0 or of
  1.1. They were not run on the ECO revision's GDS, and the density rules on
  neither.
- The GDS has no metal fill. The chip top fills it; `doc/integration.rst` gives
  each layer's density.
- Hold at the fast corner reads +0.013 ns at sign-off. The flow repairs to
  +0.03 ns on its own extraction, and sign-off's minimum parasitics read about
  0.02 ns less (`doc/plan.rst`, Hold repair).
- The RTL change of 1.1 moved sign-off's draw of mutants, and one control
  mutant survives in both revisions (`u_seq.have_last` inverted). The bench is
  locked for 1.1, so no test was added, and whether a port sequence can show
  it was not analysed (`doc/verification.rst`, Release 1.1).
- The bench allows 12 runs, so in the ECO revision run `wide` takes the place of
  `ring_registers` and plays its register checks first.
- The ECO script finds the nets to change by simulating the base netlist on
  random patterns. A match there is no proof. The equivalence proofs of the
  final netlist are.
- Synthesis infers no clock gates; the units' and lanes' gates are written in
  the RTL.

## Use

The test command, which CI runs on a clean checkout:

    make ci

It runs the RTL checks of the sign-off (lock, design, bench, coverage, mutants) on
the base and the design and bench checks on the ECO revision, then the
flow through detailed placement, its guards on spoiled inputs, equivalence of the
placed netlist with the RTL, the early sign-off of the constraints, the
floorplan, tie and scan check, the four-state reset check, the clock gates'
assertions and the scan shift through every chain, each with its spoiled case.

Each revision and its views rebuild from a clean checkout:

| command | builds |
|---|---|
| `make final THREADS=8` | the base: synthesis, layout, GDS, LEF, netlist, SPEF and timing view of each corner, resolved SDC of each mode, in `build/srch/final` |
| `make eco THREADS=8` | the base, then `eco/wide.patch` applied to a copy of the sources and the ECO revision taken from the base's routed database to the same views, in `build/eco/srch/final` |
| `make signoff THREADS=8` | both, then the whole sign-off of each, the project's own checks on each routed layout, the views checks, the delivered-timing comparison and the ECO's equivalence proof |
| `make kit-drc`, `make kit-drc-extra`, `make metal-density` | the kit's metal tables and strict antenna deck, its extra rules, and each metal layer's density, on the base GDS (`REVISION=eco` for the ECO) |
| `make gate-activity`, `make repair-census`, `make size-table` | activity and power by clock gate and unit, the layout's added cells by kind, and cells by unit |

Release 1.0 stays buildable from its tag: `git checkout v1.0` (commit
`0d8d7a6`) and `make signoff THREADS=8` rebuild and sign off both of its
revisions as `runs/r12-release-1.0.rst` records.

Views and reports are listed in `doc/integration.rst`.

The project needs the installed `signoff` command for its sign-off, OpenROAD
for pictures and checks, KLayout for the GDS and the kit's decks, and the
team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` lists with their versions and steps. Build outputs go to
`build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, plan, integration notes, verification, design review |
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the ECO revision's patch and the script that applies it |
| `model/` | the reference model in Python |
| `tb/`, `tests/cases/` | the testbench and its generated cases |
| `flow/` | constraints by mode and the layout scripts, one per stage |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | records of the runs that decided something |
