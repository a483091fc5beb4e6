ECO and sign-off on the routed database
=======================================

Sign-off of route_3's final database (runs signoff_route3 and signoff_pass)
---------------------------------------------------------------------------

Route_3 (commit 977e937, runs/routing.rst) holds nets to 40 loads and
repairs slew a second time at global route. Extracted, its routed database
met setup at SS by 19.0 ps, where route_2's had missed by 6.2 ps, and again
missed hold only on the ``scan_in[0]`` port path (-33.0 ps at SS and
-20.1 ps at FF), with slow pins at SS behind scan flops of the slowest
flavour. One round of swaps (run eco_9) cleared both: 147 scan flops went
to the L flavour for slew, and 9 swaps put the capture clock path of
``u_stream_in/skid_data[13]`` one or two flavours faster::

   routed, ss: worst setup slack 19.0 ps, setup TNS 0.0 ps, worst hold slack -33.0 ps
   routed, ff: worst setup slack 325.0 ps, setup TNS 0.0 ps, worst hold slack -20.1 ps
   threshold-voltage swaps, round 1: 156
   misses after swap round 1: setup 0, hold 0, slew or capacitance 0, clock pins over 50 ps 0
   after swap round 1, ss: worst setup slack 15.6 ps, setup TNS 0.0 ps, worst hold slack 0.3 ps
   after swap round 1, ff: worst setup slack 325.0 ps, setup TNS 0.0 ps, worst hold slack 0.2 ps

make then built the final database, GDS and views, and ``signoff run
signoff/blaj_bsa.toml -j 8 --record`` judged them in full (run
signoff_route3). Every check passed except that the pending row for
electrical now covered nothing, which the command fails. With the row
removed, the same database was judged again (run signoff_pass, ``-j 10
--record``)::

   PASS  slack        36 of 36 items passed
   PASS  electrical   slew 0 pins over at SS, TT and FF (worst 0.3200 ns at SS, 0.2439 ns at FF)
   PASS  clocks, drc, lvs, gatesim (22 of 22), power (58.99 mW), ir (1.15%), mutants, ...
   SIGNOFF PASS blaj_bsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The loads of the old ``u_out/net7449`` now hang on split nets and are no
longer among the slowest pins; the worst slew at TT and FF is 234.5 and
243.9 ps on ``u_score/_16421_/B``. Margins stay thin. Setup is +15.6 ps at
SS, hold +0.16 ps at FF (``u_stream_in/kbank0_wdata[8]`` to the query
buffer's ``wdata_in[8]``) and +0.28 ps at SS, and the worst slew at SS,
on a scan input in the softmax, reads 0.3200 ns against the 0.32 ns limit.
The project's own checks pass on this netlist (runs/own_checks.rst).


Sign-off of the final database (run signoff_final, commit d3c3e7f)
------------------------------------------------------------------

make built the final database from route_2's routed database through the
ECO of eco_8 (swaps only), fill and the GDS, and ``signoff run
signoff/blaj_bsa.toml -j 7 --record`` judged it in full, both modes at SS,
TT and FF (runs/signoff.csv holds its figures)::

   PASS  slack        36 of 36 items passed
   PASS  clocks, drc, lvs, gatesim (22 of 22), power (58.96 mW), ir (1.15%), crossings, routing, ...
   OPEN  electrical   9 of 13 items passed
         fail slew/func/TT: 8 pins over; worst u_out/_09340_/A 0.3235 ns (at most 0.32)
         fail slew/func/FF: 29 pins over; worst u_out/_09340_/A 0.3417 ns (at most 0.32)
         (the same in mode shift)
   SIGNOFF OPEN blaj_bsa (not signed off): 27 passed; open: electrical

Setup slack is +2.4 ps at SS (+229 ps at TT, +321 ps at FF); hold is met
at every corner, by 0.3 ps at FF at the worst (``u_stream_in/kbank0_wdata[2]``
to the query buffer's ``wdata_in[2]``), 1.2 ps at SS and 3.8 ps at TT.
Clock-pin slew is 34.3 ps at TT (limit 60), port skew 39.3 ps (limit
58.8), static drop 1.15% on VSS (limit 3%), and the router left 0
violations. The project's own checks on the final netlist
(runs/own_checks.rst) pass.

ECO by swaps alone (commits deb50b6 to d3c3e7f)
-----------------------------------------------

Run eco_6 (commit deb50b6) was the buffer ECO of eco_5 with slew and
capacitance repair keeping 5% in hand, since the router takes every net
again. After the same 163 swaps, the resizer put 124 buffers on 102 nets,
swapped one cell for setup and put 10 hold buffers in; 114 nets lost their
wires. The router reached 3,691 markers after its first pass and 1,480
after its second, and stopped on DRT-1231 at ``u_softmax/difference[25]``
``$_DFF_P_/D`` in its third pass, as eco_4 and eco_5 had. That pin's shape
spans x = 84.902 to 85.054 um, across a line of the global-routing grid
(gcell 149 of 0.57 um, at 84.930 um), and its preferred access point lies
at 84.933 um, so the box of the third pass that ends on that line holds
the pin but none of its access points. The retry, which unroutes the
cell's nets and starts the router again, then went through: 5,160, 2,922,
2,878, 1,451 and 1,442 markers, after which the passes changed nothing and
the router ended with 1,442 (``eco_drc.rpt``)::

   1,046 markers name a clock net of the trees (clknet_*), most of the rest
         a gated clock net: M1 and M2 spacing beside the supply rails
     396 markers name no clknet: 208 M1 and 151 M2 spacing, 13 shorts
         (8 on M2, 3 on M5, 2 on M3), 16 cut spacing, 8 end-of-line

The 13 shorts are between a new repair net and an old one, so that
database could not have passed sign-off's DRC and LVS. The process was
then killed by the kernel for memory (28 GB) while a separate DRC probe
ran beside it, before it wrote its database; the run was not repeated.

Each buffer ECO took about 2.5 hours, most of it the router's passes over
the whole block, and three of three stopped on the same pin. The ECO is
therefore threshold-voltage swaps alone (commit 8678ee0): the swaps of
eco_swap.tcl run in rounds, up to three while they change something,
since a swap can bring another path to the front, and no wire changes.
Run eco_7 on route_2's routed database (``eco.rpt``)::

   routed, ss: worst setup slack -6.2 ps, setup TNS -48.0 ps, worst hold slack -29.9 ps
   routed, ff: worst setup slack 328.9 ps, setup TNS 0.0 ps, worst hold slack -16.9 ps
   threshold-voltage swaps, round 1: 163
   after swap round 1, ss: worst setup slack -0.2 ps, setup TNS -0.2 ps, worst hold slack -29.9 ps
   threshold-voltage swaps, round 2: 1
   after swap round 2, ss: worst setup slack 2.4 ps, setup TNS 0.0 ps, worst hold slack -29.9 ps
   threshold-voltage swaps, round 3: 0
   misses after swap round 3: setup 0, hold 1, slew or capacitance 1, clock pins over 50 ps 0

What the swaps leave, in the flow's timing:

- hold on the ``scan_in[0]`` port to ``u_stream_in/skid_data[13]$_DFF_P_/SI``
  (-29.9 ps at SS, -16.9 ps at FF), a port path with no cell to slow down;
- slew at FF on the 80 loads of ``u_out/net7449`` (341.7 ps against 320 ps),
  whose driver ``u_out/place7450`` is already a BUFx10 of the fastest
  flavour. Why FF reads slower than SS there was not established.

Run eco_7 was signed off in full on the final database that make built
from it (run signoff_eco7): setup passed at every corner (+2.4 ps at SS),
the 399 slow pins at SS were gone, and the two misses above stood as the
flow's timing had them: hold -20.3 ps at SS, -15.6 ps at TT and -10.9 ps
at FF on the ``scan_in[0]`` path, in both modes, and slew on 8 pins at TT
(323.5 ps) and 29 at FF (341.7 ps), all loads of ``u_out/net7449``.

The hold path runs from the port, whose input delay counts from the clock
of an output register (0.505 ns at SS), through one BUFx2 of the slowest
flavour to a scan input whose clock comes 89 ps later (0.594 ns), behind
the stream input's clock gate. Its data path has nothing left to slow, but
its clock path can come earlier: commit d3c3e7f adds a swap for that, the
capture register's clock path from the register up, one flavour faster at
a time, kept only if setup stays met, no endpoint more misses hold, and the
hold shortfall over all endpoints shrinks. A first version, without the
second condition, made two scan flops' paths into the query buffer's write
data miss hold by 0.8 ps at FF. Run eco_8 (commit d3c3e7f)::

   capture clock: clkbuf_3_3__f_u_stream_in/data_clk to BUFx12_ASAP7_75t_SL (two steps)
   capture clock: clkbuf_0_u_stream_in/data_clk to BUFx12_ASAP7_75t_SL (two steps)
   capture clock: u_stream_in/u_data_gate/u_icg to ICGx1_ASAP7_75t_SL (two steps)
   capture clock: u_stream_in/u_data_gate/clkdelay9095 to BUFx4_ASAP7_75t_L
   capture clock: clkdelay8959 to BUFx12_ASAP7_75t_L
   after swap round 2, ss: worst setup slack 2.4 ps, setup TNS 0.0 ps, worst hold slack 1.2 ps
   after swap round 2, ff: worst setup slack 328.9 ps, setup TNS 0.0 ps, worst hold slack 0.3 ps
   misses after swap round 3: setup 0, hold 0, slew or capacitance 1, clock pins over 50 ps 0

The slew at FF on ``u_out/net7449`` needs a second driver, which means
routing; it goes to the repair before routing (see the README's open
items).

Runs on route_2 (commits fcf73fd to 67c58f7)
--------------------------------------------

Sign-off of the finished routed copy (run signoff_route2). The routed
database of route_2 (runs/routing.rst) was finished by ``flow/finish.tcl``
in a scratch folder without the ECO, and ``signoff run`` judged it with the
project's configuration pointed at that copy. 26 checks pass, DRC, LVS,
gatesim (22 of 22), clocks, crossings, grid, IR drop and power among them.
Three fail::

   FAIL  slack      setup/func/SS: -0.006248 ns, u_softmax/step_buf to u_softmax/m_value[31]; 15 of 18685 endpoints miss
                    hold/func/SS: -0.020883 ns, scan_in[0] to u_stream_in/skid_data[13]/SI; 1 endpoint (-15.7 ps at TT, -10.9 ps at FF)
   FAIL  electrical slew/func/SS: 399 pins over; worst u_softmax/buffers[0].entries[15].value[35]/SI 0.4175 ns (at most 0.32)
                    slew/func/TT: 13 pins over, slew/func/FF: 30 pins over; worst u_out/_09340_/A 0.344 ns at FF
   ERROR record     runs/signoff.csv has no row

The register clock pins now reach 34.2 ps of slew at TT at the worst (60 ps
allowed; route_1 read 130.5 ps), and the port registers of ``clk`` lie
within 16 ps of the mean at SS. Power is 58.9 mW with the macros' stated
power.

The ECO on route_2 (run eco_4, commit 7ebce7f) extracted the same misses
(setup -6.2 ps and hold -29.9 ps at SS in the flow's timing, slew misses,
no clock pin over 50 ps) and swapped 163 cells, 148 drivers of slow pins
and 15 cells on failing setup paths. That left setup at -0.2 ps, 13 slow
nets and the hold miss on ``scan_in[0]``, which has no cell to swap on its
path. The resizer then put 14 buffers on the 13 nets, swapped one more
cell (setup +13.3 ps in its own timing) and put 10 hold buffers in, and 25
nets were routed again with 72,470 cells locked. The router went through
the whole block: 1,650 markers after the first pass, 1,410 after the
second, and in the third it stopped on DRT-1231 for
``u_softmax/difference[25]$_DFF_P_/D``, a cell that the ECO had not
touched. Its retry did not start, because the Tcl error carries only the
message number; commit 67c58f7 reads the pin from the router's log, which
was tried on a planted error. The fifth attempt (eco_5, commit 67c58f7)
ran the same way, 1,650 and 1,410 markers, and stopped on the same pin in
its third pass; the retry then read the pin, unrouted the nets of that cell
and started the router again::

   detailed routing stopped on u_softmax/difference\[25\]$_DFF_P_/D without access point; the nets of u_softmax/difference\[25\]$_DFF_P_ lose their wires and the router runs again

That second routing had not finished when these records were written, so
make has no ECO database, final database or GDS yet.

Runs on route_1
---------------

The routed database of run route_1 (``runs/routing.rst``) went into
``flow/eco.tcl``, and a copy of it, finished by ``flow/finish.tcl`` in a
scratch folder without the ECO (fill, supply connections, netlist, SPEF and
GDS), was signed off in full with ``signoff run`` (run signoff_routed).

Sign-off of the routed copy (run signoff_routed)
------------------------------------------------

25 checks pass, among them bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, routing, ir, drc, lvs, power,
corners, parasitics, sdc, constrained and exceptions. Four fail::

   FAIL  slack     setup/func/SS: -0.005849 ns, u_score/tag2_qhalf to u_score/align[10].extended[4]; 2 of 18685 endpoints miss
   FAIL  clocks    slew/func/TT: 130.52 ps (at most 60), u_score/qhalf[0].qword[7].data[37]/CLK; 122 of 8867 pins over
   FAIL  electrical slew/func/SS: 2475 pins over; worst u_acc/place6737/Y 0.7364 ns (at most 0.32)
   ERROR record    runs/signoff.csv has no row

Hold is met (+2.6 ps at FF), port skew is within 29 ps of the mean, power is
59.5 mW with the macros' stated power, and the drop passes on both rails.

Causes and the ECO
------------------

All 122 slow clock pins sit on 47 leaf nets of the score unit's Q words and
a few gated groups. Their registers feed every lane, so they spread over the
core, and the tree builder's clusters left wires of over 100 um on one
BUFx12. The slew failures at SS start at two placement buffers in ``u_acc``
that drive 95.7 fF against a limit of 92.2 fF, and spread to their fan-out.

The ECO extracts the routed database and then, before repair:

- splits each clock leaf net whose slowest pin passes 50 ps at SS into
  groups along its longer side, with a copy of the leaf buffer for each
  group at its centre (47 nets, 53 buffers);
- runs repair_design (520 nets, 716 buffers), setup repair (5 endpoints
  resized, +8.4 ps) and hold repair with a 10 ps margin (270 buffers);
- legalizes with the unchanged cells locked, and routes the touched nets
  again.

========== ================================================== =====================================
attempt    what happened                                      change
========== ================================================== =====================================
1          repair_design stopped on RSZ-3006, a clock gate's  clock gates freed of dont-touch
           enable pin marked dont-touch
2          29 M1 shorts and spacing markers stayed through    moved clock buffers left unlocked
           11 passes: the moved leaf buffers were locked      for legalization
           off the site grid
3          the router stopped on DRT-1231 (no access point    open
           for u_score/qhalf[1].qword[4].data[55]/SI) in its
           third pass, at 1,870 markers
========== ================================================== =====================================

Each attempt re-routed the whole block (about 17,000 markers after the
first pass, 27 minutes a pass on 8 threads), not only the 1,371 touched
nets.

What changed after route_1
--------------------------

The causes went to the stages that make them: the leaf buffers now sit at
their registers before routing, and slew is repaired at global route
(runs/routing.rst, route_2). The ECO (``flow/eco.tcl``, commit 7ebce7f)
now:

1. extracts the routed database and writes it on unchanged when setup at
   SS, hold at FF, slew and capacitance, and register clock pins (50 ps at
   SS) all pass;
2. else swaps threshold-voltage flavours first (``flow/eco_swap.tcl``): a
   slow clock pin's leaf buffer and a slow pin's driver one flavour faster,
   cells along a failing setup path faster and along a failing hold path
   slower (registers aside, and only while setup stays met). The flavours of
   a cell share its outline and pins, so no wire changes, and if the swaps
   clear every miss the database goes on without routing;
3. else repairs what the swaps left with the resizer, places the leaves
   again with tighter bounds, legalizes with the unchanged cells locked, and
   routes the touched nets again; a DRT-1231 stop unroutes every net of the
   failing cell and routes again, three times at most.

Run eco_swap_route1 tried step 2 alone on route_1's routed database
(a scratch copy of the script that stops after it)::

   misses as routed: setup 1, hold 0, slew or capacitance 1, clock pins over 50 ps 370
   threshold-voltage swaps: 677
   misses after the swaps: setup 0, hold 0, slew or capacitance 1, clock pins over 50 ps 246

The swaps cleared the 5.8 ps setup miss; route_1's 2,475 slew misses and
long clock leaves were beyond them, which is why those causes were taken to
the earlier stages.
