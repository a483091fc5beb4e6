Own checks on bad inputs
========================

Every check that the project writes must be seen to fail once on a bad input.
``make negative_checks`` runs ``scripts/negative_checks.sh``, which makes one
bad input for each check in ``build/negative/`` from the committed files and
the existing build outputs, runs the check on it through its usual make target
or command, and requires a FAIL line that names the planted fault. A pass, a
crash, a time-out or a failure for another reason counts as a miss, and the
script then exits non-zero. The checks themselves and everything in ``rtl/``,
``model/``, ``tests/``, ``tb/``, ``flow/`` and ``constraints/`` are only read.

The run recorded here was made on the working tree of 7581c72 plus this
script, with ``CHECK_JOBS=4``. The gate-level inputs are the placed database of
commit 341f504 (``build/blaj_bsa/placed.odb``, 65,789 cells) and the netlist
written from it (``build/checks/netlist/placed.v``), which has no extracted
parasitics, so the power check estimates wires from placement.

Bad inputs and results
----------------------

=============== ================================================ ====================================================== =======
check           bad input                                        result line (shortened)                                time
=============== ================================================ ====================================================== =======
check_numbers   model copy whose exp2 table entries are          ``FAIL: exp2, exp2 tables``                            7 s
                truncated instead of rounded to nearest even     (``EXP2_TA[1] = 0x8164d1 is not RNE``)
gen_cases       copy of the cases with beat 100 of               ``FAIL: quarter/expect.hex: differs``                  9 s
                ``quarter/expect.hex`` one bit off
check_floorplan placed database with ``s_axis_tdata[17]``        ``FAIL pins on their edges 1 of 300 misplaced``        5 s
                moved to the east edge
slvt            placed database with every ``u_score`` cell      ``FAIL slvt: 23967 of 65789 cells SLVT (36.43%,        1 s
                swapped to its SLVT master (10,123 cells)        limit 25%)``
xcheck          RTL copy without the reset of ``m_axis_tlast``   ``FAIL xcheck: a control output was unknown after      139 s
                                                                 reset; unknown control outputs in 529 checks``
scan_shift      netlist with the scan enable of                  ``FAIL scan_shift: 1 chains do not shift``             125 s
                ``u_sched/a_diag`` tied low                      (chain 0, 96 bits checked, 96 wrong)
latency         RTL copy with the column stream into ``u_out``   ``FAIL latency: 15 cycles, over the bound of 14;       338 s
                delayed by three registers                       workload 384 rows at 15; late 96 rows at 15``
power           netlist with the enables of 16 pipeline-stage    ``FAIL power: idle 3.349 mW (22.2%, limit 15%),        704 s
                clock gates tied high (1,947 registers)          quarter 5.768 mW (38.3%, limit 40%)``
=============== ================================================ ====================================================== =======

The whole run took 1,329 s (22 minutes) from an empty ``build/negative``.
Most of the latency and power times is the Verilator build of the testbench
for the bad RTL and the bad netlist. A repeated run keeps both testbenches
while their bad inputs are unchanged and took 366 s, all eight caught again.

Every check failed on its bad input for the planted reason, so no check was
found to pass on a bad input.

Power input
-----------

The first bad input for the power check tied every one of the 118 clock-gate
enables high. The check failed, but not on the power ratio::

   FAIL power: the quarter run ended before its window closed (exit 0), see build/negative/power/power/quarter.log
   BENCH FAIL: east beat 0 of sequence 0 (row 0, beat 0) mismatch: got tuser 1 tlast 0 data 7fc07fc07fc07fc0, ...

Most clock gates in this design are also the load enables of their registers
(the output buffer entries, the softmax key buffers, the Q words), so with
every gate open the output is wrong and the bench stops before the quarter-load
window closes. That tested the bench, not the limit. The script now ties high
only the gates of the pipeline stages whose valid travels beside them in
ungated flops (the PV lanes, tree, rescale, add, normalize and result stages,
the score product and partial stages, the output product and normalize
stages, and the two softmax gates whose stuck-at-1 mutants are known to
change power only). Those registers then take every clock edge, the bench
passes in all three runs, and only the idle ratio goes over its limit.

========================= ============ ===================
figure                    placed.v     stages ungated
========================= ============ ===================
idle                      0.941 mW     3.349 mW
idle share of sustained   6.5%         22.2%
quarter-load share        28.6%        38.3%
sustained                 14.508 mW    15.072 mW
========================= ============ ===================

The first column is the pass of ``make power`` on the unchanged placed
netlist of 341f504, the second the run recorded here.

Not exercised
-------------

Each check was driven to one failure. The other ways in which a check can
fail were not exercised by a bad input here:

- ``check_floorplan``: utilization, outline, macro placement and halos,
  routing layers, supply pins and the scan chains (a chain that ends on a
  synchronizer's first stage, for example).
- ``make power``: the quarter-load limit, the bench-failure path (seen only
  with the first power input above) and the guard against a VCD that does not fit
  the database.
- ``make latency``: rows that differ in latency, and rows under back-pressure.
- ``make scan_shift``: a chain that cannot be traced in the netlist (the bad
  input leaves the chain structure intact, so only the shift simulation
  fails).
- ``make xcheck``: traffic that does not complete.
- ``model/check_numbers.py``: the arithmetic groups other than exp2.

The bad inputs above were run on the placed netlist of commit 341f504. The
cases where a check cannot run at all (a missing tool, file or time-out)
were not provoked.

On finished routed copies
-------------------------

``make checks`` with ODB, NETLIST and SPEF pointed at a finished copy of a
routed database (``flow/finish.tcl`` in a scratch folder, without the ECO;
TT parasitics extracted):

=============== ============================================= =============================================
check           route_1 (tree of 341f504)                     route_2 (tree of cts_plain, fcf73fd)
=============== ============================================= =============================================
power           FAIL: idle 3.354 mW (16.9%), quarter 7.126    PASS: idle 2.631 mW (13.7%), quarter 6.442
                mW (35.9%), sustained 19.822 mW               mW (33.5%), sustained 19.254 mW
latency         PASS: 12 cycles for every row                 PASS: 12 cycles for every row
slvt            PASS: 13,888 of 70,820 cells (19.61%)         PASS: 13,982 of 72,471 cells (19.29%)
scan_shift      PASS: all eight chains shift 96 bits          PASS: all eight chains shift 96 bits
xcheck          PASS: no unknown control output               PASS: no unknown control output
=============== ============================================= =============================================

The idle miss on route_1 came from the clock tree's delay chains, which
run at idle (runs/clock_tree.rst); with the plain registers on a branch of
their own the chains fell from 620 to 272 buffers and idle power from 3.354
to 2.631 mW.

On the final netlist
--------------------

``make checks`` on the final database, netlist and TT parasitics that make
builds from route_3 (commit 977e937, the database of run signoff_pass)::

   PASS power: idle 2.636 mW (13.7%, limit 15%), quarter 6.459 mW (33.5%, limit 40%), sustained 19.299 mW
   PASS latency: 12 cycles for every row (bound 14); workload 384 rows at 12; late 96 rows at 12; RTL
   PASS slvt: 14047 of 72710 cells SLVT (19.32%, limit 25%); final.odb
   PASS scan_shift: every chain shifts 96 bits at its length and polarity; final.v, Icarus, 112 s
   PASS xcheck: unknown control outputs in 0 checks; RTL, Icarus, 115 s

The chains hold 1,259 flops each on ``clk`` (1,258 in chain 6) and 55 on
``pclk`` (chain 7).

The same checks on the earlier final database (commit d3c3e7f, run
signoff_final)::

   PASS power: idle 2.633 mW (13.7%, limit 15%), quarter 6.444 mW (33.5%, limit 40%), sustained 19.261 mW
   PASS latency: 12 cycles for every row (bound 14); workload 384 rows at 12; late 96 rows at 12; RTL
   PASS slvt: 13997 of 72471 cells SLVT (19.31%, limit 25%); final.odb
   PASS scan_shift: every chain shifts 96 bits at its length and polarity; final.v, Icarus, 158 s
   PASS xcheck: unknown control outputs in 0 checks; RTL, Icarus, 154 s

The first run of these on the final netlist failed power and scan_shift:
the ECO had swapped a clock gate to the SLVT flavour, and the
simulation models (``scripts/sim_models.sh``) held a clock gate of the RVT
flavour only. The script now writes one for each flavour.

Power of the sign-off command and of make power
-----------------------------------------------

Both tools report the power of the final database of 977e937 at the typical
corner (the kit's TT Liberty of the three flavours, 0.7 V and 25 C, with TT
parasitics) from a zero-delay Verilator simulation of the final netlist.
Neither counts glitches, because both count a net at most once per time step.
They differ in what they add up and over which cycles:

- The sign-off command (run signoff_pass, ``power/`` and ``report.json`` of
  its output folder) takes the whole workload run, from time 0 to 102.76 us
  (87,384 clk cycles with reset, configuration, both sequences and the
  closing checks), because the configuration sets no window. It adds every
  instance, macros included, and then the macros' stated power from the
  limits (3.0 mW for each of the four 256x128 macros, 1.2 mW for each of the
  three two-port macros, 15.6 mW in all).
- ``make power`` takes standard cells only, as the specification defines the
  ratios, over a 4,096-cycle window of each run. The sustained window lies
  in the first sequence once its first three blocks have passed, so every
  block in it has four pairs.

The sign-off total of 58.99 mW is therefore 19.55 mW of standard cells,
23.85 mW from the macros' own Liberty models (almost all of it internal
power of the memory models) and the stated 15.6 mW. Its internal, switching
and leakage figures (33.60, 8.68 and 1.11 mW) sum every instance, so they
include the macros' Liberty power. The 43.4 mW left once the stated macro
power is taken off is not a standard-cell figure, and the two tools agree
on the cells to within 2%.

Breakdown, in mW. The sign-off columns are the instances of its
``power/instances.tsv``, grouped as its clock session groups them (registers
from ``all_registers``, the clock network from every cell that drives a
clock, macros by cell). The ``make power`` columns are the sustained run of
power_final_2 below, whose OpenSTA groups are the same on this design.

================= ======== ========= ======= ====== ======== ========= ======= ======
\                 sign-off, signoff_pass             make power, power_final_2
----------------- --------------------------------- ---------------------------------
group             internal switching leakage total  internal switching leakage total
================= ======== ========= ======= ====== ======== ========= ======= ======
clock network     2.364    1.904     0.001   4.269  2.393    1.924     0.001   4.318
registers         4.207    1.512     0.004   5.723  4.222    1.484     0.004   5.710
combinational     4.148    5.207     0.202   9.557  3.918    4.986     0.208   9.113
standard cells    10.719   8.623     0.207   19.549 10.533   8.395     0.213   19.141
macros, Liberty   22.883   0.061     0.902   23.846 22.883   0.000     0.902   23.786
macros, stated                               15.600                            none
total             33.602   8.684     1.109   58.995 33.417   8.395     1.116   42.927
================= ======== ========= ======= ====== ======== ========= ======= ======

To find where the cell figures part, we loaded the final database in
OpenROAD once for each mix of the two set-ups and summed
``sta::instance_power`` over the groups above (run power_compare, a scratch
script that is not kept). The sign-off set-up in that session gave its
clock and register figures exactly, and its cells to 0.003 mW. Each step
below changes one thing, starting from ``make power`` as it was.

========================================================= ============= ========
set-up                                                    cells (mW)    change
========================================================= ============= ========
``make power`` before the change (power_final_1)          19.299
clocks propagated instead of ideal                        19.141        -0.158
whole workload run instead of the sustained window        19.499        +0.358
sign-off's database export, extraction and port loads     19.496        -0.002
sign-off's copies of the macro models                     19.546        +0.050
sign-off command, signoff_pass                            19.549        +0.003
========================================================= ============= ========

The window is the largest part. Over the whole run the cells take 0.36 mW
(1.9%) more than in the sustained window, mostly in the PV unit (+0.24 mW)
and the output unit (+0.21 mW). In the first blocks of a sequence a row has
only one to three key blocks, so rows end and are normalized and sent more
often (384 rows in 1,344 steps over the run, against 16 rows in 64 steps in
the window). We keep the window, because it is steady full load and, being
the lower figure, the stricter base for the ratios. Against the whole-run
figure the ratios would be 13.3% and 32.8%. The activity itself agrees: the
VCD of the whole run from the trace wrapper (``+trace_from_ns=0
+trace_cycles=87380``) gives 19.654 mW where the sign-off command's own
count of the same run gives 19.653 mW, both with ideal clocks.

The clocks were a fault of ``make power``. It read the functional SDC
without a built tree, so the clocks stayed ideal, and OpenSTA then computes
the internal power of every clock-network pin at the ideal clock's
transition, which is zero because the SDC sets none. The tree buffers and
the register clock pins were taken at zero slew, which overstated them by
0.16 mW. With a transition of 18 ps set on the ideal clocks the figure came
within 0.03 mW of the propagated one, which confirms the cause.
``scripts/power.tcl`` now propagates the clocks when the ``clk`` port drives
a single load, the root buffer of the tree. Before clock tree synthesis (703
loads on the placed database) the clocks stay ideal, as before.

The sign-off command reads its own copies of the three macro models, in
which the arc from ``clk`` to ``rd_out`` is combinational instead of
``rising_edge``. The slews on the read-data nets change with it, and with
them the internal power of the registers and logic behind the macros.
``make power`` keeps the kit's models. The last 0.003 mW, all of it
combinational switching, was not traced. Leakage is counted by both and
comes to about 0.21 mW of cells.

``make power`` also left 1,036 of 244,710 pins without VCD activity. The
VCD reader takes a bracket in a scope name for a bus index, so it matched
none of the 512 tree buffers of the gated entry clocks (names such as
``clkbuf_0_u_out/buffer[0].entry_clk``). OpenSTA propagated their activity
through the buffers from the gate outputs, which gave exactly the same
power, so no figure moved. ``scripts/power.sh`` now escapes the brackets in
the VCD's scope names, and 244,698 pins are annotated. The 12
left are the two reset inverters and eight tie cells, which the Verilator
trace does not hold. Their power is about 0.01 uW.

Runs and commands. power_final_1 and power_final_2 are ``make -f
scripts/checks.mk power CHECKS=<scratch folder> CHECK_JOBS=4`` on the
default final views (``build/blaj_bsa/final.odb``, ``final.v`` and
``final_tt.spef``), before and after the script change. power_final_1
repeated the figures of the run on the final netlist above to the last
digit.

========================= ======================= =======================
figure                    power_final_1           power_final_2
========================= ======================= =======================
idle                      2.636 mW (13.7%)        2.592 mW (13.5%)
quarter load              6.459 mW (33.5%)        6.390 mW (33.4%)
sustained                 19.299 mW               19.141 mW
pins from the VCD         243,674 of 244,710      244,698 of 244,710
clocks                    ideal                   propagated
========================= ======================= =======================

::

   PASS power: idle 2.592 mW (13.5%, limit 15%), quarter 6.390 mW (33.4%, limit 40%), sustained 19.141 mW; TT, standard cells, final.odb, parasitics from final_tt.spef, propagated clocks

Both ratios still meet their limits on the corrected base.

The changed script was run once on a bad input (run power_negative): the
final netlist with the enables of the 14 pipeline-stage gates of the PV,
score and output units tied high (29 clock-gate instances, with the clones
in the final netlist), through the same make target with ``NETLIST``
pointed at the copy::

   FAIL power: idle 6.386 mW (32.4%, limit 15%), quarter 9.359 mW (47.5%, limit 40%), sustained 19.711 mW; TT, standard cells, final.odb, parasitics from final_tt.spef, propagated clocks

A first attempt also tied high the two softmax gates that the power case
of ``scripts/negative_checks.sh`` ties. The trace wrapper's gate-activity
check then stopped every run first (``gate activity: u_softmax.u_l_gate
gave an edge while stage B has held no step since reset``), so the result
line named the bench failure and not the idle ratio. That power case, which
expects the idle ratio line, must therefore leave the two softmax gates out.

Not done: no timed simulation was run, so glitch power is in neither
figure, and the combinational share (9.1 to 9.6 mW) is a lower bound. The
changed script was not run on the placed database that
``scripts/negative_checks.sh`` uses, where the clocks stay ideal. The
sustained window was not moved into the second sequence, so the variation
between windows of steady load is not known.

Hand-off view checks on bad inputs
----------------------------------

The checks of the hand-off views were run on four bad inputs of
``scripts/negative_checks.sh`` (cases ``view_check_lef``,
``view_check_liberty``, ``view_check_earliest`` and ``clock_insertion``) on
the final database of release_3 with the timing models that commit 32a3346
writes from it, a latest and an earliest model at SS. All four failed for
the planted fault:

==================== ============================================== ========================================================= =====
case                 bad input                                      result line (shortened)                                   time
==================== ============================================== ========================================================= =====
view_check_lef       abstract with ``s_axis_tdata[17]`` moved to    ``FAIL view_check: lef: 1 faults, s_axis_tdata[17] on     1 s
                     the east edge                                  the east edge, planned west``
view_check_liberty   latest SS model whose setup table of           ``FAIL view_check: ss: 4 arcs apart, latest setup         204 s
                     ``s_axis_tdata[5]`` (rise) is 50 ps late       s_axis_tdata[5] rise against clk at 10: model -130.4,
                                                                    flat -180.4 ps``
view_check_earliest  a copy of the latest SS model given as the     ``FAIL view_check: ss: 188 arcs apart, earliest output    205 s
                     earliest, as the models of release 1.0 were    m_axis_tlast rise against clk at 4: model 689.7, flat
                                                                    665.9 ps``, the earliest clock-to-output up to 34.47 ps
                                                                    off
clock_insertion      SS parasitics missing                          ``FAIL clock_insertion: ss: ... missing.spef not found``  0 s
==================== ============================================== ========================================================= =====

The first run of ``view_check_earliest`` counted as a miss: it left the
latest model at the check's default, the release_3 model with scalar checks,
and failed on all 3,148 arcs instead of the planted fault. The case now
names both models.

Release run results
-------------------

``make checks`` on the final database, netlist and TT parasitics of run
release_3, which ``make signoff`` built from a clean checkout of commit
7e5e011 and which passed sign-off (release 1.0, see *Closure and release
run*). All seven own checks passed on it. Release_1, the first rebuild
since signoff_pass (commit 168d2e1), failed sign-off on hold; its figures
stand in the last table for comparison.

The power script, from ``power/power.log`` and ``power.txt`` of the run's
check folder::

   power idle: standard cells 2.540 mW, 262548 of 262560 pins from the VCD
   power quarter: standard cells 6.103 mW, 262548 of 262560 pins from the VCD
   power workload: standard cells 17.991 mW, 262548 of 262560 pins from the VCD
   PASS power: idle 2.540 mW (14.1%, limit 15%), quarter 6.103 mW (33.9%, limit 40%), sustained 17.991 mW; TT, standard cells, final.odb, parasitics from final_tt.spef, propagated clocks

The sustained window, from ``power/workload.log``::

   TRACE window_from_ns 24901.800 clk_cycle 21175
   TRACE window_to_ns 29718.696 clk_cycle 25271
   gate activity: 380 steps of stage B judged

The latency script, from ``latency/workload.log``, ``latency/late.log`` and
``latency.txt``::

   4608 west beats, 6144 east beats, 87384 clk cycles
   BENCH PASS
   1152 west beats, 1536 east beats, 18073 clk cycles
   BENCH PASS
   PASS latency: 12 cycles for every row (bound 14); workload 384 rows at 12; late 96 rows at 12; RTL

Against power_final_2, the same script on signoff_pass's netlist, the
sustained figure of release_1 fell by 1.41 mW, most of it (0.89 mW) in the
registers' switching power, which went from 1.484 to 0.597 mW. That fits
the scan links, which now join neighbours in 10.8 um columns and no longer
run the core height. Release_3 has the same placement and 5,882 more cells,
as many as the hold buffers that the larger margin added (9,076 against
3,194): its sustained figure
is 0.26 mW above release_1's, most of it combinational, and idle stayed at
2.54 mW, so the idle share is 14.1%, 0.9 points under the limit.

========================= ======================= ======================= =======================
figure                    power_final_2           release_1               release_3
========================= ======================= ======================= =======================
idle                      2.592 mW (13.5%)        2.538 mW (14.3%)        2.540 mW (14.1%)
quarter load              6.390 mW (33.4%)        6.046 mW (34.1%)        6.103 mW (33.9%)
sustained                 19.141 mW               17.735 mW               17.991 mW
registers, sustained      5.710 mW                4.809 mW                4.788 mW
clock network, sustained  4.318 mW                4.208 mW                4.213 mW
combinational, sustained  9.113 mW                8.718 mW                8.990 mW
========================= ======================= ======================= =======================

Memory view check on a bad input
--------------------------------

``memory_views`` compares the flow's early and late scaled views of the
memory macros with the kit's typical view under the SDC's corner derates,
which is how sign-off reads them (76 figures at SS and FF). The case
``memory_views`` of ``scripts/negative_checks.sh`` gives it a copy of the
kit's views in which the 256x128 macro's read takes 0.230 ns instead of
0.218 ns, and it failed for the planted fault::

   caught memory_views: 4 of 76 figures differ by more than 0.1 ps: SS u_fakeram_256x128/rd_out[0]/max kit 624.29 flow 643.93; SS u_fakeram_256x128/rd_out[0]/min kit 207.00 flow 196.20; FF u_fakeram_256x128/rd_out[0]/max kit 747.00 flow 760.20; FF u_fakeram_256x128/rd_out[0]/min kit 146.97 flow 139.32; 17 s

On the kit's own views it passes with a largest difference of 0.03 ps, the
rounding of the scaled tables to four decimals of a nanosecond.
