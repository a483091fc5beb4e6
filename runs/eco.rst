ECO and sign-off on the routed database
=======================================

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
