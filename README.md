# Zevio-SRCH

Zevio-SRCH is the decision-directed path searcher of a WCDMA base-station uplink
receiver: one of four identical searchers, in IHP SG13G2 at 138.24 or 153.60 MHz, with ten
SRAM macros. It captures two antennas' samples, correlates each DPCCH symbol
over 256 half-chip delays once the rake's decision for it arrives, adds the
results coherently over up to 16 symbols in four Doppler bins, and reports the
16 strongest paths to the finger manager. It is built at 12 lanes.

![routed layout](doc/srch_layout.png)

Release 2.3 delivers the block as three products, each handed off in two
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

Release 2.3 mends three faults of release 2.2's RTL, common to all three
products: a window during which the 17-bit chip count wrapped never ended, an
abort of a job whose window waited for samples that had stopped never ended,
and a ring reset cleared the job configuration while the core still read it.
The core now takes chip-count differences at 17 bits, lets a cancelled job's
window read on without waiting for capture, and copies the configuration into
its own registers as it takes the start request (`doc/plan.rst`, Clocks and
Window timing; `doc/spec.rst`, Jobs, aborts and resets). All six layouts are
new (runs 43 and 44, `runs/r39-rtl-mends.rst`), and the specification and
interface state what the design does where they were false or left a rule
open.

Release 2.2 is commit `bf8dce5`, release 2.1 commit `54c7a31`, release 2.0
commit `b355ceb`. Release 1.2 is commit `bd12627`, release 1.1 commit
`4e34e5c` and release 1.0 commit `0d8d7a6`; a clone of the project's own
repository may also carry the tags `v2.0`, `v1.2`, `v1.1` and `v1.0`, as a
convenience only. Their layouts carry the RTL faults above.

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

The figures come from `signoff run --record` on run 44 (base) and run 43
(column, derivative), built by `make OUTLINE=... final eco THREADS=8` from
the sources of commit `c1dc75d`, and from the project's own checks on the same layouts
(`runs/r39-rtl-mends.rst`). Release 2.2's figures are in brackets where they
moved.

| target | specification | base, 138.24 / 153.60 MHz | column, 138.24 / 153.60 MHz | derivative, 138.24 / 153.60 MHz | status |
|---|---|---|---|---|---|
| core clock, setup, slow corner | 7.2338 or 6.5104 ns, uncertainty 0.22 ns, 5% OCV | +0.940 / +0.234 ns (func), +6.145 / +5.422 ns (shift) [+0.882 / +0.159] | +0.759 / +0.036 ns (func), +6.087 / +5.364 ns (shift) [+0.855 / +0.131] | +0.828 / +0.104 ns (func), +6.129 / +5.406 ns (shift) [+0.908 / +0.184] | met |
| hold, fast corner | 0.05 ns uncertainty, both modes; at least +0.027 ns | +0.0329 ns | +0.0577 ns | +0.0498 ns | met |
| ring clock | 25 MHz, asynchronous | crossings pass; the configuration reaches the core only through its copies | the same | the same | met |
| port budgets | samples 2.9, decisions 3.6, report 3.25, ring 20 ns | port skew 0.124 ns | port skew 0.190 ns | port skew 0.115 ns | met |
| skew, insertion delay (own report, `make clock-report`, with the SRAMs' clock pins) | 0.6 ns, 3.0 ns at every corner | skew 0.499/0.293/0.203 ns, insertion 2.319/1.439/0.957 ns at slow/typical/fast | skew 0.532/0.301/0.193 ns, insertion 2.576/1.582/1.057 ns | skew 0.450/0.298/0.221 ns, insertion 2.938/1.825/1.211 ns | met |
| full-load power | at most 22.0 mW (138.24 MHz), 23.5 mW (153.60 MHz) | 19.90 / 22.09 mW, clock 4.16 / 4.62 mW [20.98 / 23.29] | 20.48 / 22.72 mW, clock 4.46 / 4.95 mW [20.86 / 23.14] | 20.64 / 22.91 mW, clock 4.91 / 5.46 mW [20.50 / 22.76] | met |
| idle standard-cell power | at most 15% of full load | 9.5% (1.816 of 19.118 mW) / 9.4% (1.995 of 21.221 mW) | 9.6% (1.888 of 19.686 mW) / 9.4% (2.064 of 21.841 mW) | 10.6% (2.100 of 19.815 mW) / 10.5% (2.310 of 21.995 mW) | met |
| placed cells, with and without spares and their ties | against release 2.2 | 39,862; 38,914 without 948 [40,483; 39,540] | 39,701; 38,821 without 880 [39,660; 38,785] | 40,630; 39,655 without 975 [40,398; 39,428] | reported |
| static IR drop | 3% per rail, feed points of the outline | 0.081% / 0.090% | 0.068% / 0.075% | 0.086% / 0.096% | met |
| outline | 1.6:1 or 1:1.6 +/- 1%, 53% +/- 0.5, die at most 2,794,000 um2 (derivative 2,700,000 um2) | core 2097.60 x 1304.10 um, 53.05%, die 2,793,791 um2 | core 1305.60 x 2090.34 um (1:1.6011), 53.24%, die 2,791,335 um2 | core 2043.36 x 1277.64 um (1.5993:1), 53.24%, die 2,667,636 um2 | met |
| window, update overhead | at most 300 cycles each | 223, 228 | 223, 228 | 225, 230 | met |
| abort of a job, however samples come | `doc/spec.rst`: within 5,700 cycles, BUSY low within 1,050 `ring_clk` cycles | bench case `stalled_abort` passes | the same RTL | the same | met |
| DRC, LVS, antennas, routing | no violation | pass | pass | pass | met |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.9% / 98.4%; 27 of 30, 20 of 20 | the same RTL and bench | 99.9% / 98.5%; 27 of 30, 20 of 20 | met; three survivors in `doc/verification.rst` |
| supply droop (own estimate) | 57.6 mV per region, worst cycle, or a setup margin that the constraints hold | window 64.2 mV, rotators 68.8 mV, within their 12.0 and 16.0 mV margins; 62.4 and 68.4 mV at 153.60 MHz | window 70.6 mV (13.0 mV over, 1.0 mV beyond its 12.0 mV margin), rotators 74.9 mV (within 20.0 mV) at 138.24 MHz; window 68.6 mV, rotators 72.3 mV, within their margins, at 153.60 MHz | window 59.1 mV, rotators 64.1 mV, within their 12.0 and 16.0 mV margins; 57.5 and 62.4 mV at 153.60 MHz | met, but for the column's window at 138.24 MHz (open) |
| delivered views against sign-off (own check, within 5 ps) | the project's | pass at both grades | pass at 153.60 MHz; at 138.24 MHz the fast corner's setup reads 2.316 ns against sign-off's 2.529 ns (open) | pass at both grades | met, but for the column at 138.24 MHz (open) |

### ECO revision

| target | specification | base, `srch-eco` / `srch_fast-eco` | column, `srch_column-eco` / `srch_column_fast-eco` | derivative, `srch_deep-eco` / `srch_deep_fast-eco` | status |
|---|---|---|---|---|---|
| function | OPTIONS.WIDE sets W = 2 for a job; the core reads its own copy of WIDE, taken with the job's configuration | bench run `wide` at both periods; equiv in sign-off | the same | the same | met |
| metal only | 0 cells added, removed, moved or resized | 106 spare gates and the spare flops `u_ring.wide_spare` and `u_seq.job_wide_spare` take the change; 281 nets change | 111 spare gates and both spare flops; 287 nets change | 110 spare gates and both spare flops; 284 nets change | met |
| frozen | base layers, clock tree, ports, pins, pin order, outline, TopVia1, TopMetal1 | frozen check 8 of 8 | frozen check 8 of 8 | frozen check 8 of 8 | met |
| new flops | on existing leaves of their clocks and on the scan chains | `u_ring.wide_spare` on `clknet_leaf_3__00516_` (chain 8), `u_seq.job_wide_spare` on `clknet_leaf_2__00529_` | `clknet_leaf_3__00516_`, `clknet_leaf_3__00529_` | `clknet_leaf_5__00388_`, `clknet_leaf_5__00401_` | met |
| setup, hold, power | as the base | +0.940 / +0.234 ns, hold +0.0331 ns; 19.90 / 22.10 mW | +0.759 / +0.036 ns, hold +0.0577 ns; 20.48 / 22.72 mW | +0.827 / +0.104 ns, hold +0.0498 ns; 20.64 / 22.91 mW | met |

All three ECOs use the 32 NOR4 of the entry groups, the job group's BUF4
drives the copy of WIDE to the path list, and the change's paths keep +1.02,
+0.84 and +0.62 ns at 6.5104 ns in the flow (base, column, derivative).

## What is closed and what is open

Closed in release 2.3:

- The three faults of release 2.2's RTL and a fourth that their mend brought
  to light (a cancel that meets the registering of a window start) are mended
  in every product. The bench's cases `count_wrap` and `stalled_abort` fail on
  release 2.2's RTL and pass on release 2.3's; the sweep of cancels against a
  window start fails on the assertion `idle_window` without the fourth mend
  (`doc/verification.rst`). The crossings check of every configuration lists
  each configuration register to its copy in the core and nowhere else.
- All twelve configurations give SIGNOFF PASS with `--record` on the new
  layouts: base run 44, column and derivative run 43, both revisions each
  (`runs/r39-rtl-mends.rst`). Each ECO revision changes metal and vias alone
  (0 cells changed, frozen 8 of 8), and its final netlist is EQUIVALENT to the
  patched RTL in sign-off's equivalence check and in `make REVISION=eco
  equivalence`.
- The project's own checks pass on all six routed layouts at both grades
  (four-state reset on RTL and netlist, gate assertions, scan shift through
  all nine chains, clock report, idle power, gate activity, droop, outline,
  views, delivered timing), but for the two column items below: the droop on
  both of the column's revisions, the delivered views on its base revision.
- The kit's metal tables and strict antenna deck (`make kit-drc`) and its
  extra rules (`make kit-drc-extra`) give 0 markers on the base revision's GDS
  of all three products (extra rules in 3,638, 3,547 and 3,697 s on one core
  each), and on the ECO revisions' GDS (3,641, 3,509 and 3,686 s).
- The specification and interface state what the design does where they were
  false (status after a core reset, the sample-rate bound, the previous-frame
  rule with short frames) and give the rules they left open (when a frame
  start and a captured chip count, the abort's bound, the status after either
  reset, when LATE is set, when the ring takes words after its reset, what
  the window time and update latency count).

**Release 2.3 is commit `2c7ffdc`.** Its layouts rebuild from the sources of
`c1dc75d`, which the later commits leave as they are: every stage's stamp of
all six layouts was checked against them in the working build. CI (`.ci/run`
with an empty HOME) passed in about 20 minutes on a clean clone of `c1dc75d`.

Open:

- Column at 138.24 MHz, droop: the window region's worst cycle reads 70.6 mV,
  13.0 mV over the 57.6 mV budget and 1.0 mV beyond the 12.0 mV that the
  column's row of the droop table holds as setup margin (`make OUTLINE=column
  droop-estimate` fails; at 153.60 MHz the window reads 68.6 mV, within it).
  The window's registers keep +0.76 ns of setup at that grade, where the
  13.0 mV cost 78 to 85 ps, but the table itself must read 14.0 mV. The table
  stands in `flow/srch_func.sdc`, which every layout reads, so the change
  waits for the next layout of all three products.
- Column at 138.24 MHz, base revision, delivered views: the fast corner's
  setup reads 2.316 ns in the delivered constraints against 2.529 ns in sign-off
  (`make OUTLINE=column delivered-timing` fails by 212 ps). The delivered
  constraints carry one reference register for the port budgets, picked over
  both corners, and for this layout it is a rotator register, whose clock pin
  carries the rotators' droop margin (0.28 ns more setup uncertainty at that
  grade); sign-off picks a lane register at the fast corner. The delivered
  budgets of `scan_out` are therefore 0.21 ns tighter than sign-off's at the
  fast corner, pessimistic only. A pick outside the droop regions is again a
  change of `flow/srch_func.sdc` for the next layout.
- A release run (`make signoff SIGNOFF_ARGS=--release` on a clean clone) was
  not run for release 2.3; the twelve `--record` runs above were run in the
  working build.
- A fault of the sequencer found while the specification's figures were
  worked out, and not mended in this release: `has_previous` follows the
  frame count one cycle late, so a decision transferred exactly two cycles
  after the second sample of the job's second frame start, whose symbol
  belongs to the job's first frame, is dropped as before the job.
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
  `SRAM_CLIMB_SLEW` act on the tree's estimate with placement parasitics.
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
| `make final THREADS=8` | the base: synthesis, layout with spares and decap, GDS, LEF, netlist, SPEF and timing view of each corner, resolved SDC of each mode and corner, in `build/srch/final` |
| `make eco THREADS=8` | the base, then `eco/wide.patch` applied to a copy of the sources and the metal-only ECO revision taken from the base's routed database to the same views, in `build/eco/srch/final` |
| `make signoff THREADS=8` | both revisions of the three products, then the whole sign-off of each in both grades (the twelve configurations), the project's own checks on each routed layout with the clock-dependent ones (idle power, gate activity, droop, delivered timing) at both periods, the views checks and the ECOs' equivalence proofs |
| `make feed-points`, `make check-feed-points` | the outline's IR feed points from its grid (`signoff/srch_feed_base.toml`, `srch_feed_column.toml`, `srch_feed_deep.toml`), and the committed file held to the grid |
| `make slot-table`, `make slot-table-bad` | the deep-bank derivative's slot table against its RTL, and the spoiled pin register that must fail it |
| `make droop-estimate`, `make delay-per-mv`, `make clock-report` | the lumped droop by region, the slow library's delay per mV, and skew, insertion and each SRAM's clock lead at every corner; `GRADE=fast` takes the clock-dependent checks to 6.5104 ns |
| `make kit-drc`, `make kit-drc-extra`, `make metal-density` | the kit's metal tables and strict antenna deck, its extra rules, and each metal layer's density, on the outline's base GDS (`REVISION=eco` for the ECO) |
| `make gate-activity`, `make repair-census`, `make size-table`, `make decap-capacitance` | activity and power by clock gate and unit, the layout's added cells by kind, cells by unit, and the decap cells' capacitance |

`make signoff THREADS=8` builds and signs off all three products (about
three hours on 15 cores, one configuration pair at a time). Release 2.2 builds
the same way from `bf8dce5`, release 2.1 from `54c7a31` (both outlines, about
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
