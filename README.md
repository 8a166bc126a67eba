# Zevio-SRCH

Zevio-SRCH is the decision-directed path searcher of a WCDMA base-station uplink
receiver: one of four identical searchers, in IHP SG13G2 at 138.24 or 153.60 MHz, with ten
SRAM macros. It captures two antennas' samples, correlates each DPCCH symbol
over 256 half-chip delays once the rake's decision for it arrives, adds the
results coherently over up to 16 symbols in four Doppler bins, and reports the
16 strongest paths to the finger manager. It is built at 12 lanes.

![routed layout](doc/srch_layout.png)

Release 2.2 delivers the block as three products, each handed off in two
revisions and two speed grades. The base outline, a 1.6:1 block, is exactly
release 2.0's layout (commit `b355ceb`). The column outline holds the same
RTL, constraints and targets in a 1:1.6 core that stands on its short side,
for a chip that stacks its four searchers in one column and passes the ring
from one searcher to the next by abutment (`doc/plan.rst`, Column outline);
it is exactly release 2.1's. The deep-bank derivative, new in release 2.2, is
a smaller searcher for a third chip: the same function, bench, constraints,
targets and pin edges in the base's 1.6:1 shape, with the coherent store in
two `RM_IHPSG13_1P_512x64_c2_bm_bist` for four 256x64, each shared by two
Doppler bins, which saves 72,517 um2 of macro area; its die is 2,667,636 um2,
4.5% smaller than the base's (`doc/plan.rst`, Deep-bank derivative). Its
picture is `doc/srch_deep_layout.png`, the column's
`doc/srch_column_layout.png`. The base's and the column's four layouts,
rebuilt from release 2.2's sources, equal release 2.1's byte for byte (routed
and placed DEF, netlist; `runs/r37-deep-derivative.rst`).

Release 2.1 is commit `54c7a31`, release 2.0 commit `b355ceb`. Release 1.2 is
commit `bd12627`, release 1.1 commit `4e34e5c` and release 1.0 commit
`0d8d7a6`; a clone of the project's own repository may also carry the tags
`v2.0`, `v1.2`, `v1.1` and `v1.0`, as a convenience only.

Each product has two revisions: the base, and the ECO revision, which adds the
ring bit OPTIONS.WIDE to widen the path list's neighbour suppression to two
half-chips (`doc/eco.rst`) and changes metal and vias alone. Each layout
serves two speed grades: a chip whose baseband clock is 36 times the chip rate
(138.24 MHz, 7.2338 ns) and one at 40 times (153.60 MHz, 6.5104 ns). The flow
closes every layout at the fast grade's period. The placement is spread to a
density of 0.40, every free gap takes decap, and a lumped droop estimate runs
on every routed layout (`doc/plan.rst`, Fast grade and Decoupling). Each SRAM
is clocked ahead of its read registers, and the layout copies a clock gate
whose registers lie in two groups far apart.

| product | revision | 138.24 MHz | 153.60 MHz | build folder |
|---|---|---|---|---|
| base (1.6:1) | base | `srch` | `srch_fast` | `build/srch` |
| base (1.6:1) | ECO | `srch-eco` | `srch_fast-eco` | `build/eco/srch` |
| column (1:1.6) | base | `srch_column` | `srch_column_fast` | `build/column/srch` |
| column (1:1.6) | ECO | `srch_column-eco` | `srch_column_fast-eco` | `build/column/eco/srch` |
| deep-bank derivative (1.6:1) | base | `srch_deep` | `srch_deep_fast` | `build/deep/srch` |
| deep-bank derivative (1.6:1) | ECO | `srch_deep-eco` | `srch_deep_fast-eco` | `build/deep/eco/srch` |

## Targets and results

The base outline's figures are release 2.0's, from `signoff run --record` on
run 31 (flow of a692523, `runs/r31-clock-gate-copies.rst`); its layout is
unchanged in releases 2.1 and 2.2, and the base's sign-off of release 2.1
gives the same figures. The column's figures come from `signoff run
--record` on run 36 (flow of 629d719, `make OUTLINE=column final eco
THREADS=8`, `runs/r36-column-release-2.1.rst`), and the project's own checks
on the same layouts, unless the row names another source. Release 2.2 did not
run the base's and the column's eight configurations with `--record` again:
their layouts rebuild byte for byte, their rows in `runs/signoff.csv` are
release 2.1's, and the release run's record check holds each run's figures to
them.

| target | specification | base, 138.24 / 153.60 MHz (`srch`, `srch_fast`) | column, 138.24 MHz (`srch_column`) | column, 153.60 MHz (`srch_column_fast`) | status |
|---|---|---|---|---|---|
| core clock, setup, slow corner | 7.2338 or 6.5104 ns, uncertainty 0.22 ns, 5% OCV | +0.882 / +0.159 ns (func), +1.652 / +0.929 ns (shift) | +0.855 ns (func), +1.800 ns (shift) | +0.131 ns (func), +1.077 ns (shift), TNS 0 | met |
| hold, fast corner | 0.05 ns uncertainty, both modes; at least +0.027 ns | +0.0361 ns | +0.0541 ns | +0.0541 ns | met |
| ring clock | 25 MHz, asynchronous | crossings pass | crossings pass | crossings pass | met |
| port budgets | samples 2.9, decisions 3.6, report 3.25, ring 20 ns | port skew 0.108 ns | port skew 0.237 ns; sdc, constrained and clocks pass | the same | met |
| skew, insertion delay (own report, `make clock-report`, with the SRAMs' clock pins) | 0.6 ns, 3.0 ns at every corner | skew 0.442/0.308/0.237 ns, insertion 2.876/1.814/1.233 ns at slow/typical/fast | skew 0.546/0.341/0.229 ns (0.359/0.224/0.146 ns among flops), insertion 2.725/1.704/1.134 ns; sign-off: skew 0.359 ns, mean arrival 2.49 ns | the same layout | met (run 34: 0.624 ns) |
| full-load power | at most 22.0 mW (138.24 MHz), 23.5 mW (153.60 MHz) | 20.98 / 23.29 mW | 20.86 mW, 4.86 mW clock | 23.14 mW, 5.39 mW clock | met (run 32 B: 22.62 and 25.10 mW) |
| idle standard-cell power | at most 15% of full load | 12.2% / 12.1% | 10.2% (2.055 of 20.064 mW) | 10.1% (2.249 of 22.261 mW) | met |
| placed cells, with and without spares and their ties | against run 31 | 40,483; 39,540 without 943 spares and ties | 39,660; 38,785 without 875 spares and ties | the same | 823 fewer than run 31 |
| static IR drop | 3% per rail, feed points of the outline | 0.074% / 0.083% | 0.065% | 0.072% | met |
| outline | 1.6:1 or 1:1.6 +/- 1%, 53% +/- 0.5, die at most 2,794,000 um2 | core 2097.60 x 1304.10 um, 53.17%, die 2,793,791 um2 | core 1305.60 x 2090.34 um (1:1.6011), 53.11%, die 2,791,335 um2 | the same | met |
| window, update overhead | at most 300 cycles each | 223, 228 | 223, 228 | 223, 228 | met |
| DRC, LVS, antennas, routing | no violation | pass | pass (kit's main rules, SRAMs as black boxes) | pass | met |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.9% / 98.7%; 27 of 30, 20 of 20 | the same RTL and bench: 99.9% / 98.7%; 27 of 30, 20 of 20 | the same | met; one survivor listed below |
| supply droop (own estimate) | 57.6 mV per region, worst cycle, or a setup margin that the constraints hold | window 55.6 / 54.2 mV, rotators 68.6 / 66.5 mV within their 16.0 mV margin | window 65.9 mV (8.3 mV over, within its 12.0 mV margin), rotators 72.4 mV (14.8 mV over, within their 20.0 mV margin), every other region within 57.6 mV | window 63.7 mV (6.1 over), rotators 69.4 mV (11.8 over) | met, by setup margin for the window and rotators |

### Deep-bank derivative

The derivative's figures come from `signoff run --record` on run 38 (`make
OUTLINE=deep final eco THREADS=8`, `runs/r37-deep-derivative.rst`) and the
project's own checks on the same layout. Release 2.1's base, the product that
the derivative is measured against, is in brackets.

| target | specification | 138.24 MHz (`srch_deep`) | 153.60 MHz (`srch_deep_fast`) | status |
|---|---|---|---|---|
| core clock, setup, slow corner | as the base | +0.908 ns (func), +1.940 ns (shift) [+0.882] | +0.184 ns (func), +1.217 ns (shift) [+0.159] | met |
| hold, fast corner | at least +0.027 ns, both modes | +0.0624 ns [+0.0361] | +0.0624 ns | met |
| multicycle path, bank to pin-edge registers | proved by the read-latency model | faults check: both spoiled cases fail the bench; `make slot-table` | the same | met |
| skew, insertion delay (own report, with the SRAMs' clock pins) | 0.6 ns, 3.0 ns at every corner | skew 0.460/0.306/0.233 ns, insertion 2.512/1.583/1.086 ns at slow/typical/fast | the same layout | met (run 37: 0.621 ns) |
| full-load power | at most 22.0 / 23.5 mW | 20.50 mW [20.98], SRAMs 0.888 mW [0.854], clock 4.66 mW [4.99] | 22.76 mW [23.29], SRAMs 0.987 mW [0.949], clock 5.17 mW [5.54] | met |
| coherent store's power | beside release 2.1's | two 512x64: 0.127 mW, of which 0.020 mW is the model's random read data on `A_DOUT` [four 256x64: 0.092 mW] | 0.141 mW [0.102 mW] | reported |
| idle standard-cell power | at most 15% of full load | 10.6% (2.079 of 19.677 mW) | 10.5% (2.286 of 21.840 mW) | met |
| placed cells, with and without spares and their ties | against run 31's 40,483 and 39,540 | 40,398; 39,428 without 970 spares and spare ties | the same layout | 85 fewer than run 31 |
| static IR drop | 3% per rail, the derivative's feed points | 0.082% | 0.091% | met |
| outline | 1.6:1 +/- 1%, 53% +/- 0.5, die at most 2,700,000 um2 | core 2043.36 x 1277.64 um (1.5993:1), 53.06%, die 2063.52 x 1292.76 um, 2,667,636 um2 | the same | met |
| window, update overhead | at most 300 cycles each | 225, 230 [223, 228] | 225, 230 | met |
| supply droop (own estimate) | 57.6 mV per region, or a setup margin that the constraints hold | window 66.0 mV (8.4 over), rotators 64.4 mV (6.8 over), within their 12.0 and 16.0 mV | window 64.4 mV (6.8 over), rotators 63.6 mV (6.0 over) | met, by setup margin |
| DRC, LVS, antennas, routing | no violation | pass | pass | met |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.9% / 98.8%; 27 of 30, 20 of 20 | the same | met; three survivors listed in `doc/verification.rst` |
| routed timing against sign-off | the slow corner's own scaling in the flow, else a margin | margin of 0.15 ns and 11% of each capacitance limit, as the column: the layout tool cannot scale extracted parasitics by corner (`doc/plan.rst`, Deep routed repair margins) | | open: margin, not scaling |

### ECO revision

| target | specification | base (run 31), `srch-eco` / `srch_fast-eco` | column (run 36), `srch_column-eco` | column, `srch_column_fast-eco` | status |
|---|---|---|---|---|---|
| function | OPTIONS.WIDE sets W = 2 | bench run `wide` at both periods; equiv; `make REVISION=eco equivalence`: EQUIVALENT | bench run `wide` at 7.2338 ns; equiv in sign-off; `make OUTLINE=column REVISION=eco equivalence`: EQUIVALENT | bench run `wide` at 6.5104 ns; equiv in sign-off | met |
| metal only | 0 cells added, removed, moved or resized | 108 spare gates and the spare flop; 281 nets change | 110 spare gates and the spare flop take the change; 287 nets change; 0 cells changed | the same layout | met |
| frozen | base layers, clock tree, ports, pins, pin order, outline, TopVia1, TopMetal1 | frozen check 8 of 8 | frozen check 8 of 8, nothing excepted | frozen check 8 of 8 | met |
| new flop | on an existing leaf of the configuration clock and on chain 8 | `u_ring.wide_spare` on `clknet_leaf_5__00516_` | `u_ring.wide_spare` on `clknet_leaf_3__00516_`, on chain 8 | the same | met |
| setup, hold | as the base | +0.882 / +0.159 ns, +0.0366 ns | +0.855 ns, +0.0542 ns; 20.86 mW | +0.131 ns, +0.0542 ns; 23.14 mW | met |

On the deep-bank derivative (run 38, `srch_deep-eco` and `srch_deep_fast-eco`):
109 spare gates, 32 of them NOR4, and `u_ring.wide_spare` on
`clknet_leaf_7__00388_` and chain 8 take the change; 283 nets change and 0
cells are added, removed, moved or resized (frozen 8 of 8); setup +0.893 and
+0.170 ns, hold +0.0623 ns, 20.51 and 22.76 mW; the bench run `wide` passes
at both periods and the final netlist is EQUIVALENT to the patched RTL. A
trial of the ECO on run 37's routed base, before it was final, carried the
change on the 2.0 spare plan, so the base was not rebuilt for it.

## What is closed and what is open

Closed in release 2.2, on the derivative's run 38 (`runs/r37-deep-derivative.rst`):
all four deep configurations, `srch_deep`, `srch_deep_fast`, `srch_deep-eco`
and `srch_deep_fast-eco`, give SIGNOFF PASS with `--record`. The derivative
meets every target of release 2.1: setup at both grades, hold at +0.0624 ns,
power at 20.50 and 22.76 mW (0.48 and 0.53 mW under the base's: two fewer
macro clocks and a tree 0.33 mW lighter pay for the deeper macros' 0.035 mW
more), idle power at 10.6% and 10.5%, insertion delay 2.512 ns and skew
0.460 ns with the SRAMs' clock pins at the slow corner, droop within the
budget or the setup margin of its row of the droop table, IR drop 0.082% and
0.091%, and 40,398 placed cells (39,428 without spares and spare ties)
against run 31's 40,483 (39,540). Its ECO revision changes metal and vias
alone (0 cells changed, frozen 8 of 8), and both ECOs are EQUIVALENT to the
patched RTL. The project's own checks on the derivative's routed base pass at
both grades (four-state reset, scan shift through all nine chains, gate
assertions, clock report, idle power, gate activity, droop, outline, views).

The deep store shares each 512x64 bank between two bins, at address
{bin bit 0, delay}, with one cycle without access after each access and the
read data taken at the second edge after the read (`doc/plan.rst`, Deep
coherent store, with the slot table). The multicycle path of two cycles from
the banks to their pin-edge registers is the derivative's one timing
exception; its proof is the project's read-latency model of the 512x64,
which the derivative's configurations name and which sign-off's faults check
shows failing on a pin register that loads one edge early and on an access in
the cycle after an access. `make slot-table` holds the RTL to the slot table.

Release 2.1's base and column layouts of both revisions, rebuilt from release
2.2's sources, equal release 2.1's byte for byte, and their eight
configurations keep release 2.1's figures and sign-off (below).

**Release 2.2 is commit `bf8dce5`.** On a clean clone of it, without a build
folder, `make signoff THREADS=8 SIGNOFF_ARGS=--release` exited 0 after
177 minutes, with SIGNOFF PASS under `--release` in all twelve
configurations and the figures above: base +0.882 / +0.159 ns setup, hold
+0.0361 ns (ECO +0.0366 ns), 20.98 / 23.29 mW; column +0.855 / +0.131 ns,
+0.0541 ns (ECO +0.0542 ns), 20.86 / 23.14 mW; deep-bank derivative +0.908 /
+0.184 ns, +0.0624 ns (ECO +0.893 / +0.170 ns, +0.0623 ns), 20.50 / 22.76 mW.
Each run's record check held its figures to `runs/signoff.csv`, and the
project's own checks of all six layouts passed at both grades, delivered
timing within 5 ps of sign-off among them. The clean clone's synthesized
netlists, placed DEFs, routed DEFs and final netlists equal the working
build's byte for byte for all six layouts, so the base's and the column's
equal release 2.1's (`runs/r37-deep-derivative.rst`, Release 2.2). CI
(`.ci/run` with an empty HOME) passed in 22.8 minutes on a clean clone of
1bb3d82; the commits after it change only documents, run records,
`runs/signoff.csv` and `tools/README.rst`.

The kit's extra rules (`make OUTLINE=deep kit-drc-extra`, and with
`REVISION=eco`) gave 0 markers on the derivative's two final GDS of run 38,
in 5,590 and 5,595 s on one core each (`runs/r37-deep-derivative.rst`).

Open:

- The derivative's routed repair keeps the column's margin of 0.15 ns and
  11% of each capacitance limit in hand, in place of giving the flow's routed
  timing the slow corner's own scaling: the layout tool extracts one set of
  parasitics for both corners inside each round of its repair and cannot
  scale it by corner (`doc/plan.rst`, Deep routed repair margins). Sign-off's
  slack at 6.5104 ns is +0.184 ns where the flow read +0.228 ns.
- The kit's density rules were not run, and no GDS has metal fill.
- The droop figures are this project's lumped estimate (`make
  droop-estimate`), with no grid resistance, inductance or package, against a
  budget of 57.6 mV that the block sets itself. The rotators and the window
  are held to it by extra setup uncertainty on their registers (base and
  derivative 16.0 and 12.0 mV, column 20.0 and 12.0 mV,
  `flow/srch_func.sdc`), not by decap alone.
- The IR-drop feed points of all three products assume the chip top's
  TopMetal2 straps run horizontally, 200 um apart for each net
  (`doc/integration.rst`).
- Mutant survivors: the window clock gate's test enable inverted (survivor 14
  of the derivative's draw, 12 of the base's), which changes power alone and
  no output, and the two path-list survivors of release 1.2
  (`doc/verification.rst`).
- The read-latency model drives random data on the 512x64's outputs while a
  read settles, which sign-off counts as 0.020 mW of the banks' switching
  power at 138.24 MHz; the macros' outputs in silicon hold their last value
  until the new one comes.
- The fast grade's power comes from the bench's case data, which spaces
  samples 36 cycles apart, so capture and its sample-bank writes run 11% more
  often than in a chip at 40 times the chip rate.
- The ECO uses all 32 NOR4 of the entry groups in all three products, the
  ECO bench swaps `ring_registers` for `wide`, and the ECO's net search is no
  proof (the equivalence of the final netlist is).
- Synthesis infers no clock gates; the units', lanes' and prefill gates are
  written in the RTL, and the layout's copies of the inner ones are proven
  equal by the equivalence checks, not written in the RTL.
- The tree builder's latency moves by 0.2 to 0.5 ns between neighbouring
  settings, and one step of an SRAM's clock up the tree by up to 0.3 ns; the
  clock report measures insertion and skew on each routed layout. The
  column's skew keeps 0.054 ns to its target and the derivative's 0.140 ns.
  The column's and the derivative's `SRAM_SKEW_BOUND` is on the tree's
  estimate with placement parasitics.
- The delivered DEF passes through `flow/def_joins.tcl` and `.py`, which
  rewrite in OpenROAD's order the wiring of any net that OpenROAD's reader
  takes as open.

Release 2.1's closure stands as recorded: on a clean clone of 54c7a31,
without a build folder, `make signoff THREADS=8 SIGNOFF_ARGS=--release`
exited 0 after 111 minutes with SIGNOFF PASS in all eight configurations
(setup +0.882, +0.159, +0.855 and +0.131 ns, hold +0.0361, +0.0366, +0.0541
and +0.0542 ns, 20.98, 23.29, 20.86 and 23.14 mW, 40,483 and 39,660 placed
cells, own clock report 2.876 and 2.725 ns of insertion and 0.442 and
0.546 ns of skew, delivered timing within 5 ps); the kit's extra rules gave 0
markers on the column's two GDS and on the base's (`runs/r36-column-release-2.1.rst`,
`runs/r31-clock-gate-copies.rst`). The column's floorplan and settings are
described in `runs/r32-column-floorplan.rst` and `runs/r36-column-release-2.1.rst`.

## Use

The test command, which CI runs on a clean checkout:

    make ci

It runs the RTL checks of the sign-off (lock, design, bench, coverage,
mutants) on the base in the standard grade, lock, design and bench in the
fast grade, and design and bench of the ECO revision in both; the same on the
deep-bank derivative's RTL (`design_deep.json`) with its ECO revision's bench,
and its slot-table check and spoiled case; the lock check of the column's and
the derivative's eight configurations; then the slow library's delay per mV,
the base outline's flow through detailed placement at the fast grade's
period, its guards on spoiled inputs, equivalence of the placed netlist with
the RTL, the early sign-off of both grades' constraints, the floorplan, tie,
spare and scan check, the feed points, the four-state reset check, the clock
gates' assertions and the scan shift through every chain, each with its
spoiled case; and then the column's and the derivative's flows through
detailed placement, each with its floorplan check and spoiled case, the
equivalence of its placed netlist, its feed points and the early sign-off of
its constraints in both grades.

Each revision and its views rebuild from a clean checkout. `OUTLINE=column`
or `OUTLINE=deep` takes any target to the column outline (build folders
`build/column/srch` and `build/column/eco/srch`) or to the deep-bank
derivative (`build/deep/srch` and `build/deep/eco/srch`):

| command | builds |
|---|---|
| `make final THREADS=8` | the base: synthesis, layout with spares and decap, GDS, LEF, netlist, SPEF and timing view of each corner, resolved SDC of each mode, in `build/srch/final` |
| `make eco THREADS=8` | the base, then `eco/wide.patch` applied to a copy of the sources and the metal-only ECO revision taken from the base's routed database to the same views, in `build/eco/srch/final` |
| `make signoff THREADS=8` | both revisions of the three products, then the whole sign-off of each in both grades (the twelve configurations), the project's own checks on each routed layout with the clock-dependent ones (idle power, gate activity, droop, delivered timing) at both periods, the views checks and the ECOs' equivalence proofs |
| `make feed-points`, `make check-feed-points` | the outline's IR feed points from its grid (`signoff/srch_feed_base.toml`, `srch_feed_column.toml`, `srch_feed_deep.toml`), and the committed file held to the grid |
| `make slot-table`, `make slot-table-bad` | the deep-bank derivative's slot table against its RTL, and the spoiled pin register that must fail it |
| `make droop-estimate`, `make delay-per-mv`, `make clock-report` | the lumped droop by region, the slow library's delay per mV, and skew, insertion and each SRAM's clock lead at every corner; `GRADE=fast` takes the clock-dependent checks to 6.5104 ns |
| `make kit-drc`, `make kit-drc-extra`, `make metal-density` | the kit's metal tables and strict antenna deck, its extra rules, and each metal layer's density, on the outline's base GDS (`REVISION=eco` for the ECO) |
| `make gate-activity`, `make repair-census`, `make size-table`, `make decap-capacitance` | activity and power by clock gate and unit, the layout's added cells by kind, cells by unit, and the decap cells' capacitance |

Release 2.2 builds and signs off all three products with `make signoff
THREADS=8` (about three hours on 15 cores). Release 2.1 builds from
`54c7a31` with `make signoff THREADS=8` (both outlines, about two hours); its
base and column layouts are release 2.2's, byte for byte. Release 2.0 builds from `b355ceb` with
`make signoff THREADS=8`, with the same base layout and figures. Release 1.2 stays buildable from its commit: `git checkout bd12627` and `make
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
| `model/` | the reference model in Python, and the read-latency model of the 512x64 for the derivative's simulations |
| `tb/`, `tests/cases/` | the locked testbench, its generated cases, the list of open items (`tb/pending`) and the project's spoiled cases |
| `flow/` | constraints by mode and the layout scripts, one per stage |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of the three products, grades and revisions, the feed points of each outline, the coherent store's macro of each, and the locked limits |
| `runs/` | records of the runs that decided something |
