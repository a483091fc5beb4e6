Clock trees
===========

The core clock reaches 8,800 flops, 117 clock gates and seven macros, and 93%
of the flops sit behind a gate. These runs decided how ``flow/cts.tcl``
builds the ``clk`` tree. Figures are at SS with placement-estimated
parasitics, from ``build/blaj_bsa/cts.rpt`` or the run's own log.

Stock tree (run cts_stock)
--------------------------

The first run gave the tree builder the clock gates as it found them, with
the macros' clock pins taken off and the clock wires estimated on M5. The
builder put the gates on a tree of their own, as it does for macros, and
balanced it against the registers with delay buffers::

   [INFO CTS-0011]  Clock net "clk" for macros has 117 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 572 sinks.

The balance overshot. Register clock pins arrived between 396 and 585 ps
(190 ps of skew at SS, 100 ps at FF), and groups of 45 registers sat 110 ps
apart. After repair, 716 register endpoints still failed setup, the worst
by 134.8 ps from ``u_pv/operand_bank`` (clocked at 548 ps) to
``u_pv/lane_terms[242]`` (clocked at 399 ps). Hanging the macros' 25 fF
clock pins straight on leaf nets also delayed the gates on those nets.

Measured balancing (run cts_balanced)
-------------------------------------

The tree is now built to the gates' inputs as if they were registers
(``-no_insertion_delay``), and the script balances the subtrees behind them
itself:

- gates with more than 80 registers are cloned, 32 clones in all, so that no
  subtree is much deeper than a 64-register one;
- every gate is placed at the centre of its registers;
- each gate, and the plain registers of each leaf net, is a group. Its mean
  arrival is measured with the timer, and a chain of buffers delays it to
  the latest group's mean. Delay that all groups under a net need goes in
  once, after that net's driver, so the chains share their first stages;
- each macro gets a BUFx4 of its own, fed from the nearest leaf net ahead of
  that net's delay chain, so it is clocked about a subtree's depth before
  the registers, where its 50 ps hold and its read paths want it.

The plain registers' groups need the most delay (about 200 ps), because
their leaf nets are the tree's, without a subtree behind them.

========================================= ============== ==============
figure (SS)                               cts_stock      cts_balanced
========================================= ============== ==============
register clock pins                       396 to 585 ps  464 to 538 ps
group means (late)                        470 to 581 ps  495 to 529 ps
stream port registers from the mean       not measured   13 to 45 ps
clock buffers and delay stages            1,425          1,248 + 486
hold buffers                              2,181          1,985
worst setup slack after repair            -134.8 ps      +5.4 ps
worst hold slack (FF)                     +9.3 ps        +9.6 ps
========================================= ============== ==============

The stock figures come from the earlier placement (65,986 cells) and the
earlier functional constraints, which left ``scan_en`` free, so that repair
also chased enable paths. The balanced ones come from ``make cts`` on the placement of commit 341f504 (65,789
cells, 70,300 after the tree and repair, 19.7% SLVT).

Plain registers on a branch of their own (runs cts_plain_1 and cts_plain)
-------------------------------------------------------------------------

The project's power check on a finished copy of the routed database of
341f504 (``make checks`` with that copy's netlist and TT parasitics) read
3.354 mW of idle cell power against 19.822 mW sustained, 16.9% where 15% is
the limit. Split by cell, from the idle run's activity, the 620 delay
buffers of the balance took 1.553 mW, the 1,241 tree buffers 0.731 mW, the
8,867 flops 0.632 mW, the rest 0.273 mW and the 150 clock gates 0.048 mW.
The chains sit ahead of the gates or ahead of the 575 registers that no gate
drives, so they run at idle. Those registers hang on the tree's own leaf
nets, about 200 ps earlier than the registers behind a gate, and each leaf
net got a chain of its own.

``flow/cts.tcl`` now moves the 575 plain registers to a net ``clk_plain``
behind one BUFx12 at their centre, ahead of the tree builder, which then
builds a tree for ``clk`` (150 gates and that buffer, 151 sinks) and one for
``clk_plain`` (575 sinks). The balance allocates what all groups under a net
need once, after that net's driver, in every pass (before, only the first
pass shared; the next two added a chain for each group).

In the first run (cts_plain_1) the macros took their clock buffer from the
nearest leaf net of either tree, and five of seven took a ``clk_plain``
leaf, behind the whole delay: the macros were clocked up to 735 ps against
the registers' 568 to 633 ps, and hold repair took 3,516 buffers. In the
second (cts_plain) they take it only from the gated tree's nets, as before.

========================================= ============== ==============
figure (SS, placement parasitics)         cts_balanced   cts_plain
========================================= ============== ==============
delay buffers (all names)                 620            272
tree buffers                              1,248          1,204
register clock pins                       464 to 538 ps  568 to 633 ps
group means (late)                        495 to 529 ps  581 to 625 ps
macro clock pins (earliest)               367 ps         457 ps
hold buffers                              1,985          2,530
worst setup slack after repair            +5.4 ps        +7.4 ps
worst hold slack (FF)                     +9.6 ps        +10.0 ps
========================================= ============== ==============

The delay-buffer counts come from the databases (every instance whose name
holds ``clkdelay``; the stage report counts only those at the top of the
hierarchy). The tree is about 65 ps deeper, since the plain registers now
lie behind a branch buffer and their own tree, and the 545 more hold
buffers follow from it. cts_plain is ``make cts`` at commit fcf73fd on the
placement of 341f504.

Scan enable
-----------

Functional mode holds ``scan_en`` low, so placement left its 8,900 loads on
one port net. The resizer's repair strung it into chains of ``load_slew``
buffers whose last enable pin switched over 2 ns after the port. The script
now builds its own tree by location, squares of 6, 24 and 72 um under one
root, which reached every pin within about 490 ps on an ideal clock and
keeps shift mode far inside its 10 ns.

Idle power by part on release_3 (run power_parts_release_3)
-----------------------------------------------------------

``scripts/power_parts.tcl`` loads the final database as the power check
does and splits the standard-cell power of each of its three runs by part,
with ``report_power -instances``. The parts add up to the power check's
totals within 0.003%; the script fails where they part by more than 0.5%,
which a copy with one part left out was seen to do (2.267 against
2.540 mW). Figures in mW:

=============================================== ======= ====== ======= =========
part                                            cells   idle   quarter sustained
=============================================== ======= ====== ======= =========
tree buffers (``clkbuf*``, ``clkleaf_*``)       1,247   0.760  1.309   3.268
delay buffers (``clkdelay*``)                   268     0.849  0.849   0.849
clock gates                                     150     0.044  0.059   0.096
registers that no gate drives                   630     0.611  0.613   0.636
registers behind a gate                         8,237   0.002  0.963   4.153
hold buffers                                    13,515  0.002  0.121   0.520
everything else                                 57,588  0.273  2.189   8.471
sum                                             81,635  2.540  6.103   17.992
=============================================== ======= ====== ======= =========

Leakage of all standard cells is 0.275, 0.242 and 0.210 mW of those. At
idle 87% is clock power that runs whatever the load: the delay chains,
all of which sit ahead of the gates (0.849 mW), the 126 tree buffers ahead
of the gates (0.759 mW: the plain registers' tree 0.462, the trunk 0.176,
the macro buffers 0.116, ``apb_pclk`` 0.005) and the plain registers
(0.611 mW, of it 99.5% internal power, which for a flop that holds its
data is mostly its clock pin).

Hold buffers on scan links
--------------------------

Of release_3's 13,515 hold buffers (4,400 from the tree stage's repair,
9,076 from the route stage's, 14 beside endpoints and 25 at the chains'
heads), 12,268 lead to scan inputs alone and 467 to scan inputs and logic.
The scan stage stitches the flops by location, in 10.8 um columns, so 6,101
of the 8,805 links of the ``clk`` chains joined flops behind different
clock gates or branches. A link is a flop's output on the next flop's scan
input, with almost no delay, and the launch and capture clocks part near
the root, where the 5% derates of the constraints apply to 400 ps or more
of tree on each side.

Candidates at global route (runs cts_c1 to cts_c3, global_route_c1 to c4)
-------------------------------------------------------------------------

These runs were made from copies of the scripts of commit 52f7c6c with the
changes under trial (the table of runs gives them as 52f7c6c+); the
commit after it lands the changes. Each took release_3's placement through
a tree stage without hold repair and a route stage stopped after global
routing (``GLOBAL_ONLY``),
with the clock derates of runs/rc_correlation.rst sourced after the leaf
buffers are placed:

- cts_c1: release_3's tree.
- cts_c2: the 575 plain registers behind nine cluster buffers (BUFx8) of at
  most 64 registers each, which the tree reaches at the depth of the gates,
  in place of one branch from the root. The tree is 97 ps shallower and
  needs 188 delay stages instead of 268:

  ======================================= ============== ==============
  figure (SS, placement parasitics)       cts_c1         cts_c2
  ======================================= ============== ==============
  group means (late)                      575 to 621 ps  476 to 517 ps
  balance target                          588.8 ps       492.6 ps
  register clock pins                     558 to 635 ps  458 to 523 ps
  delay buffers                           268            188
  tree buffers (``clkbuf*``)              1,206          1,211
  ======================================= ============== ==============

- cts_c3: cts_c2, then the scan chains stitched again in clock order
  (``flow/scan_order.tcl``): the ``clk`` flops group by group, the 159
  groups (150 gates, nine clusters) in serpentine order of their centres
  and each group's flops in serpentine order, cut into the same seven
  lengths. Links between groups fell from 6,101 to 158.

Hold buffers after the route stage's repair, by what they lead to, and the
route stage's slacks on the global routes (ps):

=================== ======= ====== ======= ====== ====== ====== ======= =======
run                 tree    margin hold    scan   logic  setup  hold SS hold FF
                                   buffers inputs and D  SS
=================== ======= ====== ======= ====== ====== ====== ======= =======
release_3           as is   25     13,490  12,735 755    23.3   29.0    25.0
global_route_c1     cts_c1  15     6,525   6,070  455    20.1   19.3    15.0
global_route_c2     cts_c2  15     5,715   5,324  391    25.0   37.0    15.0
global_route_c3     cts_c3  15     490     50     440    13.3   35.7    15.0
global_route_c3_25  cts_c3  25     4,301   3,611  690    14.0   54.1    25.0
=================== ======= ====== ======= ====== ====== ====== ======= =======

Release_3's row counts the tree stage's 4,400 buffers too, and its route
stage ran without the derates. Most of the remaining hold buffers of
cts_c3 at 25 ps sit on links inside a group, whose slack on the global
routes lies between 15 and 25 ps; at 15 ps those links need none.

Setup on the global routes fell to 13.3 ps in global_route_c3. Its setup
repair had ended at +23.9 ps, and the slew repairs after the hold passes
buffered long nets again (the worst path, ``u_softmax/step_buf`` to
``u_softmax/m_value[9]``, passes a 40-load fanout buffer). The route stage
now repairs setup once more after the last slew repair, and hold repair
keeps 20 ps of setup (run global_route_c4).

Routed candidate (run route_c3)
-------------------------------

Route_c3 is global_route_c3's flow carried through detailed routing, the
ECO and finishing, with hold repair told to keep 20 ps of setup. Detailed
routing took five passes from 16,983 markers to none (68 minutes on ten
threads beside other runs, peak 27.0 GB). Extracted, in the ECO stage's
one-corner sessions::

   routed, ss: worst setup slack 12.6 ps, setup TNS 0.0 ps, worst hold slack 28.1 ps
   routed, ff: worst setup slack 324.6 ps, setup TNS 0.0 ps, worst hold slack 4.1 ps
   routed: worst slew 89.2% of its limit (256.89 of 288.00 at scan_hold_20/A), ...
   hold: u_stream_in/skid_data[9]$_DFF_P_/SI at 4.12 ps, shift at ff

======================================= ================ ================
figure                                  release_3        route_c3
======================================= ================ ================
cells (standard and macros)             81,635           68,633
hold buffers                            13,515           515
delay buffers                           268              188
tree buffers (``clkbuf*``)              1,206            1,211
SLVT share                              16.98%           20.20%
hold, SS / FF, extracted (ECO stage)    +4.9 / +7.8 ps   +28.1 / +4.1 ps
setup, SS, extracted (ECO stage)        +32.0 ps         +12.6 ps
``clk`` register pins, SS               437 / 478 / 509  346 / 381 / 411
``clk`` register pins, FF               242 / 258 / 276  188 / 208 / 232
``clk`` skew, all sinks, SS / FF        97 / 58 ps       150 / 90 ps
idle / quarter / sustained, cells       2.540 / 6.103 /  2.622 / 6.092 /
                                        17.991 mW        17.644 mW
idle and quarter shares                 14.1%, 33.9%     14.9%, 34.5%
======================================= ================ ================

Clock pins are minimum / mean / maximum in ps from ``clock_insertion``,
power from ``make power`` and ``scripts/power_parts.tcl`` on the candidate's
final netlist. The hold buffers are 490 from the repair and 25 at the
chains' heads. The registers' arrivals are 97 ps earlier and spread over
65 ps at SS instead of 72; the macros, clocked from the nearest leaf of the
gated tree, now sit 85 ps ahead of the earliest register, which is what
raises the skew over all sinks.

This run does not stand as a design. The sign-off command, run on its final
database, failed structure (a loop through an output buffer, and the eight
scan outputs' nets with drivers that can fight) and equivalence (51 of
8,867 registers and ``apb_prdata[4]`` differ from the synthesized netlist,
with ``scan_en`` low), and electrical on three scan outputs without a
buffer. The first version of the re-stitching moved each scan output port
from its output buffer onto the new last flop's net, which also carries
logic, and the route stage's repairs then buffered those nets into loops.
The tree stage's database already failed both checks. The re-stitching now
moves the output buffer's input instead, and on the same placement the
tree stage's database passes structure and equivalence (run cts_c5 below).
The timing, cell and power figures above are those of the faulty netlist,
so they show the size of the changes' effect, not a result.

Setup and idle power
~~~~~~~~~~~~~~~~~~~~

Setup fell to +12.6 ps extracted, under the +20 ps that the block keeps,
because route_c3's route stage ended at +13.3 ps on the global routes (see
above). With setup repaired again after the last slew repair
(global_route_c4) the global routes read +24.1 ps, with the same 490 hold
buffers.

Idle power rose by 0.08 mW while sustained power fell by 0.35 mW, so the
idle share rose to 14.9%. By part, idle: tree buffers ahead of the gates
0.973 mW (0.760 on release_3), delay buffers 0.717 (0.849), plain registers
0.611 (0.611), gates 0.044, the rest 0.274. The nine clusters' own
subtrees, nine to eleven buffers each for 64 registers, cost more than the
one branch's tree they replace; the delay buffers fell by 80 but still
balance every group to the latest. The hold buffers' sustained power fell
from 0.520 to 0.012 mW.

Hold margin from route_c3
~~~~~~~~~~~~~~~~~~~~~~~~~

The derates were fitted again on route_c3, whose tree is the new one
(``flow/clock_derates.tcl``, runs/rc_correlation.rst). With them, the
route_c3 estimate against its extraction (one corner a session):

========================================= =========== ============
hold endpoints at FF, by slack            under 15 ps under 25 ps
========================================= =========== ============
global routes, plain estimate             106         4,150
global routes, estimate with the derates  34          3,945
extracted                                 94          4,472
========================================= =========== ============

Over the 3,945 endpoints under 25 ps with the derates at FF, the loss to
extraction has a median of 0.6 ps, 8.1 ps at the 99.9th percentile and
9.3 ps at most; at SS no endpoint under 40 ps loses more than 5.0 ps. The
worst are inputs (``scan_in[0]``, ``s_axis_tdata``, ``m_axis_tready``),
whose budgets count from the mean clock arrival. The route stage therefore
keeps 16 ps of hold: 5 ps for the end and 9.3 ps for the largest loss, with
about 2 ps for the fit itself.

HEAD's tree stage (run cts_c5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make cts``'s script at HEAD (clusters, chains in clock order with the
output buffers kept, no hold repair) on release_3's placement gave the
same 159 groups and 158 links between groups, and its database passes the
sign-off command's structure and equivalence checks (``--only
structure,equiv``). Its route stage, stopped after global
routing (run global_route_c5, the derates fitted on route_c3 and 16 ps of
hold), put in 546 hold buffers (82 on scan inputs) and read +23.3 ps of
setup at SS and +35.7 and +16.0 ps of hold at SS and FF. Its global routes were then
routed in detail (run route_c5: five passes from 17,405 markers to none, 55
minutes on twelve threads, peak 25.5 GB) and taken through the ECO stage.
Extracted, in the ECO stage's one-corner sessions::

   routed, ss: worst setup slack 9.8 ps, setup TNS 0.0 ps, worst hold slack 25.0 ps
   routed, ff: worst setup slack 327.6 ps, setup TNS 0.0 ps, worst hold slack -0.9 ps
   threshold-voltage swaps, round 1: 0
   hold: u_stream_in/skid_data[9]$_DFF_P_/SI at -0.92 ps, shift at ff
   hold: u_stream_in/skid_data[68]$_DFF_P_/D at 3.07 ps, shift at ff
   hold: u_stream_in/skid_data[10]$_DFF_P_/D at 3.29 ps, shift at ff

So HEAD's flow misses hold at FF by 0.92 ps on the head of chain 0 and
keeps under 5 ps on two west inputs, all three paths from ports, whose
loss to extraction the 16 ps margin did not cover; and setup lost 13.5 ps
from the global routes (+23.3 ps) to extraction (+9.8 ps), under the +20 ps
that the block keeps. The ECO found no flavour swap for the hold miss. The
database holds about 68,700 cells (the same count gives 81,642 on
release_3's routed database) with 546 hold buffers. It was not finished or
signed off, and HEAD's flow is not yet a release candidate: the input
ports' hold needs a margin or delay of its own, and setup a larger margin
on the global routes now that the derates take away the estimate's
pessimism.

Open points
-----------

The idle power of the new tree is measured on the final netlist
(runs/own_checks.rst).

Shift mode is not timed in the flow. OpenSTA's multi-mode scenes lost the
functional mode's propagated clocks when the constraints were read again
after the tree, so the flow times the functional mode only. It checks the
scan paths' hold too, since scan inputs are timed whatever ``scan_en`` is,
and sign-off times both modes.
