# Zevio-SRCH

Zevio-SRCH is the decision-directed path searcher of a WCDMA base-station uplink
receiver: one of four identical searchers, in IHP SG13G2 at 138.24 MHz, with ten
SRAM macros. It captures two antennas' samples, correlates each DPCCH symbol
over 256 half-chip delays once the rake's decision for it arrives, adds the
results coherently over up to 16 symbols in four Doppler bins, and reports the
16 strongest paths to the finger manager. It is built at 12 lanes.

![routed layout](doc/srch_layout.png)

Two revisions are delivered, and both give **SIGNOFF PASS** in whole
`signoff run --record` runs on the layouts that commit `0f79bf8` builds
(runs/r10-macro-gaps.rst, figures in `runs/signoff.csv`), with the project's
own checks passing on both. The RTL is frozen at commit `45d0960`. The ECO
revision adds the ring bit OPTIONS.WIDE, which widens the path list's
neighbour suppression to two half-chips (`doc/eco.rst`). It is made by a
script on the base's routed database, with 110 cells added and 59 moved, a frozen
clock tree, ports and outline, and the same limits, and its final netlist is
proved equal to the patched RTL.

## Targets and results

Figures come from `signoff run signoff/srch.toml` on the layout that `make final`
builds at 8 threads from commit `0f79bf8` (run 10), unless the row names another run.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup, slow corner | 7.2338 ns, uncertainty 0.22 ns, 5% OCV | WNS +0.731 ns (func), +1.681 ns (shift), TNS 0 | met |
| hold, slow and fast | 0.05 ns uncertainty | +0.060 ns func fast, +0.046 ns shift fast | met |
| ring clock | 25 MHz, asynchronous | crossings check passes (synchronizers, static configuration) | met |
| port budgets | samples 2.9, decisions 3.6, report 3.25, ring 20 ns | sdc, constrained and clocks checks pass; port skew 0.117 ns | met |
| skew, insertion delay | 0.6 ns, 3.0 ns | 0.185 ns, 2.11 ns (sign-off); 0.288 ns (0.179 ns among flops), 2.245 ns at slow by `scripts/clock_report.sh` | met |
| idle standard-cell power | at most 15% of full load | 9.2% (2.021 of 22.084 mW) on the routed layout with extracted parasitics, by `tools/idle_power.sh` | met |
| static IR drop | 3% per rail | 0.134% (1.60 mV), feed points on an assumed 200 um TopMetal2 strap pitch | met |
| outline | 1.6:1, 53% utilization | core 2112.48 x 1319.22 um (1.601:1), 51.72% | met |
| window overhead | at most 300 cycles | 5,684 - 65,536/12 = 223 | met |
| update overhead | at most 300 cycles | 5,689 - 65,536/12 = 228 | met |
| size | about 30,000 placed cells | 39,348 placed at 12 lanes (runs/r01-lane-count.rst) | above plan |
| DRC, LVS, antennas, routing | no violation | pass (kit's main rules, SRAMs as black boxes); kit's Metal1 and Metal2 tables clean on the whole GDS (run 10) | met |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.9% / 99.2%; 28 of 30, 20 of 20 | met |

Total power at full load is 22.9 mW, of which 5.0 mW is the clock tree.

### ECO revision

| target | specification | measured | status |
|---|---|---|---|
| function | OPTIONS.WIDE sets W = 2 | bench run `wide` on RTL and final netlist; netlist proved equal to the patched RTL | met |
| change size | at most 300 cells added or moved | 110 added, 59 moved, 0 removed or resized (sign-off's frozen figures) | met |
| frozen | clock tree and macros | clock tree, ports, pins and outline unchanged but the new flop; macros and their checks pass | met |
| new flop | on an existing clock leaf and scan chain | leaf `clknet_leaf_4__00516_` of the configuration clock, chain 8 after `u_ring.intervals_m1[5]` | met |
| setup, hold | as the base | +0.731 ns slow, +0.046 ns fast (shift) | met |
| every other target | as the base | skew 0.185 ns, IR 0.134%, idle power 9.2%, utilization 51.76%, DRC/LVS/antennas clean | met |

## What is open

- The IR-drop feed points assume the chip top's TopMetal2 straps run
  horizontally, 200 um apart for each net; the chip top must confirm the pitch.
- Sign-off's DRC runs without the kit's extra rules or density checks, and
  treats the SRAMs as black boxes. The kit's full deck, run once by hand, did
  not finish its extra rules in 90 minutes, and reports 8,192
  `metal1_pin_Offgrid` markers on the SRAM layouts' own pins. The GDS has no
  metal fill.
- Hold margin is thin at the fast corner: +0.046 ns on the ring reset removal in
  shift mode.
- The bench allows 12 runs, so in the ECO revision run `wide` takes the place of
  `ring_registers` and plays its register checks first.
- The ECO script finds the nets to change by simulating the base netlist on
  random patterns. A match there is no proof. The equivalence proofs of the
  final netlist are.

## Use

The test command, which CI runs on a clean checkout:

    make ci

It runs the RTL checks of the sign-off (lock, design, bench, coverage, mutants) on
the base and the design and bench checks on the ECO revision, then the
flow through detailed placement, its guards on spoiled inputs, equivalence of the
placed netlist with the RTL, the early sign-off of the constraints, the
floorplan and scan check, the four-state reset check and the scan shift through
every chain. `make final` builds the routed layout, GDS and views, and
`make eco` applies `eco/wide.patch` to a copy of the sources and takes the
ECO revision from the base's routed database to its own GDS and views.
`make signoff` runs the whole sign-off of both revisions, the project's own
checks on each routed layout and the ECO's equivalence proof.

The project needs the installed `signoff` command for its sign-off, OpenROAD
for pictures and checks, and the team's synthesis, layout, simulation and
equivalence tools, which `tools/README.rst` lists with their versions and steps.
Build outputs go to `build/`.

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
