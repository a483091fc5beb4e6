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

**Release 1.0.1 is the latest signed off (SIGNOFF PASS, run release_4).
Release 1.0.2 is not made yet.** Release 1.0.2 carries the input unit's
drop rule (a Q(0) inside beats being dropped starts a sequence) and times the
memory macros at SS and FF by the kit's corner ratios
(`constraints/memory_derates.tcl`). Its candidate run, release_5, ran the
layout stages of `make signoff` in a clean checkout of commit 2450844 and
then the sign-off and the own checks at commit 360d230, whose changes touch no
input of any layout stage. Sign-off failed on two checks of 29 (SIGNOFF
FAIL): `rtl`, because the command cannot pair two RTL registers that
synthesis merges into one flip-flop (design review row 21, and release
1.0.1's netlist fails the same check today), and `record`, because the
corner derates move setup at SS from +32.0 to +8.0 ps. The RTL at HEAD holds
the write mask in one register, and the sign-off's `rtl` check passes on it
against release_5's final netlist (6 of 6 items), but a release needs a
layout built from that RTL, which has not been run. runs/release.rst has the
record of release_5 with its before-and-after table against release_4.

| release | build commit | records commit | run | verdict |
|---|---|---|---|---|
| 1.0 | 7e5e011 | 36262b8 | release_3 | SIGNOFF PASS with `--release`; the lock was not compared in that run (its checkout had no locked copy beside it) |
| 1.0.1 | 32a3346 | bb05f7f | release_4 | SIGNOFF PASS with `--release`, the lock compared in the same run; all seven own checks pass |
| 1.0.2 (candidate) | 360d230 (layout from 2450844) | 65cc4a8 | release_5 | SIGNOFF FAIL: `rtl` and `record`; not a release |

Figures marked *estimate* rest on the memory macros' typical-only view: the
sign-off command prints that paths that touch the macros are estimates, and
release 1.0.1 took that view at every corner with only a 10% margin on the
delays, none on the checks. Release_5 scales delays and checks to the corner
(doc/integration.rst, Clocks).

| target | specification | release 1.0.1 (release_4) | release 1.0.2 candidate (release_5) |
|---|---|---|---|
| clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | met: +32.0 ps at SS, +220.2 ps at TT, +298.0 ps at FF (*estimate*) | met: +8.0 ps at SS (`m_axis_tready` to `m_axis_tdata[6]`), +182.5 ps at TT, +279.2 ps at FF (*estimate*) |
| hold | met at every corner, 8 ps uncertainty | met: +4.86 ps at SS, +7.64 ps at TT, +7.81 ps at FF, both modes (*estimate*) | met: +23.9 ps at SS, +18.0 ps at TT, +10.2 ps at FF, both modes (*estimate*; SS and FF at a macro's `ren_in`) |
| memory macro pins | (reported on their own) | not reported | worst at SS: setup +259.1 ps at an input, +452.5 ps from an output; hold +23.9 and +63.0 ps. At FF: hold +10.2 and +62.4 ps (*estimate*, `make memory_slack`) |
| clock-pin slew | at most 60 ps at TT | 32.7 ps | 33.6 ps |
| port skew | at most 58.8 ps | 33.3 ps (func), 38.5 ps (shift, limit 0.5 ns) | 29.3 ps (func), 47.4 ps (shift, limit 0.5 ns) |
| slew | at most 320 ps, no pin within a tenth of it | worst 247.9 ps at SS (77.5%) | worst 258.0 ps at SS (80.6%) |
| throughput | at most 1,075 cycles a pair | 1,030 (bench) | 1,030 (bench) |
| output latency | at most 14 cycles, the same for every row | 12 for every row (`make checks`) | 12 for every row (`make checks`) |
| idle power | at most 15% of sustained | 14.1% (2.540 of 17.991 mW) | 14.5% (2.624 of 18.140 mW) |
| quarter-load power | at most 40% of sustained | 33.9% (6.103 mW) | 34.2% (6.210 mW) |
| total power | (figure) | 57.83 mW, 39.45 mW of it in the macros (*estimate*) | 57.99 mW, 39.45 mW of it in the macros (*estimate*) |
| static IR drop | at most 3% a rail | 1.01% VDD, 1.15% VSS (*estimate*) | 1.01% VDD, 1.15% VSS (*estimate*) |
| SLVT share | at most 25% of cells | 16.98% (13,861 of 81,635) | 16.68% (13,741 of 82,391) |
| cells | about 50,000 (ceiling 100,000) | 63,359 synthesized, 81,635 placed | 63,640 synthesized, 82,391 placed |
| outline | about 2:1 at 54%, die at most 29,500 um2 | core 232.4 x 118.8 um, die 29,147 um2, 62.5% | core 232.8 x 118.8 um, die 29,200 um2, 62.6% |
| scan | full scan, eight chains, chain 7 on `pclk` | 8,867 scan flops; every chain shifts | 8,866 scan flops (6 chains of 1,259, one of 1,257, 55 on `pclk`); every chain shifts |
| `scan_en` | timed in the shift mode, 5 ns budget | setup +4,262 ps, hold +138.3 ps at SS | setup +4,279 ps, hold +113.9 ps at SS |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 29 checks | SIGNOFF FAIL: 27 checks pass, `rtl` and `record` fail |

The release 1.0.1 column is from the sign-off of release_4 and `make checks`
on its database (runs/release.rst, Release 1.0.1); the release_5 column from
the sign-off run of its `make signoff` and the own checks of the same run.
The worst slews count against the specification's 320 ps; the flow repairs
to 90% of it.

The picture at the top is release_3's final GDS (release_4's final DEF is the same file byte for byte; `scripts/gds_picture.py`,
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

Also closed: the sign-off of releases 1.0 and 1.0.1.

Open:
- Release 1.0.2 is not made. Its candidate, run release_5, failed the
  sign-off's `rtl` check: the RTL loaded `write_high` and `write_low` with a
  bit and its inverse, synthesis keeps one flip-flop, and the command does
  not pair the two (32 of 992 macro inputs reported as differing, the upper
  half of the accumulator's write mask). Release 1.0.1's synthesized
  netlist has the same merge and fails the same check under today's
  command, though it passed under the command of its own run. HEAD holds
  the mask in one register (passes `rtl` on the synthesized netlist and
  against release_5's final netlist); what remains is a clean `make
  signoff` of HEAD, `--record` and `--release`. `record` also failed,
  because the corner derates moved setup at SS from +32.0 to +8.0 ps; the
  next run's `--record` renews it.
- Setup at SS in release_5 is +8.0 ps, on the east handshake path
  `m_axis_tready` to `m_axis_tdata[6]`. The flow's stages read the SDC
  before their parasitics, so the reference register of the port budgets
  was picked on a tree without wires, and the route and ECO stages timed
  port paths 12.5 ps better than sign-off (the ECO stage read +20.5 ps).
  The stages now read the SDC after the parasitics; run again on a copy of
  release_5's routed database, the ECO stage reads +8.9 ps. The next layout
  is the first to be repaired with that order.
- `scripts/latency.py` reads the workload and late cases only; it refuses a
  case file that lists core resets, such as resync.
- One branch of 374 is not covered, the else arm at `rtl/bsa_sched.v` line
  506, as before the resync run.
- Release 1.1 (hold and clock-tree recovery) waits until release 1.0.2 is
  made and is not signed off. Its flow is the tree and route stages of
  commit bdc3a7b, with `flow/clock_derates.tcl` and `flow/scan_order.tcl`,
  which stay in the tree but which release 1.0.2's flow does not source;
  they run with the stages of that commit. On release_3's placement
  (route_c5) that flow put in 546 hold buffers against 13,515 and made about
  68,700 cells, but missed hold at FF by 0.92 ps on the head of scan chain 0
  and kept +9.8 ps of setup at SS extracted, under the +20 ps it keeps; on
  route_c3 its idle power rose to 14.9% of sustained. It does not yet carry
  the memory macros' corner derates of release 1.0.2. The runs and what
  they found are in runs/clock_tree.rst and runs/rc_correlation.rst. The
  timer's wire delay on extracted signal nets reads about 1.2 times the
  estimate's on the median net while the Elmore delays agree, which is not
  explained.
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
