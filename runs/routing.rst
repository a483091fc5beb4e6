Routing
=======

Three runs of ``make route`` stand here. route_1 (commit 341f504's tree) is
the first pass; route_2 (commit fcf73fd) takes the tree of run cts_plain
(runs/clock_tree.rst) and the repairs that route_1's sign-off called for;
route_3 starts from the same tree and adds a fanout limit and a second
slew repair, for the one slew miss that route_2's sign-off left.

Global route (run route_3)
--------------------------

route_2's final database failed sign-off's slew limit on the 80 loads of
``u_out/net7449`` (323.5 ps at TT, 341.7 ps at FF), a BUFx10 placed by the
resizer at placement. On global routes the same net read only 181 ps at SS
and 168 ps at FF, so the 20% slew margin of the repair never saw it. Its
routed wire is 77 um, 29 um on M2 and 42 um on M3, and each of its 80 pins
brings a via stack, which the estimate leaves out. The driver's own output
slew, extracted, is 16 ps. The wire and the pin load make the rest, so the
net needs fewer loads rather than a stronger driver.

The repair at global route now holds nets to 40 loads (``set_max_fanout``
in the flow; the SDC sets no fanout limit). That split 117 nets and put
1,039 buffers on 565 nets in all, against 876 on route_2, and setup before
its repair read -297.6 ps instead of -50.3 ps. Setup repair then reached
+21.3 ps with 110 resized cells. Setup and hold repair leave slew misses of
their own (route_2 kept three, on scan inputs behind hold buffers), so a
second ``repair_design`` follows them: it put 37 buffers on 20 nets. Hold
at FF, checked again on the new global routes, had a shortfall of 64.9 ps
under the 12 ps margin, and one more hold pass closed it::

   after repair, ss: worst setup slack 21.9 ps, setup TNS 0.0 ps, worst hold slack 16.1 ps
   after repair, ff: worst setup slack 315.7 ps, setup TNS 0.0 ps, worst hold slack 12.0 ps
   after repair: worst register clock-pin slew 43.8 ps at SS, 0 pins over 50 ps

No pin is over the slew or capacitance limits on the global routes. The
widest signal net left has 64 loads, and the largest scan-enable leaf 48.

A first attempt of this run put the second hold pass inside the same
incremental routing step as the slew repair, where it found nothing to
repair, and hold at FF read 1.9 ps once the nets were routed again. It was
stopped before detailed routing and the passes were separated.

Detailed route (run route_3)
----------------------------

On 12 threads the router started from 15,250 markers after its first pass
and reached none in seven (2,164, 1,463, 17, 6, 6, then 0), in 1 h 27 min
at a peak of 30.0 GB. The whole stage took 1 h 42 min::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 15:39:47, elapsed time = 01:26:30, memory = 25438.85 (MB), peak = 29998.76 (MB)

The result has 669,563 um of wire and 732,885 vias, and check_antennas
finds nothing. Its extracted timing and the ECO are in runs/eco.rst.

Global route (run route_2)
--------------------------

Before global routing, ``flow/clock_leaves.tcl`` moved 344 of the 1,124
leaf buffers of the trees to the centre of their registers, since on
route_1 the slowest clock pins (50 to 136 ps at SS) sat on leaf nets whose
registers spanned 20 to 40 um but whose buffer stood about 50 um away. It
cut 41 leaves that spanned more than 50 um into groups of 40 um, with a copy
of the buffer each. The global routes then read a worst register clock-pin
slew of 43.8 ps at SS, and no pin over 50 ps.

With the layer adjustments of route_1 the first pass overflowed and two
extra iterations cleared it (M2 43.0%, M3 53.8%, M5 41.4%, 782,075 um).
On global-route parasitics setup at SS missed by 50.3 ps and hold at FF by
11.3 ps. The repair at global route now starts with ``repair_design`` at a
fifth of margin on slew and capacitance, since route_1 had left 1,334 slew
misses there (2,475 once extracted): it resized 405 cells and put 876
buffers on 464 nets. Setup repair with a 20 ps margin followed, then hold
repair with a 12 ps margin in bounded steps (``flow/hold.tcl``): 1,025 and
50 buffers took the shortfall from 3,641 to 163 and then to 0 ps, and 22
buffers beside endpoints took the few that legalization and the new routes
brought back. After repair, with the changed nets routed again::

   after repair, ss: worst setup slack 13.7 ps, setup TNS 0.0 ps, worst hold slack 16.1 ps
   after repair, ff: worst setup slack 315.9 ps, setup TNS 0.0 ps, worst hold slack 12.0 ps
   after repair: worst register clock-pin slew 43.8 ps at SS, 0 pins over 50 ps

Three pins stayed over the 320 ps slew limit at SS, the worst
``u_score/key_word0[37]$_DFF_P_/SI`` at 345.5 ps.

Detailed route (run route_2)
----------------------------

On 12 threads the router started from 21,499 markers and reached none in
eight passes (2,585, 1,628, 47, 3, 3, then 0), in 1 h 58 min at a peak of
29.5 GB; the whole stage took 2 h 17 min::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 21:23:08, elapsed time = 01:57:48, memory = 24799.85 (MB), peak = 29454.18 (MB)

The result has 667,535 um of wire and 729,832 vias; check_antennas finds
nothing. Its timing, extracted, is in runs/eco.rst.

Run route_1
-----------

``make route`` took the balanced clock tree of run cts_balanced (70,300
cells) through global and detailed routing on 8 threads in 2 h 22 min, of
which detailed routing took 2 h 14 min at a peak of 27.8 GB.

Global route (run route_1)
--------------------------

Signals use M2 to M7 and clocks M4 to M7. The stock adjustment is 0.25 on
every layer; we take 0.45 of M2 and 0.30 of M3, where the pin access of the
dense rows lives, and 0.20 above. The first pass overflowed briefly, and one
extra iteration cleared it::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   Total          3483638       1166779           33.49%             0 /  0 /  0

========= ======== ======
layer     usage    overflow
========= ======== ======
M2        42.9%    0
M3        53.8%    0
M4        22.1%    0
M5        41.0%    0
M6        18.9%    0
M7        18.0%    0
========= ======== ======

With global-route parasitics the slow corner missed setup by 54.5 ps (TNS
-2.74 ns) and the fast corner hold by 22.6 ps. Repair at global route
resized 24 cells and added 471 hold buffers, which left +5.0 ps of setup
at SS and +7.6 ps of hold at FF, so detailed routing went ahead. The
script stops before detailed routing when setup is more than 50 ps or hold
more than 20 ps short.

Detailed route (run route_1)
----------------------------

The router started from 21,031 markers, most of them end-of-line keep-outs
and shorts on M2 and M3, and reached none after eight passes::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 16:09:01, elapsed time = 02:14:05, memory = 24311.51 (MB), peak = 27780.99 (MB)

The result has 667,567 um of wire and 714,150 vias, and check_antennas finds
nothing (the kit has no antenna rules). Extracted, the routed database
missed setup at SS by 5.8 ps (TNS -6.3 ps) and kept +2.6 ps of hold at FF,
which the ECO then takes up.
