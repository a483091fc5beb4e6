ECO and sign-off on the routed database
=======================================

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
nets. The next step is to destroy the wires of the nets on pins without
access points as well and route again, as is known to help with DRT-1231,
and to build the tree with a smaller sink cluster diameter, so that the
clock leaves need no split.

Not done: the ECO's result, the final database, GDS and views from make,
the full sign-off run on them, and the project's checks on the final
netlist.
