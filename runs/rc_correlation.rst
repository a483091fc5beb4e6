Wire estimate against extraction
================================

Before detailed routing the flow times the design on wire parasitics that
``estimate_parasitics -global_routing`` builds from the global routes, with a
resistance and capacitance per unit length for each routing layer. Placement,
the clock tree and the repairs on global routes all take their slews, delays
and hold slacks from that estimate, while sign-off reads OpenRCX's extraction
of the routed wires. This record compares the two on route_3 and gives the
layer values in ``flow/wire_rc.tcl`` and the repair margins that follow from
them.

Every figure below comes from run rc_route3 unless it names run rc_route2.
The run was made with::

   RC_OUT=<folder> RC_NETS="u_out/net7292 u_score/net7405" \
     openroad -no_init -threads 4 -exit scripts/rc_correlation.tcl

It reads route_3's database after global routing and its repairs
(``global_routed.odb``), the same netlist after detailed routing
(``routed.odb``) and the extraction that the ECO stage made of it
(``eco_routed.spef``, before the threshold-voltage swaps). The two databases
hold the same netlist: 77,999 instances and 73,606 nets in each, and the pin
list of every net is identical. The script refuses to go on when they differ.
Run rc_route2 is the same script on route_2's kept databases, for the
many-pin case below.

Timing here is taken one corner a session, as sign-off does. On route_3's
global routes that gives the flow's own figures (setup +21.9 ps at SS, hold
+16.1 ps at SS and +12.0 ps at FF). On the extracted database it gives hold
-26.9 ps at SS and -17.2 ps at FF, where the ECO stage's two-corner session
reads -33.0 and -20.1 ps with the same files. The two-corner figure is not
investigated further here.


Fitting the layer values
------------------------

The estimate is linear in the layer values, so we let the tool measure its
own geometry. With a capacitance of 1 fF/um on one layer and almost none on
the others, a net's estimated wire capacitance reads its estimated length on
that layer. Nine such passes give every net's length per layer as the
estimator sees it. No net has estimated wire on M1, M8 or M9.

Capacitance is fitted by least squares of the extracted total wire
capacitance of each net (ground and coupling, as the timer adds them)
against these lengths, over all 73,596 nets. Resistance is fitted on delay
rather than on total resistance, since a net's total resistance says little
about the path to its loads. We write the estimate out once for each layer
with 1 kohm/um on that layer and almost nothing elsewhere, and once with the
platform's via resistances alone. The Elmore delay of every load pin
(pin capacitance from Liberty included) is then linear in the six layer
resistances, and those are fitted by least squares against the Elmore delay
of the same pins in the extraction, 171,106 load pins in all. The vias stay
as the platform has them, because a free via scale comes out at 1.06.

=====  ======================  ======================  ==================  ==================
Layer  R platform (kohm/um)    R fitted (kohm/um)      C platform (fF/um)  C fitted (fF/um)
=====  ======================  ======================  ==================  ==================
M2     0.0462                  0.0522                  0.185               0.142
M3     0.0363                  0.0362                  0.154               0.163
M4     0.0203                  0.0208                  0.189               0.162
M5     0.0193                  0.0163                  0.172               0.185
M6     0.0119                  0.0098                  0.176               0.171
M7     0.0125                  0.0113                  0.147               0.199
=====  ======================  ======================  ==================  ==================

The fit improves the capacitance of the larger nets most. Over the 3,075
nets with more than 10 fF of extracted wire, extracted over estimated
capacitance goes from a median of 1.092 and a 90th percentile of 1.379 to
1.055 and 1.230, and the largest ratio from 1.845 to 1.520. Over all nets
the coefficient of determination goes from 0.951 to 0.970. The Elmore fit
moves the layers little (0.950 to 0.954), so the platform's resistances
were already right for this design's delay. On route_2's databases (run
rc_route2) the same fit gives every capacitance within 0.6% of these, and
resistances within 16% (M2 0.0606, M4 0.0180 kohm/um, the others closer).

The routed wire follows the estimate closely on M3 and above (M3 231,522 um
routed against 233,968 um estimated, M5 147,252 against 147,497, M7 55,965
against 56,236). On M2 the estimate carries 170,537 um where the router laid
91,986 um, because each pin is joined to its grid cell by a wire of its own.
The fitted M2 capacitance is lower for that reason.


Correlation
-----------

The slowest nets at SS in the extraction are all of one kind: a scan flop's
``QN`` driving the next flop's ``SI`` across about 90 um of M7, with one
local load beside it (``u_softmax/buffers[0].entries[7].value[8]`` to
``u_score/qhalf[0].qword[5].data[14]``, for example). Route and estimate
agree on the length, but these M7 runs sit in dense bundles, where 78% of
their capacitance is coupling. They carry 0.246 fF/um against 0.199 fF/um
for the median M7 net. The table gives the worst twenty by extracted slew at
SS, then the worst setup and hold endpoints. Delay is from the driver to the
slowest load, slew is at that load, and slack is setup slack at that load
(all in ps). Each cell holds the estimate before calibration, the estimate
after calibration and the extraction.

=======================================================  =====  ==================  =====================  =====================
Net or endpoint                                          Loads  Net delay           Slew                   Slack
=======================================================  =====  ==================  =====================  =====================
``u_softmax/_01637_``                                    2      11.2 / 13.7 / 32.5  248.0 / 321.1 / 436.4  800.1 / 758.5 / 694.6
``u_score/_01969_``                                      2      10.9 / 13.2 / 30.4  249.0 / 322.4 / 418.9  808.8 / 763.7 / 715.6
``u_score/_01552_``                                      2      11.0 / 13.3 / 29.9  250.0 / 322.9 / 415.8  829.7 / 785.8 / 733.6
``u_out/_01532_``                                        2      11.7 / 13.9 / 28.3  252.5 / 319.9 / 408.1  829.5 / 791.9 / 736.9
``u_softmax/_01437_``                                    2      10.5 / 12.7 / 26.4  242.7 / 312.9 / 404.2  798.9 / 757.4 / 712.9
``u_score/_01250_``                                      2      10.2 / 12.2 / 28.5  234.9 / 299.9 / 402.3  813.1 / 776.6 / 718.4
``u_score/_02230_``                                      2      10.4 / 12.5 / 28.1  237.9 / 308.4 / 400.1  845.0 / 810.1 / 764.3
``u_score/_01162_``                                      2      11.7 / 14.3 / 29.0  251.7 / 328.0 / 397.6  822.3 / 776.0 / 746.9
``u_softmax/_01765_``                                    2      11.8 / 14.5 / 28.8  252.2 / 328.2 / 396.5  828.3 / 783.7 / 753.7
``u_softmax/_01396_``                                    2      12.2 / 13.4 / 25.3  253.6 / 312.7 / 394.8  815.9 / 783.3 / 735.5
``u_softmax/_01164_``                                    2      11.4 / 13.9 / 27.6  251.8 / 326.6 / 393.9  805.9 / 764.1 / 727.5
``u_softmax/_01507_``                                    2      11.7 / 13.6 / 26.2  250.5 / 317.2 / 393.6  812.5 / 775.2 / 728.6
``u_softmax/_02018_``                                    2      11.4 / 13.9 / 28.5  248.6 / 322.0 / 392.8  848.3 / 805.9 / 775.8
``u_score/_01535_``                                      2      10.3 / 12.0 / 25.6  242.0 / 300.3 / 390.5  846.5 / 811.5 / 758.3
``u_pv/_01740_``                                         2      10.8 / 13.3 / 27.4  236.1 / 304.4 / 390.1  822.6 / 781.6 / 741.3
``u_score/_01191_``                                      2      12.0 / 12.9 / 24.1  248.9 / 303.1 / 388.4  828.4 / 794.0 / 751.9
``u_pv/_01620_``                                         2      9.6 / 11.6 / 25.0   242.0 / 302.9 / 385.7  823.2 / 786.4 / 741.4
``u_score/_01697_``                                      2      11.5 / 14.0 / 26.9  253.4 / 327.5 / 384.9  810.6 / 764.3 / 741.0
``u_score/_01077_``                                      2      11.2 / 13.2 / 25.5  244.4 / 304.8 / 384.7  780.4 / 743.9 / 695.9
``u_softmax/_01204_``                                    2      10.0 / 11.9 / 25.3  231.5 / 297.0 / 383.8  811.3 / 776.9 / 727.9
setup, SS, ``u_pv/lane_terms[324]$_DFF_P_/D``                                                              22.1 / 30.6 / 19.0
setup, SS, ``u_pv/lane_terms[436]$_DFF_P_/D``                                                              28.4 / 49.0 / 27.4
setup, SS, ``u_pv/lane_terms[352]$_DFF_P_/D``                                                              25.7 / 41.8 / 27.5
hold, SS, ``u_stream_in/skid_data[13]$_DFF_P_/SI``                                                         29.2 / 23.8 / -26.9
hold, SS, ``u_softmax/buffers[0].entries[5].value[20]``                                                    16.1 / 9.7 / 1.5
hold, SS, ``u_softmax/buffers[0].entries[8].value[20]``                                                    26.6 / 21.8 / 6.6
hold, FF, ``u_stream_in/skid_data[13]$_DFF_P_/SI``                                                         19.4 / 18.8 / -17.2
hold, FF, ``u_softmax/l_value[5]$_DFF_P_/SI``                                                              13.0 / 12.9 / 4.9
hold, FF, ``u_score/qhalf[1].qword[5].data[29]``                                                           12.6 / 12.4 / 5.1
=======================================================  =====  ==================  =====================  =====================

The hold endpoints given by register name are their ``$_DFF_P_/SI`` pins.
Before calibration these twenty nets read 231 to 254 ps, just under the
256 ps that the repair's 20% slew margin leaves, and the repair passed them.
After calibration they read 297 to 328 ps, which the repair would take.

Over all nets, extracted over estimated slew at the slowest load and wire
delay to it compare as follows. Delay is taken over the 9,965 nets with at
least 20 um of routed wire.

=================  ======  ===============  ======
Ratio              Median  90th percentile  Max
=================  ======  ===============  ======
slew, before       0.964   1.046            2.370
slew, after        0.982   1.056            2.293
delay, before      1.185   1.672            2.898
delay, after       1.198   1.710            2.643
=================  ======  ===============  ======

The calibration brings slew closer and trims the largest errors, but leaves
the timer's wire delay about a fifth short on the median net. The Elmore
delays themselves agree (median ratio 0.965 after the fit), so the shortfall
arises in the delay calculation of the extracted networks and not in the
layer values. We have not found its cause.


Many-pin nets
-------------

Route_2's one sign-off slew miss was ``u_out/net7449``, a BUFx10 driving 80
loads over 77 um (29 um on M2, 42 um on M3). In run rc_route2 (route_2's
databases, its routed database extracted as the ECO stage extracts, and
layer values fitted to that extraction) the estimate and the extraction
nearly agree on the net's total resistance and wire capacitance. The
extracted slew at SS is nevertheless 325.8 ps, against 215.1 ps estimated
with the platform's values and 233.0 ps after calibration. The difference
is in the path to the far pins::

   u_out/net7449 after calibration: total R 8642 ohm, wire C 12.6 fF, slowest load u_out/_09078_:A at 80.0 ps Elmore, path R 2066 ohm (median load 1522 ohm)
   u_out/net7449 extracted: total R 7344 ohm, wire C 12.8 fF, slowest load u_out/_09340_:A at 117.5 ps Elmore, path R 3123 ohm (median load 2135 ohm)

The router threads the pins of the net in series along a trunk on M2 and
M3. The estimate joins each pin to its grid cell by a wire of its own and
builds a Steiner tree between the cells, so its far pins sit closer to the
driver. Pin access is not the cause: no routed wire lies on M1, and the
vias of a pin (0.86 V1 and 1.65 V2 on average, 17.2 ohm each) sit in series
with that pin alone, some 40 ohm against the 1 kohm between the two paths.
On route_3, where nets
keep to 40 loads, the ratio of extracted to estimated Elmore delay at each
net's slowest load grows with the load count:

==========  ====  ======  ===============
Loads       Nets  Median  90th percentile
==========  ====  ======  ===============
2 to 4      7032  0.92    1.34
5 to 9      2602  0.91    1.19
10 to 19    1368  0.97    1.25
20 to 29    463   1.04    1.35
30 to 39    231   1.11    1.52
40 or more  125   1.08    1.43
==========  ====  ======  ===============

On route_2 the same ratio is 1.05 at the median over the 122 nets with 40
loads or more. A layer value cannot correct this without overstating every
small net, so the fanout limit of 40 and the slew margin below carry it.


Margins for the repair on global routes
---------------------------------------

Slew and capacitance. After calibration, 18,431 pins read at least half
the slew limit on global routes at SS. Extracted over estimated slew on
them has a median of 1.030, a 99th percentile of 1.272, a 99.9th of 1.330
and a maximum of 1.381. For no pin to finish within 10% of the 320 ps limit,
the estimate must hold every pin to 0.9/1.381 of the limit, that is a slew
margin of 35% (32% would cover all but the last thousandth). Of the 904 pins
that the extraction puts above 288 ps, the lowest was estimated at 70.9% of
the limit, so no margin under 29% can work. Capacitance limits sit far above
this design's loads: one pin reads over half its limit on global routes, and
none reaches 90% once extracted. The ratio of the whole load (pins and wire)
over the 5,894 nets estimated at 10 fF or more has a median of 1.006, a
99.9th percentile of 1.344 and a maximum of 1.441, which asks for a
capacitance margin of 38% on the same reasoning. Both are well above the 20%
that route_3 used. Much of the slew tail is the scan hops above, so the
alternative is a shorter scan stitch rather than a wider margin. The margin
also depends on the fanout limit: on route_2, which had none, the largest
ratio is 1.689 and the 99.9th percentile 1.413, a 36% margin (run rc_route2).

Hold. Over the endpoints whose hold slack on global routes (after
calibration) is under 30 ps, the change from estimate to extraction is:

======  =========  ======  ====================  ========================  ===============
Corner  Endpoints  Median  99th percentile loss  Worst loss                Next worst loss
======  =========  ======  ====================  ========================  ===============
SS      46         -0.1    34.7                  50.7 (``skid_data[13]``)  15.2
FF      5,278      +0.1    8.4                   36.0 (``skid_data[13]``)  13.0
======  =========  ======  ====================  ========================  ===============

Before calibration the figures were 46.7 and 56.2 ps over 27 endpoints at
SS, and 7.8 and 36.6 ps over 5,446 at FF. The 12 ps margin of route_3's hold
repair covers the 99th percentile at FF but not the tail. A margin of 16 ps
covers every register and macro endpoint at both corners. The one endpoint
beyond it, ``u_stream_in/skid_data[13]`` behind the ``scan_in[0]`` port,
loses hold through its clock. The extraction puts the register clock pins
about 41 ps earlier at SS than the estimate (18 ps at FF), and the port's
input delay follows the mean clock arrival, but this register's clock moves
only 25 ps. A data-path margin does not fit that case, and the ECO's
capture-clock swap already handles it (runs/eco.rst). No setup margin was
derived. Worst setup slack at SS reads 22.4 ps on the calibrated estimate
and 19.0 ps extracted, and the worst extracted endpoint
(``u_pv/lane_terms[324]``) lost 11.6 ps, inside route_3's 20 ps.


Clock branches on release_3
---------------------------

On release_3 the worst hold path, ``u_sched/a_row[1]`` to
``u_score/step_row[1]``, has 28.98 ps at SS on the global routes and 4.86 ps
extracted. It was timed stage by stage in two sessions with both corners
loaded: the route stage's database with the calibrated estimate of the
global routes, and the final database with the SS extraction. Of the
24.12 ps lost:

============================================== =========
part                                           change
============================================== =========
launch clock, port to ``u_sched/a_row[1]``     -66.49 ps
capture clock, port to ``u_score/step_row[1]`` -51.32 ps
launch clock earlier than capture by           15.17 ps
data path, clock pin to D                      -4.59 ps
reconvergence credit smaller by                3.80 ps
hold time larger by                            0.56 ps
============================================== =========

Both clocks share the port and four BUFx12 stages of the trunk. From there
the launch clock passes four more BUFx12 stages (the plain registers'
branch buffer and its tree), a BUFx8 leaf and a BUFx12 delay stage, and the
capture clock the descriptor gate's chain of eight BUFx2 and BUFx4 delay
stages, the gate and two BUFx12. Extracted, the port's driver reads
15.8 ps faster, the root 11.5 ps and each other trunk stage 1.8 to 7.1 ps;
the delay stages read within 1.4 ps of the estimate, but for the first
(3.0 ps, whose input slew falls with the trunk net before it). After the
shared part the launch clock gains 29.2 ps and the capture clock 10.2 ps.
The trunk nets' load is what differs:

============================== =========== ========== ===========
net (driver)                   rule        estimate   extracted
============================== =========== ========== ===========
``clk`` (port)                 CTS_NDR_0   12.31 fF   7.51 fF
``clknet_0_clk``               CTS_NDR_0   14.14 fF   10.50 fF
``clknet_1_0_0_clk``           CTS_NDR_0   10.69 fF   7.39 fF
``clk_plain``                  CTS_NDR_1   11.40 fF   7.00 fF
``clknet_0_clk_plain``         CTS_NDR_1   16.85 fF   11.30 fF
``clknet_2_1_0_clk``           default     10.97 fF   10.49 fF
``clknet_4_4_0_clk``           default     21.34 fF   16.73 fF
``clknet_1_0_0_clk_plain``     default     10.40 fF   8.56 fF
``clknet_3_0_0_clk_plain``     default     20.44 fF   18.49 fF
``clkdelay_net7949`` (leaf)    default     1.10 fF    0.86 fF
============================== =========== ========== ===========

The capacitances (pins included) are the timer's, SS. The estimate reads the
trunk's load 5 to 64% high. The five nets with the tree's non-default rule
(double spacing) read 35 to 64% high, the others 5 to 28%. The per-layer
capacitance of ``flow/wire_rc.tcl`` was fitted on signal nets at their
default spacing, and the global-route estimate applies it to clock nets as
well. So the estimate overstates the delay of every stage that drives a long
clock wire, most where the wire carries the rule, and understates it nowhere
on this path. A branch with many trunk stages (the plain registers) then
arrives earlier when extracted than a branch whose delay sits in short
delay-chain stages (the clock gates' delay chains). That is the
branch-dependent part of the 41 ps clock offset described above, and it is
what the 25 ps hold margin pays for. Not done: a separate capacitance for
clock nets, or for nets with the rule, fitted on extracted clock wires,
which would let the hold margin shrink; it needs a new route stage to judge.

Clock arrivals at every clock pin on release_3
----------------------------------------------

``scripts/clock_correlation.tcl`` (with ``clock_correlation.py``) timed
every register, clock-gate and macro clock pin of release_3 four times, one
corner a session: on the route stage's database with the estimate of the
global routes, and on the final database with its extraction, at SS and at
FF. Every pin arrives earlier extracted, and the plain registers' branch
moves most. Latest arrivals, extracted minus estimate, mean / min / max in
ps:

==================== ====== ======================== ========================
sinks                pins   SS                       FF
==================== ====== ======================== ========================
plain registers      575    -74.0 / -79.8 / -63.8    -36.6 / -40.5 / -29.9
gated registers      8,237  -56.0 / -70.5 / -45.4    -25.1 / -33.1 / -18.0
clock-gate pins      150    -48.1 / -59.9 / -41.9    -21.4 / -27.7 / -17.3
macro clock pins     10     -49.6 / -58.6 / -44.9    -22.9 / -27.7 / -19.9
pclk registers       55     -12.8 / -13.6 / -12.0    -5.4 / -6.1 / -4.7
==================== ====== ======================== ========================

The registers' arrivals spread over 580 to 634 ps on the estimate at SS and
506 to 583 ps extracted. The earliest arrivals move about a tenth less.
Over the worst hold path of every endpoint, a plain register launching into
a gated register loses 12.4 ps of hold on average at SS from estimate to
extraction (at most 20.9 ps), into a clock gate 18.2 ps and into a macro
17.7 ps; at FF about 10 ps. The clock nets' own parasitics, estimate against
extraction (wire only, the SS files; the three extracted corners share one
file):

================== ===== ================== ================== ============
rule               nets  capacitance        resistance         length
================== ===== ================== ================== ============
double spacing     312   1,960 to 1,382 fF  340 to 321 kohm    0.975
(CTS_NDR)                (0.705)            (0.944)
default            1,355 5,014 to 4,817 fF  1,794 to 1,419     0.907
                         (0.961)            kohm (0.791)
================== ===== ================== ================== ============

M5 is the outlier: clock wires there extract at 0.100 fF/um with the rule
and 0.109 without, against the estimate's 0.185, which was fitted on signal
nets. The stage delays carry the error in the driving cells, which see a
smaller load: the trunk's four double-spacing buffers ahead of every gate
lose 14% of their delay extracted, the double-spacing buffers behind the
gates 6%, the default-rule ones about 5%, the delay buffers and gates
1.3 to 1.4 ps each. Wire delays change by 2 ps or less, but on the port net
(17.4 ps at SS, with the port's driving cell).

Clock derates fitted on release_3
---------------------------------

A capacitance of their own for the clock nets cannot be given to the
estimate: the per-layer values serve every net, and reading the clock nets'
parasitics from a file of their own (``read_spef``) drops the estimate of
every other net. The route stage therefore brings the clock tree's delays to
the extracted ones by timing derates on its cells and nets, one factor per
class, fitted by ``scripts/clock_derate_fit.tcl`` as the ratio of the summed
extracted to the summed estimated delays, late and early, SS and FF. A
cell's derate is the
factor times the constraints' own 0.95 and 1.05, since an instance derate
replaces the global one.

=============================================== ===== ============= ============
class                                           cells cell factor   net factor
=============================================== ===== ============= ============
trunk buffers (double spacing, no gate above)   4     0.872         0.771
double-spacing buffers behind a gate            150   0.943         0.845
default-rule buffers                            1,080 0.956         0.826
plain registers' branch buffer                  1     0.914         0.607
macro clock buffers                             7     0.998         0.738
delay buffers                                   268   0.972         0.870
clock gates                                     150   0.959         0.706
pclk tree buffers                               5     0.962         0.924
=============================================== ===== ============= ============

No corner's ratio departs from its class factor by more than 2.4%, so one
set serves SS and FF. The port nets take none, because the timer applies no
net derate to a wire that a port drives; that error is common to every pin
of a clock and moves no skew. With the derates, release_3's estimate and
extraction agree on the offsets between branches: plain into gated
registers 4.4 ps at SS (was 12.4), plain into gates 3.1 ps (18.2), gated
into plain -3.8 ps (-22.5), gated into gated -0.2 ps (-4.9). The spread
within a pair of classes still reaches 18 ps at SS and 13 ps at FF, since
one factor cannot follow each buffer's load. Over all endpoints the
standard deviation of the hold slack's change from estimate to extraction
falls from 7.54 to 5.85 ps at SS and from 4.51 to 3.28 ps at FF. On the ten
endpoints that end under 25 ps at SS the mean slack is 40.3 ps estimated,
29.6 ps derated and 18.9 ps extracted, so the derates take up half of the
loss there; the rest is outside the clock tree's delays (the smaller clock
slews at the registers' pins, which shorten clock-to-output, and the data
wires).

The committed ``flow/clock_derates.tcl`` is the same script's fit on run
route_c3 (runs/clock_tree.rst), whose tree has the plain registers behind
nine cluster buffers; they form the plain-branch class there:

=============================================== ===== ============= ============
class                                           cells cell factor   net factor
=============================================== ===== ============= ============
trunk buffers (double spacing, no gate above)   3     0.858         0.697
double-spacing buffers behind a gate or cluster 159   0.945         0.845
default-rule buffers                            1,072 0.958         0.834
plain registers' cluster buffers                9     0.939         0.688
macro clock buffers                             7     0.996         0.732
delay buffers                                   188   0.972         0.851
clock gates                                     150   0.960         0.714
pclk tree buffers                               5     0.974         none
=============================================== ===== ============= ============

The pclk tree's nets read 0.98 to 1.00 of their estimate there, so the fit
gives them no factor. On route_c3 the plain registers now move like the gated ones (-60.5 against
-58.5 ps mean at SS, plain estimate), and with the derates every class of
clk sink reads within 1 ps of the same residual, -23.6 to -24.6 ps at SS
and -7.1 to -7.8 ps at FF, which is the port net's share and moves no skew.
Release_3's fit above was used by the candidate runs of runs/clock_tree.rst,
with its cluster buffers taken as double-spacing buffers behind a gate.

The timer's wire delay on extracted signal nets, about 1.2 times the
estimate's on the median net while the Elmore delays agree (section
Correlation above), is still not explained. On the clock nets the wire delays
agree within 2 ps but on the port net.

What was not done
-----------------

The placement estimate (``set_wire_rc -signal``) still takes the platform's
single value. The fit and the margins rest on one routed database, with
route_2's as the only cross-check, and on the SS corner for slew and
capacitance. The clock-latency offset between estimate and extraction is
traced to the clock nets' capacitance on release_3 (above), but the
estimate was not changed for it. The timer's shortfall on extracted wire
delay is measured but not explained.
