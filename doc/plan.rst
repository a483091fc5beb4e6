Blaj-BSA specification
======================

Blaj-BSA computes block-sparse attention for one head at a time. Query, key
and value tiles of 16 rows by 64 dimensions arrive in FP8 E4M3 on a 128-bit
AXI4-Stream from the west. The engine walks each query block through the key
blocks that the mask keeps, and sends normalized BF16 output rows on a 64-bit
AXI4-Stream to the east. The block is ``blaj_bsa``, hardened flat on ASAP7 at
850 MHz (period 1.176 ns) and closed at SS 0.63 V 100 C and at FF.

This document is the specification. The Python model in ``model/`` follows it
bit for bit, and the testbench compares the RTL against that model. Port and
register behaviour seen from outside is in the interface document
(*Blaj-BSA interface*); this one covers the algorithm, the numbers, the units,
the clocks and resets, and the floorplan.

Processing order
----------------

A sequence is ``N`` query blocks. For each query block ``qb`` the mask gives a
list of key blocks. The engine works row-major inside a query block: for each
of the 16 rows it takes every key block of the list in ascending order. One
(row, key block) unit of work is a *step*. A step computes 16 scores,
updates the row's online-softmax state and adds 16 weighted value rows into
the row's 64 FP32 accumulators. A pair (query block, key block) is therefore
16 steps.

Steps move through three stages, one step in each at a time.

====== ============ ========================================================
stage  unit         work on one step
====== ============ ========================================================
A      bsa_score    64 K reads, one a cycle, 16 products each, one score
                    every 4 cycles
B      bsa_softmax  running max, exp2 of the scores and of the max change,
                    FP8 probabilities, exact sum, sum update, reciprocal on
                    the row's last step
C      bsa_pv,      64 V reads, one output column a cycle, fused rescale
       bsa_out      through the accumulator macro, and on the row's last step
                    the normalized BF16 beats
====== ============ ========================================================

Time is divided into *slots* of 64 cycles. At a slot boundary each step moves
on when the next stage can take it. A step enters A only when its Q row is
loaded and its K tile is resident, and enters C only when its V tile is
resident and, for a row's last step, the output buffer has room for the row.
Otherwise that stage stays empty for the slot and the stages before it hold.
The pipeline tails (A's last scores, C's last columns) drain on their own
valid bits after the slot ends, so a hold never strands a read in flight and
never changes the output latency.

Mask
----

With window ``W``, stride ``S``, global count ``G`` and block count ``N``, the
list of ``qb`` holds, in ascending order, every ``kb <= qb`` with ``kb < G``
or ``qb - kb = i*S`` for some ``0 <= i < W``. The diagonal block ``kb = qb``
is always on the list. Inside the diagonal block key ``j`` is masked for row
``r`` when ``j > r``. A masked key is ignored completely: it takes no part in
the maximum, its probability is not formed, and its value row is not read
into any sum, so a NaN in a masked key or value has no effect.

A configuration is legal when ``W >= 1``, ``S >= 1``, ``N >= 1`` and
``G + (W-1)*S <= 6``. Example: ``W=4, S=1, G=0`` gives block 5 the list
{2, 3, 4, 5}; ``W=2, S=2, G=1`` gives block 5 the list {0, 3, 5}.

Numbers
-------

Every operation below is exact unless a rounding is named. Every rounding is
round to nearest, ties to even (RNE). Fixed-point values are two's
complement integers with the stated weight of the least significant bit.

E4M3 decode
   A byte ``x`` has sign ``x[7]``, exponent ``e = x[6:3]`` and fraction
   ``f = x[2:0]``. It is NaN when ``e = 15`` and ``f = 7``. Otherwise its
   significand is ``M = f`` for ``e = 0`` and ``M = 8 + f`` for ``e > 0``, its
   shift is ``h = max(e, 1) - 1``, and its value is ``(-1)^sign * M * 2^h``
   in units of 2^-9. The largest magnitude is 448 (``14 << 14`` units).
   Zero of either sign is zero.

Products and scores
   A product of two E4M3 values is ``(-1)^(s1^s2) * M1*M2 << (h1+h2)`` in
   units of 2^-18, at most 36 bits of magnitude. A score
   ``s_j = sum over d of q_d * k_jd`` over the 64 dimensions is exact,
   43 bits signed, LSB 2^-18. It is NaN when any of its 128 operands is NaN.

Step maximum and running maximum
   ``M_step`` is the largest score of the step's unmasked keys (every step has
   at least one). On a row's first step ``m = M_step``. On later steps
   ``m_new = max(m_old, M_step)`` and ``d_alpha = m_old - m_new``. NaN in any
   operand makes ``m`` NaN, and it stays NaN for the rest of the row.

exp2
   ``exp2(d)`` is defined for fixed-point ``d <= 0`` with LSB 2^-18. Let
   ``k = d >> 18`` (arithmetic shift, so ``k = floor(d * 2^-18)``) and
   ``f = d mod 2^18`` (the low 18 bits). Split ``f`` into
   ``a = f[17:12]``, ``b = f[11:6]``, ``c = f[5:0]`` and use three tables of
   64 entries with 23 fraction bits:

   - ``TA[a] = RNE(2^(a/64) * 2^23)``
   - ``TB[b] = RNE(2^(b/4096) * 2^23)``
   - ``TC[c] = RNE(2^(c/262144) * 2^23)``

   Then ``P1 = floor(TA[a] * TB[b] / 2^23)`` and
   ``P2 = floor(P1 * TC[c] / 2^23)``, with ``2^23 <= P2 < 2^24``. The result
   is ``P2 * 2^(k-23)``. As FP32 it is +0 when ``k < -126``, and otherwise has
   sign 0, biased exponent ``k + 127`` and fraction ``P2 - 2^23``.
   ``exp2(NaN)`` is NaN. The tables are generated by ``model/bsa_tables.py``,
   which also writes the RTL include ``rtl/bsa_exp2_tables.vh``.

Probabilities
   For an unmasked key, ``p_j = E4M3(exp2(s_j - m_new))``. The conversion
   rounds ``P2 * 2^(k-23)`` once to E4M3: for ``k >= -6`` the byte is
   ``((k + 7) << 3) + q - 8`` with ``q = RNE(P2 / 2^20)`` (a ``q`` of 16
   carries into the exponent through the same formula); for ``k <= -7`` the
   byte is ``RNE(P2 / 2^(14 - k))``, which is 0 for ``k <= -11``. A NaN
   input gives the byte 0x7F. ``p_j`` lies in [0, 1], and the key that holds
   the maximum gets exactly 1.0 (0x38).

Sum and normalizer
   ``sum = sum of the unmasked p_j``, exact in units of 2^-9 (at most 16.0).
   On a row's first step ``l = sum`` (exact in FP32). On later steps
   ``l = RNE32(l_old * alpha + sum)``, one fused multiply-add with a single
   rounding, where ``alpha = exp2(d_alpha)`` as FP32. Because the key that
   sets the maximum contributes 1.0, ``1 <= l <= 112``.

Reciprocal
   On a row's last step ``rinv = RNE32(1 / l)``, correctly rounded.

PV sums
   For output column ``d``,
   ``pv_d = sum over unmasked j of p_j * v_jd``, exact, 32 bits signed,
   LSB 2^-18 (``|pv_d| <= 16 * 448``). NaN when any unmasked ``p_j`` or
   ``v_jd`` is NaN, including ``p_j = 0`` against a NaN value.

Accumulator update
   On a row's first step ``acc_d = RNE32(pv_d)``, and the accumulator macro is
   not read. On later steps ``acc_d = RNE32(acc_d * alpha + pv_d)``, one fused
   multiply-add: the product of the two FP32 significands and the fixed-point
   ``pv_d`` are added exactly and rounded once.

Output
   On a row's last step ``o_d = RNE16(acc_d * rinv)``, the exact product
   rounded once to BF16.

FP32 and BF16 rules
   RNE32 and RNE16 round the exact value to a 24-bit or 8-bit significand with
   an unbounded exponent. A rounded result whose exponent is below -126 is
   flushed to +0. Every zero result is +0. Any NaN operand gives the canonical
   NaN (FP32 0x7FC00000, BF16 0x7FC0, E4M3 0x7F). Overflow cannot occur.

NaN reach
   A NaN in a query row or in an unmasked key makes that whole output row NaN
   (the maximum is NaN). A NaN in an unmasked value element makes only that
   column NaN, from that step to the end of the row. The next row starts
   clean, because a first step reads neither ``m``, ``l`` nor the
   accumulator.

Memories and tile layout
------------------------

========================= ===================== ===========================================
instance                  macro                 contents
========================= ===================== ===========================================
``u_kbank0``, ``u_kbank1`` fakeram_256x128       four K tiles each; tile word ``4j + c`` is
                                                key ``j``, dimensions ``16c`` to ``16c+15``
``u_vbank0``, ``u_vbank1`` fakeram_256x128       four V tiles each, transposed; tile word
                                                ``d`` is dimension ``d`` of keys 0 to 15
``u_qbuf0``, ``u_qbuf1``   fakeregfile_128x64    one Q tile each; word ``8r + w`` is row
                                                ``r``, dimensions ``8w`` to ``8w+7``
``u_acc``                 fakeregfile_64x64     FP32 accumulators of two rows; word
                                                ``32h + d/2`` holds columns ``d`` (bits
                                                31:0, even ``d``) and ``d+1`` of half ``h``
========================= ===================== ===========================================

Byte ``i`` of a stream beat or a memory word is element ``i``. A K or V beat is
one bank word. A Q beat becomes two Q words (low eight bytes first), so a Q
tile takes 128 write cycles. Tiles live in eight slots: slot ``s`` uses bank
``s mod 2`` of both K and V at word base ``64 * (s div 2)``. Block ``kb``
takes slot ``kb`` when ``kb < G`` and otherwise slot
``G + ((kb - G) mod (8 - G))``. The accumulator half of a row is its row
number's parity.

The two-port macros are never read and written at one address in one cycle.
For ``u_acc`` the write of column ``d`` trails its read by at least two words,
and the Q buffers are never read and written at once because of the
ping-pong. An assertion in the two-port wrapper checks this in every
simulation.

Residency and reuse
   A tile's last use is block ``min(kb + (W-1)*S, N-1)``, or ``N-1`` for
   ``kb < G``. Its K half is freed when the last step of that block has left
   stage A, and its V half when that step has left stage C, whether or not
   that step reads the tile. A tile of the next sequence waits for its half to
   be freed. Q tiles alternate between ``u_qbuf0`` and ``u_qbuf1`` on a
   running block count that carries across sequences; a Q buffer is freed
   when row 15 of its block has been loaded into the score unit.

Bank sharing
   The input unit writes a K or V beat into a bank only in a cycle in which no
   read of that bank is issued, so reads keep their fixed timing and never
   land on a word being written.

Stream framing and sequences
----------------------------

The west stream carries, for each query block of a sequence in order, Q(qb),
then K(qb), then V(qb), 64 beats each, with ``s_axis_tlast`` on beat 63 and
``s_axis_tuser[1:0]`` giving the kind (0 Q, 1 K, 2 V). ``s_axis_tuser[2]`` is
set on beat 0 of Q(0) only. Tiles are framed by ``tlast``: a tile that ends
early is taken as complete (its missing words keep old contents), and beats
past 63 are dropped up to ``tlast``.

A sequence begins when beat 0 of Q(0) leaves the input register. That beat is
accepted only while ``CTRL.enable`` is seen set and the configuration copy is
legal; otherwise it is held, and ``s_axis_tready`` stays low. The core copies
the configuration at each sequence start.

The kind and ``tuser[2]`` are read from the first beat of each tile and
ignored on its later beats. While beats are being dropped, a beat of kind Q
with ``tuser[2]`` set is taken as beat 0 of Q(0), and no error is raised.

Stream errors
   A stream error is raised, and ``STATUS.stream_error`` is set, when a tile's
   kind is not the expected one, when ``tuser[2]`` is set on a tile other than
   the expected Q(0), or when a Q tile without ``tuser[2]`` arrives where Q(0)
   is expected. The damaged sequence is abandoned: its steps in stages A and B
   are discarded, its steps in stage C finish, no new step of it is issued, and
   its slots and Q buffers are freed once its steps have left the stages. The
   input then drops beats until beat 0 of a Q(0); a Q(0) beat that itself
   raised the error starts the next sequence. Only complete rows are sent east,
   so the rows of the damaged sequence whose last step had not reached C are
   lost. After a core reset the input also drops beats until beat 0 of a Q(0).

Configuration and status
   The core copies the configuration fields while it is idle and sees
   ``CTRL.enable`` set, and checks the legality of its copy. Because the APB
   side refuses configuration writes while enable is set or ``STATUS.busy``
   reads 1, and ``STATUS.busy`` is 1 whenever the core sees enable set or has
   a sequence in progress, the fields never change while the core may copy
   them. ``STATUS.busy`` therefore falls only after the core has seen enable
   cleared and finished the sequence it had begun. The stream and
   configuration errors are sticky in the core, and are cleared by a core
   reset and when the core sees enable rise.

Output stream
   Each row is 16 beats of four BF16 columns (beat ``b`` holds columns
   ``4b`` to ``4b+3``, column ``4b+i`` in bits ``16i+15:16i``).
   ``m_axis_tlast`` is set on beat 15 of every row and ``m_axis_tuser[0]`` on
   beat 0 of row 0 of block 0 of a sequence. Rows leave in sequence order. A
   receiver discards an incomplete row or sequence when ``m_axis_tuser[0]``
   arrives early.

Output latency
--------------

The latency counts from the clock edge at which a V bank captures the address
of column 63 of a row's last step to the edge that puts the beat of columns 60
to 63 on ``m_axis_tdata`` with ``m_axis_tvalid``. It is 12 cycles
for every row when ``m_axis_tready`` has been high, within the bound of 14.

Sizes and margins
-----------------

Slot
   A step issues 64 reads in stage A and 64 in stage C, so a slot is 64
   cycles and a pair of 16 steps takes 1,024 cycles when the stages never
   hold. The score of key 15 leaves A's pipeline in cycle 5 of the next slot
   (limit 8), and B's last result, the reciprocal, is ready in cycle 52 at
   the latest (limit 60), which leaves B eight cycles of margin.

Output buffer
   The scheduler decides in slot cycle 61 whether a row's last step may enter
   C. Beat ``b`` of a row is written into the buffer at the end of slot cycle
   ``4b + 14``, so at that decision the previous row's beats 12 to 15 are not
   yet written when every step is a row's last (``W = 1``). The buffer holds
   16 + 4 + 1 = 21 beats (``OUT_DEPTH``), the extra one covering the
   registered ``beat_sent``. A depth of 20 halves the ``W = 1`` rate.

Latency
   With ``m_axis_tready`` high, the beat of columns 60 to 63 is on the port 12
   cycles after the V bank captures the address of column 63, two cycles
   inside the bound of 14.

Cells and lanes
   The first synthesis of the full design at 16 lanes gave 63,494 cells and
   8,985 flops (8,505 um2 of cells), against the plan's estimate of 50,000.
   The largest units are ``bsa_pv`` (18,115 cells), ``bsa_softmax``
   (17,565), ``bsa_score`` (13,467) and ``bsa_out`` (9,838). Eight lanes would
   come nearer 50,000 placed cells, but a pair would then take 2,048 cycles,
   and the specification's throughput goal is at most 1,075 cycles a pair, so
   ``LANES`` stays at 16. Placement, scan and repair bring the count to about
   66,000, and hold repair adds about 5,000 more, which is within the
   specification's ceiling of 100,000.

Outline
   Cells (8,505 um2) and macros (6,414 um2) at 54% give a core of 232.8 x
   118.8 um (1.96:1) inside a die of 237.2 x 123.1 um. The 84 um macros sit
   flush with the south core edge, which leaves a north strip of about 33 um
   for the APB, crossing and scheduler logic.

Units
-----

One module per file. Macro, clock-gate and synchronizer cells sit only in the
wrappers.

==================== ===========================================================
module               job
==================== ===========================================================
``blaj_bsa``         top: ports, reset synchronizers, unit and macro instances
``bsa_stream_in``    west input register, tile framing and checks, bank and Q
                     buffer writes that yield to reads
``bsa_mask``         step order: the list of each query block, slots, causal mask
``bsa_sched``        residency, slot advance, output credits, stage starts,
                     sequence start and abandon
``bsa_score``        Q row register (two halves), 16 lanes, adder tree, 4-word
                     accumulate, score stream
``bsa_softmax``      running max and sum, exp2, FP8 requantization, reciprocal
``bsa_pv``           16 lanes of p x v, adder tree, fused rescale, accumulator
                     read-modify-write
``bsa_out``          x 1/l, BF16 rounding, packing, output buffer, east stream
``bsa_apb``          APB registers in the ``pclk`` domain
``bsa_cdc``          enable, configuration and status crossings
``bsa_sram_sp``      wrapper of fakeram_256x128
``bsa_sram_tp``      wrapper of the two-port regfiles, with the collision check
``bsa_clock_gate``   wrapper of ICGx1_ASAP7_75t_R
``bsa_sync``         two-flop synchronizer wrapper
==================== ===========================================================

Slot timing
   ``bsa_sched`` runs a slot counter ``slot_cycle`` from 0 to 63. The advance
   decision for a boundary is registered into the ``*_go`` flops, high in
   cycle 62, and the ``*_start`` flops, high in cycle 63. Step descriptors are
   valid from cycle 62 until that stage's next ``*_go``. A unit uses ``*_go``
   to set its clock-gate enable registers and ``*_start`` to load its first
   state at the edge into cycle 0. Stage A issues K word ``t`` in cycle ``t``
   and stage C issues V word ``d`` in cycle ``d`` (the address and enable
   are flop outputs in that cycle and the macro captures them at the edge
   that ends it).

Stage A to B (score stream)
   ``sc_valid`` with ``sc_buf``, ``sc_index[3:0]`` (key ``j``),
   ``sc_value[42:0]``, ``sc_nan`` and ``sc_masked``, one score every four
   cycles, in key order. The softmax unit keeps two score buffers; the
   scheduler assigns a buffer to each step entering A (``a_sbuf``) and names it
   again when the step enters B (``b_sbuf``). A step's last score is written by
   cycle 8 of the next slot.

Stage B to C
   ``sm_p[127:0]`` (byte ``j`` is ``p_j``), ``sm_keep[15:0]`` (unmasked
   keys), ``sm_alpha[31:0]`` and ``sm_rinv[31:0]``, complete by cycle 60 of the
   slot in which B works and held until B's next step writes them (not before
   cycle 8 of a later slot). Stage C copies them at ``c_start``.

Stage C to output
   ``pv_valid``, ``pv_col[5:0]``, ``pv_acc[31:0]`` (the updated accumulator),
   ``pv_rinv[31:0]``, ``pv_last`` (the row's last step) and ``pv_seq_first``.
   The output unit forms beats only for ``pv_last`` columns.

Clocks and resets
-----------------

``clk`` is the core clock (1.176 ns) and ``pclk`` the APB clock (10 ns),
asynchronous to each other. Every flop has a synchronous reset or none,
because ASAP7 scan flops have no asynchronous reset. ``rst_n`` and
``apb_presetn`` each pass a two-flop synchronizer in their own domain. Every
clock-gate enable is a flop output and is forced on while its domain's reset
is asserted, so the reset reaches the flops behind closed gates.

The ``rst_n`` minimum covers the synchronizer (up to three cycles), one cycle
that forces the gate enables on, one that resets the flops behind them, and a
``pclk`` period with margin so that ``STATUS.core_in_reset`` always shows the
reset (about ten cycles). The ``apb_presetn`` minimum covers its synchronizer
and the second edge that clears the configuration fields.

========== ============ ====================================================
reset      minimum      what it does alone
========== ============ ====================================================
``rst_n``  12 ``clk``   empties the pipeline, the slots and the output buffer,
           cycles       clears the stream and configuration errors, holds
                        ``s_axis_tready`` and ``m_axis_tvalid`` low, and
                        leaves the APB registers as they are. Afterwards the
                        input drops beats until beat 0 of a Q(0), and a new
                        sequence starts there if ``CTRL.enable`` is set.
``apb_``   4 ``pclk``   returns the registers to their defaults (enable at the
``presetn`` cycles      first edge, the configuration fields one ``pclk``
                        cycle later), holds ``apb_pready`` low, and lets the
                        core finish the sequence it has begun and then stop.
========== ============ ====================================================

Floorplan and power grid
------------------------

Data flows west to east, so the macros stand in columns along the south core
edge in that order, and each unit's cells fill the gap where its data
arrives. The gap widths follow each unit's cell area from synthesis.

===================== ============================== ===========================
column, from the west macros (orientation)            logic in the gap west of it
===================== ============================== ===========================
1                     ``u_qbuf0`` under ``u_qbuf1``  input register (``s_axis_``
                      (MY, pins east)                pins on the west edge)
2                     ``u_kbank0`` (MY, pins east)   input unit, bank ports
3                     ``u_kbank1`` (R0, pins west)   score lanes between the two
                                                     K banks
4                     ``u_vbank0`` (MY, pins east)   softmax
5                     ``u_vbank1`` (R0, pins west)   PV lanes between the two V
                                                     banks
6                     ``u_acc`` (R0, pins west)      rescale multiply-add
east of column 6                                     output unit (``m_axis_``
                                                     pins on the east edge)
===================== ============================== ===========================

The strip north of the 84 um macros holds the APB registers, the crossings
and the scheduler, with ``apb_`` pins on the north edge and ``clk`` and
``rst_n`` at its centre. The ``scan_`` pins are on the south edge below the
softmax gap. Every macro has a 2 um halo with a placement blockage and no
rows. Signals route on M2 to M7 (M1 carries the cells' pins), clocks on M4
to M7.

The grid has M1 and M2 rails, M5 and M6 straps, macro grids from M5 to the
macros' M4 pins, and M8 and M9 straps that are the block's supply pins. M6
and M8 both run east to west, so 0.544 um M7 straps at a 10.8 um pitch join
them. The via cut pitches are 0.078 um for M6 to M7 and M7 to M8 and 0.114 um
for M8 to M9, as the ASAP7 deck's via spacing needs. Static IR drop is judged
at 3% a rail, with 3.0 mW for each 256x128 macro and 1.2 mW for each two-port
macro.

Scan and test
-------------

Full scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]`` with
``scan_en``. Chain 7 holds the ``pclk`` flops and chains 0 to 6 the ``clk``
flops. Flops are swapped for scan flops and chains are stitched by location
after global placement. Every clock gate has its test enable on ``scan_en``.
In the RTL ``scan_in`` is unread and ``scan_out`` is driven low.

Unit ports
----------

Every core-domain unit has ``clk``, ``rst`` (active-high synchronous reset
from the ``rst_n`` synchronizer) and ``scan_en`` (for its clock gates). The
``pclk`` units have ``pclk`` and ``prst``. Pulses are one cycle wide and come
from flops unless marked combinational.

``bsa_sched`` and ``bsa_mask`` (step order and residency)

==================================== ====== =====================================================
signal                               dir    meaning
==================================== ====== =====================================================
``core_enable``                      in     ``CTRL.enable`` after its synchronizer
``apb_window/stride/global/blocks``  in     configuration fields from the ``pclk`` domain, copied
                                            while the core is idle and enabled (qualified by
                                            ``core_enable``)
``cfg_window[2:0]`` ...              out    the core's copy, used by the input and mask logic
``seq_ok``                           out    a new sequence may begin (enable seen, legal copy,
                                            no abandon in progress)
``seq_start``                        in     beat 0 of Q(0) accepted
``q_ready``, ``q_buf``               out    the next Q tile may be written, into that buffer
``k_ready``, ``k_slot[2:0]``         out    the next K tile may be written, into that slot
``v_ready``, ``v_slot[2:0]``         out    the next V tile may be written, into that slot
``tile_done``, ``tile_kind[1:0]``    in     a tile has been written completely (or ended early)
``stream_err``                       in     the input raised a stream error
``a_go``, ``a_start``                out    stage A starts a step (cycles 62 and 63)
``a_kslot[2:0]``, ``a_qhalf``,       out    A's descriptor: K slot, Q row half, score buffer,
``a_sbuf``, ``a_diag``, ``a_row``           diagonal block, row number
``b_go``, ``b_start``, ``b_sbuf``,   out    stage B starts a step, with its score buffer and
``b_first``, ``b_last``                     first and last step of the row
``c_go``, ``c_start``,               out    stage C starts a step, with its V slot, first and
``c_vslot[2:0]``, ``c_first``,              last step of the row, accumulator half and whether
``c_last``, ``c_half``,                     it is row 0 of block 0 of a sequence
``c_seq_first``
``qload_start``, ``qload_buf``,      out    load a Q row from a Q buffer into a half of the
``qload_row[3:0]``, ``qload_half``          score unit's Q row register
``qload_done``                       in     the Q row load has finished
``beat_sent``                        in     a beat left the output buffer (registered)
``core_busy``, ``core_cfg_error``,   out    status for the ``STATUS`` register
``core_stream_error``
==================================== ====== =====================================================

``bsa_stream_in`` (west side and bank ports)

===================================== ====== =================================================
signal                                dir    meaning
===================================== ====== =================================================
``s_axis_*``                          port   the west stream
``kb_rd_en[1:0]``, ``kb_rd_addr[7:0]`` in    K bank reads issued by stage A
``vb_rd_en[1:0]``, ``vb_rd_addr[7:0]`` in    V bank reads issued by stage C
``kbank{0,1}_ce/we/addr/wdata``       out    K macro ports (read or yielded write)
``vbank{0,1}_ce/we/addr/wdata``       out    V macro ports
``qbuf{0,1}_wen/waddr/wdata``         out    Q buffer write ports
===================================== ====== =================================================

``bsa_score`` reads ``kbank{0,1}_rdata`` and drives ``qbuf{0,1}_ren/raddr``,
reading ``qbuf{0,1}_rdata``. ``bsa_pv`` reads ``vbank{0,1}_rdata`` and owns
both ports of ``u_acc``. ``bsa_out`` drives the ``m_axis_*`` ports and
``beat_sent``.

``bsa_cdc`` carries ``CTRL.enable`` and the configuration fields into the core
(``core_enable`` through a synchronizer, the fields as held data), and
``core_busy``, ``core_cfg_error``, ``core_stream_error`` and the core's reset
state into the ``pclk`` domain, each through its own synchronizer.

RTL freeze
----------

The RTL was frozen at its state of commit 60dc264. Since then two changes
have been made under the rules below: the input unit's drop rule (commit
d245fac, design review row 20) and the accumulator's write mask from one
register (design review row 21). From the freeze on:

- a change to ``rtl/`` needs a reason from a sign-off report, a row of the
  design review or a failing test, named in the commit message and in the
  design review table;
- the bench's line and branch coverage is part of the landing checks
  (``signoff run --only ...,coverage,...`` in ``make ci``), at 90% of the
  lines and of the branches or more;
- the synthesized netlist and the layout are rebuilt from the changed RTL,
  and every figure in the run records is taken again.
