# Zevio-SRCH

Zevio-SRCH is the decision-directed path searcher of a WCDMA base-station uplink
receiver: one of four identical searchers, in IHP SG13G2 at 138.24 MHz, with ten
SRAM macros. It captures two antennas' samples, correlates each DPCCH symbol
over 256 half-chip delays once the rake's decision for it arrives, adds the
results coherently over up to 16 symbols in four Doppler bins, and reports the
16 strongest paths to the finger manager. It is built at 12 lanes.

![routed layout](doc/srch_layout.png)

This is release 1.0, commit `0d8d7a6` (tag `v1.0`). Two revisions are
delivered: the base, and the ECO revision, which adds the ring bit
OPTIONS.WIDE to widen the path list's neighbour suppression to two half-chips
(`doc/eco.rst`) and is for use once the customer approves it. Both give
**SIGNOFF PASS** in whole `signoff run --record` runs (run 11, flow of commit
`bfa910a`, figures in `runs/signoff.csv`), in `signoff run --release`, and in
one `make signoff` from a clean checkout of the release commit, which rebuilt
both routed layouts byte for byte equal and passed the project's own checks,
the views check and the delivered-timing comparison on both in 48 minutes
(runs/r12-release-1.0.rst). The core is sized for the specification's 53% at
1.6:1. The RTL is frozen at commit `45d0960`. The ECO is a script on the base's
routed database, with 110 cells added and 48 moved, a frozen clock tree, ports
and outline and the same limits, and its final netlist is proved equal to the
patched RTL.

## Targets and results

Figures come from `signoff run signoff/srch.toml` on the layout that `make final`
builds at 8 threads with the flow of commit `bfa910a` (run 11), unless the row
names another source. The clean-checkout `make signoff` of release `0d8d7a6`
(run 12) gave the same figures.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup, slow corner | 7.2338 ns, uncertainty 0.22 ns, 5% OCV | WNS +0.742 ns (func), +1.644 ns (shift), TNS 0 | met |
| hold, slow and fast | 0.05 ns uncertainty | +0.109 ns at the fast corner in both modes | met |
| ring clock | 25 MHz, asynchronous | crossings check passes (synchronizers, static configuration) | met |
| port budgets | samples 2.9, decisions 3.6, report 3.25, ring 20 ns | sdc, constrained and clocks checks pass; port skew 0.102 ns | met |
| skew, insertion delay | 0.6 ns, 3.0 ns | 0.201 ns, 2.15 ns (sign-off); 0.278 ns (0.202 ns among flops), 2.265 ns at slow by `scripts/clock_report.sh` | met |
| idle standard-cell power | at most 15% of full load | 8.9% (1.987 of 22.254 mW) on the routed layout with extracted parasitics, by `tools/idle_power.sh` | met |
| static IR drop | 3% per rail | 0.084% (1.01 mV), feed points on an assumed 200 um TopMetal2 strap pitch | met |
| outline | 1.6:1, 53% utilization | core 2086.08 x 1304.10 um (1.600:1), 53.24% by `scripts/check_outline.tcl`; die 2,778,594 um2 against the goal of 2,794,000 | met |
| window overhead | at most 300 cycles | 5,684 - 65,536/12 = 223 | met |
| update overhead | at most 300 cycles | 5,689 - 65,536/12 = 228 | met |
| size | about 30,000 placed cells | 40,270 placed at 12 lanes, as planned in `doc/plan.rst` (Size): 31,741 synthesized plus the layout's buffers and tie cells | planned |
| DRC, LVS, antennas, routing | no violation | pass (kit's main rules, SRAMs as black boxes) | met |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.9% / 99.2%; 28 of 30, 20 of 20 | met |

Total power at full load is 23.0 mW, of which 5.1 mW is the clock tree.

### ECO revision

| target | specification | measured | status |
|---|---|---|---|
| function | OPTIONS.WIDE sets W = 2 | bench run `wide` on RTL and final netlist; netlist proved equal to the patched RTL | met |
| change size | at most 300 cells added or moved | 110 added, 48 moved, 0 removed or resized (sign-off's frozen figures) | met |
| frozen | clock tree and macros | clock tree, ports, pins and outline unchanged but the new flop; macros and their checks pass | met |
| new flop | on an existing clock leaf and scan chain | leaf `clknet_leaf_4__00516_` of the configuration clock, chain 8 after `u_ring.intervals_m1[0]` | met |
| setup, hold | as the base | +0.562 ns slow, +0.109 ns fast | met |
| every other target | as the base | skew 0.200 ns, IR 0.084%, idle power 8.9%, utilization 53.29%, DRC/LVS/antennas clean | met |

## What is closed and what is open

Closed at release 1.0: every target of the tables above, sign-off of both
revisions, the outline at 53% and 1.6:1, hold at +0.109 ns after the repair
target was raised (runs/r11-outline-53.rst), the hand-off views and their
checks (`make check-views`, and `make delivered-timing`, which times the
delivered netlist, SPEF and SDC alone within 4 ps of sign-off), and the power
reports (runs/r11-power.rst).

Open:

- The IR-drop feed points assume the chip top's TopMetal2 straps run
  horizontally, 200 um apart for each net. The chip top must confirm the pitch
  and provide what `doc/integration.rst` (Pins and power) lists.
- Sign-off's DRC runs the kit's main rules, without its extra rules or density
  checks, as a release of over 10,000 cells does, and treats the SRAMs as black
  boxes. The kit's full deck, run by hand on the release's base GDS, found
  nothing in its main tables but the SRAM layouts' own 8,192
  `metal1_pin_Offgrid` markers, and did not finish its extra rules in
  96 minutes (runs/r12-release-1.0.rst). Outside sign-off, the kit's Metal1 to
  Metal5 tables and its antenna deck without diode credit found no marker on
  either merged GDS of run 11 (`scripts/kit_drc.sh`, runs/r11-outline-53.rst).
- The GDS has no metal fill. The chip top fills it; `doc/integration.rst` gives
  each layer's density.
- The bench allows 12 runs, so in the ECO revision run `wide` takes the place of
  `ring_registers` and plays its register checks first.
- The ECO script finds the nets to change by simulating the base netlist on
  random patterns. A match there is no proof. The equivalence proofs of the
  final netlist are.
- Synthesis infers no clock gates; the units' gates are written in the RTL.

## Use

The test command, which CI runs on a clean checkout:

    make ci

It runs the RTL checks of the sign-off (lock, design, bench, coverage, mutants) on
the base and the design and bench checks on the ECO revision, then the
flow through detailed placement, its guards on spoiled inputs, equivalence of the
placed netlist with the RTL, the early sign-off of the constraints, the
floorplan and scan check, the four-state reset check and the scan shift through
every chain.

Each revision and its views rebuild from a clean checkout:

| command | builds |
|---|---|
| `make final THREADS=8` | the base: synthesis, layout, GDS, LEF, netlist, SPEF and timing view of each corner, resolved SDC of each mode, in `build/srch/final` |
| `make eco THREADS=8` | the base, then `eco/wide.patch` applied to a copy of the sources and the ECO revision taken from the base's routed database to the same views, in `build/eco/srch/final` |
| `make signoff THREADS=8` | both, then the whole sign-off of each, the project's own checks on each routed layout, the views checks, the delivered-timing comparison and the ECO's equivalence proof |
| `make kit-drc`, `make metal-density` | the kit's metal tables and strict antenna deck, and each metal layer's density, on the base GDS (`REVISION=eco` for the ECO) |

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
