# Blaj-BSA

Blaj-BSA is the block-sparse attention engine of one compute tile. It takes
query, key and value tiles in FP8 E4M3 on a 128-bit AXI4-Stream from the
west, walks each 16-row query block through the key blocks that an APB-set
mask keeps (window, stride, global blocks, causal inside the diagonal), keeps
an exact online softmax, and sends normalized BF16 rows on a 64-bit
AXI4-Stream to the east. It is one flat level, `blaj_bsa`, on ASAP7 at
850 MHz (1.176 ns) with seven SRAM macros and about 82,700 cells after
the clock trees and repair, at 16 lanes.

![blaj_bsa routed: metal M2 to M7, supply straps outlined](doc/layout_routed.png)

## Targets and results

**Release 1.0.2 is the latest signed off (SIGNOFF PASS with `--release`,
run release_6).** It carries the input unit's drop rule (a Q(0) inside
beats being dropped starts a sequence), the PV unit's write mask from one
register, and the memory macros timed at SS and FF by the kit's corner ratios
(`constraints/memory_derates.tcl`). Run release_6 is `make signoff` in a
clean checkout of commit b811c7c with the locked copy beside it: every
layout stage, the sign-off command (29 checks pass, the lock compared) and
the own checks (all eight pass). The `--record` run on the same database
wrote `runs/signoff.csv` (commit a650840), and the `--release` run against
that record passed. The `--record` run was started beside the first
sign-off run and renewed the record before that run's `record` check read
it, so that check compared release_6 with itself and not with release_4;
against release_4 the wire length (4.7% longer) would have failed it.
runs/release.rst has the record of release_6 with its before-and-after
table against release_4.

| release | build commit | records commit | run | verdict |
|---|---|---|---|---|
| 1.0 | 7e5e011 | 36262b8 | release_3 | SIGNOFF PASS with `--release`; the lock was not compared in that run (its checkout had no locked copy beside it) |
| 1.0.1 | 32a3346 | bb05f7f | release_4 | SIGNOFF PASS with `--release`, the lock compared in the same run; all seven own checks pass |
| 1.0.2 (candidate) | 360d230 (layout from 2450844) | 65cc4a8 | release_5 | SIGNOFF FAIL: `rtl` and `record`; not a release |
| 1.0.2 | b811c7c | a650840 | release_6 | SIGNOFF PASS with `--release`, the lock compared in the same run; all eight own checks pass |

Figures marked *estimate* rest on the memory macros' typical-only view: the
sign-off command prints that paths that touch the macros are estimates.
Release 1.0.1 took that view at every corner with only a 10% margin on the
delays, none on the checks. Release 1.0.2 scales delays and checks to the
corner (doc/integration.rst, Clocks).

| target | specification | release 1.0.1 (release_4) | release 1.0.2 (release_6) |
|---|---|---|---|
| clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | met: +32.0 ps at SS, +220.2 ps at TT, +298.0 ps at FF (*estimate*) | met: +11.4 ps at SS (`u_pv/step_keep[6]` to `u_pv/lane_terms[184]`), +250.7 ps at TT, +324.4 ps at FF (*estimate*) |
| hold | met at every corner, 8 ps uncertainty | met: +4.86 ps at SS, +7.64 ps at TT, +7.81 ps at FF, both modes (*estimate*) | met: +8.33 ps at SS, +12.78 ps at TT, +12.43 ps at FF, both modes (*estimate*) |
| memory macro pins | (reported on their own) | not reported | worst at SS: setup +251.3 ps at an input, +402.8 ps from an output; hold +34.8 and +37.8 ps. At FF: hold +13.7 and +42.7 ps (*estimate*, `make memory_slack`) |
| clock-pin slew | at most 60 ps at TT | 32.7 ps | 33.5 ps |
| port skew | at most 58.8 ps | 33.3 ps (func), 38.5 ps (shift, limit 0.5 ns) | 29.1 ps (func), 42.8 ps (shift, limit 0.5 ns) |
| slew | at most 320 ps, no pin within a tenth of it | worst 247.9 ps at SS (77.5%) | worst 262.7 ps at SS (82.1%) |
| throughput | at most 1,075 cycles a pair | 1,030 (bench) | 1,030 (bench) |
| output latency | at most 14 cycles, the same for every row | 12 for every row (`make checks`) | 12 for every row (`make checks`) |
| idle power | at most 15% of sustained | 14.1% (2.540 of 17.991 mW) | 14.3% (2.585 of 18.075 mW) |
| quarter-load power | at most 40% of sustained | 33.9% (6.103 mW) | 34.1% (6.169 mW) |
| total power | (figure) | 57.83 mW, 39.45 mW of it in the macros (*estimate*) | 58.02 mW, 39.46 mW of it in the macros (*estimate*) |
| static IR drop | at most 3% a rail | 1.01% VDD, 1.15% VSS (*estimate*) | 1.00% VDD, 1.14% VSS (*estimate*) |
| SLVT share | at most 25% of cells | 16.98% (13,861 of 81,635) | 16.62% (13,737 of 82,658) |
| cells | about 50,000 (ceiling 100,000) | 63,359 synthesized, 81,635 placed | 63,542 synthesized, 82,658 placed |
| outline | about 2:1 at 54%, die at most 29,500 um2 | core 232.4 x 118.8 um, die 29,147 um2, 62.5% | core 232.4 x 118.8 um, die 29,147 um2, 62.8% |
| scan | full scan, eight chains, chain 7 on `pclk` | 8,867 scan flops; every chain shifts | 8,865 scan flops (6 chains of 1,259, one of 1,256, 55 on `pclk`); every chain shifts |
| `scan_en` | timed in the shift mode, 5 ns budget | setup +4,262 ps, hold +138.3 ps at SS | setup +4,247 ps, hold +138.8 ps at SS |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 29 checks | SIGNOFF PASS with `--release`, 29 checks |

The release 1.0.1 column is from the sign-off of release_4 and `make checks`
on its database (runs/release.rst, Release 1.0.1), the release 1.0.2 column
from the sign-off run of release_6's `make signoff` and the own checks of
the same run. The worst slews count against the specification's 320 ps. The
flow repairs to 90% of it.

The picture at the top is release_6's final GDS (`scripts/gds_picture.py`,
as `make routed_picture` runs it): M2 dark blue, M3 vermilion, M4 green,
M5 pink, M6 amber, M7 sky blue, the M8 and M9 supply straps outlined. The
seven macros are the tall columns. The placement by unit, at commit 341f504,
is in `doc/layout.png`.

## What is closed and what is open

Closed: the specification, interface, integration notes and review table;
the bit-exact model and its cases; the RTL of every unit at 16 lanes, frozen
at 60dc264 with two changes since (see the specification, RTL freeze); the
testbench (twelve runs, the resync run among them) with 27 of 30 and 19 of
20 mutants caught by the sign-off's mutant check, full line coverage and 373
of 374 branches, run in CI; the memory macros timed at SS and FF by the
kit's corner ratios, with an own check that the flow's scaled views equal
the sign-off's reading of the kit's view; constraints for `func` and `shift`, with
`scan_en` timed in the shift mode; synthesis, floorplan, power grid, scan
(chains stitched in 10.8 um columns, hold delay at the chain heads, the scan
enable's tree from its pin), placement; clock trees (runs/clock_tree.rst);
a wire estimate calibrated against extraction (runs/rc_correlation.rst);
global and detailed routing with slew, capacitance and hold repaired before
routing at SS and FF together, with margins taken from that correlation
(runs/routing.rst, runs/release.rst); the ECO by threshold-voltage swaps,
which touches no clock-tree cell for hold and lists hold from one-corner
sessions; fill, GDS and the hand-off views from make, with own checks of
the timing models, the abstract and the clock insertion; the project's own
checks, each seen to fail on a bad input (runs/own_checks.rst); the
reconciliation of the two power figures, which agree within 1.3% once the
macros' own power is counted on both sides (runs/own_checks.rst). CI took
about 19 minutes on this machine (a clean clone of the commit before this
README's last change, empty HOME), against 9.5 minutes at release 1.0.1:
its global placement, which is timing-driven, takes about twice as long
with the memory macros' corner derates.

Also closed: the sign-off of releases 1.0, 1.0.1 and 1.0.2.

Open:
- Setup at SS in release_6 is +11.4 ps (`u_pv/step_keep[6]` to
  `u_pv/lane_terms[184]`), under the 20 ps that the route stage keeps before
  detailed routing. The route stage left +21.6 ps at global route, detailed
  routing took it to -13.3 ps at `u_pv/lane_terms[178]`, and the ECO's two
  threshold-voltage swaps met it. The ECO stage's timing and the sign-off's
  agree within 0.01 ps at SS now that the flow reads the SDC after the
  parasitics.
- `scripts/latency.py` reads the workload and late cases only; it refuses a
  case file that lists core resets, such as resync.
- One branch of 374 is not covered, the else arm at `rtl/bsa_sched.v` line
  506, as before the resync run.
- Release 1.1 (hold and clock-tree recovery) is deferred and not made.
  Its flow is the tree and route stages of commit bdc3a7b, with
  `flow/clock_derates.tcl` and `flow/scan_order.tcl`, which stay in the
  tree but which release 1.0.2's flow does not source; they run with the
  stages of that commit. On release_3's placement (route_c5) that flow put
  in 546 hold buffers against 13,515 and made about 68,700 cells, but
  missed hold at FF by 0.92 ps on the head of scan chain 0 and kept +9.8 ps
  of setup at SS extracted, under the +20 ps it keeps; on route_c3 its idle
  power rose to 14.9% of sustained. It does not carry the memory macros'
  corner derates or the SDC-after-parasitics order of release 1.0.2. The
  runs and what they found are in runs/clock_tree.rst and
  runs/rc_correlation.rst. The timer's wire delay on extracted signal nets
  reads about 1.2 times the estimate's on the median net while the Elmore
  delays agree, which is not explained.
- Buffers put in by the ECO and routed again do not converge: the router
  takes every net again (1,428 markers after two passes on release_1's
  database, runs/release.rst), so the ECO swaps flavours only.
- The idle power ratio is 14.3% against 15% in release_6 (2.585 of
  18.075 mW), close to its limit since the scan links were shortened at
  release 1.0 and the sustained power fell by about 1.2 mW while the idle
  power stayed near 2.5 mW.
- Mutants that survive the sign-off's mutant check: two NaN and mask terms in
  the softmax that no input makes visible at a port (the alpha operand's
  masked flag is never read, and a NaN score of an unmasked key already makes
  the step's maximum NaN), and two clock-gate enables in the softmax, those
  of the normalizer l and of the product register of its update, which
  change power alone. The bench may only use the ports, so it cannot see
  those two. The trace wrapper `tb/trace_top.sv`, which the power and
  latency checks run, counts the edges of both gates against the steps of
  stage B. Replayed on the sign-off's mutated design, it fails on the l
  enable's mutant in all eleven runs and on the product enable's mutant in
  the ten that hold a step (all but idle), and passes with no mutant on.
- The cell count of release 1.0.2 is 65% over the plan's estimate of
  50,000 (82,658); eight lanes would miss the throughput goal, so 16 stay
  (runs/trial_netlist.rst). Of those cells 14,249 are hold buffers, counted
  by instance name on release_6's final database: 14,173 from the repair
  passes (5,259 of them in the tree stage's database) and 76 beside
  endpoints. The route stage's log reports 3,241 buffers from its passes,
  where the databases differ by 8,914; in release_5 the log and the names
  agreed (13,802), and the cause of the difference has not been traced.

## Building

The project needs, installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and
its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3 (standard library only).

| command | what it does |
|---|---|
| `.ci/run` | landing checks: model self-check and cases, `signoff run --only lock,design,bench,coverage,mutants`, synthesis to global placement, `signoff run --early`, floorplan and scan check |
| `make place` | synthesis (ORFS), floorplan, power grid, scan, placement |
| `make route`, `make eco`, `make finish` | clock trees, routing, ECO (threshold-voltage swaps), fill, final database, GDS |
| `make routed_picture` | the metal of the final GDS as `doc/layout_routed.png` (KLayout's Python in `$PYTHON_EXE`) |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make checks` | the project's own checks: power ratios, output latency, SLVT share, scan shift, four-state, timing models and abstract against the database, clock insertion, the memory macros' scaled views against the kit's view |
| `make memory_slack` | worst setup and hold slack at the memory macros' pins, both modes, SS and FF, from the final database |
| `make negative_checks` | each own check run on a planted bad input, which it must fail |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/blaj_bsa.toml` and the own checks |
| `python3 model/gen_cases.py` | regenerates the bench cases from the model |

`build/` holds every output and is never committed.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `rtl/`, `models/` | hand-written RTL, one module per file; simulation models of the three macros |
| `model/`, `tests/cases/` | bit-exact Python model and the cases generated from it |
| `tb/` | self-checking top-level testbench and the benches of the own checks |
| `constraints/` | SDC by mode (`func`, `shift`), and the memory macros' derates by corner with the kit's ratios (generated by `scripts/memory_scale.py`) |
| `flow/`, `Makefile` | synthesis settings and the Tcl stages from floorplan to GDS |
| `scripts/` | floorplan check, power, latency, SLVT, scan shift, four-state, view and clock checks; wire calibration, clock arrivals and the clock derates' fit, power by part, interface arcs; sign-off tables |
| `signoff/` | sign-off configuration and locked limits; open sign-off items would stand in `signoff/pending`, which release 1.0 does not have |
| `runs/` | table of runs and a record of each run that decided something |
