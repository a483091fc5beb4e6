Blaj-BSA integration notes
==========================

Blaj-BSA is placed once in every compute tile, 64 times on the die. Its west
edge faces the tile's KV stream buffer, its east edge the head-reduction
block, and its north edge the APB bus. Port and register behaviour is
specified in *Blaj-BSA interface*, and these notes cover what the chip team
needs to place, connect, time and power the block.

Figures below come from run release_6, the final database that
``make signoff`` built from a clean checkout of commit b811c7c (release
1.0.2), and from the views that it wrote from that database. Its outline is
release 1.0.1's, and the layout inside it is new. Sign-off figures are from
the sign-off command's run in that ``make signoff``, which passed all 29
checks with the lock compared, recorded in *Closure and release run*,
section Release 1.0.2 (run release_6). The power, latency and scan figures
are from ``make checks`` on the same database, and the view and clock
figures from the checks ``view_check`` and ``clock_insertion`` of that
``make checks``. Every slack that a path through a memory macro sets, and
the macros' share of power and IR drop, is an estimate, since the macros
have only a typical view (see Clocks).

Placement in the tile
---------------------

The block is 236.736 x 123.12 um, and its core sits 2.16 um inside that
outline on every side. It is signed off in orientation R0 only. Data flows
west to east, and the pins are placed for it:

=========== ========= ======== ===================================== =====================
edge        layer     pins     ports                                 span along the edge
=========== ========= ======== ===================================== =====================
west        M4        134      ``s_axis_*``                          y 51.9 to 64.7 um
east        M4        68       ``m_axis_*``                          y 58.4 to 64.8 um
north       M5        81       ``apb_*``, ``clk``, ``rst_n``         x 107.8 to 119.8 um
south       M5        17       ``scan_*``                            x 87.9 to 118.8 um
=========== ========= ======== ===================================== =====================

A mirrored copy would put the input stream on the east edge, so the tile
must not flip the block. Signals route on M2 to M7 inside the block, and its
LEF obstructs M1 to M9 and the implant layers over the whole outline, apart
from one routing pitch round each pin. We keep a 2 um placement halo round
our own macros, and the tile should keep the same halo round the block, so
that no tile cell abuts the block's obstructed implant layers.

The block takes power from above. Its supply pins are the straps of its top
two layers, 1.6 um wide at a 10.8 um pitch:

====== ============================ ============================ ===============
layer  ``VSS``                      ``VDD``                      extent
====== ============================ ============================ ===============
M9     22 straps, x = 4.06 + 10.8k  21 straps, x = 7.66 + 10.8k  y 2.151 to
       um (left edges)              um                           120.969 um
M8     11 straps, y = 4.06 + 10.8k  11 straps, y = 7.66 + 10.8k  x 2.16 to
       um (bottom edges)            um                           234.576 um
====== ============================ ============================ ===============

The tile grid meets the M9 straps from the Pad layer through V9. It cannot
run its own M9 across the block except exactly over a strap of the same net,
because the LEF obstructs M9 everywhere else.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the final
database of ``make signoff``. None of them is committed.

==================================== ==================================================
file                                 what it is for
==================================== ==================================================
``blaj_bsa.gds``                     layout for the tile's GDS merge. The seven macros
                                     are abstracts with no layout, so the memories'
                                     own GDS must be merged at the top.
``blaj_bsa.lef``                     abstract for placement and routing: pins on their
                                     edges and layers, ``VDD`` and ``VSS`` on M8 and
                                     M9, obstructions
``blaj_bsa_ss.lib``,                 timing models of the functional mode with the latest
``blaj_bsa_ff.lib``                  clock-to-output, for the top's setup analysis
                                     (``read_liberty -max``)
``blaj_bsa_ss_min.lib``,             the same models with the earliest clock-to-output,
``blaj_bsa_ff_min.lib``              for the top's hold analysis (``read_liberty -min``)
``blaj_bsa.v``                       final netlist, for flat timing, gate-level
                                     simulation and the tile's LVS
``blaj_bsa_ss.spef``,                parasitics of the final layout, for flat timing.
``blaj_bsa_tt.spef``,                ASAP7 has one set of extraction rules, so the three
``blaj_bsa_ff.spef``                 files hold the same values.
``blaj_bsa_func.sdc``,               the block's constraints of both modes, with the port
``blaj_bsa_shift.sdc``               budgets below. They source the sign-off tool's
                                     ``sdc.tcl``, which places the budgets at the mean
                                     clock arrival.
==================================== ==================================================

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
which covers each occupied layer from edge to edge, the block's own pins
too. A router at the top then finds no access to those pins (DRT-0073), so
``flow/views.tcl`` rewrites each obstruction of a pin layer with every pin
shape left free and one routing pitch round it. The supply pins on M8 and
M9 come out of the abstract writer complete and need no change.

Timing models
~~~~~~~~~~~~~

Each corner has two models of the one cell ``blaj_bsa``, written in a
session of that corner alone from the final database and its parasitics,
with the functional constraints less their port drivers and loads. The top
reads both for each corner, the latest model for setup and the earliest for
hold. With OpenSTA, for the slow corner:

.. code-block:: tcl

   read_liberty -corner ss -max blaj_bsa_ss.lib
   read_liberty -corner ss -min blaj_bsa_ss_min.lib

==================== ============================ ======================================
file                 clock-to-output of outputs   read for
==================== ============================ ======================================
``blaj_bsa_ss.lib``  latest arrival               setup at SS, and the input arcs
``blaj_bsa_ss_min``  earliest arrival             hold at SS (the top's receivers)
``.lib``
``blaj_bsa_ff.lib``  latest arrival               setup at FF
``blaj_bsa_ff_min``  earliest arrival             hold at FF, the corner where hold
``.lib``                                          binds
==================== ============================ ======================================

A top that reads only ``blaj_bsa_CORNER.lib`` for both analyses times its
receivers' hold against the latest arrival, which is up to 31.7 ps late at
SS (``m_axis_tdata[37]``) and 15.1 ps at FF (``scan_out[3]``) in release_6's
models, and so passes hold paths that fail.

The arcs follow these conventions, which the top's timing must follow too:

- Every arc counts from the block's pin. The top adds its own driver's
  delay, and the clock's arrival at ``clk`` or ``apb_pclk``.
- The setup and hold arcs of an input are tables of the input's transition
  (``constrained_pin_transition``) at 5, 10, 20, 40, 80, 160 and 320 ps,
  read linearly between points. Both files of a corner carry the same
  tables. A slow data edge slows the first stage behind the pin, so from 5
  to 80 ps a setup arc grows by up to 24.5 ps at SS (``scan_in[2]``), and
  the hold arc shrinks as much.
- The arcs hold for a sharp edge at the clock pin. A slow clock edge
  lengthens the block's tree, which the models do not show (see Clocks for
  the insertion behind a BUFx2).
- The block's clock insertion is inside the setup and hold arcs, so a setup
  arc is usually negative. The clock pins also carry
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, for the tile's
  tree. The top must time with propagated clocks: with an ideal clock
  OpenSTA takes the clock-tree-path arc out of the clock-to-output.
- There is no on-chip variation, uncertainty or port delay in the arcs. The
  top applies its own.
- The clock-to-output tables are of the load. The timer reads them at the
  net's load plus the pin's own capacitance.
- An arc of a reset input, where the model has one, comes from the block's
  crossing bound and means nothing at the top, which gives the resets no
  input delay.

The timer writes setup and hold arcs as scalars at the input transition
that the constraints give, so ``flow/views.tcl`` writes one model at each
transition of the index and gathers the scalars into the tables. The
earliest model is the latest with each clock-to-output entry lowered by the
flat timing's gap between the latest and the earliest arrival at that port,
timed at the entry's load, and each transition entry likewise.

The ``view_check`` check compares every arc of both models with flat timing
of the final database at that corner, set up as the models were written
(clocks and case analysis of the functional mode, no derate, uncertainty or
exception, 4 fF on the outputs). For an input it takes the worst path from
the port at time 0 to a register or macro of each clock, at input
transitions of 10, 30, 120 and 250 ps, so that one is an index point and the
others lie between points or in the last segment. The flat setup arc is the
data arrival less the capture clock's latency plus the setup time, exactly
as ``write_timing_model`` forms it, and hold the other way round. For an
output it takes the latest arrival from the clock edge against the latest
model and the earliest against the earliest model. An arc must agree to
1 ps at an index point and to 2 ps elsewhere, because the timer
interpolates linearly between points and the model lumps the port net's
wire at its driver. It also compares the LEF's pins with the netlist's
ports, their edges with the floorplan's ``pin_edges``, the supply pins with
M8 and M9, and checks that no obstruction covers a pin. Given a copy of the
latest model as the earliest, it fails on the clock-to-output arcs.

======================================== ============ ============
``view_check``, run on release_6's       SS           FF
database and views
======================================== ============ ============
arcs compared, latest model              3,148        3,148
arcs compared, earliest model            3,148        3,148
largest setup or hold difference         0.56 ps      0.29 ps
largest clock-to-output difference,      0.43 ps      0.44 ps
latest
largest clock-to-output difference,      0.42 ps      0.44 ps
earliest
LEF pins on their planned edges          300 of 300
======================================== ============ ============

Clocks
------

``clk`` runs at 850 MHz (1.176 ns) and ``apb_pclk`` at 100 MHz (10 ns). The
two are asynchronous, and every crossing is synchronized inside the block, so
the top needs no phase relation between them. In scan shift (mode ``shift``)
both clocks run at 10 ns. The block is timed with 35 ps of setup and 8 ps of
hold uncertainty and 5% OCV, at SS 0.63 V 100 C and at FF.

The memory macros have only a typical view (0.7 V, 25 C). The constraints
now scale their delays and their setup and hold checks at SS and FF by the
kit's own ratio of that corner to TT, measured on its RVT flip-flop, where the
scaling is the pessimistic one, and keep a 10% margin on top
(``constraints/memory_derates.tcl``). At SS a macro read is timed at 1.63
times its typical delay on setup paths and 0.90 times it on hold paths, and
its setup and hold checks at 1.60 and 1.61 times theirs. At FF the read is
timed at 0.64 times its typical delay on hold paths and 1.10 times it on setup
paths, and the checks at 1.10 times theirs. Release_6 was built and signed
off with these constraints. Every slack that a path through a macro sets, and
every figure that rests on the macros' timing or power, is still an estimate
until the macros have views of their own at SS and FF. On release_6 the worst
slack at the macros' pins in ``func`` (``make memory_slack``, extracted) was:

====== ====================== ====================== ====================== ======================
corner setup at macro inputs  hold at macro inputs   setup from outputs     hold from outputs
====== ====================== ====================== ====================== ======================
SS     +251.3 ps              +34.8 ps               +402.8 ps              +37.8 ps
FF     +643.9 ps              +13.7 ps               +714.8 ps              +42.7 ps
====== ====================== ====================== ====================== ======================

The shift mode gives the same hold figures. The worst hold at the macro
inputs (``u_acc``'s ``raddr_in[5]`` at SS, ``u_qbuf1``'s ``raddr_in[6]`` at
FF) is not the block's worst hold, which sign-off finds between two
registers at both corners (see below).

The die's tree balances 64 tiles on the insertion delay from each block's
clock pin to its registers and macros. ``clock_insertion`` measures it from a
sharp edge at the pin, without derates, and again behind a BUFx2 driving the
pin, that delay included (mean in the last column).

======== ====== =========== ====== ========================== ========= ============
clock    corner sinks       count  minimum / mean / maximum   skew      behind BUFx2
======== ====== =========== ====== ========================== ========= ============
``clk``  SS     registers   8,810  436.3 / 480.1 / 517.0 ps   80.6 ps   522.5 ps
``clk``  SS     macros      7      266.3 / 403.3 / 453.3 ps   187.0 ps
``clk``  SS     all         8,817                             250.7 ps
``pclk`` SS     registers   55     71.9 / 74.3 / 76.8 ps      4.8 ps    101.8 ps
``clk``  FF     registers   8,810  228.9 / 258.4 / 281.3 ps   52.4 ps   274.1 ps
``clk``  FF     macros      7      146.0 / 214.5 / 244.7 ps   98.6 ps
``clk``  FF     all         8,817                             135.3 ps
``pclk`` FF     registers   55     39.5 / 41.6 / 43.9 ps      4.4 ps    52.6 ps
======== ====== =========== ====== ========================== ========= ============

The models' ``max_clock_tree_path`` of ``clk`` (rising) is 517.0 ps at SS and
281.3 ps at FF, the same as the latest register above. Their
``min_clock_tree_path`` (259.6 ps at SS, 142.1 ps at FF) is 6.7 ps and 3.9 ps
below the earliest macro, and which pin sets it has not been traced. The
earliest macro is ``u_kbank0`` (266.3 ps at SS), whose clock buffer hangs on
a leaf net ahead of the others' (379.0 ps and later). Its spread is inside
the block and does not reach a port.
Sign-off (run release_6) reads the mean ``clk`` arrival at the registers
as 512 ps at SS and 269 ps at FF, behind the specification's port driver,
and a port skew of 29.1 ps at SS in ``func`` against its limit of 58.8 ps.
In ``shift``, where ``scan_en`` makes every ``clk`` register a port
register, the port skew is 42.8 ps against 0.5 ns, and that is the figure
the sign-off report lists as port skew.

Sign-off of release_6 read setup slack of +11.4 ps at SS, +250.7 ps at TT and
+324.4 ps at FF in ``func``, and hold slack of +8.33 ps at SS, +12.78 ps at TT
and +12.43 ps at FF, the same in ``shift``, all estimates as above. The worst
hold path at SS runs from ``u_score/tag5_word[2]`` to ``u_score/sc_index[0]``,
launched from a plain branch of the ``clk`` tree and captured behind the
score unit's clock gate. Every hold path had at least 25.7 ps at SS on the
global routes after repair, so this one lost at least 17 ps from the wire
estimate to extraction. The flow keeps 25 ps of hold in hand before routing
for such paths. Release_6 keeps only 8.33 ps of hold at SS on that path, so a
top whose flat timing reads the block's paths differently from the block
alone (other parasitics at its edges, other derates) should time hold inside
the block from its netlist and parasitics, not rest on the models for it.

Port timing
-----------

The budgets below are the specification's. They count from the mean arrival
of the clock at the block's port registers, so the top-level tree should be
balanced to that point.

.. list-table::
   :header-rows: 1
   :widths: 36 12 10 21 21

   * - ports
     - clock
     - mode
     - input delay
     - output delay
   * - ``s_axis_*`` and ``m_axis_tready``
     - ``clk``
     - ``func``
     - 530 ps
     -
   * - ``m_axis_*`` outputs and ``s_axis_tready``
     - ``clk``
     - ``func``
     -
     - 470 ps
   * - ``apb_*`` but ``apb_pclk`` and ``apb_presetn``
     - ``pclk``
     - ``func``
     - 5 ns
     - 5 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - ``func``
     - 530 ps
     - 470 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - ``func``
     - 530 ps
     - 470 ps
   * - every port with a delay, ``scan_en`` too
     - both
     - ``shift``
     - 5 ns
     - 5 ns
   * - ``rst_n``, ``apb_presetn``
     - none
     - both
     - none
     -

The minimum delay is 0 everywhere. ``scan_en`` is held low in ``func`` and
timed against ``clk`` in ``shift`` (see Scan). The reset inputs have only
the crossing bound of 1.176 ns to their synchronizers. Every input is
assumed to be driven by a BUFx2_ASAP7_75t_R, clocks included, and every
output to drive 4 fF. The west inputs go straight into the input
register, and every stream output leaves from a flop. The exception is
``m_axis_tready``, which drives the output register's load enable and the
output buffer's read pointer at the east edge directly, because registering
it would break the handshake.

Seen from the block's clock pin, as the models give it, the worst arcs of
each interface are these: setup from the SS model and hold from the FF
model at an input transition of 20 ps, the latest clock-to-output from the
SS model and the earliest from the FF earliest model, both at 4 fF plus the
pin's own capacitance. ``scripts/interface_arcs.py`` reads them from the
models of release_6 (``python3 scripts/interface_arcs.py build/views 20 4``):

======================================= ========== ========= =============== ===============
ports                                   setup (SS) hold (FF) clock-to-output clock-to-output
                                                             latest (SS)     earliest (FF)
======================================= ========== ========= =============== ===============
``s_axis_tdata``                        -166.2 ps  185.3 ps
``s_axis_tvalid``, ``tlast``, ``tuser`` -115.0 ps  180.2 ps
``m_axis_tready``                       -35.5 ps   168.5 ps
``m_axis_*`` outputs                                         760.8 ps        344.9 ps
``s_axis_tready``                                            684.0 ps        347.3 ps
``apb_*`` inputs, against ``apb_pclk``  383.9 ps   -0.2 ps
``apb_*`` outputs, against ``apb_pclk``                      293.4 ps        105.7 ps
``scan_in[6:0]``, ``scan_out[6:0]``     -231.8 ps  195.9 ps  764.1 ps        331.4 ps
``scan_in[7]``, ``scan_out[7]``         74.8 ps    -26.2 ps  325.5 ps        163.0 ps
======================================= ========== ========= =============== ===============

For example, ``s_axis_tdata`` with a 20 ps edge may reach the pin up to
166 ps after the capturing ``clk`` edge reaches the block's ``clk`` pin,
and must then be held for 185 ps after that edge at FF. The tile's tree
therefore reaches the block's ``clk`` pin about one insertion delay ahead
of the neighbours' registers, as the budgets above assume.

West stream
-----------

Upstream must send, for each sequence of ``N`` query blocks, Q(0), K(0),
V(0), Q(1) and so on up to V(N-1), with ``N`` equal to the BLOCKS register.
It must also guarantee that

- every tile is 64 beats with ``s_axis_tlast`` on beat 63 and its kind on
  ``s_axis_tuser[1:0]``,
- ``s_axis_tuser[2]`` is set on beat 0 of Q(0) and nowhere else,
- Q is already scaled by log2(e)/8 and V is sent transposed,
- a sequence that has begun is sent to its end, also after software clears
  CTRL.enable.

The block may hold ``s_axis_tready`` low for long stretches (a slot or Q
buffer not yet free, enable low before a Q(0)), so upstream must not time
out on it. A tile of the wrong kind or a misplaced Q(0) raises a stream error,
and the block resynchronizes on the next Q(0) by itself. A tile that ends
early is taken as complete, and the words it left out keep old contents, so
its rows come out wrong. Beats past 63 are dropped.

East stream and output latency
------------------------------

Each row is 16 beats with ``m_axis_tlast`` on the last, and
``m_axis_tuser[0]`` marks the first beat of a sequence. The reduction block
schedules on the output latency, from the edge at which a V bank captures
the address of column 63 of a row's last step to the edge that puts the beat
of columns 60 to 63 on the port. It is 12 cycles for every row while
``m_axis_tready`` stays high, within the specification's bound of 14 (384
rows of the workload run and 96 of the late-tile run). ``make checks`` of
release_6 measures it on the RTL, and sign-off proved release_6's netlist
equal to the RTL with ``scan_en`` low. Back-pressure is allowed at any time.
It delays rows and slows the engine, but no beat is lost. After a stream error or a
core reset the receiver must discard the incomplete row or sequence that it
holds when ``m_axis_tuser[0]`` arrives.

APB programming
---------------

Configure while the block is disabled and idle, then enable:

1. Write WINDOW, STRIDE, GLOBAL and BLOCKS.
2. Write 1 to CTRL. An ``apb_pslverr`` here means that the configuration is
   illegal, and nothing was changed.

For ``W=4, S=1, G=0`` over 64 blocks that is 4 to 0x04, 1 to 0x08, 0 to 0x0C,
64 to 0x10 and 1 to 0x00. To change the configuration, write 0 to CTRL, poll
STATUS until busy reads 0, write the new fields and enable again. Writing 0
and then 1 to CTRL also clears the error bits of STATUS.

Resets
------

``rst_n`` resets the core and ``apb_presetn`` the registers. Both are active
low, may be asserted and released at any time, and pass a two-flop
synchronizer inside. Every flop has a synchronous reset, so both clocks must
run during a reset. Either reset may be used alone.

=================== =================== =============================================
reset               minimum length      alone
=================== =================== =============================================
``rst_n``           12 ``clk`` cycles   Empties the core and loses the sequence in
                                        progress. The configuration is kept, and the
                                        input waits for the next Q(0).
``apb_presetn``     4 ``pclk`` cycles   Returns the registers to their defaults. The
                                        core finishes the sequence it has begun and
                                        stops.
=================== =================== =============================================

*Blaj-BSA interface*, section Resets, gives what each reset does in full and
what happens when both are asserted.

Scan
----

Full scan uses eight chains, shifted at 100 MHz on both clocks with
``scan_en`` high. Chains 0 to 6 hold the ``clk`` flops and chain 7 the
``pclk`` flops, so no chain crosses a clock. The kit's scan flop has only an
inverted output, so a chain of odd length inverts the pattern.

The scan stage stitches the flops of each clock in columns 10.8 um wide,
up one column and down the next, so that each link joins near neighbours.
Every chain starts with two BUFx2 hold stages between ``scan_in`` and its
first flop, because a scan input has no minimum input delay. Neither
changes the chain lengths:

======== ==================================== ======= =============
chain    ports                                flops   polarity
======== ==================================== ======= =============
0 to 5   ``scan_in[n]`` to ``scan_out[n]``    1,259   inverting
6        ``scan_in[6]`` to ``scan_out[6]``    1,256   non-inverting
7        ``scan_in[7]`` to ``scan_out[7]``    55      inverting
======== ==================================== ======= =============

Every chain shifted 96 bits at its length and polarity in the gate-level
shift simulation of the final netlist (``make checks`` on release_6's
netlist). The 8,865 scan flops and the clock gates take ``scan_en`` through
a buffer tree of four levels (584, 60, 8 and 1 buffers) that the scan stage
builds by location from its south pin. In ``shift`` mode ``scan_en`` is
timed against ``clk`` with the 5 ns budget of the other shift ports, so the
tester must change it at least 5 ns before the next clock edge at the block,
and it must be low in functional operation. Its paths to the SE pins of the
55 ``pclk`` flops are timed from ``clk`` to ``pclk`` at 10 ns, because the
crossing bounds of the shift mode start at registers, not at ports. That
assumes the tester runs both clocks from one edge in shift.

In release_6 the worst setup slack of ``scan_en`` in shift was +4,247 ps at
SS and +4,559 ps at FF, and its worst hold slack +138.8 ps at SS and
+87.0 ps at FF (the ECO stage's report on the extracted database, one
corner a session). The shift mode as a whole met hold by 8.33 ps at SS, on
the same endpoint as ``func`` (see Clocks).

Power and IR drop
-----------------

Standard-cell power is measured at TT from the gate-level runs of the final
netlist with extracted parasitics and propagated clocks (``make checks`` on
release_6's database). The macros are abstract models, so their share is an
estimate. The specification states 3.0 mW for each 256x128 macro and 1.2 mW for each
two-port macro, 15.6 mW for the seven, and sign-off's IR analysis takes
those figures.

=================== ================= ==================== =================================
load                standard cells    share of sustained   limit
=================== ================= ==================== =================================
sustained           18.075 mW         100%
quarter load        6.169 mW          34.1%                40%
idle                2.585 mW          14.3%                15%
=================== ================= ==================== =================================

With the macros at their stated power, the block takes about 33.7 mW in the
sustained run, an estimate. Sign-off's power check (run release_6) gives
58.02 mW at TT over the whole workload run, of which it puts 39.46 mW in the
macros (their Liberty models and the stated 15.6 mW). That share rests on
the abstract macro models as well, so it is an estimate too. We have no idle
or quarter-load figure for the macros.

Static IR drop is judged at 3% on each rail, counted from the M9 supply
pins, with the stated macro power. Sign-off (run release_6) reads 1.00%
(6.97 mV) on ``VDD`` and 1.14% (7.95 mV) on ``VSS``, both worst at
``u_acc``, with ideal supplies on all 21 ``VDD`` and 22 ``VSS`` pin shapes
on M9. The block therefore claims 3% of the chip's drop at the cells and
uses 1.14 points of it. In the chip the drop of the top grid down to the M9 straps
adds to the block's own, so if the chip allows ``X`` percent at the cells,
the tile grid may lose at most ``X - 3`` percent at the straps. Where the
bumps feed the straps only at some points, the drop along M9 counts in the
tile grid's share.
