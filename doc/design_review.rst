Blaj-BSA design review
======================

The architecture plan was reviewed before any design work by readers who had
only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported only faults that they could show, each
with a failing case (rows 1 to 13). A second review of the plan found the
cases in rows 14 to 19. Every row was fixed in the plan or in the
specification (*Blaj-BSA specification*), and the last column names the bench
run or flow run that covers it. Row 20 was found later in the input unit's
RTL, which dropped whole tiles where the specification drops single beats, and
was fixed there. Row 21 came from the sign-off command's RTL check on a
layout, and was fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With ``W=4, S=1, G=0, N=4`` back to back, the new sequence's K(0)
       needs slot 0, which was freed only when the old last step left stage C
       two advances later, while the advance waited for K(0). It hung for
       every ``G >= 1``, and for ``G=0`` whenever
       ``(N-1) mod 8 <= (W-1)*S``.
     - high
     - Residency gates only the step entering a stage (Q and K for A, V for
       C), and a stage may stay empty for a slot. A tile's K half is freed
       when its last step leaves A and its V half when it leaves C.
     - backtoback at ``N=1, W=1, G=0``, at ``G=1`` and at
       ``G + (W-1)*S = 6``, against the model and under a watchdog
   * - 2
     - Stage C formed ``acc * alpha + pv`` on every step. Gate-level
       simulation from all ones fills ``u_acc`` with NaN, and NaN x 0 is NaN,
       so rows 0 and 1 failed. In traffic a NaN in Q row 4 stayed in half 0
       and poisoned rows 6, 8 and later, across blocks and sequences.
     - high
     - On a row's first step ``m`` and ``l`` come from the step alone, and
       stage C takes +0 and issues no read of ``u_acc``.
     - signoff gatesim from all ones and from random starts, and nan (one
       NaN Q row followed by clean rows, against the model)
   * - 3
     - Column ``d`` uses alpha at cycle ``d+5`` and 1/l at ``d+9``, so
       columns 60 to 63 (alpha) and 56 to 63 (1/l) fell into the next slot.
       With ``W=1`` columns 56 to 63 were divided by the next row's sum, and
       with ``W=4`` columns 60 to 63 lost the accumulated sum.
     - high
     - Alpha, 1/l, the accumulator half and the first-step and last-step
       flags travel down stage C's pipeline with each column.
     - masks at ``W=1`` and ``W=4``, every column against the model
   * - 4
     - A's last score is ready about 5 cycles after its last read and C's
       last beat about 12 after. A slot that waits for the tails makes a pair
       16 x 76 = 1,216 cycles, and tails behind the slot's clock gates strand
       a read on ``rd_out`` (X in the fakeram model) during a hold and
       stretch that row's latency.
     - high
     - A slot is 64 issue cycles, the tails drain on their own valid bits
       outside the slot's gating, and B waits inside its slot for A's last
       score.
     - workload (``pair_cycles``), and the latency script on late with
       ``m_axis_tready`` high, one count for every row
   * - 5
     - With ``W=1`` every step is a row's last. At the registered decision
       four beats of the previous row are still in flight, so a 19-entry
       buffer shows 15 free and the slot waits on every row (1,040 to 1,056
       cycles a pair). If the beats in flight are not counted, the buffer
       overflows.
     - medium
     - The output buffer holds one row plus every beat in flight at the
       decision plus one, and the scheduler counts both.
     - masks at ``W=1`` with ``m_axis_tready`` high (no held slot), and
       backpressure with the buffer-overflow assertion
   * - 6
     - V(1) with ``tlast`` on beat 39 and then silence waited forever for 24
       more beats, and with traffic every later tile was shifted by 24 beats.
       A core reset at beat 37 of K(5) restarted at beat 0 of Q(0) while
       upstream went on with beat 38.
     - high
     - Tiles are framed by ``tlast`` and ``s_axis_tuser[2]`` marks Q(0).
       After a stream error or a core reset the engine abandons the
       sequence, drains and drops beats until a Q(0).
     - framing (short tile, long tile, wrong kind) and resets (core reset in
       mid-tile), each followed by a clean sequence against the model
   * - 7
     - The APB reset cleared enable and the fields at one ``pclk`` edge,
       while the core's synchronized enable still read 1 for up to 3.5 ns. A
       start in that window copied a mix such as ``W=3, S=3, G=3``, which
       overfills the slots and deadlocks at block 8.
     - high
     - The APB reset clears enable at once and the fields one ``pclk`` cycle
       later, and the core checks the legality of its own copy.
     - resets (APB reset in each cycle of the enable handshake), with an
       assertion that the core never starts on an illegal copy
   * - 8
     - With a slot held by back-pressure the stage enables are 0, so a core
       reset gave the flops of stages B and C no edge, and stale valids
       pushed old beats into the emptied output buffer.
     - medium
     - Every clock-gate enable is forced on while its domain's reset is
       asserted, and the reset's minimum length counts that cycle.
     - resets (core reset during long back-pressure and during idle, each
       followed by a clean sequence), and signoff gatesim from random starts
   * - 9
     - A block needs 256 stream cycles and a pair 1,024 compute cycles, so an
       unpaced quarter-load run finishes four times sooner at full activity
       and measures about 1.0 of full load.
     - medium
     - Quarter load is ``W=1`` with the stream paced at the full-load rate of
       one block every 4,096 cycles, which gives about 0.25 + 0.75 x idle.
     - the power scripts on idle, quarter and workload of the final netlist
   * - 10
     - With ``m_axis_tready`` registered, the output stage learned of a
       transfer a cycle late, so a beat was sent twice or ``m_axis_tvalid``
       fell without a transfer.
     - medium
     - ``m_axis_tready`` drives the output register's load enable and the
       buffer's read pointer directly at the east edge, within its 530 ps
       budget.
     - backpressure (every beat exactly once), and the sign-off timing run
       on the ``m_axis_tready`` paths
   * - 11
     - ``scan_out[7]`` comes from a ``pclk`` flop but was timed at 470 ps
       against ``clk``, about -600 ps of slack in ``func``.
       ``apb_presetn``, as an ``apb_`` port, took a 5 ns input delay against
       a 1.176 ns crossing bound.
     - medium
     - ``scan_in[7]`` and ``scan_out[7]`` are timed against ``pclk``, and the
       reset inputs have only the crossing bound.
     - ``signoff run --early`` in CI, and the sign-off timing run in ``func``
       and ``shift``
   * - 12
     - The fakeram and regfile inputs need about 50 ps of hold, about five
       buffers on each of 982 inputs, so about 4,900 cells were missing from
       the 50,000 estimate.
     - medium
     - The estimate includes them, and ``LANES`` is judged on the expected
       placed count.
     - cell counts in runs/ at first synthesis and after hold repair
   * - 13
     - With odd ``N`` and the Q buffers chosen by block parity, the new
       sequence's Q(0) waited for the old last block, about 256 cycles at
       every sequence boundary.
     - low
     - The Q buffers alternate on a running block count that carries across
       sequences.
     - backtoback with odd ``N``, within the ``pair_cycles`` goal
   * - 14
     - ``s_axis_tuser[2]`` was set on every beat of Q(0), so after a core
       reset during Q(0) the engine restarted on the next beat as if it were
       beat 0, in mid-tile.
     - high
     - ``s_axis_tuser[2]`` marks beat 0 of Q(0) only, and a restart happens
       only on that beat.
     - framing and resets (core reset during Q(0))
   * - 15
     - With ``S > 1`` the last-use block may not read the tile. With
       ``W=2, S=2, G=0, N=8``, tile 6 is last used by block 7, whose list
       {5, 7} leaves it out, so its slot was never freed and the next
       sequence's tile 6 waited forever.
     - high
     - Each half is freed at the last step of the last-use block, whether or
       not that step reads the tile.
     - masks (the ``W=2, S=2`` run) and backtoback
   * - 16
     - The start of a sequence was undefined, so clearing enable near a Q(0)
       could leave the core busy with no sequence to finish, or lose a
       sequence that upstream had begun to send.
     - medium
     - A sequence begins when beat 0 of Q(0) is accepted, which needs
       enable. With enable low that beat is held.
     - apb and resets
   * - 17
     - A stream error that replaced a V tile left the steps already issued
       waiting for that V, and the engine hung.
     - high
     - On a stream error the damaged sequence's steps in stages A and B are
       discarded, and its slots are freed once its steps have left the
       stages.
     - framing (V replaced by Q, then a pause)
   * - 18
     - A whole missing block keeps the kinds in order, so nothing was
       detected and every later tile, in that sequence and the ones after
       it, was taken for the block before.
     - high
     - ``s_axis_tuser[2]`` on a tile other than the expected Q(0), or a Q
       without it where Q(0) is expected, raises a stream error, so the loss
       is found at the next Q(0) at the latest.
     - framing
   * - 19
     - The east stream had no row or sequence mark, so after a lost row or
       an abandoned sequence the receiver could not find the next row.
     - medium
     - ``m_axis_tlast`` marks beat 15 of every row and ``m_axis_tuser[0]``
       beat 0 of the first row of a sequence.
     - the beat checks of every run
   * - 20
     - After a core reset or a stream error the input dropped a beat that was
       not Q(0) as beat 0 of a tile, and every beat up to the next ``tlast``
       with it, unexamined. A core reset 12 beats into Q(0) held beat 12 on
       the port, and the next sequence's Q(0) fell inside the dropped span, so
       that whole sequence was lost with no stream error. Five stray beats
       after a core reset, or 10 beats of a V tile where Q(0) was expected,
       lost the next sequence in the same way.
     - high
     - Every beat that the input drops is examined on its own, so a beat of
       kind Q with ``s_axis_tuser[2]`` set starts a sequence wherever it
       falls.
     - resync (core reset in Q(0), core reset and stray beats, part of a V
       tile), each followed by a clean sequence against the model and a
       check of ``STATUS.stream_error``
   * - 21
     - The accumulator's write mask came from two registers loaded with one
       tag bit and its inverse. Synthesis keeps one flip-flop and an
       inverter, and the sign-off command's RTL check cannot pair the other
       register with it: it reports the mask's upper 32 bits as differing
       from the RTL, on run release_5 and on the synthesized netlist of
       release 1.0.1 alike.
     - low
     - One register holds the tag bit, and the mask's lower half is its
       inverse, so the RTL has the flip-flop that the netlist has.
     - the sign-off command's RTL check (passes on the synthesized netlist
       of the change and on release 1.0.2's final netlist, run release_6)

Two risks were raised without a failing case. Cycle 1 of the latency budget
(fakeram clock-to-output plus the lane products) and a one-cycle FP32
normalization were close to the period at RVT, so V data is now registered
beside the bank and the exact ``pv`` feeds one fused multiply-add. Stage B
must fit 17 exp2 evaluations, the ``l`` update and the reciprocal into about
58 cycles. The sign-off timing run and the workload run's ``pair_cycles``
settle both.
