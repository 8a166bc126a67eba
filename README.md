# Zevio-SRCH

Zevio-SRCH is the decision-directed path searcher of a WCDMA base-station uplink
receiver: one of four identical searchers, in IHP SG13G2 at 138.24 or 153.60 MHz, with ten
SRAM macros. It captures two antennas' samples, correlates each DPCCH symbol
over 256 half-chip delays once the rake's decision for it arrives, adds the
results coherently over up to 16 symbols in four Doppler bins, and reports the
16 strongest paths to the finger manager. It is built at 12 lanes.

![routed layout](doc/srch_layout.png)

Release 2.5 delivers the block as three products, each handed off in two
revisions and two speed grades, all from one RTL. The base outline is a 1.6:1
block. The column outline holds the same RTL, constraints and targets in a
1:1.6 core that stands on its short side, for a chip that stacks its four
searchers in one column and passes the ring from one searcher to the next by
abutment (`doc/plan.rst`, Column outline). The deep-bank derivative is a
smaller searcher for a third chip: the same function, bench, constraints,
targets and pin edges in the base's 1.6:1 shape, with the coherent store in
two `RM_IHPSG13_1P_512x64_c2_bm_bist` for four 256x64, each shared by two
Doppler bins (`doc/plan.rst`, Deep-bank derivative). Their pictures are
`doc/srch_column_layout.png` and `doc/srch_deep_layout.png`.

The functional constraints hold each region's supply droop margin as extra
setup uncertainty on the clock pins of the window's and the rotators'
registers, and give those pins the specification's 50 ps of hold uncertainty
beside it, since a pin's uncertainty replaces its clock's for both checks
(`flow/srch_func.sdc`). `make uncertainty-pairs` holds every clock and pin of
the delivered constraints to both checks. Each SRAM is clocked ahead of its
read registers; where the tree's net above would give its clock pin too much
slew, the macro takes that net through a buffer of its own (`doc/plan.rst`,
Fast grade). The release's layouts are run 46
(`runs/r46-hold-uncertainty-sram-buffers.rst`).

Release 2.4 is commit `00aadd1`, release 2.3 commit `2c7ffdc`, release 2.2 commit `bf8dce5`, release 2.1
commit `54c7a31`, release 2.0 commit `b355ceb`. Release 1.2 is commit
`bd12627`, release 1.1 commit `4e34e5c` and release 1.0 commit `0d8d7a6`; a
clone of the project's own repository may also carry the tags `v2.0`,
`v1.2`, `v1.1` and `v1.0`, as a convenience only. The layouts of releases 2.3
and earlier carry RTL faults that later releases mend, and release 2.4's
constraints give the droop regions' clock pins no hold uncertainty.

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

The figures come from `signoff run --record` (signoff 1.6d) on run 46, built by
`make OUTLINE=... final eco THREADS=8` from the sources of commit `e6c4ac2`
with gatesyn 0.19.0 and laypnr 0.25.0, and from the project's own checks on
the same layouts, with the delivered constraints of commit `cccaa3c`
(`runs/r46-hold-uncertainty-sram-buffers.rst`). Release 2.4's figures are in
brackets where they moved.

| target | specification | base, 138.24 / 153.60 MHz | column, 138.24 / 153.60 MHz | derivative, 138.24 / 153.60 MHz | status |
|---|---|---|---|---|---|
| core clock, setup, slow corner | 7.2338 or 6.5104 ns, uncertainty 0.22 ns, 5% OCV | +0.970 / +0.263 ns (func), +5.798 / +5.075 ns (shift) [+0.890 / +0.167] | +0.820 / +0.097 ns (func), +6.082 / +5.358 ns (shift) | +0.835 / +0.128 ns (func), +5.917 / +5.193 ns (shift) [+0.810 / +0.104] | met |
| hold, fast corner | 0.05 ns uncertainty, both modes, on every clock pin; at least +0.027 ns | +0.0680 ns [+0.0708] | +0.0582 ns | +0.0668 ns [+0.0702] | met |
| ring clock | 25 MHz, asynchronous | crossings pass; the configuration reaches the core only through its copies | the same | the same | met |
| port budgets | samples 2.9, decisions 3.6, report 3.25, ring 20 ns | port skew 0.142 ns | port skew 0.243 ns | port skew 0.106 ns | met |
| skew, insertion delay (own report, `make clock-report`, with the SRAMs' clock pins) | 0.6 ns, 3.0 ns at every corner | skew 0.555/0.330/0.217 ns, insertion 1.990/1.247/0.842 ns at slow/typical/fast | skew 0.510/0.322/0.212 ns, insertion 2.498/1.555/1.036 ns | skew 0.424/0.288/0.216 ns, insertion 2.629/1.645/1.091 ns | met |
| full-load power | at most 22.0 mW (138.24 MHz), 23.5 mW (153.60 MHz) | 20.36 / 22.60 mW, clock 4.52 / 5.02 mW [20.23 / 22.46] | 20.39 / 22.62 mW, clock 4.78 / 5.31 mW | 20.58 / 22.84 mW, clock 4.69 / 5.21 mW [20.57 / 22.83] | met |
| idle standard-cell power | at most 15% of full load | 10.5% (2.049 of 19.565 mW) / 10.4% (2.252 of 21.716 mW) | 9.9% (1.946 of 19.600 mW) / 9.8% (2.130 of 21.747 mW) | 10.0% (1.973 of 19.746 mW) / 9.9% (2.167 of 21.916 mW) | met |
| placed cells, with and without spares and their ties | against release 2.4 | 39,410; 38,462 without 948 [39,397; 38,449] | 40,336; 39,456 without 880 | 40,858; 39,883 without 975 [40,887; 39,912] | reported |
| static IR drop | 3% per rail, feed points of the outline | 0.059% / 0.066% | 0.074% / 0.082% | 0.084% / 0.093% | met |
| outline | 1.6:1 or 1:1.6 +/- 1%, 53% +/- 0.5, die at most 2,794,000 um2 (derivative 2,700,000 um2) | core 2097.60 x 1304.10 um, 53.01%, die 2,793,791 um2 | core 1305.60 x 2090.34 um (1:1.6011), 53.38%, die 2,791,335 um2 | core 2043.36 x 1277.64 um (1.5993:1), 53.31%, die 2,667,636 um2 | met |
| window, update overhead | at most 300 cycles each | 223, 228 | 223, 228 | 225, 230 | met |
| abort of a job, however samples come | `doc/spec.rst`: within 5,700 cycles, BUSY low within 1,050 `ring_clk` cycles | bench case `stalled_abort` passes | the same RTL | the same | met |
| decisions at a frame start | `doc/spec.rst`, Samples and the chip count | bench case `frame_start_sweep` passes | the same RTL | the same | met |
| DRC, LVS, antennas, routing | no violation | pass | pass | pass | met |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.9% / 98.4%; 27 of 30, 20 of 20 | the same RTL and bench | 99.9% / 98.5%; 27 of 30, 20 of 20 | met; three survivors in `doc/verification.rst` |
| supply droop (own estimate) | 57.6 mV per region, worst cycle, or a setup margin that the constraints hold | window 61.6 mV, rotators 65.4 mV, within their 12.0 and 16.0 mV margins; 60.0 and 64.0 mV at 153.60 MHz | window 60.0 mV, rotators 72.1 mV, within their 16.0 and 20.0 mV margins; 58.2 and 69.8 mV at 153.60 MHz | window 59.9 mV, rotators 69.8 mV, within their 12.0 and 16.0 mV margins (58.5 and 67.7 mV at 153.60 MHz), but the north-west quarter reads 60.3 mV (58.0 mV), which no margin covers (open) | met, but for the derivative's north-west quarter (open) |
| delivered views against sign-off (own check, within 5 ps) | the project's | pass at both grades, both revisions, within 0.05 ps | the same | the same [43 ps at 138.24 MHz] | met |

### ECO revision

| target | specification | base, `srch-eco` / `srch_fast-eco` | column, `srch_column-eco` / `srch_column_fast-eco` | derivative, `srch_deep-eco` / `srch_deep_fast-eco` | status |
|---|---|---|---|---|---|
| function | OPTIONS.WIDE sets W = 2 for a job; the core reads its own copy of WIDE, taken with the job's configuration | bench run `wide` at both periods; equiv in sign-off | the same | the same | met |
| metal only | 0 cells added, removed, moved or resized | 107 spare gates and the spare flops `u_ring.wide_spare` and `u_seq.job_wide_spare` take the change; 283 nets change | 107 spare gates and both spare flops; 281 nets change | 112 spare gates and both spare flops; 289 nets change | met |
| frozen | base layers, clock tree, ports, pins, pin order, outline, TopVia1, TopMetal1 | frozen check 8 of 8 | frozen check 8 of 8 | frozen check 8 of 8 | met |
| new flops | on existing leaves of their clocks and on the scan chains | `u_ring.wide_spare` on `clknet_leaf_5__00516_` (chain 8), `u_seq.job_wide_spare` on `clknet_leaf_4__00529_` | `clknet_leaf_3__00516_`, `clknet_leaf_5__00529_` | `clknet_leaf_5__00388_`, `clknet_leaf_5__00401_` | met |
| setup, hold, power | as the base | +0.970 / +0.263 ns, hold +0.0680 ns; 20.36 / 22.60 mW | +0.820 / +0.097 ns, hold +0.0582 ns; 20.39 / 22.62 mW | +0.835 / +0.128 ns, hold +0.0668 ns; 20.58 / 22.84 mW | met |

All three ECOs use the 32 NOR4 of the entry groups, the job group's BUF4
drives the copy of WIDE to the path list, and the change's paths keep +0.81,
+0.58 and +0.68 ns at 6.5104 ns in the flow (base, column, derivative). In the
derivative, timing repair cloned the gate of entry 14's neighbour term, and
the loads of the clone take the widened term too.

## What is closed and what is open

Closed in release 2.5:

- Clock uncertainty on pins: the clock pins of the window's and the
  rotators' registers carry their droop margin as setup uncertainty and the
  specification's 50 ps as hold uncertainty (`flow/srch_func.sdc`), 2,226
  pins in the base and the column and 2,317 in the derivative, as each
  sign-off run's constraints as read show. The flow's own pin uncertainties
  (the path list's loop margin, the hold margins at the SRAMs and reset
  synchronizers) give both checks too. `make uncertainty-pairs` passes on the
  delivered constraints of all six revisions, both grades, both modes and
  all corners.
- All twelve configurations give SIGNOFF PASS with `--record` on the run 46
  layouts, both revisions of each product
  (`runs/r46-hold-uncertainty-sram-buffers.rst`). Each ECO revision changes
  metal and vias alone (0 cells changed, frozen 8 of 8), and its final
  netlist is EQUIVALENT to the patched RTL in sign-off's equivalence check
  and in `make REVISION=eco equivalence`.
- The SRAM clocks: the base's sample banks 1 and 2 and the derivative's
  sample bank 2 take a buffer of their own where the tree's net would have
  given their clock pins too much slew, and lead their read registers by
  0.202, 0.165 and 0.201 ns in the flow's estimate (0.155, 0.091 and 0.069 ns
  without). The derivative's 153.60 MHz setup reads +0.128 ns, now bound by
  sample bank 0's window pin 7; its bank 2 paths keep about 0.13 ns more.
- The delivered constraints are resolved in OpenROAD from the delivered DEF,
  as sign-off reads them, and pick sign-off's reference registers:
  `make delivered-timing` gives every figure of all six revisions at both
  grades within 0.05 ps of sign-off's. This closes release 2.4's open item
  of the derivative at 138.24 MHz (43 and 42 ps).
- The project's own checks pass on all six routed layouts at both grades
  (four-state reset on RTL and netlist, gate assertions, scan shift through
  all nine chains, clock report, idle power, gate activity, droop, outline,
  views, delivered timing, uncertainty pairs), but for the derivative's
  droop below.
- The kit's metal tables and strict antenna deck (`make kit-drc`) give 0
  markers on the base revision's GDS of all three products (the base's and
  the derivative's run 46 GDS; the column's GDS is run 45's, byte for byte).
  The kit's extra rules (`make kit-drc-extra`) give 0 markers on the ECO
  revisions' run 46 GDS of the base and the derivative (11,267 and 11,505 s
  on one core, while other jobs shared the machine); on their base
  revisions' run 46 GDS they had not ended when this was written. The
  column's GDS are run 45's, on which they gave 0 markers.
- Release run: a clean clone of `80d6300` with an empty build folder rebuilt
  all six layouts with the same DEF, byte for byte, as the working build's,
  and on it, at `72d4067`, `signoff run --release` gave SIGNOFF PASS in all
  twelve configurations, the record check among them.

**Release 2.5 is commit `28470aa`.** Its layouts rebuild from the sources of
`e6c4ac2` and its delivered constraints from those of `cccaa3c`; the commits
between them and the release, and those after it, change only checks,
records and documents. CI (`.ci/run` with an empty HOME) passed in 1,163 s
on a clean clone of `cccaa3c`, while sign-off runs shared the machine.

Known issues, by the names that other versions of the sign-off command give
them (this machine's signoff 1.6d does not report them):

- `NAME:sdc:uncertainty/func` for NAME `srch`, `srch-eco`, `srch_fast`,
  `srch_fast-eco`, `srch_column`, `srch_column-eco`, `srch_column_fast`,
  `srch_column_fast-eco`, `srch_deep` and `srch_deep-eco` (reported on
  release 2.4): the constraints give `-setup` and `-hold` on
  every pin that carries an uncertainty, and `make uncertainty-pairs`, which
  stands in for the item here, passes on all six revisions; the command that
  reports the item was not run on this release.
- `srch_deep_fast:slack:setup/func/slow_1p08V_125C` and its ECO revision:
  on two other machines `make signoff` on a clean checkout of `b299af6` read
  -0.069 ns (sample bank 2's `A_DOUT[46]` to `u_window.bank2_pin[46]`, 19 of
  12,465 endpoints, 0.315 ns in all) against the recorded +0.104 ns. On this
  machine the same commit rebuilds the same layout, byte for byte, at 4 and
  8 threads and on 6 cores, and sign-off reads +0.104 ns, with that pin at
  +0.115 ns; a uniform shift of this machine's slacks does not give the
  other machines' list, so they built another layout, and why was not found
  here. Run 46 reads +0.128 ns there, and the bank 2 paths keep about 0.13 ns
  more than before; whether that is enough on those machines is not known.

Open:

- Derivative, droop: the north-west quarter's worst cycle reads 60.3 mV at
  138.24 MHz and 58.0 mV at 153.60 MHz, 2.7 and 0.4 mV over the 57.6 mV
  budget, and the droop table covers only the window and the rotators (`make
  OUTLINE=deep droop-estimate` fails at both grades, on both revisions). The
  estimate gives the 2.7 mV 16 to 17 ps on the quarter's longest register
  path, where the derivative keeps +0.835 ns of setup at 138.24 MHz and
  +0.128 ns at 153.60 MHz. A quarter is an area, not a set of registers by
  name, so a margin for it needs a rule of the constraints that the layout
  does not hold yet.
- The derivative's floorplan check holds its placement to 52.2% +/- 0.5
  (`flow/outline_deep.mk`), a band set from the derivative's own growth
  after placement on run 45 (0.79 points), not from an earlier run.
- The case `frame_start_sweep` sweeps one sample spacing around the frame
  start, and only its marked decisions are held to the cycle they are first
  offered; the mutants' draw did not touch the mended line
  (`doc/verification.rst`, Decisions at a frame start).
- The cancel that meets a window start is shown only by the RTL assertion
  `idle_window`: the ports do not show it, and gate-level runs carry no
  assertion.
- The routed repair of the column and the derivative keeps a margin of
  0.15 ns and 11% of each capacitance limit in place of the slow corner's own
  scaling, which the layout tool cannot apply by corner (`doc/plan.rst`,
  Deep routed repair margins).
- The tree builder's results move a great deal between neighbouring inputs:
  on run 43 the base's tree took 7.03 mW at 6.5104 ns and on the same
  placement with buffers allowed 320 um apart 4.62 mW (`flow/outline_base.mk`);
  a trial with the older spare anchors read 3.2 to 3.4 ns of latency. The
  column's and the derivative's `SRAM_SKEW_BOUND` and every outline's
  `SRAM_CLIMB_SLEW` and buffered SRAM clock step act on the tree's estimate
  with placement parasitics.
- The kit's density rules were not run, and no GDS has metal fill.
- The droop figures are this project's lumped estimate (`make
  droop-estimate`), with no grid resistance, inductance or package, against a
  budget of 57.6 mV that the block sets itself. The rotators and the window
  are held to it by extra setup uncertainty on their registers, not by decap
  alone.
- The IR-drop feed points of all three products assume the chip top's
  TopMetal2 straps run horizontally, 200 um apart for each net
  (`doc/integration.rst`).
- Mutant survivors: the window clock gate's test enable inverted, which
  changes power alone and no output, and the two path-list survivors of
  release 1.2 (`doc/verification.rst`).
- The read-latency model drives random data on the 512x64's outputs while a
  read settles, which sign-off counts in the derivative's banks' switching
  power; the macros' outputs in silicon hold their last value until the new
  one comes.
- The fast grade's power comes from the bench's case data, which spaces
  samples 36 cycles apart, so capture and its sample-bank writes run 11% more
  often than in a chip at 40 times the chip rate.
- The ECO uses all 32 NOR4 of the entry groups in all three products, the
  ECO bench swaps `ring_registers` for `wide`, and the ECO's net search is no
  proof (the equivalence of the final netlist is).
- Synthesis infers no clock gates; the units', lanes', prefill and
  configuration-copy gates are written in the RTL, and the layout's copies of
  the inner ones are proven equal by the equivalence checks, not written in
  the RTL.
- The delivered DEF passes through `flow/def_joins.tcl` and `.py`, which
  rewrite in OpenROAD's order the wiring of any net that OpenROAD's reader
  takes as open.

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
spoiled case, and the uncertainty-pairs check's spoiled case; and then the column's and the derivative's flows through
detailed placement, each with its floorplan check and spoiled case, the
equivalence of its placed netlist, its feed points and the early sign-off of
its constraints in both grades.

Each revision and its views rebuild from a clean checkout. `OUTLINE=column`
or `OUTLINE=deep` takes any target to the column outline (build folders
`build/column/srch` and `build/column/eco/srch`) or to the deep-bank
derivative (`build/deep/srch` and `build/deep/eco/srch`):

| command | builds |
|---|---|
| `make final THREADS=8` | the base: synthesis, layout with spares and decap, GDS, LEF, netlist, SPEF and timing view of each corner, resolved SDC of each mode and corner, in `build/srch/final` |
| `make eco THREADS=8` | the base, then `eco/wide.patch` applied to a copy of the sources and the metal-only ECO revision taken from the base's routed database to the same views, in `build/eco/srch/final`; `make REVISION=eco eco-verify-bad` feeds the ECO's net check a spoiled netlist that must fail |
| `make signoff THREADS=8` | both revisions of the three products, then the whole sign-off of each in both grades (the twelve configurations), the project's own checks on each routed layout with the clock-dependent ones (idle power, gate activity, droop, delivered timing) at both periods, the views checks, the uncertainty pairs of the delivered constraints and the ECOs' equivalence proofs |
| `make feed-points`, `make check-feed-points` | the outline's IR feed points from its grid (`signoff/srch_feed_base.toml`, `srch_feed_column.toml`, `srch_feed_deep.toml`), and the committed file held to the grid |
| `make slot-table`, `make slot-table-bad` | the deep-bank derivative's slot table against its RTL, and the spoiled pin register that must fail it |
| `make uncertainty-pairs`, `make uncertainty-pairs-bad` | every clock and pin of the revision's delivered constraints with both a setup and a hold uncertainty, and the spoiled case (a pin with a setup margin alone) that must fail |
| `make droop-estimate`, `make delay-per-mv`, `make clock-report` | the lumped droop by region, the slow library's delay per mV, and skew, insertion and each SRAM's clock lead at every corner; `GRADE=fast` takes the clock-dependent checks to 6.5104 ns |
| `make kit-drc`, `make kit-drc-extra`, `make metal-density` | the kit's metal tables and strict antenna deck, its extra rules, and each metal layer's density, on the outline's base GDS (`REVISION=eco` for the ECO) |
| `make gate-activity`, `make repair-census`, `make size-table`, `make decap-capacitance` | activity and power by clock gate and unit, the layout's added cells by kind, cells by unit, and the decap cells' capacitance |

`make signoff THREADS=8` builds and signs off all three products (about
three hours on 15 cores, one configuration pair at a time). Release 2.3 builds
the same way from `2c7ffdc`, release 2.2 from `bf8dce5`, release 2.1 from `54c7a31` (both outlines, about
two hours) and release 2.0 from `b355ceb`, each with the layouts and figures
of its record. Release 1.2 stays buildable from its commit: `git checkout bd12627` and `make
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
