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
