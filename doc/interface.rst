Blaj-BSA interface
==================

Blaj-BSA takes Q, K and V tiles from the tile's KV stream buffer on a 128-bit
AXI4-Stream at its west edge and sends normalized BF16 output rows to the
head-reduction block on a 64-bit AXI4-Stream at its east edge. Software sets
it up through APB registers on the north edge. The streams and the engine run
on ``clk``, and the registers on ``apb_pclk``, which is asynchronous to
``clk``. This document covers what is seen at the ports and registers. How
each output value is computed from the tiles is defined in *Blaj-BSA
specification*, section Numbers, and the Python model follows it bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low
   * - ``s_axis_tdata[127:0]``
     - in
     - 128
     - ``clk``
     - one beat of a tile, 16 FP8 E4M3 elements
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - the block takes the beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a tile
   * - ``s_axis_tuser[2:0]``
     - in
     - 3
     - ``clk``
     - bits 1:0 tile kind (0 Q, 1 K, 2 V), bit 2 first beat of a sequence
   * - ``m_axis_tdata[63:0]``
     - out
     - 64
     - ``clk``
     - four BF16 output columns
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - the receiver takes the beat
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a row
   * - ``m_axis_tuser[0:0]``
     - out
     - 1
     - ``clk``
     - first beat of a sequence
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``apb_presetn``
     - in
     - 1
     - none
     - APB reset, active low
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - write when high
   * - ``apb_paddr[7:0]``
     - in
     - 8
     - ``pclk``
     - byte address
   * - ``apb_pwdata[31:0]``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - high in the access phase of every transfer (zero wait states), low
       between transfers and while the APB side is in reset
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - the transfer was refused
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``pclk``
     - scan shift enable, low in functional operation
   * - ``scan_in[7:0]``
     - in
     - 8
     - ``clk``, bit 7 ``pclk``
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - ``clk``, bit 7 ``pclk``
     - scan chain outputs, meaningless in functional operation

Both streams follow the AXI4-Stream handshake, and every stream output leaves
from a flop. The APB port is an APB3 completer with no wait states, so every
transfer takes two ``pclk`` cycles. Chains 0 to 6 hold the ``clk`` flops and
chain 7 the ``pclk`` flops. In scan shift both clocks run at 10 ns.

Registers
---------

Every register is 32 bits wide at a word-aligned address. A field starts at
bit 0, the bits above it read as zero, and reads have no side effects.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 8 8 58

   * - address
     - register
     - access
     - field
     - reset
     - meaning
   * - 0x00
     - CTRL
     - RW
     - 0
     - 0
     - enable: run sequences of ``N`` blocks back to back
   * - 0x04
     - WINDOW
     - RW
     - 2:0
     - 1
     - ``W``, window width in blocks
   * - 0x08
     - STRIDE
     - RW
     - 2:0
     - 1
     - ``S``, distance between the blocks of the window
   * - 0x0C
     - GLOBAL
     - RW
     - 2:0
     - 0
     - ``G``, number of global key blocks
   * - 0x10
     - BLOCKS
     - RW
     - 15:0
     - 1
     - ``N``, query blocks in a sequence
   * - 0x14
     - STATUS
     - RO
     - 3:0
     -
     - state of the core, below

The list of key blocks that each query block takes from ``W``, ``S`` and ``G``
is given in *Blaj-BSA specification*, section Mask. A configuration is legal
when ``W >= 1``, ``S >= 1``, ``N >= 1`` and ``G + (W-1)*S <= 6``. The
defaults are legal. For example ``W=4, S=2, G=0`` is legal (6), while
``W=3, S=3, G=1`` is not (7).

.. list-table::
   :header-rows: 1
   :widths: 6 20 74

   * - bit
     - STATUS field
     - reads 1 when
   * - 0
     - ``busy``
     - the core sees CTRL.enable set, or has begun a sequence whose last row
       has not left the east port, or still has a step in a stage or a beat in
       its output buffer. After a write that clears CTRL.enable, busy
       therefore reads 1 until the core has seen the clear and finished. An
       abandoned sequence counts until its steps have left the stages.
   * - 1
     - ``configuration_error``
     - the core found its own copy of the configuration illegal at a sequence
       start (sticky)
   * - 2
     - ``stream_error``
     - the west stream broke its framing (sticky, see Stream errors)
   * - 3
     - ``core_in_reset``
     - the core's reset is asserted

Each bit follows the core's state within two ``clk`` cycles. STATUS is read
through two-flop synchronizers, so it shows the core's state of
up to three ``pclk`` cycles earlier, also in the first read after an APB
reset. Busy 0 after a disable therefore means that the core is idle and will
not start another sequence while enable stays clear. The two error bits are
cleared by a core reset and when the core sees CTRL.enable rise, and an APB
reset leaves them as they are. Software clears them by writing 0 and then 1 to
CTRL. In normal use the APB checks below keep ``configuration_error`` clear.
It protects the core from a copy taken while a field changes, and while it is
set the core holds the west stream until enable rises again with a legal
configuration.

A change of CTRL.enable reaches the core within three ``clk`` cycles of the
``pclk`` edge that writes it.

Refused transfers
~~~~~~~~~~~~~~~~~

Every transfer completes with ``apb_pready`` high in its first access cycle.
The block refuses a transfer by driving ``apb_pslverr`` high in that cycle,
and then nothing changes. It refuses:

- a read or write at an address that is not one of the six above or is not a
  multiple of four (a refused read returns zero),
- a write that sets a bit above the register's field,
- a write to STATUS,
- a write to WINDOW, STRIDE, GLOBAL or BLOCKS while CTRL.enable is set or
  STATUS.busy reads 1,
- a write that sets CTRL.enable while the configuration is illegal.

A write of 0 to CTRL is always taken, also while the core is busy. Writing 1
to CTRL when enable is already set changes nothing and is not refused. The
fields are checked against each other only when enable is set, so a field may
hold an illegal value (``W=0``, for example) while software is still writing
the others.

West stream
-----------

A sequence of ``N`` query blocks arrives as Q(0), K(0), V(0), Q(1), K(1), V(1)
and so on up to V(N-1), and the next sequence can follow at once. Every tile
is 64 beats with ``s_axis_tlast`` on beat 63. ``s_axis_tuser[1:0]`` gives the
tile's kind, and ``s_axis_tuser[2]`` is set on beat 0 of Q(0) and on no other
beat. The block reads both from the first beat of each tile and ignores them
on later beats, except while it drops beats after an error or a core reset.
Upstream scales Q by log2(e)/8 before sending it. Byte ``i`` of
``s_axis_tdata`` (bits ``8i+7:8i``) is element ``i`` of the beat.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - tile
     - beat ``t``
     - byte ``i``
   * - Q(qb)
     - ``t = 4r + c``
     - row ``r`` of query block ``qb``, dimension ``16c + i``
   * - K(kb)
     - ``t = 4j + c``
     - key ``j`` of key block ``kb``, dimension ``16c + i``
   * - V(kb)
     - ``t = d``
     - key ``i`` of key block ``kb``, dimension ``d`` (V is sent transposed)

For example, beat 6 of a K tile carries dimensions 32 to 47 of key 1, and beat
6 of a V tile carries dimension 6 of keys 0 to 15. Row ``r`` of query block
``qb`` is query ``16qb + r`` of the sequence, and keys are numbered the same
way.

A tile ends at its ``tlast``. A tile that ends before beat 63 is taken as
complete, and the words that it did not write keep their old contents. Beats
after beat 63 are taken and dropped up to ``tlast``. Neither is a stream
error.

``s_axis_tready`` goes low while a tile cannot be written yet (a Q tile waits
for its Q buffer, a K or V tile for its slot) and while a beat waits for a
cycle in which its bank is not read. It can therefore drop inside a tile.

Sequences
---------

A sequence begins when the core accepts beat 0 of Q(0). The core copies
``W``, ``S``, ``G`` and ``N`` while it is idle and sees CTRL.enable set, and
keeps that copy until it is idle with enable clear. It accepts the beat only
while it sees CTRL.enable set, its copy is legal and no abandoned sequence is
still draining. Otherwise it holds the beat. Once these hold and its Q buffer
is free, the core accepts the held beat within three ``clk`` cycles. While the
beat is held the port
takes at most one more beat into its input register, and ``s_axis_tready``
then stays low until the core can accept the held beat. Clearing enable
does not stop a sequence that has begun. The core finishes it, sends every row
and then holds the next Q(0). Upstream must therefore send the rest of that
sequence, or busy stays 1 until a core reset.

Between sequences the core expects Q(0). A new sequence's tiles enter the
slots as the previous sequence frees them, so back-to-back sequences need no
gap on the stream.

East stream
-----------

Every query block gives 16 rows, sent in order, so a sequence gives ``16N``
rows. A row is 16 beats. Beat ``b`` carries columns ``4b`` to ``4b+3`` as
BF16, column ``4b+i`` in bits ``16i+15:16i``. ``m_axis_tlast`` is set on beat
15 of every row, and ``m_axis_tuser[0]`` on beat 0 of row 0 of block 0 of
every sequence. ``m_axis_tvalid`` can be low between any two beats, also
inside a row. Only complete rows are sent. A receiver that sees
``m_axis_tuser[0]`` before it has ``16N`` rows of the previous sequence
discards what it holds of that sequence, and a partly received row is
discarded the same way. Back-pressure is covered under Where requests meet.

Output latency
--------------

The latency runs from the ``clk`` edge at which a V bank captures the address
of column 63 of a row's last step to the edge that puts beat 15 of that row
(columns 60 to 63) on ``m_axis_tdata`` with ``m_axis_tvalid`` high. If the
bank captures the address at edge ``e``, the beat is on the port from edge
``e + 12``. The count is exactly 12 for every row
when ``m_axis_tready`` has been high since that step entered stage C, and it
is within the specification's bound of 14. Under back-pressure a beat can
only leave later. The reduction block schedules on this count. Its starting
edge is inside the block, so the latency script measures it in simulation at
the V bank.

Stream errors
-------------

The core raises a stream error and sets STATUS.stream_error when

- a tile's kind is not the expected one (``s_axis_tuser[1:0] = 3`` is never
  expected),
- ``s_axis_tuser[2]`` is set on a tile other than the expected Q(0),
- a Q tile without ``s_axis_tuser[2]`` arrives where Q(0) is expected.

The core then abandons the sequence in progress. Its steps in stages A and B
are discarded, its steps in stage C finish and their rows are sent, no new step
of it is issued, and its slots and Q buffers are freed once its steps have left
the stages. The input takes and drops beats until beat 0 of a Q(0), which is
any beat with kind Q and ``s_axis_tuser[2]`` set, also one inside a tile that
is being dropped. If the beat that raised the error is itself beat 0 of a Q(0),
it is kept and starts the next sequence once the abandoned one has drained. An
error raised where Q(0) is expected abandons nothing, because no sequence has
begun. While the input drops beats it raises no further error. The error is
raised when the tile's first beat is the oldest beat in the input register.

Nothing waits for a tile of the abandoned sequence, so a damaged stream never
hangs the engine. For example, if Q(3) arrives in place of V(2) and the stream
then pauses, the steps waiting for V(2) are discarded, the slots are freed and
the input drops Q(3) and every beat after it until the next Q(0). The receiver
gets each row whose last step had reached stage C and then, with the next
sequence, ``m_axis_tuser[0]``. A whole missing block keeps the kinds in order,
and the error is then raised at the next Q(0), which arrives where a later
block was expected.

Recovery needs no software action. The error bit stays set until software
clears it.

Resets
------

Every flop has a synchronous reset, so both clocks must run during a reset.
Outside a reset ``apb_pclk`` may stop between transfers, and the core runs on
with the enable and configuration that it last saw.
Each reset input passes a two-flop synchronizer in its own domain, so the
block responds two to three cycles of that domain's clock after the input
falls, and leaves reset two to three cycles after it rises. "In reset" below
means that synchronized interval.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - minimum
     - alone
   * - ``rst_n``
     - 12 ``clk`` cycles
     - Empties the pipeline, the slots and the output buffer, clears both
       error bits and holds ``s_axis_tready`` and ``m_axis_tvalid`` low. The
       registers keep their values, and APB transfers are served. The
       sequence in progress is lost, with any row partly sent.
   * - ``apb_presetn``
     - 4 ``pclk`` cycles
     - Returns the registers to their defaults, CTRL.enable at the first edge
       and the configuration fields one ``pclk`` cycle later, and holds
       ``apb_pready`` low. The core sees enable clear, finishes the sequence
       it has begun and then holds the next Q(0). The error bits are kept.

From the first cycle after a core reset, ``s_axis_tready`` can be high. The
input takes and drops beats until beat 0 of a Q(0), which starts a sequence
as described under Sequences. ``m_axis_tvalid`` stays low until a row of that
sequence is ready, and the receiver finds the new sequence by its
``m_axis_tuser[0]``.

An APB transfer whose access phase falls inside the APB reset waits on
``apb_pready`` low and completes in the first cycle after the reset, against
the default register values. A new transfer in that cycle is served normally.

When both resets are asserted, each does what it does alone, and the order in
which they end is free. Afterwards the registers hold their defaults, the core
is empty, and the first Q(0) is held until software sets CTRL.enable.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - A K or V bank read by stage A or C, and a tile write to that bank, in
       one cycle
     - The write yields and waits for a cycle with no read of that bank, with
       ``s_axis_tready`` low. Reads keep their fixed timing and never return a
       word that is being written.
   * - A new tile, and the tile that still holds its slot (within a sequence
       or across sequences)
     - The new tile waits until its half is freed. The last-use block of tile
       ``kb`` is ``min(kb + (W-1)*S, N-1)``, or ``N-1`` for ``kb < G``. The K
       half is freed when the last step of that block has left stage A, and
       the V half when it has left stage C, whether or not that step reads the
       tile. With ``W=2, S=2, G=0, N=8``, tile 6 is last used by block 7,
       whose list {5, 7} does not read it, and its slot is still freed there.
   * - The next Q tile, and the block that still reads its Q buffer
     - Q tiles alternate between the two Q buffers on a running block count
       that carries across sequences, so a sequence with odd ``N`` causes no
       gap. A Q tile waits until row 15 of the buffer's previous block has
       been loaded into the score unit.
   * - Two rows in the accumulator macro
     - Row parity selects the half, so the tail of one row and the next row
       never share a word. A row's first step takes +0 and does not read the
       macro, so old contents, NaN included, never reach an output.
   * - A write to WINDOW, STRIDE, GLOBAL or BLOCKS, while CTRL.enable is set
       or STATUS.busy reads 1
     - Refused with ``apb_pslverr``, and nothing changes.
   * - A write that clears CTRL.enable, and a sequence in progress
     - Taken. The sequence runs to its end and busy reads 1 until then.
   * - A write that clears CTRL.enable, and beat 0 of Q(0) arriving
     - The order is free. If the core has not yet seen the clear, the
       sequence begins and runs to its end, and busy shows it. Otherwise the
       beat is held.
   * - The core seeing CTRL.enable rise, and a stream error, in one cycle
     - The new error is kept.
   * - An APB transfer, and a core in reset
     - Served. STATUS reads ``core_in_reset`` 1, ``busy`` 0 and both errors
       0. An enable set during the core reset takes effect when the reset
       ends.
   * - A stream error, and the sequence in progress
     - The damaged sequence is abandoned and its slots are freed, and only
       complete rows are sent east (see Stream errors).
   * - East back-pressure, and the steps in the stages
     - Back-pressure never stops a step that has begun. A row's last step
       enters stage C only when the output buffer has room for the row. The
       buffer holds one row, plus every beat in flight at that decision, plus
       one, and the scheduler counts both, so it never overflows. A long stall
       delays later rows, and no beat is lost or repeated.
