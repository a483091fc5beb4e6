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

Open points
-----------

The idle power of the new tree is measured on the final netlist
(runs/own_checks.rst).

Shift mode is not timed in the flow. OpenSTA's multi-mode scenes lost the
functional mode's propagated clocks when the constraints were read again
after the tree, so the flow times the functional mode only. It checks the
scan paths' hold too, since scan inputs are timed whatever ``scan_en`` is,
and sign-off times both modes.
