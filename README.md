# Blaj-BSA

Blaj-BSA is the block-sparse attention engine of one compute tile. It takes
query, key and value tiles in FP8 E4M3 on a 128-bit AXI4-Stream from the
west, walks each 16-row query block through the key blocks that an APB-set
mask keeps (window, stride, global blocks, causal inside the diagonal), keeps
an exact online softmax, and sends normalized BF16 rows on a 64-bit
AXI4-Stream to the east. It is one flat level, `blaj_bsa`, on ASAP7 at
850 MHz (1.176 ns) with seven SRAM macros and about 65,800 placed cells at
16 lanes.

![blaj_bsa after placement](doc/layout.png)

## Targets and results

**Not signed off.** The design is routed with no violations, and a finished
copy of the routed database passes 25 of the sign-off checks, DRC, LVS,
static IR drop and the gate-level bench included. Setup at SS misses by
5.8 ps, 122 clock pins exceed the 60 ps slew limit at TT, and two overloaded
buffers break the slew limit at SS. The ECO stage that repairs these stopped
in detailed routing (runs/eco.rst), so make builds no final database yet,
and the layout checks stand open in `signoff/pending`. Figures are from the
commit named in the last column or from the run records.

| target | specification | measured | where from |
|---|---|---|---|
| clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup uncertainty | -5.8 ps on 2 of 18,685 endpoints, routed and extracted | `signoff run` on the finished routed copy (fb637f1), runs/eco.rst |
| hold | met at FF, 8 ps uncertainty | +2.6 ps at FF | as above |
| clock-pin slew | at most 60 ps at TT | 130.5 ps, 122 of 8,867 pins over | as above |
| throughput | at most 1,075 cycles a pair | 1,030 | `signoff run --only bench` |
| output latency | at most 14 cycles, the same for every row | 12 for all 384 rows of the workload and 96 of the late run | `scripts/latency.py` on RTL waveforms |
| idle power | at most 15% of full load | 6.5% (0.941 of 14.508 mW) | `scripts/power.sh` on the placed netlist of 341f504, TT |
| quarter-load power | at most 40% of full load | 28.6% (4.150 mW) | as above |
| total power | (figure) | 59.5 mW with the macros' stated power | `signoff run` on the finished routed copy |
| static IR drop | at most 3% a rail | passes on VDD and VSS | as above |
| SLVT share | at most 25% of cells | 21.0% (13,844 of 65,789) | `scripts/slvt.tcl` on the placed database of 341f504 |
| cells | about 50,000 (ceiling 100,000) | 63,359 synthesized, 71,714 nets routed | runs/trial_netlist.rst, runs/routing.rst |
| outline | about 2:1 at 54% | 232.8 x 118.8 um core (1.96:1) | `scripts/check_floorplan.tcl` |
| scan | full scan, eight chains, chain 7 on `pclk` | 8,867 scan flops, 7 x 1,259 on `clk`, 55 on `pclk`; every chain shifts | `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh` |
| sign-off | SIGNOFF PASS | 25 checks pass; slack, clocks, electrical and record fail | runs/eco.rst |

The layout picture below is of the placement at commit 341f504, by unit:
input (amber) at the west, score lanes (sky blue) between the K banks,
softmax (green) in the middle and north, PV lanes and rescale (vermilion)
around the V banks and the accumulator, output (pink) at the north-east,
scheduler (yellow) at the north-west, macros dark grey. A routed picture is
not drawn yet.

## What is closed and what is open

Closed: the specification, interface, integration notes and review table;
the bit-exact model and its cases; the RTL of every unit at 16 lanes, frozen
at 60dc264 (see the specification, RTL freeze); the testbench (eleven runs)
with 27 of 30 and 18 of 20 mutants caught and full line coverage, run in CI;
constraints for `func` and `shift`; synthesis, floorplan, power grid, scan,
placement, clock trees, global and detailed routing (0 violations); the
crossings listed and passing; the hand-off views written from the finished
routed copy, one corner a session; the project's own checks, each seen to
fail on a bad input (runs/own_checks.rst).

Open:
- The ECO stage (DRT-1231 in its detailed route), and with it the final
  database, GDS and views from make, the full `signoff run` on them and the
  project's checks on the final netlist (`signoff/pending`).
- Setup at SS (-5.8 ps), clock-pin slew at TT and two overloaded buffers,
  which the ECO repairs once it routes.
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
| `make route`, `make finish` | clock trees, routing, ECO, fill, final database, GDS |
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
