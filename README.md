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

**Not signed off.** The design is routed with no violations (run route_2,
commit fcf73fd), and a finished copy of that routed database passes 26 of
the sign-off checks, clocks, DRC, LVS, static IR drop and the gate-level
bench among them, and the project's power, latency, SLVT, scan-shift and
four-state checks. Setup at SS misses by 6.2 ps on 15 endpoints, one scan
input port path misses hold by 20.9 ps at SS, and 399 pins exceed the slew
limit at SS. The ECO stage, which repairs these, stopped in detailed
routing on a pin without access point (runs/eco.rst), so make builds no
final database yet, and the layout checks stand open in `signoff/pending`.
Figures are from the run named in the last column (runs/).

| target | specification | measured | where from |
|---|---|---|---|
| clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | -6.2 ps on 15 of 18,685 endpoints, routed and extracted | `signoff run` on the finished copy of route_2 (run signoff_route2, fcf73fd), runs/eco.rst |
| hold | met at FF, 8 ps uncertainty | -10.9 ps at FF (-20.9 ps at SS, which sign-off times too) from the `scan_in[0]` port to `u_stream_in/skid_data[13]`; every other endpoint met | as above |
| clock-pin slew | at most 60 ps at TT | 34.2 ps, no pin over | as above |
| slew | at most 320 ps | 399 pins over at SS (worst 417.5 ps), 13 at TT, 30 at FF | as above |
| throughput | at most 1,075 cycles a pair | 1,030 | `signoff run --only bench` |
| output latency | at most 14 cycles, the same for every row | 12 for all 384 rows of the workload and 96 of the late run | `scripts/latency.py` on RTL waveforms |
| idle power | at most 15% of sustained | 13.7% (2.631 of 19.254 mW) | `make checks` on the finished copy of route_2, TT, extracted (runs/own_checks.rst) |
| quarter-load power | at most 40% of sustained | 33.5% (6.442 mW) | as above |
| total power | (figure) | 58.9 mW with the macros' stated power | run signoff_route2 |
| static IR drop | at most 3% a rail | passes on VDD and VSS | as above |
| SLVT share | at most 25% of cells | 19.3% (13,982 of 72,471) | `scripts/slvt.tcl` on the finished copy of route_2 |
| cells | about 50,000 (ceiling 100,000) | 63,359 synthesized, 72,471 placed after the tree and repair | runs/trial_netlist.rst, runs/own_checks.rst |
| outline | about 2:1 at 54% | 232.8 x 118.8 um core (1.96:1) | `scripts/check_floorplan.tcl` |
| scan | full scan, eight chains, chain 7 on `pclk` | 8,867 scan flops, 7 x 1,259 on `clk`, 55 on `pclk`; every chain shifts on the routed netlist | `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh` |
| sign-off | SIGNOFF PASS | 26 checks pass; slack, electrical and record fail | run signoff_route2 |

The picture at the top is the finished copy of route_2's routed database
(`make routed_picture` draws it from the final GDS once make builds one; this
one is drawn by `scripts/gds_picture.py` from the copy): M2 dark blue, M3
vermilion, M4 green, M5 pink, M6 amber, M7 sky blue, the M8 and M9 supply
straps outlined. The seven macros are the tall columns. The placement by
unit, at commit 341f504, is in `doc/layout.png`.

## What is closed and what is open

Closed: the specification, interface, integration notes and review table;
the bit-exact model and its cases; the RTL of every unit at 16 lanes, frozen
at 60dc264 (see the specification, RTL freeze); the testbench (eleven runs)
with 27 of 30 and 18 of 20 mutants caught and full line coverage, run in CI;
constraints for `func` and `shift`; synthesis, floorplan, power grid, scan,
placement; clock trees with the plain registers on a branch of their own
(runs/clock_tree.rst); global and detailed routing with 0 violations
(runs/routing.rst); clock-pin slew, idle power and the crossings, which pass
on the finished routed copy; the project's own checks, each seen to fail on
a bad input (runs/own_checks.rst).

Open:
- The ECO stage: its fourth and fifth attempts stopped on DRT-1231 in
  detailed routing; the fifth unrouted the failing cell's nets and routed
  again, which had not finished (runs/eco.rst). With it the final database, GDS and views from make, the
  full `signoff run` on them, the record of its figures, and the project's
  checks on the final netlist (`signoff/pending`).
- Setup at SS (-6.2 ps), hold on the `scan_in[0]` port path and 399 slow
  pins at SS, which the ECO's swaps and repair clear in its own timing but
  which are not routed yet.
- Each ECO routing runs the router over the whole block (about 25 minutes a
  pass), however small the change.
- Mutants that survive: two clock-gate enables in the softmax (power only),
  two NaN and mask terms in the softmax that no input makes visible at a port,
  and the scheduler's purge cycle, which only moves the restart after a
  stream error.
- The cell count is 27% over the plan's estimate of 50,000; eight lanes would
  miss the throughput goal, so 16 stay (runs/trial_netlist.rst).

## Building

The project needs, installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and
its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3 (standard library only).

| command | what it does |
|---|---|
| `.ci/run` | landing checks: model self-check and cases, `signoff run --only lock,design,bench,coverage,mutants`, synthesis to global placement, `signoff run --early`, floorplan and scan check |
| `make place` | synthesis (ORFS), floorplan, power grid, scan, placement |
| `make route`, `make eco`, `make finish` | clock trees, routing, ECO, fill, final database, GDS |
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
