Routing
=======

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
