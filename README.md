# Zevio-SRCH

Zevio-SRCH is the decision-directed path searcher of a WCDMA base-station uplink
receiver: one of four identical searchers, in IHP SG13G2 at 138.24 MHz, with ten
SRAM macros. It captures two antennas' samples, correlates each DPCCH symbol
over 256 half-chip delays once the rake's decision for it arrives, adds the
results coherently over up to 16 symbols in four Doppler bins, and reports the
16 strongest paths to the finger manager. It is built at 12 lanes.

![placed layout](doc/srch_placed.png)

The design is **not signed off**. It is placed at the specification's clock on
its designed floorplan; the clock tree, routing and GDS are the next stage.

## Targets and results

Figures come from commit `7d92425` (RTL) and the flow of commit `b23b185`,
run as `make place` at 8 threads, and the bench's workload run under
`signoff run --only bench`.

| target | specification | measured | status |
|---|---|---|---|
| core clock, slow corner, placed | 7.2338 ns, setup uncertainty 0.22 ns, 5% OCV | WNS +0.84 ns, TNS 0 (ideal clocks) | placed only |
| hold, slow and fast | 0.05 ns uncertainty | not yet repaired | open |
| ring clock | 25 MHz, asynchronous | constrained, crossings by synchronizers | placed only |
| port budgets | samples 2.9 ns, decisions 3.6 ns, report 3.25 ns, ring 20 ns | in the SDC, judged by the early sign-off | placed only |
| skew, insertion delay | 0.6 ns, 3.0 ns | no tree yet | open |
| idle standard-cell power | at most 15% of full load | not measured | open |
| static IR drop | 3% per rail | not measured | open |
| outline | 1.6:1, 53% utilization | 2112.48 x 1319.22 um core (1.60:1), 50.4% placed | placed only |
| window overhead | window_cycles - 65,536/L at most 300 | 5,684 - 5,461 = 223 | met |
| update overhead | update_latency_cycles - 65,536/L at most 300 | 5,689 - 5,461 = 228 | met |
| size | about 30,000 placed cells | 36,827 placed (before clock tree and hold) | see runs/r01-lane-count.rst |

## What is open

Each open item stands in `signoff/pending` with its figure.

- Mutants: 25 of 30 caught in the draw over all modules, one short of the bar.
- Clock tree, routing, GDS and the whole sign-off run.
- The project's own checks of skew, insertion delay, idle power, IR drop and
  scan shift run only on a layout with a clock tree.

## Use

The test command, which CI runs on a clean checkout:

    make ci

It runs the RTL checks of the sign-off (lock, design, bench, mutants), then the
flow through detailed placement, its guards on spoiled inputs, equivalence of the
placed netlist with the RTL, the early sign-off of the constraints, and the
floorplan and scan check.

The project needs the installed `signoff` command for its sign-off, OpenROAD
for pictures and checks, and the team's synthesis, layout, simulation and
equivalence tools, which `tools/README.rst` lists with their versions and steps.
Build outputs go to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, plan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the reference model in Python |
| `tb/`, `tests/cases/` | the testbench and its generated cases |
| `flow/` | constraints by mode and the layout scripts, one per stage |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | records of the runs that decided something |
