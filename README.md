# Zevio-SRCH

Zevio-SRCH is the decision-directed path searcher of a WCDMA base-station uplink
receiver: one of four identical searchers, in IHP SG13G2 at 138.24 or 153.60 MHz, with ten
SRAM macros. It captures two antennas' samples, correlates each DPCCH symbol
over 256 half-chip delays once the rake's decision for it arrives, adds the
results coherently over up to 16 symbols in four Doppler bins, and reports the
16 strongest paths to the finger manager. It is built at 12 lanes.

![routed layout](doc/srch_layout.png)

This is release 2.0, commit `b355ceb`. Release 1.2 is commit `bd12627`,
release 1.1 commit `4e34e5c` and release 1.0 commit `0d8d7a6`; a clone of the
project's own repository may also carry the tags `v2.0`, `v1.2`, `v1.1` and
`v1.0` on them, as a convenience only. Two revisions are delivered: the base, and the ECO
revision, which adds the ring bit OPTIONS.WIDE to widen the path list's
neighbour suppression to two half-chips (`doc/eco.rst`) and changes metal and
vias alone.

Release 2.0 adds a fast grade. One layout of each revision serves a chip whose
baseband clock is 36 times the chip rate (138.24 MHz, 7.2338 ns, sign-off
configurations `srch` and `srch-eco`) and one at 40 times (153.60 MHz,
6.5104 ns, `srch_fast` and `srch_fast-eco`). The flow closes the layout at the
fast grade's period. To give every unit rows for its decap within one
TopMetal1 stripe pitch, the placement is spread to a density of 0.40, every
free gap takes decap, and a lumped droop estimate runs on every routed layout
(`doc/plan.rst`, Fast grade and Decoupling). The core grew to the die limit,
each SRAM is clocked 0.2 ns ahead of its read registers, each lane has its own
code-pair register, the window's prefill words have a clock gate of their
own, and the layout copies a clock gate whose registers lie in two groups far
apart, so that each group is clocked from its own copy.

## Targets and results

Release 2.0 figures come from `signoff run --record` of each configuration on
the layouts that `make final` and `make eco` build at 8 threads (run 31, flow
of a692523, `runs/r31-clock-gate-copies.rst`), release 1.2 figures from run
16 (`runs/r16-release-1.2.rst`), unless the row names another source.

| target | specification | release 1.2 (run 16), 138.24 MHz | release 2.0, 138.24 MHz (`srch`) | release 2.0, 153.60 MHz (`srch_fast`) | status |
|---|---|---|---|---|---|
| core clock, setup, slow corner | 7.2338 or 6.5104 ns, uncertainty 0.22 ns, 5% OCV | +0.588 ns (func), +1.772 ns (shift) | +0.882 ns (func), +1.652 ns (shift) | +0.159 ns (func), +0.929 ns (shift), TNS 0 | met |
| hold, fast corner | 0.05 ns uncertainty, both modes; 2.0: at least 1.2's +0.027 ns | +0.027 ns | +0.0361 ns | +0.0361 ns | met |
| ring clock | 25 MHz, asynchronous | crossings pass | crossings pass | crossings pass | met |
| port budgets | samples 2.9, decisions 3.6, report 3.25, ring 20 ns | port skew 0.139 ns | port skew 0.108 ns; sdc, constrained and clocks pass | the same | met |
| skew, insertion delay | 0.6 ns, 3.0 ns | 0.242, 2.19 ns | sign-off: skew 0.204 ns, mean arrival 2.78 ns at the slow corner; own report (`make clock-report`): skew 0.442/0.308/0.237 ns with the macros (0.204/0.153/0.133 ns among flops), insertion 2.876/1.814/1.233 ns at slow/typical/fast | the same layout | met (run 30: 3.216 ns) |
| full-load power | at most 22.0 mW (138.24 MHz), 23.5 mW (153.60 MHz) | 20.17 mW, 4.24 mW clock | 20.98 mW, 4.99 mW clock | 23.29 mW, 5.54 mW clock | met |
| idle standard-cell power | at most 15% of full load | 9.7% | 12.2% (2.457 of 20.189 mW), `tools/idle_power.sh` | 12.1% (2.706 of 22.410 mW) | met |
| placed cells | 1.2: at most 38,000 at 12 lanes, spares and their ties aside | 38,772, 37,936 without spares and ties | 40,483 in sign-off's count; 39,540 without the 943 spares and spare ties | the same | missed: over 38,000 (open) |
| static IR drop | 3% per rail | 0.087% | 0.074% | 0.083% | met |
| outline | 1.6:1, 53% +/- 0.5, die at most 2,794,000 um2 | core 2079.36 x 1300.32 um, 53.27%, die 2,761,793 um2 | core 2097.60 x 1304.10 um (1.6085:1), 53.17%, die 2,793,791 um2 | the same | met |
| window, update overhead | at most 300 cycles each | 223, 228 | 223, 228 | 223, 228 | met |
| DRC, LVS, antennas, routing | no violation | pass | pass (kit's main rules, SRAMs as black boxes) | pass | met |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.9% / 98.9%; 28 of 30, 20 of 20 | 99.9% / 98.7%; 27 of 30, 20 of 20 | the same | met; one survivor listed below |
| supply droop (own estimate) | 2.0: 57.6 mV per region, worst cycle, or a matching setup margin | north-west quarter about 166 mV | window 55.6 mV, rotators 68.6 mV (11.0 mV over, within their 16.0 mV margin), every other region within 57.6 mV | window 54.2 mV, rotators 66.5 mV (8.9 mV over) | met, by setup margin for the rotators |

### ECO revision

| target | specification | release 1.2 (run 16), metal only | release 2.0 (run 31), `srch-eco` | release 2.0, `srch_fast-eco` | status |
|---|---|---|---|---|---|
| function | OPTIONS.WIDE sets W = 2 | bench run `wide`; EQUIVALENT to the patched RTL | bench run `wide` at 7.2338 ns; equiv in sign-off; `make REVISION=eco equivalence`: EQUIVALENT | bench run `wide` at 6.5104 ns; equiv in sign-off | met |
| metal only | 0 cells added, removed, moved or resized | 0; 347 nets rerouted | 108 spare gates and the spare flop take the change; 281 nets change; sign-off's frozen check 8 of 8 | the same layout | met |
| frozen | base layers, clock tree, ports, pins, pin order, outline, TopVia1, TopMetal1 | all unchanged | frozen check 8 of 8, nothing excepted | frozen check 8 of 8 | met |
| new flop | on an existing leaf of the configuration clock and on chain 8 | `u_ring.wide_spare` on `clknet_leaf_5__00516_` | `u_ring.wide_spare` on `clknet_leaf_5__00516_`, on the scan chain after `u_ring.aborted` | the same | met |
| setup, hold | as the base | +0.588 ns, +0.027 ns | +0.882 ns, +0.0366 ns; 20.98 mW | +0.159 ns, +0.0366 ns; 23.29 mW | met |

## What is closed and what is open

Release 2.0 is commit b355ceb. On a clean clone of it, without a build
folder, `make signoff THREADS=8 SIGNOFF_ARGS=--release` rebuilt both
revisions and gave SIGNOFF PASS in all four configurations under `--release`
(`srch` and `srch_fast` 30 checks passed, `srch-eco` and `srch_fast-eco` 31),
with the figures below to the last digit (setup +0.882 and +0.159 ns, hold
+0.0361 and +0.0366 ns, 20.98 and 23.29 mW, 40,483 placed cells), and the
project's own checks of both revisions in both grades passed, the clock
report among them (insertion 2.876 and 2.884 ns); make exited 0 after 60
minutes. CI (`.ci/run` on a clean clone of b355ceb, with an
empty HOME) passed in 6.6 minutes. The kit's extra rules
(`scripts/kit_drc.sh GDS FOLDER extra`) gave 0 markers on run 31's base GDS
(94 minutes on one core) and on its ECO GDS (93 minutes); the clean clone's
DEF is equal to that build's byte for byte.

Closed at release 2.0, run 31 (flow of a692523): all four configurations,
`srch`, `srch_fast`, `srch-eco` and `srch_fast-eco`, give SIGNOFF PASS with
`--record` on one layout of each revision, with both grades' power under
their limits, hold at the fast corner at +0.0361 ns (ECO +0.0366 ns) in both
grades, every region's droop within the budget or the setup margin that the
constraints hold for it, and the clock tree's insertion delay at 2.876 ns at
the slow corner (ECO 2.884 ns) against 3.0 ns. The project's own checks on
run 31's base at 7.2338 ns (`make -k checks-routed delivered-timing`):
four-state reset on the RTL and the final netlist, the clock gates'
assertions, the scan shift through all nine chains, the clock report at
every corner, idle power, gate activity, the droop estimate, the outline,
the views and the delivered timing (within 5 ps of sign-off) pass, and so do
the fast grade's idle power, gate activity, droop and delivered timing (`make
GRADE=fast checks-grade delivered-timing` on the routed inputs). On run 31's
ECO revision `make -k REVISION=eco equivalence checks-routed
delivered-timing` gives EQUIVALENT and the same passes (insertion 2.884 ns,
idle power 12.2%), and its fast-grade checks on its own routed inputs pass
(idle power 12.1%). The constraints take the period as
sign-off's mode variable `CLK_PERIOD`, the hand-off holds resolved
constraints for each grade and mode, the locked bench passes at both grades,
and `tb/pending`, the one list of open items, is empty.

The insertion delay, open at run 30 (3.216 ns), was closed at its cause: the
lanes' holding gates and the window's prefill gate clocked registers 400 to
1,600 um apart, the tree crossed the core to each gate and again to its
registers, and the tree builder balanced every other branch to that way. The
flow now copies such a gate for its second group of registers and leaves the
unit gates where placement puts them (`doc/plan.rst`, Clocks).

Open:

- The kit's density rules were not run, and the GDS has no metal fill.
- Placed cells are 40,483 in sign-off's count, over release 1.2's bound of
  38,000; the final netlist has 1,026 hold buffers and, as spares, 546 grid
  cells, 160 entry cells, 10 candidate, 9 ring and 7 read cells (spare flops
  among them) and 211 spare ties.
- The droop figures are this project's lumped estimate (`make
  droop-estimate`), with no grid resistance, inductance or package, against a
  budget of 57.6 mV that the block sets itself. The rotators are held to it
  by extra setup uncertainty on their registers (16.0 mV, and 12.0 mV for the
  window, `flow/srch_func.sdc`), not by decap alone.
- The IR-drop feed points assume the chip top's TopMetal2 straps run
  horizontally, 200 um apart for each net (`doc/integration.rst`).
- Mutant survivor 12 inverts the test enable of the window's clock gate, which
  then stays open in functional mode. Every register behind it has its own
  load condition, so the change is one of power alone and no port sequence
  can show it. The two path-list survivors of release 1.2 remain
  (`doc/verification.rst`, Mutants).
- The fast grade's power comes from the bench's case data, which spaces
  samples 36 cycles apart, so capture and its sample-bank writes run 11% more
  often than in a chip at 40 times the chip rate.
- The ECO uses all 32 NOR4 of the entry groups, the ECO bench swaps
  `ring_registers` for `wide`, and the ECO's net search is no proof (the
  equivalence of the final netlist is).
- Synthesis infers no clock gates; the units', lanes' and prefill gates are
  written in the RTL, and the layout's copies of the inner ones are proven
  equal by the equivalence checks, not written in the RTL.
- The tree builder's latency moves by 0.2 to 0.5 ns between neighbouring
  settings of the copy distance (`runs/r31-clock-gate-copies.rst`), so a
  change upstream of the tree can move insertion again; the clock report
  measures it on each routed layout.
- The delivered DEF passes through `flow/def_joins.tcl` and `.py`, which
  rewrite in OpenROAD's order the wiring of any net that OpenROAD's reader
  takes as open (one net in run 27, none in runs 28 to 31).
- Runs 26 to 30 took the ECO revision's fast-grade idle power, gate activity
  and droop with the base's parasitics (a fault of `make signoff`, mended in
  817506d); run 31's come from the ECO's own SPEF.

## Use

The test command, which CI runs on a clean checkout:

    make ci

It runs the RTL checks of the sign-off (lock, design, bench, coverage,
mutants) on the base in the standard grade, lock, design and bench in the
fast grade, and design and bench of the ECO revision in both, then the slow
library's delay per mV, the flow through detailed placement at the fast
grade's period, its guards on spoiled inputs, equivalence of the placed
netlist with the RTL, the early sign-off of both grades' constraints, the
floorplan, tie, spare and scan check, the four-state reset check, the clock
gates' assertions and the scan shift through every chain, each with its
spoiled case.

Each revision and its views rebuild from a clean checkout:

| command | builds |
|---|---|
| `make final THREADS=8` | the base: synthesis, layout with spares and decap, GDS, LEF, netlist, SPEF and timing view of each corner, resolved SDC of each mode, in `build/srch/final` |
| `make eco THREADS=8` | the base, then `eco/wide.patch` applied to a copy of the sources and the metal-only ECO revision taken from the base's routed database to the same views, in `build/eco/srch/final` |
| `make signoff THREADS=8` | both, then the whole sign-off of each in both grades (`srch`, `srch_fast`, `srch-eco`, `srch_fast-eco`), the project's own checks on each routed layout with the clock-dependent ones (idle power, gate activity, droop, delivered timing) at both periods, the views checks and the ECO's equivalence proof |
| `make droop-estimate`, `make delay-per-mv`, `make clock-report` | the lumped droop by region, the slow library's delay per mV, and skew, insertion and each SRAM's clock lead at every corner; `GRADE=fast` takes the clock-dependent checks to 6.5104 ns |
| `make kit-drc`, `make kit-drc-extra`, `make metal-density` | the kit's metal tables and strict antenna deck, its extra rules, and each metal layer's density, on the base GDS (`REVISION=eco` for the ECO) |
| `make gate-activity`, `make repair-census`, `make size-table`, `make decap-capacitance` | activity and power by clock gate and unit, the layout's added cells by kind, cells by unit, and the decap cells' capacitance |

Release 1.2 stays buildable from its commit: `git checkout bd12627` and `make
signoff THREADS=8` rebuild and sign off both of its revisions at 138.24 MHz,
as `runs/r16-release-1.2.rst` records. Its sign-off configurations read
`signoff/pending`, which release 2.0 replaces with `tb/pending`. Release 1.1
builds the same way from `4e34e5c` (`runs/r14-release-1.1.rst`) and release
1.0 from `0d8d7a6` (`runs/r12-release-1.0.rst`).

Views and reports are listed in `doc/integration.rst`.

The project needs the installed `signoff` command for its sign-off, OpenROAD
for pictures and checks, KLayout for the GDS and the kit's decks, ngspice for
the decap cells' capacitance, and the team's synthesis, layout, simulation and
equivalence tools, which `tools/README.rst` lists with their versions and
steps. Build outputs go to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, plan, integration notes, verification, design review |
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the ECO revision's patch and the script that applies it |
| `model/` | the reference model in Python |
| `tb/`, `tests/cases/` | the locked testbench, its generated cases, the list of open items (`tb/pending`) and the project's spoiled cases |
| `flow/` | constraints by mode and the layout scripts, one per stage |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both grades and revisions, and the locked limits |
| `runs/` | records of the runs that decided something |
