Closure and release run
=======================

The sign-off of signoff_pass (commit 977e937) passed with little in hand:
hold +0.16 ps at FF, the worst slew at SS at its 320 ps limit, and a hold
miss on ``scan_in[0]`` that the ECO met only by a faster capture clock path.
The scan enable was also timed in no mode, since both SDCs held it by case
analysis. This record follows the changes made at their causes, the trial
that judged them at global route, the first rebuild from a clean checkout
with ``make signoff`` (release_1), which missed hold, the second
(release_2), which was stopped in detailed routing, and the third
(release_3), which passed sign-off with ``--release`` and is release 1.0.
Release 1.0.1 (run release_4) is the same layout with timing models that
carry the earliest arrivals, signed off with the lock compared. Run
release_5, the candidate of release 1.0.2 (the input's drop rule and the
memory macros timed by corner), was not signed off. Run release_6, built
from the RTL with the PV unit's write mask in one register and with the
flow reading the SDC after the parasitics, passed and is release 1.0.2.

Causes found
------------

Scan chain order
   ``serpentine_order`` in ``flow/scan.tcl`` divided the flops' locations,
   which are in database units, by the column width in microns. Every flop
   then had a column of its own, and the chains ran up and down the full
   core height between neighbours in x. On route_3's placement half of the
   8,867 links were longer than 20 um and a thousand longer than 80 um,
   about 300 mm of wire that toggles with the flops' outputs. These links
   were the worst slews of every routed run (the scan inputs at 320 ps at
   SS, 384 to 436 ps before the ECO's swaps on route_3) and their long M7
   hops made most of the estimate's slew tail (runs/rc_correlation.rst). The
   columns are now 10.8 um wide, and on the same placement 9 links are
   longer than 21.6 um.

Hold at SS
   The hold passes of the tree and route stages listed the endpoints under
   their margin at FF alone. ``scan_in[0]`` to ``u_stream_in/skid_data[13]``
   missed at SS only, by 29.9 ps after route_3. The passes now take the
   worse of SS and FF at each endpoint. At stitching each chain head gets
   two BUFx2 stages beside its first flop, and each link over 21.6 um one
   BUFx2 beside its scan input. The ECO no longer swaps clock-tree cells for
   hold.

Slew after hold repair
   On route_3 the last hold pass came after the last slew repair, and its
   global routes already read 315.3 ps on a scan input behind a hold buffer.
   Slew is now repaired again after each hold pass, and only buffers beside
   their endpoints follow. The margins, 35% of slew and 38% of capacitance
   and 16 ps of hold, come from the correlation of route_3's global routes
   with its extraction (runs/rc_correlation.rst). The ECO judges slew
   against 288 ps, nine tenths of the limit.

Scan enable
   ``constraints/shift.sdc`` no longer holds ``scan_en``. It is timed with
   the 5 ns budget of the shift ports against ``clk``, and its tree, four
   levels of 609, 58, 8 and 1 buffers by location, is built in the scan
   stage. The crossing bounds of the shift mode start at the registers of
   each clock, so that the scan enable's path to the 55 ``pclk`` flops of
   chain 7 keeps its setup and hold checks at 10 ns rather than falling
   under the 1.176 ns crossing bound (with the bound, sign-off's early run
   failed ``constrained``; with a false path it failed it too, since a
   crossing must keep a bound).

Trial at global route (run global_route_4t)
-------------------------------------------

The flow changes above, before the wire calibration and with the old
margins (20% slew, 12 ps hold), were run from global placement to global
route in a separate work tree, to judge them before detailed routing.

========================================= =============== ==================
figure at global route, after repair      route_3         global_route_4t
========================================= =============== ==================
setup, func, SS                           +21.9 ps        +20.5 ps
hold, func, SS                            +16.1 ps        +13.9 ps
hold, func, FF                            +12.0 ps        +12.0 ps
worst slew                                98.5% (315 ps)  79.1% (253 ps)
worst capacitance                         69.6%           69.5%
setup, shift, SS                          not run         +551.8 ps
``scan_en`` setup, shift, SS and FF       not timed       +4,192 and +4,537 ps
``scan_en`` hold, shift, SS and FF        not timed       +167.2 and +101.5 ps
========================================= =============== ==================

The placement reached +85.7 ps at SS where placement_3 had +41.7 ps.

First rebuild (run release_1)
-----------------------------

``make signoff`` ran from a clean checkout of commit 168d2e1, with the
calibrated wire estimate and the margins of runs/rc_correlation.rst (35%
slew, 38% capacitance, 16 ps hold). Stage times on this machine: synthesis
128 s, floorplan and grid 43 s, global placement 399 s, placement 120 s,
clock trees 220 s, routing 4,735 s (1 h 2 min of it detailed routing, in
nine passes from 17,387 markers to none (1,791, 1,048, 42, 3, 2, 2, 10, 0), peak 27.5 GB), ECO 176 s, finish
48 s, views 95 s.

At global route, before repair, setup read -19.8 ps at SS and hold -13.5 ps
at FF. The repair put 458 buffers on 238 nets for slew, 3,128 hold buffers
and 42 beside endpoints, then 101 more for slew after the hold pass::

   after repair, ss: worst setup slack 23.2 ps, setup TNS 0.0 ps, worst hold slack 16.3 ps
   after repair, ff: worst setup slack 326.3 ps, setup TNS 0.0 ps, worst hold slack 16.0 ps
   after repair: worst slew 65.0% of its limit (208.00 of 320.00 at u_softmax/_12465_/A2), worst capacitance 55.9% of its limit (12.89 of 23.04 at u_score/_11630_/Y)
   shift mode, ss: scan_en worst setup slack 4193.2 ps at u_pv/u_step_gate/u_icg_2/SE
   shift mode, ff: scan_en worst hold slack 93.8 ps at u_pv/scale1_carry[13]$_DFF_P_/SE

Extracted, setup improved to +25.5 ps at SS and the worst slew read 258 ps
(80.7% of the limit), but hold missed at three endpoints::

   routed, ss: worst setup slack 25.5 ps, setup TNS 0.0 ps, worst hold slack -6.9 ps
   routed, ff: worst setup slack 322.2 ps, setup TNS 0.0 ps, worst hold slack -0.4 ps

The worst, ``u_sched/a_row[1]`` to ``u_score/step_row[1]``, runs from the
branch of the plain registers to a register behind the descriptor gate
of ``u_score``, whose clock path holds eight delay buffers. Its data path
is a flop and one INVx1, both of the slowest flavour already, so no swap
could take it; its capture clock arrives 122 ps after its launch clock at
SS, and the two branches moved apart by at least 23 ps between the estimate
and the extraction. A capture flop of another flavour did not close any of
them (tried for each, at SS and FF alone; the best, an L flop on
``u_pv/lane_terms[123]``, took -4.33 ps to -2.39 ps). The ECO's swaps
therefore found nothing to change. That endpoint, reached from ``scan_in[6]``,
missed by 4.33 ps at FF only in a session with the FF corner alone; the
sign-off's port reference gave it slack, and the ECO's session with both
corners loaded read it at least 4 ps better, which is why the ECO now lists hold from
one-corner sessions.

An ECO that put BUFx2 chains beside the 24 endpoints under 5 ps (found in
one-corner sessions) and routed them again was tried on a copy of the routed
database. The router took every net again in its first pass: 1,433
markers after 28 minutes, 1,428 twenty minutes into the second pass. It was
stopped, as on route_2's database (runs/eco.rst). Hold is now repaired
before routing with 25 ps in hand, which covers the 23.2 ps seen here.

The full sign-off of release_1 failed slack on those misses, crossings on
the resets in the shift mode (which leaves ``scan_en`` free now, so the
reset paths are seen there; they are listed for it), and the record, whose
figures had moved. Every other check passed, and the own checks passed on
its netlist (idle 14.3%, quarter load 34.1%, sustained 17.735 mW, latency
12, SLVT 18.30%). The clock gates' edge check of the trace wrapper passed
in the power runs.

Generated by scripts/signoff_table.py from the sign-off reports of signoff_pass and release_1.

==================================  ============  =========
figure                              signoff_pass  release_1
==================================  ============  =========
setup slack, func, SS (ps)          15.55         25.52
hold slack, func, SS (ps)           0.28          -6.90
setup slack, func, TT (ps)          226.51        244.25
hold slack, func, TT (ps)           2.36          -1.96
setup slack, func, FF (ps)          318.38        321.16
hold slack, func, FF (ps)           0.16          -0.37
setup slack, shift, SS (ps)         600.33        584.93
hold slack, shift, SS (ps)          0.28          -6.90
setup slack, shift, TT (ps)         780.65        774.58
hold slack, shift, TT (ps)          2.36          -1.96
setup slack, shift, FF (ps)         872.78        870.13
hold slack, shift, FF (ps)          0.16          -0.37
worst slew, SS (% of limit)         100.00        80.75
worst capacitance, SS (% of limit)  61.20         48.44
worst slew, TT (% of limit)         73.28         63.66
worst capacitance, TT (% of limit)  64.32         50.74
worst slew, FF (% of limit)         76.22         65.62
worst capacitance, FF (% of limit)  69.05         54.17
power_mw                            58.99         57.57
clock_power_mw                      4.27          4.16
sequential_power_mw                 5.72          4.81
combinational_power_mw              9.56          9.15
macro_power_mw                      39.45         39.45
leakage_power_mw                    1.11          1.11
ir_drop_pct                         1.15          1.15
die_area_um2                        29,147        29,147
placed_cells                        72,710        75,753
cell_area_um2                       10,068        10,261
utilisation_pct                     60.25         60.95
wire_length_um                      669,564       394,516
vias                                732,885       689,080
clock skew (ps)                     75.14         67.08
port skew (ps)                      40.81         38.22
clock-pin slew (ps)                 36.17         33.54
clock latency, clk, SS (ps)         538.11        512.39
==================================  ============  =========

Second rebuild (run release_2), stopped
---------------------------------------

``make signoff`` ran again in the same checkout at commit d0d28d3, which
keeps 25 ps of hold in hand before routing; synthesis, placement and the
clock trees were the same as release_1's, so the route stage started from
release_1's tree database. At 25 ps the resizer found 7,074 endpoints under
the margin, and its first pass took 55 minutes (it had taken minutes at
16 ps). In all the stage put in 9,076 hold buffers, against 3,194 in
release_1. On the global routes::

   after repair, ss: worst setup slack 23.3 ps, setup TNS 0.0 ps, worst hold slack 29.0 ps
   after repair, ff: worst setup slack 312.4 ps, setup TNS 0.0 ps, worst hold slack 25.0 ps
   after repair: worst slew 65.0% of its limit (207.90 of 320.00 at place6474/A), worst capacitance 55.9% of its limit (12.89 of 23.04 at u_score/_11630_/Y)
   shift mode, ss, parasitics from the global routes: worst setup slack 570.6 ps, worst hold slack 29.0 ps
   shift mode, ff, parasitics from the global routes: worst setup slack 869.3 ps, worst hold slack 20.9 ps
   shift mode, ss: scan_en worst setup slack 4192.8 ps at u_pv/u_step_gate/u_icg_2/SE
   shift mode, ff: scan_en worst hold slack 94.0 ps at u_pv/scale1_carry[13]$_DFF_P_/SE

Detailed routing went from 17,363 markers to 1,810 and 1,112 in its first
three passes and stood at 267, 90% through the fourth, when the kernel's
out-of-memory handler killed it, 1 h 5 min into detailed routing, at
28.8 GB. A trial of another hold order (the resizer at 16 ps, then buffers
beside the endpoints under 25 ps), run beside it in a second checkout while
the first pass was slow, had been stopped from its make, but its own router
was still running and took the rest of the memory. No database of
release_2 was finished, and there was no time left in the session for
another route stage (about 2 h 20 min at this margin). The flow at commit
d0d28d3 and later is therefore judged at global route only, and the
design's best finished database stays that of release_1, which misses hold.


Third rebuild (run release_3), signed off
-----------------------------------------

``make signoff`` ran alone from a clean checkout of commit 7e5e011, whose
flow is that of d0d28d3 (25 ps of hold in hand before routing); the later
commits changed records and a comment only. Synthesis, placement, the
clock trees and the global routes came out as in release_1 and release_2,
figure for figure. Stage times on this machine: synthesis 129 s, floorplan
and grid 45 s, global placement 402 s, placement 121 s, clock trees 218 s,
routing 6,370 s, ECO 282 s, finish 43 s, views 82 s.

The route stage's first hold pass found 7,074 endpoints under 25 ps and put
7,614 buffers in (55 minutes), the next ones 1,353 and 10, then 74 beside
endpoints and 25 after the last slew repair: 9,076 in all. On the global
routes, as in release_2::

   after repair, ss: worst setup slack 23.3 ps, setup TNS 0.0 ps, worst hold slack 29.0 ps
   after repair, ff: worst setup slack 312.4 ps, setup TNS 0.0 ps, worst hold slack 25.0 ps
   after repair: worst slew 65.0% of its limit (207.90 of 320.00 at place6474/A), worst capacitance 55.9% of its limit (12.89 of 23.04 at u_score/_11630_/Y)

Detailed routing took 55 minutes on 12 threads, in eight passes from
17,363 markers to none (1,810, 1,112, 14, 1, 1, 3, 0), at a peak of
29.6 GB with nothing else running. Extracted, in the ECO stage::

   routed, ss: worst setup slack 32.0 ps, setup TNS 0.0 ps, worst hold slack 4.9 ps
   routed, ff: worst setup slack 298.2 ps, setup TNS 0.0 ps, worst hold slack 7.8 ps
   routed: worst slew 86.1% of its limit (247.87 of 288.00 at u_out/_05593_/A), worst capacitance 55.8% of its limit (12.86 of 23.04 at u_score/_11630_/Y)
   misses as routed: setup 0, hold 0, slew or capacitance 0, clock pins over 50 ps 0
   hold: u_score/step_row[1]$_DFF_P_/D at 4.86 ps, shift at ss
   shift mode, ss: scan_en worst setup slack 4262.2 ps at u_pv/u_step_gate/u_icg_2/SE
   shift mode, ss: scan_en worst hold slack 138.3 ps at u_out/product_sum[47]$_DFF_P_/SE
   shift mode, ff: scan_en worst setup slack 4582.9 ps at u_pv/u_step_gate/u_icg_2/SE
   shift mode, ff: scan_en worst hold slack 71.9 ps at u_pv/vbank1_word[6]$_DFF_P_/SE

The ECO had nothing to swap. The worst hold endpoint is again
``u_score/step_row[1]``, reached from ``u_sched/a_row[1]``, release_1's
worst. Timed on the global routes of the same database (a session of its
own with both corners loaded), that path had 28.98 ps at SS and 26.03 ps
at FF; extracted it has 4.86 ps at SS. It lost 24.1 ps, where release_1's
lost 23.2 ps from a 16 ps margin, so the 25 ps margin held with little to
spare, and the loss itself is still not explained (see the README's open
items).

Sign-off, in three runs on the same database: the run of ``make signoff``
failed only on the hold row of ``signoff/pending``, under which nothing
failed any more, with the record open under its row; both rows were then
removed (commit 61ee409). ``signoff run --release`` refuses ``--record`` in
the same run, so the record was written by a run of its own and the
release run followed it.

Hold by mode and corner, on the global routes (the route stage's timing,
the shift mode one corner a session) and extracted (sign-off), with the
scan enable's paths and the own power figures, against signoff_pass
(route_3's database; its global-route figures are route_3's):

========================================= ==================== ====================
figure                                    signoff_pass         release_3
========================================= ==================== ====================
hold, func, SS, global routes             +16.1 ps             +29.0 ps
hold, func, FF, global routes             +12.0 ps             +25.0 ps
hold, shift, SS, global routes            not run              +29.0 ps
hold, shift, FF, global routes            not run              +20.9 ps
hold, func and shift, SS, extracted       +0.28 ps             +4.86 ps
hold, func and shift, TT, extracted       +2.36 ps             +7.64 ps
hold, func and shift, FF, extracted       +0.16 ps             +7.81 ps
clock-tree cells swapped by the ECO       for hold, yes        none
``scan_en`` setup, shift, SS and FF       not timed            +4,262.2 and +4,582.9 ps
``scan_en`` hold, shift, SS and FF        not timed            +138.3 and +71.9 ps
standard cells, sustained (own check)     19.141 mW            17.991 mW
idle, share of sustained (own check)      13.5%                14.1%
quarter load, share (own check)           33.4%                33.9%
========================================= ==================== ====================

The own power figures of signoff_pass are those of power_final_2, the same
script on its netlist (runs/own_checks.rst).

The release run's verdict::

   PASS  slack        36 of 36 items passed, 166 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS blaj_bsa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock was not applicable there because the run's checkout had no locked
copy beside it to compare; ``signoff run --only lock`` in the working
checkout passed (2 of 2 items). All seven own checks of ``make checks``
passed on the same database (runs/own_checks.rst, Release run results);
their result lines::

   PASS power: idle 2.540 mW (14.1%, limit 15%), quarter 6.103 mW (33.9%, limit 40%), sustained 17.991 mW; TT, standard cells, final.odb, parasitics from final_tt.spef, propagated clocks
   PASS latency: 12 cycles for every row (bound 14); workload 384 rows at 12; late 96 rows at 12; RTL
   PASS slvt: 13861 of 81635 cells SLVT (16.98%, limit 25%), 303025 taps, fill and macros aside; final.odb
   PASS scan_shift: every chain shifts 96 bits at its length and polarity; chains (index=flops) 0=1259 1=1259 2=1259 3=1259 4=1259 5=1259 6=1258 7=55; final.v, Icarus, 90 s
   PASS xcheck: unknown control outputs in 0 checks; 4822 clk and 564 pclk cycles checked, 768 west beats, 1024 east beats (64 rows) of 1024; RTL, Icarus, 111 s
   PASS view_check: ... ss: 928 arcs, largest difference setup 0.00, hold 0.00, clock-to-output 0.82 ps (tolerance 1, 1 and 2 ps) ... ff: 928 arcs, largest difference setup 0.00, hold 0.00, clock-to-output 0.82 ps
   PASS clock_insertion: ss: ... clk registers 8812 437/478/509, clk macros 7 412/436/478, clk skew 97, pclk registers 55 67/70/74, pclk skew 7 ... ff: ... clk registers 8812 242/258/276, clk macros 7 218/230/250, clk skew 58, pclk registers 55 37/39/42, pclk skew 5

Before and after, against signoff_pass, the last sign-off before release 1.0:

Generated by scripts/signoff_table.py from the sign-off reports of signoff_pass and release_3.

==================================  ============  =========
figure                              signoff_pass  release_3
==================================  ============  =========
setup slack, func, SS (ps)          15.55         31.99
hold slack, func, SS (ps)           0.28          4.86
setup slack, func, TT (ps)          226.51        220.22
hold slack, func, TT (ps)           2.36          7.64
setup slack, func, FF (ps)          318.38        297.97
hold slack, func, FF (ps)           0.16          7.81
setup slack, shift, SS (ps)         600.33        587.29
hold slack, shift, SS (ps)          0.28          4.86
setup slack, shift, TT (ps)         780.65        768.76
hold slack, shift, TT (ps)          2.36          7.64
setup slack, shift, FF (ps)         872.78        864.04
hold slack, shift, FF (ps)          0.16          7.81
worst slew, SS (% of limit)         100.00        77.47
worst capacitance, SS (% of limit)  61.20         50.04
worst slew, TT (% of limit)         73.28         65.06
worst capacitance, TT (% of limit)  64.32         52.34
worst slew, FF (% of limit)         76.22         67.25
worst capacitance, FF (% of limit)  69.05         55.82
power_mw                            58.99         57.83
clock_power_mw                      4.27          4.16
sequential_power_mw                 5.72          4.79
combinational_power_mw              9.56          9.43
macro_power_mw                      39.45         39.45
leakage_power_mw                    1.11          1.11
ir_drop_pct                         1.15          1.15
die_area_um2                        29,147        29,147
placed_cells                        72,710        81,635
cell_area_um2                       10,068        10,689
utilisation_pct                     60.25         62.50
wire_length_um                      669,564       400,666
vias                                732,885       719,446
clock skew (ps)                     75.14         68.90
port skew (ps)                      40.81         38.53
clock-pin slew (ps)                 36.17         32.69
clock latency, clk, SS (ps)         538.11        513.37
==================================  ============  =========

Release 1.0.1 (run release_4)
-----------------------------

The models of release 1.0 gave each output only its latest clock-to-output,
so a receiver's hold check at the tile read an arrival up to 34.5 ps late,
and their setup and hold checks were scalars at a sharp input edge. Commit
32a3346 writes two models a corner, the latest for setup and the earliest
for hold, with the checks as tables of the input transition, and
``view_check`` compares both with flat timing (doc/integration.rst, Timing
models). The layout flow did not change.

``make signoff`` ran from a clean checkout of 32a3346 placed beside the
locked copy of the limits and the testbench, so that the sign-off compared
the lock in the same run. Stage times on this machine: synthesis 128 s,
floorplan and grid 40 s, global placement 302 s, placement 112 s, clock
trees 199 s, routing 5,383 s, ECO 264 s, finish 42 s, views 119 s. Every
stage's figures equal release_3's: the same 7,074 endpoints under 25 ps in
the first hold pass, the same global-route slacks (+23.3 ps setup, +29.0
and +25.0 ps hold), detailed routing from 17,363 markers to none in the
same passes (peak 28.9 GB), and the same extracted slacks in the ECO stage.
Experiments for the next release ran beside it at four threads each, which
changed no figure, since every stage pins its own thread count.

Sign-off, in three runs on the same database, each of which compared the
lock: the run of ``make signoff`` (29 checks passed, the record compared
with release_3's and within its bounds), ``--record`` in a run of its own,
which wrote ``runs/signoff.csv`` again with the same sixteen figures, and
then ``--release``. The release run's verdict::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 382 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS blaj_bsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All seven own checks of ``make checks`` passed on the same database, with
the same figures as on release_3 but for the view check, whose models are
new::

   PASS view_check: lef: 300 of 300 ports on their planned edges, ... ss: 3148 latest and 3148 earliest arcs at input transitions of 10, 30, 120, 250 ps; largest difference latest setup 0.38, hold 0.36, clock-to-output 0.82 ps, earliest setup 0.38, hold 0.36, clock-to-output 0.81 ps (tolerance 1 ps on an index point, else 2, 2 and 2 ps) ... ff: ... latest setup 0.36, hold 0.38, clock-to-output 0.82 ps, earliest setup 0.36, hold 0.38, clock-to-output 0.81 ps

The earliest clock-to-output of release_3's single model, which the
earlier check printed but did not judge, was up to 34.5 ps below its table
at SS; the earliest models now agree with flat timing within 0.81 ps.

Before and after, against release_3:

Generated by scripts/signoff_table.py from the sign-off reports of release_3 and release_4.

==================================  =========  =========
figure                              release_3  release_4
==================================  =========  =========
setup slack, func, SS (ps)          31.99      31.99
hold slack, func, SS (ps)           4.86       4.86
setup slack, func, TT (ps)          220.22     220.22
hold slack, func, TT (ps)           7.64       7.64
setup slack, func, FF (ps)          297.97     297.97
hold slack, func, FF (ps)           7.81       7.81
setup slack, shift, SS (ps)         587.29     587.29
hold slack, shift, SS (ps)          4.86       4.86
setup slack, shift, TT (ps)         768.76     768.76
hold slack, shift, TT (ps)          7.64       7.64
setup slack, shift, FF (ps)         864.04     864.04
hold slack, shift, FF (ps)          7.81       7.81
worst slew, SS (% of limit)         77.47      77.47
worst capacitance, SS (% of limit)  50.04      50.04
worst slew, TT (% of limit)         65.06      65.06
worst capacitance, TT (% of limit)  52.34      52.34
worst slew, FF (% of limit)         67.25      67.25
worst capacitance, FF (% of limit)  55.82      55.82
power_mw                            57.83      57.83
clock_power_mw                      4.16       4.16
sequential_power_mw                 4.79       4.79
combinational_power_mw              9.43       9.43
macro_power_mw                      39.45      39.45
leakage_power_mw                    1.11       1.11
ir_drop_pct                         1.15       1.15
die_area_um2                        29,147     29,147
placed_cells                        81,635     81,635
cell_area_um2                       10,689     10,689
utilisation_pct                     62.50      62.50
wire_length_um                      400,666    400,666
vias                                719,446    719,446
clock skew (ps)                     68.90      68.90
port skew (ps)                      38.53      38.53
clock-pin slew (ps)                 32.69      32.69
clock latency, clk, SS (ps)         513.37     513.37
==================================  =========  =========

Release 1.0.2 candidate (run release_5), not signed off
-------------------------------------------------------

Release 1.0.2 changes the input unit's drop rule (design review row 20) and
times the memory macros at SS and FF with the kit's corner ratios instead of
their typical view with a flat 10% on the delays. The ratios are the medians
of the kit's RVT flip-flop between each corner's tables and TT's:
clock-to-output 1.485 at SS and 0.710 at FF, setup 1.450 and 0.641, hold
1.464 and 0.713 (``scripts/memory_scale.py``). They apply where they are
pessimistic, with the 10% margin on top, since the sign-off command's sdc
check refuses a derate that helps a typical-only view: a first version that
scaled both ways failed it ("the derate helps, by 33.65%" on the early delay
at SS). Sign-off reads the kit's view one corner a session, so the SDC takes
the corner from the loaded libraries. The flow's stages load SS and FF
together, and OpenSTA looks a cell's derate up on the linked cell alone (on
a test netlist a derate set on the second corner's copy of the macro
changed both corners), so the flow reads early and late copies of the view
scaled for each corner. The own check ``memory_views`` compares the two
readings on a netlist of the three macros: 76 figures agree within 0.03 ps.
The tree and route stages are release 1.0.1's.

``make finish views`` ran in a clean checkout of commit 2450844 beside the
locked copy, and the checkout then moved to 360d230, whose changes (the
testbench and model with the resync run, the memory checks, documents) touch
no input of a layout stage. ``make signoff`` there found every stage up to
date by its content stamps, wrote the abstract's session again (its
parasitics copies keep older dates), and ran the sign-off command and the
own checks. Stage times: synthesis 177 s, floorplan and grid 62 s, global
placement 650 s, placement 191 s, clock trees 376 s, routing 8,821 s, ECO
342 s, finish 51 s, views 150 s. Global placement and placement took longer
than release_4's (302 and 112 s) with the heavier late derate at SS; placement
read +71.3 ps at SS on ideal clocks (66,212 cells, against +41.7 ps and 65,789
in placement_3).

At global route, before repair, setup read -32.2 ps at SS and hold -12.5 ps
at SS and -23.7 ps at FF. The hold passes put in 7,693, 1,281 and 27
buffers, 90 beside endpoints and 16 after the last slew repair, 9,107 in
all (9,076 in release_3)::

   after repair, ss: worst setup slack 15.6 ps, setup TNS 0.0 ps, worst hold slack 36.7 ps
   after repair, ff: worst setup slack 290.3 ps, setup TNS 0.0 ps, worst hold slack 25.0 ps
   after repair: worst slew 64.9% of its limit (207.67 of 320.00 at u_sched/_2406_/B), worst capacitance 54.6% of its limit (12.57 of 23.04 at u_score/_11630_/Y)

Detailed routing went from 17,239 markers to none in seven passes (1,929,
981, 21, 5, 5, 0), at a peak of 29.2 GB. Extracted, in the ECO stage, which
swapped nothing::

   routed, ss: worst setup slack 20.5 ps, setup TNS 0.0 ps, worst hold slack 23.9 ps
   routed, ff: worst setup slack 287.2 ps, setup TNS 0.0 ps, worst hold slack 10.2 ps
   routed: worst slew 89.6% of its limit (257.99 of 288.00 at u_stream_in/_2079_/A1), worst capacitance 57.2% of its limit (13.17 of 23.04 at u_score/_10641_/Y)
   misses as routed: setup 0, hold 0, slew or capacitance 0, clock pins over 50 ps 0
   shift mode, ss: scan_en worst setup slack 4278.6 ps at u_pv/u_lane_gate/u_icg_2/SE
   shift mode, ss: scan_en worst hold slack 113.9 ps at u_softmax/buffers[0].entries[15].masked$_DFF_P_/SE
   shift mode, ff: scan_en worst setup slack 4579.9 ps at u_pv/u_lane_gate/u_icg_2/SE
   shift mode, ff: scan_en worst hold slack 71.6 ps at u_score/qhalf[1].qword[4].data[20]$_DFF_P_/SE

The sign-off run of ``make signoff`` passed 27 checks and failed two::

   FAIL  rtl          4 of 6 items passed, 1270 s
           error registers: 8 of 8954 registers' next states are undecided, with differences elsewhere: u_pv.add_bits[33], ...
           fail macros: 32 of 992 macro inputs differ from the RTL: u_acc.g_macro.u_macro/wmask_in[32], ...
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.007987, recorded as 0.031992 (within 0.0235)
   SIGNOFF FAIL blaj_bsa (not signed off): 27 passed; failed: rtl, record; not applicable: frozen, antenna, rebuilt, levels, faults

The PV unit loaded ``write_high`` with a tag bit and ``write_low`` with its
inverse. Synthesis keeps the flip-flop of ``write_low`` and an inverter, and
the check does not pair ``write_high`` with it, so it reports the upper half
of the accumulator's write mask as differing. Release 1.0.1's RTL,
synthesized again and checked alone with today's command (run old32_rtl),
fails the same way, though release_4 passed ``rtl``. The RTL now holds the
mask in one register (commit 2f6b41c, design review row 21); the check
passes on its synthesized netlist (6 of 6 items, run fix_rtl) and, with the
new RTL against release_5's final netlist, 6 of 6 items as well (run
fix_rtl5). ``record`` failed because the corner derates moved the worst
setup at SS. The ``--record`` and ``--release`` runs were not made, since
the RTL of the next layout differs.

The worst setup path at SS in sign-off is the east handshake,
``m_axis_tready`` to ``u_out/m_axis_tdata[6]``, at +7.99 ps, where the ECO
stage's timing read +20.5 ps for the whole design. Sign-off launches the
input at the late arrival of its reference register (578.7 ps) plus the
530 ps budget, and the output register is clocked 89 ps before that
reference. The ECO stage read the SDC before it read the parasitics, so the
reference register was picked on a tree without wires, and with them it is
12.5 ps earlier than sign-off's. A session that reads the SDC after the SPEF
gives +8.95 ps on the same path with the flow's two corners, and the ECO
stage run again on a copy of release_5's routed database with that order
reads +8.9 ps at SS for the whole design (+20.5 ps before). The route stage,
the hold lists and the shift-mode timing read the SDC before their
parasitics too, and now read it after them as well; at global route
on release_5's tree database the order gives the same worst setup at SS
(-32.2 ps, an internal path) and a setup TNS of -121.7 ps against -109.2 ps,
the port paths now counted from the right reference.
The worst hold at SS and FF is a memory input, ``u_qbuf0``'s ``ren_in``,
whose hold check is now 80.5 ps at SS and 55 ps at FF.

Slack at the memory macros' pins (``make memory_slack``, the kit's view
with the corner derates, extracted)::

   memory_slack func SS
   setup at macro inputs         259.1 ps  u_kbank1/u_macro/ce_in
   hold at macro inputs           23.9 ps  u_qbuf0/g_macro.u_macro/ren_in
   setup from macro outputs      452.5 ps  u_score/qhalf[1].qword[6].data[22]$_DFF_P_/D
   hold from macro outputs        63.0 ps  u_score/key_word0[64]$_DFF_P_/D
   memory_slack func FF
   setup at macro inputs         676.4 ps  u_kbank1/u_macro/ce_in
   hold at macro inputs           10.2 ps  u_qbuf0/g_macro.u_macro/ren_in
   setup from macro outputs      739.8 ps  u_score/qhalf[1].qword[6].data[22]$_DFF_P_/D
   hold from macro outputs        62.4 ps  u_score/key_word1[43]$_DFF_P_/D

The shift mode gives the same hold figures; its setup at the macros is
9,083 ps and more.

All eight own checks of that ``make checks`` passed (shortened where
marked)::

   PASS power: idle 2.624 mW (14.5%, limit 15%), quarter 6.210 mW (34.2%, limit 40%), sustained 18.140 mW; TT, standard cells, final.odb, parasitics from final_tt.spef, propagated clocks
   PASS latency: 12 cycles for every row (bound 14); workload 384 rows at 12; late 96 rows at 12; RTL
   PASS slvt: 13741 of 82391 cells SLVT (16.68%, limit 25%), 303879 taps, fill and macros aside; final.odb
   PASS scan_shift: every chain shifts 96 bits at its length and polarity; chains (index=flops) 0=1259 1=1259 2=1259 3=1259 4=1259 5=1259 6=1257 7=55; final.v, Icarus, 124 s
   PASS xcheck: unknown control outputs in 0 checks; 4822 clk and 564 pclk cycles checked, 768 west beats, 1024 east beats (64 rows) of 1024; RTL, Icarus, 111 s
   PASS view_check: lef: 300 of 300 ports on their planned edges ... ss: 3148 latest and 3148 earliest arcs ...; largest difference latest setup 0.63, hold 0.76, clock-to-output 0.61 ps ... ff: ... latest setup 0.38, hold 0.36, clock-to-output 0.60 ps ...
   PASS clock_insertion: ss: ... clk registers 8811 462/507/556, clk macros 7 422/442/464, clk skew 134 ... ff: ... clk registers 8811 246/272/302, clk macros 7 219/232/240, clk skew 83 ...
   PASS memory_views: 76 figures at SS and FF, scaled views against the kit's view with corner derates, largest difference 0.03 ps (tolerance 0.1 ps)

Before and after, against release_4 (every slack that a path through a
macro sets is an estimate in both columns):

Generated by scripts/signoff_table.py from the sign-off report of release_5 and, for release_4, its column in runs/release.rst.

==================================  =========  =========
figure                              release_4  release_5
==================================  =========  =========
setup slack, func, SS (ps)          31.99      7.99
hold slack, func, SS (ps)           4.86       23.92
setup slack, func, TT (ps)          220.22     182.49
hold slack, func, TT (ps)           7.64       18.02
setup slack, func, FF (ps)          297.97     279.18
hold slack, func, FF (ps)           7.81       10.24
setup slack, shift, SS (ps)         587.29     580.44
hold slack, shift, SS (ps)          4.86       23.92
setup slack, shift, TT (ps)         768.76     765.42
hold slack, shift, TT (ps)          7.64       18.02
setup slack, shift, FF (ps)         864.04     860.94
hold slack, shift, FF (ps)          7.81       10.24
worst slew, SS (% of limit)         77.47      80.62
worst capacitance, SS (% of limit)  50.04      56.86
worst slew, TT (% of limit)         65.06      59.28
worst capacitance, TT (% of limit)  52.34      56.99
worst slew, FF (% of limit)         67.25      59.97
worst capacitance, FF (% of limit)  55.82      57.16
power_mw                            57.83      57.99
clock_power_mw                      4.16       4.25
sequential_power_mw                 4.79       4.80
combinational_power_mw              9.43       9.49
macro_power_mw                      39.45      39.45
leakage_power_mw                    1.11       1.10
ir_drop_pct                         1.15       1.15
die_area_um2                        29,147     29,200
placed_cells                        81,635     82,391
cell_area_um2                       10,689     10,753
utilisation_pct                     62.50      62.62
wire_length_um                      400,666    407,599
vias                                719,446    727,491
clock skew (ps)                     68.90      88.63
port skew (ps)                      38.53      47.44
clock-pin slew (ps)                 32.69      33.55
clock latency, clk, SS (ps)         513.37     540.36
==================================  =========  =========

Release 1.0.2 (run release_6)
-----------------------------

Release 1.0.2 is the layout of release_5's changes (the input's drop rule,
the memory macros timed by corner) with two more: the PV unit holds the
accumulator's write mask in one register, so that the sign-off's ``rtl``
check can pair it (design review row 21), and the route, ECO, hold-list and
shift-mode sessions read the SDC after their parasitics, so that the port
budgets count from the register that sign-off picks. ``make signoff`` ran in
a clean checkout of commit b811c7c beside the locked copy, with an empty
build folder. Stage times: synthesis 169 s, floorplan and grid 49 s, global
placement 504 s, placement 147 s, clock trees 285 s, routing 8,690 s, ECO
363 s, finish 51 s, views 198 s. Placement read +56.8 ps at SS on ideal
clocks with 66,186 cells.

The tree stage's hold passes put in 3,571, 1,527 and 161 buffers and 11
beside endpoints, and left +5.5 ps of setup and +10.5 ps of hold at SS. At
global route, before repair, setup read -12.4 ps at SS (TNS -39.6 ps) and
hold -4.8 ps at SS and -16.2 ps at FF. Setup repair resized 100 cells, and
the hold passes logged 2,337 and 891 buffers, 65 beside endpoints and 13
after the last slew repair::

   after repair, ss: worst setup slack 21.6 ps, setup TNS 0.0 ps, worst hold slack 25.7 ps
   after repair, ff: worst setup slack 336.2 ps, setup TNS 0.0 ps, worst hold slack 25.0 ps
   after repair: worst slew 64.9% of its limit (207.61 of 320.00 at place6159/A), worst capacitance 57.9% of its limit (13.34 of 23.04 at u_score/_15079_/Y)

The final database has 14,173 buffers named by the hold passes and 76 beside
endpoints, 5,259 of them already in the tree stage's database. The route
stage's log accounts for 3,241 of the 8,914 that the route stage added;
in release_5 the log and the names agreed, and the difference has not been
traced.

Detailed routing went from 17,391 markers to none in seven passes (1,823,
1,123, 24, 2, 2, 0), at a peak of 29.4 GB. In the ECO stage, extracted, one
endpoint missed setup at SS, and two threshold-voltage swaps on its path met
it::

   routed, ss: worst setup slack -13.3 ps, setup TNS -13.3 ps, worst hold slack 8.3 ps
   routed, ff: worst setup slack 324.2 ps, setup TNS 0.0 ps, worst hold slack 12.4 ps
   misses as routed: setup 1, hold 0, slew or capacitance 0, clock pins over 50 ps 0
   setup: u_pv/_13669_ to XNOR2x2_ASAP7_75t_L for u_pv/lane_terms[178]$_DFF_P_/D
   setup: u_pv/_13668_ to OA211x2_ASAP7_75t_L for u_pv/lane_terms[178]$_DFF_P_/D
   after swap round 1, ss: worst setup slack 11.4 ps, setup TNS 0.0 ps, worst hold slack 8.3 ps
   after swap round 1, ff: worst setup slack 324.2 ps, setup TNS 0.0 ps, worst hold slack 12.4 ps
   after the swaps: worst slew 91.2% of its limit (262.72 of 288.00 at u_sched/_2024_/B1), worst capacitance 60.1% of its limit (13.84 of 23.04 at u_pv/_17075_/Y)
   shift mode, ss: scan_en worst setup slack 4247.3 ps at u_pv/u_vbank1_gate/u_icg/SE
   shift mode, ss: scan_en worst hold slack 138.8 ps at u_out/buffer[14].entry[30]$_DFF_P_/SE

The ECO stage's +11.4 ps at SS is the sign-off's +11.39 ps, and its hold
figures are the sign-off's too. In release_5 the two differed by 12.5 ps on
the east handshake path, which the SDC order caused. The worst setup at SS
still fell by 35 ps from global route to extraction (+21.6 to -13.3 ps),
more than the 20 ps that the route stage keeps, and the ECO closed the one
miss that this left.

The sign-off run of ``make signoff`` passed every check with the lock
compared. Its ``record`` check did not compare against release_4's record
as it should have: the ``--record`` run on the same database was started
beside it and rewrote ``runs/signoff.csv`` a minute before that check read
the file, so it compared release_6's figures with themselves. Against
release_4's record the wire length (419,396 against 400,666 um, 4.7% more)
would have failed, and a new layout renews the record with ``--record``.
The record of release_6 is commit a650840, and the ``--release``
run, started after that commit, compared against it and passed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rtl          6 of 6 items passed, 1249 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS blaj_bsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst paths in the sign-off report::

   slack setup/func/SS   0.011394 ns, u_pv/step_keep[6]$_DFF_P_/QN to u_pv/lane_terms[184]$_DFF_P_/D
   slack hold/func/SS    0.008327 ns, u_score/tag5_word[2]$_DFF_P_/QN to u_score/sc_index[0]$_SDFF_PP0_/D
   slack setup/func/TT   0.25067 ns, m_axis_tready to u_out/m_axis_tdata[20]$_DFFE_PP_/D
   slack hold/func/FF    0.012428 ns, u_sched/u_mask/remain[2]$_SDFFE_PP0P_/QN to u_softmax/buffers[1].entries[2].value[6]$_DFF_P_/SI
   clocks port_skew/func/SS/clk 0.02906 ns (at most 0.0588), 0 of 356 port registers over
   electrical slew/func/SS 0 pins over; worst u_sched/_2024_/B1 0.2627 ns (at most 0.32)

Slack at the memory macros' pins (``make memory_slack``, the kit's view with
the corner derates, extracted)::

   memory_slack func SS
   setup at macro inputs         251.3 ps  u_kbank0/u_macro/ce_in
   hold at macro inputs           34.8 ps  u_acc/g_macro.u_macro/raddr_in[5]
   setup from macro outputs      402.8 ps  u_score/qhalf[1].qword[2].data[33]$_DFF_P_/D
   hold from macro outputs        37.8 ps  u_score/key_word0[127]$_DFF_P_/D
   memory_slack func FF
   setup at macro inputs         643.9 ps  u_qbuf0/g_macro.u_macro/wdata_in[1]
   hold at macro inputs           13.7 ps  u_qbuf1/g_macro.u_macro/raddr_in[6]
   setup from macro outputs      714.8 ps  u_score/qhalf[1].qword[2].data[33]$_DFF_P_/D
   hold from macro outputs        42.7 ps  u_score/key_word0[127]$_DFF_P_/D

The shift mode gives the same hold figures, and its setup at the macros is
9,075 ps and more.

All eight own checks of that ``make signoff`` passed (shortened where
marked)::

   PASS power: idle 2.585 mW (14.3%, limit 15%), quarter 6.169 mW (34.1%, limit 40%), sustained 18.075 mW; TT, standard cells, final.odb, parasitics from final_tt.spef, propagated clocks
   PASS latency: 12 cycles for every row (bound 14); workload 384 rows at 12; late 96 rows at 12; RTL
   PASS slvt: 13737 of 82658 cells SLVT (16.62%, limit 25%), 301616 taps, fill and macros aside; final.odb
   PASS scan_shift: every chain shifts 96 bits at its length and polarity; chains (index=flops) 0=1259 1=1259 2=1259 3=1259 4=1259 5=1259 6=1256 7=55; final.v, Icarus, 156 s
   PASS xcheck: unknown control outputs in 0 checks; 4822 clk and 564 pclk cycles checked, 768 west beats, 1024 east beats (64 rows) of 1024; RTL, Icarus, 132 s
   PASS view_check: lef: 300 of 300 ports on their planned edges ... ss: 3148 latest and 3148 earliest arcs ...; largest difference latest setup 0.55, hold 0.56, clock-to-output 0.43 ps ... ff: ... latest setup 0.29, hold 0.28, clock-to-output 0.44 ps ...
   PASS clock_insertion: ss: ... clk registers 8810 436/480/517, clk macros 7 266/403/453, clk skew 251 ... ff: ... clk registers 8810 229/258/281, clk macros 7 146/215/245, clk skew 135 ...
   PASS memory_views: 76 figures at SS and FF, scaled views against the kit's view with corner derates, largest difference 0.03 ps (tolerance 0.1 ps)

The clock insertion shows one macro far ahead of the others: ``u_kbank0``
is clocked at 266.3 ps at SS, against 379.0 to 453.3 ps for the other six
(379.0 ps for ``u_kbank1``). The tree stage hangs each macro's buffer on the
nearest leaf net outside the plain registers' branch, and for ``u_kbank0``
that was ``clknet_4_4_0_clk`` (``u_kbank1`` is on ``clknet_4_5_0_clk``, and
in release_5 both were). Its read data reach ``u_score``'s key registers
early, so that hold at those registers takes buffers (four on
``rd_out[48]``, to ``u_score/key_word0[48]``). Sign-off and the macro-pin
slack pass with it. How many hold buffers it costs has not been counted.

Before and after, against release_4 (every slack that a path through a
macro sets is an estimate in both columns):

Generated by scripts/signoff_table.py from the sign-off report of release_6 and, for release_4, its column in runs/release.rst.

==================================  =========  =========
figure                              release_4  release_6
==================================  =========  =========
setup slack, func, SS (ps)          31.99      11.39
hold slack, func, SS (ps)           4.86       8.33
setup slack, func, TT (ps)          220.22     250.67
hold slack, func, TT (ps)           7.64       12.78
setup slack, func, FF (ps)          297.97     324.45
hold slack, func, FF (ps)           7.81       12.43
setup slack, shift, SS (ps)         587.29     494.01
hold slack, shift, SS (ps)          4.86       8.33
setup slack, shift, TT (ps)         768.76     721.33
hold slack, shift, TT (ps)          7.64       12.78
setup slack, shift, FF (ps)         864.04     849.79
hold slack, shift, FF (ps)          7.81       12.43
worst slew, SS (% of limit)         77.47      82.09
worst capacitance, SS (% of limit)  50.04      55.38
worst slew, TT (% of limit)         65.06      63.38
worst capacitance, TT (% of limit)  52.34      57.20
worst slew, FF (% of limit)         67.25      65.94
worst capacitance, FF (% of limit)  55.82      60.07
power_mw                            57.83      58.02
clock_power_mw                      4.16       4.23
sequential_power_mw                 4.79       4.78
combinational_power_mw              9.43       9.54
macro_power_mw                      39.45      39.46
leakage_power_mw                    1.11       1.10
ir_drop_pct                         1.15       1.14
die_area_um2                        29,147     29,147
placed_cells                        81,635     82,658
cell_area_um2                       10,689     10,767
utilisation_pct                     62.50      62.78
wire_length_um                      400,666    419,396
vias                                719,446    736,100
clock skew (ps)                     68.90      80.35
port skew (ps)                      38.53      42.79
clock-pin slew (ps)                 32.69      33.48
clock latency, clk, SS (ps)         513.37     511.99
==================================  =========  =========
