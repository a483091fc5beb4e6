# Blaj-BSA

Blaj-BSA is the block-sparse attention engine of one compute tile. It takes
query, key and value tiles in FP8 E4M3 on a 128-bit AXI4-Stream from the
west, walks each 16-row query block through the key blocks that an APB-set
mask keeps (window, stride, global blocks, causal inside the diagonal), keeps
an exact online softmax, and sends normalized BF16 rows on a 64-bit
AXI4-Stream to the east. It is one flat level, `blaj_bsa`, on ASAP7 at
850 MHz (1.176 ns) with seven SRAM macros and about 81,600 cells after
the clock trees and repair, at 16 lanes.

![blaj_bsa routed: metal M2 to M7, supply straps outlined](doc/layout_routed.png)

## Targets and results

**Release 1.0.1, signed off: SIGNOFF PASS.** Run release_4, `make signoff`
from a clean checkout of commit 32a3346 beside the locked limits and
testbench, built the final database; the sign-off command passed on it with
the lock compared, then with `--record` and then with `--release` (every
check, nothing open), and all seven of the project's own checks passed on
it. Its layout is release 1.0's: every figure of release_4 equals release_3's.
What changed are the timing models, which now carry the earliest
arrivals and take the input transition (doc/integration.rst). Every figure
below is from run release_4 unless the last column names another run;
runs/release.rst has the record of the run and the before-and-after table
against release_3.

| release | build commit | records commit | run | verdict |
|---|---|---|---|---|
| 1.0 | 7e5e011 | 36262b8 | release_3 | SIGNOFF PASS with `--release`; the lock was not compared in that run (its checkout had no locked copy beside it) |
| 1.0.1 | 32a3346 | bb05f7f | release_4 | SIGNOFF PASS with `--release`, the lock compared in the same run; all seven own checks pass |

| target | specification | measured | where from |
|---|---|---|---|
| clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | met: +32.0 ps at SS, +220.2 ps at TT, +298.0 ps at FF, routed and extracted | `signoff run` on release_4's final database |
| hold | met at every corner, 8 ps uncertainty | met: +4.86 ps at SS, +7.64 ps at TT, +7.81 ps at FF, both modes | as above |
| clock-pin slew | at most 60 ps at TT | 32.7 ps, no pin over | as above |
| port skew | at most 58.8 ps | 33.3 ps (func), 38.5 ps (shift, limit 0.5 ns) | as above |
| slew | at most 320 ps, no pin within a tenth of it | met: worst 247.9 ps at SS (77.5%), 208.2 ps at TT, 215.2 ps at FF | as above |
| throughput | at most 1,075 cycles a pair | 1,030 | as above (bench) |
| output latency | at most 14 cycles, the same for every row | 12 for all 384 rows of the workload and 96 of the late run | `make checks` (`scripts/latency.py` on RTL waveforms) |
| idle power | at most 15% of sustained | 14.1% (2.540 of 17.991 mW) | `make checks` on release_4's netlist, TT, extracted, clocks propagated (runs/own_checks.rst) |
| quarter-load power | at most 40% of sustained | 33.9% (6.103 mW) | as above |
| total power | (figure) | 57.83 mW on the workload, 39.45 mW of it in the macros (their Liberty power and the stated 15.6 mW) | sign-off of release_4 |
| static IR drop | at most 3% a rail | 1.01% on VDD, 1.15% on VSS | as above |
| SLVT share | at most 25% of cells | 16.98% (13,861 of 81,635) | `make checks` (`scripts/slvt.tcl`) on release_4 |
| cells | about 50,000 (ceiling 100,000) | 63,359 synthesized, 81,635 placed after the tree and repair | sign-off of release_4 |
| outline | about 2:1 at 54%, die at most 29,500 um2 | 232.4 x 118.8 um core (1.96:1), die 29,147 um2, 62.5% utilization | as above |
| scan | full scan, eight chains, chain 7 on `pclk` | 8,867 scan flops, 7 chains of 1,258 to 1,259 on `clk`, 55 on `pclk`, stitched in 10.8 um columns; every chain shifts on the final netlist | `scripts/check_floorplan.tcl`, `make checks` (`scripts/scan_shift.sh`) |
| `scan_en` | timed in the shift mode, 5 ns budget | setup +4,262 ps at SS, hold +138.3 ps at SS and +71.9 ps at FF, extracted | ECO report of release_4 (one corner a session) |
| hand-off views | timing models agree with flat timing, the earliest arrivals included | latest and earliest models, 3,148 arcs each at SS and at FF at four input transitions, within 0.82 ps; abstract pins on their planned edges | `make checks` (`scripts/view_check.tcl`) on release_4 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`: 29 checks pass, the lock and the record included; not applicable: frozen, antenna, rebuilt, levels, faults | sign-off of release_4 |

The picture at the top is release_3's final GDS (release_4's final DEF is the same file byte for byte; `scripts/gds_picture.py`,
as `make routed_picture` runs it): M2 dark blue, M3 vermilion, M4 green,
M5 pink, M6 amber, M7 sky blue, the M8 and M9 supply straps outlined. The
seven macros are the tall columns. The placement by unit, at commit 341f504,
is in `doc/layout.png`.

## What is closed and what is open

Closed: the specification, interface, integration notes and review table;
the bit-exact model and its cases; the RTL of every unit at 16 lanes, frozen
at 60dc264 (see the specification, RTL freeze); the testbench (eleven runs)
with 27 of 30 and 19 of 20 mutants caught by the sign-off's mutant check and
full line coverage, run in CI; constraints for `func` and `shift`, with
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
569 s on this machine (a clean clone of 52f7c6c, release 1.0.1's records,
empty HOME).

Also closed: sign-off, and the releases in the table above.

Open:
- Release 1.1 (hold and clock-tree recovery) is under way and not signed
  off. The flow at HEAD differs from release 1.0.1's build commit in the
  tree and route stages. Run on release_3's placement (global_route_c5,
  then route_c5 through detailed routing and the ECO stage) it has 546
  hold buffers against 13,515 and about 68,700 cells against 81,635, but
  misses hold at FF by 0.92 ps on the head of scan chain 0 (two west
  inputs keep under 5 ps) and keeps only +9.8 ps of setup at SS extracted,
  under the +20 ps kept; it is not a release candidate yet. What it
  changes, with the runs that judged each step (runs/clock_tree.rst,
  runs/rc_correlation.rst):
  - The clock arrivals of every clock pin were compared, estimate against
    extraction, at SS and FF on release_3. The global-route estimate puts
    every clk pin 42 to 80 ps late at SS, the plain registers' branch most.
    Since the estimate cannot give clock nets a capacitance of their own,
    the route stage times the tree with derates on its cells and nets,
    fitted on extraction (`flow/clock_derates.tcl`, fitted on route_c3).
  - The plain registers sit behind nine cluster buffers at the depth of
    the clock gates; the tree is 97 ps shallower and has 188 delay
    buffers instead of 268.
  - 12,268 of release_3's 13,490 repair hold buffers sat on scan inputs,
    because links joined flops on different branches. The tree stage now
    stitches the chains again in clock order (158 links between groups
    instead of 6,101).
  - Hold is repaired once, on the global routes, with 16 ps derived from
    the loss to extraction on route_c3; setup is repaired again after the
    last slew repair.
  Still open there: the first routed candidate (route_c3) does not stand as
  a design, because its re-stitching moved the scan outputs off their
  buffers (fixed, and HEAD's tree stage passes the sign-off command's
  structure and equivalence checks), and it read setup +12.6 ps at SS
  (under the +20 ps kept; repaired at global route since) and hold +4.1 ps
  at FF on one scan input. Its idle power rose to 2.622 mW (14.9% of
  sustained, limit 15%) while sustained power fell to 17.644 mW: the
  clusters' subtrees cost more at idle than the branch they replace, and
  the delay buffers still balance every group to the latest. Idle power
  by part is in runs/clock_tree.rst. The timer's wire delay on extracted
  signal nets reads about 1.2 times the estimate's on the median net while
  the Elmore delays agree, which is not explained.
- Buffers put in by the ECO and routed again do not converge: the router
  takes every net again (1,428 markers after two passes on release_1's
  database, runs/release.rst), so the ECO swaps flavours only.
- The idle power ratio is 14.1% against 15%, closer than at signoff_pass
  (13.5%), because the sustained power fell by about 1.2 mW (to 17.991 mW)
  with the shorter scan links while the idle power stayed near 2.5 mW.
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
- The cell count of the releases is 63% over the plan's estimate of
  50,000 (81,635); eight lanes would miss the throughput goal, so 16 stay
  (runs/trial_netlist.rst). Of those cells 13,515 are hold buffers: 4,400
  from the tree stage's repair on placement parasitics, 9,076 from the
  route stage's repair with its 25 ps margin (the figure that earlier
  records gave as the whole count), 14 beside endpoints and 25 at the scan
  chains' heads, counted by instance name on the final database.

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
| `make checks` | the project's own checks: power ratios, output latency, SLVT share, scan shift, four-state, timing models and abstract against the database, clock insertion |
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
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/`, `Makefile` | synthesis settings and the Tcl stages from floorplan to GDS |
| `scripts/` | floorplan check, power, latency, SLVT, scan shift, four-state, view and clock checks; wire calibration, clock arrivals and the clock derates' fit, power by part, interface arcs; sign-off tables |
| `signoff/` | sign-off configuration and locked limits; open sign-off items would stand in `signoff/pending`, which release 1.0 does not have |
| `runs/` | table of runs and a record of each run that decided something |
