# Blaj-BSA

Blaj-BSA is the block-sparse attention engine of one compute tile. It takes
query, key and value tiles in FP8 E4M3 on a 128-bit AXI4-Stream from the
west, walks each 16-row query block through the key blocks that an APB-set
mask keeps (window, stride, global blocks, causal inside the diagonal), keeps
an exact online softmax, and sends normalized BF16 rows on a 64-bit
AXI4-Stream to the east. It is one flat level, `blaj_bsa`, on ASAP7 at
850 MHz (1.176 ns) with seven SRAM macros and about 72,500 cells after
the clock trees and repair, at 16 lanes.

![blaj_bsa routed: metal M2 to M7, supply straps outlined](doc/layout_routed.png)

## Targets and results

**Not signed off: SIGNOFF OPEN, one check open.** make builds the final
database, GDS and hand-off views from a clean checkout, and the full
`signoff run` on them (run signoff_final, commit d3c3e7f) passes 27
checks, among them slack (setup and hold at SS, TT and FF in both modes),
clocks, DRC, LVS, the gate-level bench, IR drop and power. The one open
check is electrical: 8 pins exceed the 320 ps slew limit at TT and 29 at
FF, all loads of one net (`u_out/net7449`), listed in `signoff/pending`.
The project's own checks pass on the final netlist. Figures are from the
run named in the last column (runs/).

| target | specification | measured | where from |
|---|---|---|---|
| clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | met: +2.4 ps at SS, +229 ps at TT, +321 ps at FF, routed and extracted | `signoff run` on the final database (run signoff_final, d3c3e7f), runs/eco.rst |
| hold | met at every corner, 8 ps uncertainty | met: +0.3 ps at FF, +1.2 ps at SS, +3.8 ps at TT | as above |
| clock-pin slew | at most 60 ps at TT | 34.3 ps, no pin over | as above |
| port skew | at most 58.8 ps | 39.3 ps | as above |
| slew | at most 320 ps | **open**: 8 pins over at TT (323.5 ps) and 29 at FF (341.7 ps), loads of `u_out/net7449`; none at SS | as above |
| throughput | at most 1,075 cycles a pair | 1,030 | as above (bench) |
| output latency | at most 14 cycles, the same for every row | 12 for all 384 rows of the workload and 96 of the late run | `make checks` (`scripts/latency.py` on RTL waveforms) |
| idle power | at most 15% of sustained | 13.7% (2.633 of 19.261 mW) | `make checks` on the final netlist, TT, extracted (runs/own_checks.rst) |
| quarter-load power | at most 40% of sustained | 33.5% (6.444 mW) | as above |
| total power | (figure) | 58.96 mW with the macros' stated power | run signoff_final |
| static IR drop | at most 3% a rail | 1.01% on VDD, 1.15% on VSS | as above |
| SLVT share | at most 25% of cells | 19.31% (13,997 of 72,471) | `make checks` (`scripts/slvt.tcl`) on the final database |
| cells | about 50,000 (ceiling 100,000) | 63,359 synthesized, 72,471 placed after the tree and repair | run signoff_final |
| outline | about 2:1 at 54% | 232.4 x 118.8 um core (1.96:1), 60.2% utilization | run signoff_final |
| scan | full scan, eight chains, chain 7 on `pclk` | 8,867 scan flops, 7 chains of 1,258 to 1,259 on `clk`, 55 on `pclk`; every chain shifts on the final netlist | `scripts/check_floorplan.tcl`, `make checks` (`scripts/scan_shift.sh`) |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 pass, electrical open | run signoff_final |

The picture at the top is the final GDS that make builds (`make routed_picture`,
`scripts/gds_picture.py`): M2 dark blue, M3 vermilion, M4 green, M5 pink,
M6 amber, M7 sky blue, the M8 and M9 supply straps outlined. The seven
macros are the tall columns. The placement by unit, at commit 341f504, is
in `doc/layout.png`.

## What is closed and what is open

Closed: the specification, interface, integration notes and review table;
the bit-exact model and its cases; the RTL of every unit at 16 lanes, frozen
at 60dc264 (see the specification, RTL freeze); the testbench (eleven runs)
with 27 of 30 and 19 of 20 mutants caught and full line coverage, run in CI;
constraints for `func` and `shift`; synthesis, floorplan, power grid, scan,
placement; clock trees with the plain registers on a branch of their own
(runs/clock_tree.rst); global and detailed routing with 0 violations
(runs/routing.rst); the ECO by threshold-voltage swaps, which meets setup
and hold (runs/eco.rst); fill, GDS and the hand-off views from make; the
full sign-off run with its record (runs/signoff.csv); the project's own
checks on the final netlist, each seen to fail on a bad input
(runs/own_checks.rst).

Open:
- Slew at TT and FF on the 80 loads of `u_out/net7449`, driven by one
  BUFx10 of the fastest flavour (`signoff/pending`). It needs a second
  driver. The ECO changes no wire, because an ECO that added buffers and
  routed them again did not converge: the router takes the whole block
  again (about 2.5 hours), stopped three times on DRT-1231 at an untouched
  cell whose pin crosses a global-routing line, and its last attempt ended
  with 1,442 markers, 13 of them shorts (runs/eco.rst). The fix belongs
  before routing: repair at global route with a slew margin for this net's
  wire, which needs the route stage again (about 2.5 hours).
- Margins are thin: setup +2.4 ps at SS and hold +0.3 ps at FF.
- The first scan input path (`scan_in[0]`) meets hold only through faster
  flavours on its capture clock path; buffering long scan-chain wires and
  scan ports at stitching would give it margin before routing.
- Mutants that survive: two clock-gate enables in the softmax (power only),
  and two NaN and mask terms in the softmax that no input makes visible at a
  port. The alpha operand's masked flag is never read, and a NaN score of an
  unmasked key already makes the step's maximum NaN.
- The cell count is 27% over the plan's estimate of 50,000; eight lanes would
  miss the throughput goal, so 16 stay (runs/trial_netlist.rst).
- The clock-tree, routing and ECO stages each load the two timing corners
  with the same few lines; they are not shared.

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
| `make checks` | the project's own checks: power ratios, output latency, SLVT share, scan shift, four-state |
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
| `scripts/` | floorplan check, power, latency, SLVT, scan shift and four-state checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
