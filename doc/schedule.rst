Schedule
--------

The stream scheduler paces every pass from one reference beat, the pass's last beat. We call ``H`` the cycle in
which that beat transfers on the later of the two streams, and ``T`` the cycle in which it is in the hop register
of PE ``(0, 0)``. A pair leaves the skid buffers in the cycle after the later of its two handshakes, whatever the
streams did before, so ``T = H + 3`` holds for every pass. Every figure below is counted register by register in
the RTL and was checked in Verilator 5.046 simulations of ``mac_engine``, mostly in one at ``K`` = 64 with both
streams always valid and the result stream always ready (the K = 64 run below). The scheduler's constants follow
the array side, and a run with ``PE_SIDE`` = 5 put slot 0 on the tile inputs in ``T + 21`` and kept the last beats
of two passes 40 cycles apart.

Last beat to the verdict
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Cycle
     - Register holding the last beat or its result
     - Unit
   * - ``H``
     - the beat transfers (valid and ready high)
     - stream ports
   * - ``H + 1``
     - skid buffer entry
     - operand input
   * - ``H + 2``
     - output register, with the pass-two swap and rotation and the control word
     - operand input
   * - ``T = H + 3``
     - hop register of PE ``(0, 0)``
     - tile ``(0, 0)``
   * - ``T + 22``
     - control line tap 23, the control word entering west lane 23
     - control line
   * - ``T + 23``
     - train start register, set by valid and last at tap 23
     - train injection
   * - ``T + 24`` to ``T + 47``
     - train window, 24 cycles from one slot counter
     - train injection
   * - ``T + 25`` to ``T + 48``
     - lane tag registers, slot ``n`` on the tile inputs in ``T + 25 + n``
     - train injection
   * - ``T + 49`` to ``T + 72``
     - row ``n`` in the last PE's drain register in ``T + 49 + n``
     - tiles
   * - ``T + 73``
     - capture register, row 23
     - drain capture
   * - ``T + 74``
     - comparator stage 1, difference and column reduction
     - comparator
   * - ``T + 75``
     - row mismatch
     - comparator
   * - ``T + 76``
     - verdict register (``verdict_pass``, ``verdict_retry``, ``verdict_fault``)
     - check scheduler
   * - ``T + 77``
     - first crossing stage
     - stream scheduler
   * - ``T + 78``
     - second crossing stage
     - stream scheduler
   * - ``T + 79``
     - readies or ``op_replay``
     - stream scheduler

Slot 0 is on the tile inputs in ``T + 25``, the earliest cycle at which PE ``(0, 23)`` and PE ``(23, 0)`` hold
their results, as the train timing above derives. The injection is started from the control line's last tap, and
one start register per direction with a shared 5-bit slot counter serves both trains.

The verdict register holds the verdict 79 cycles after pass two's last handshake (``T + 76 = H + 79``). The
readies of the next tile, or ``op_replay`` for a retry, follow 3 cycles later in ``H + 82``.

Spacing of the passes
~~~~~~~~~~~~~~~~~~~~~

PE ``(23, 0)`` binds both conditions of the spacing. Its pass-one result leaves in southbound slot 23 at the edge
that ends ``T + 71``, and pass two's last beat loads its hold register at the edge that ends ``T' + 24``. The
southbound slot 23 also arrives from PE ``(22, 0)`` in ``T + 71``, while eastbound slot 0 arrives from the west
injection in ``T' + 25``. Both hold for ``T' >= T + 47``, which is the real minimum. A hold register that is set
in the cycle its old result leaves keeps the new one, so 47 is safe, and we keep 48 for one cycle of margin.

Pass one ends when both streams have transferred ``K`` beats. The scheduler pulses ``op_replay`` in the next
cycle and opens the readies for pass two one cycle later, after a gap of ``47 - K`` cycles when ``K`` is below 47.
Pass two's last handshake therefore comes ``K + 1 + gap`` or more cycles after pass one's.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - ``K``
     - Gap
     - ``T' - T`` (streams always valid)
     - Tile period
   * - 1
     - 46
     - 48
     - ``K + 129`` = 130
   * - 46
     - 1
     - 48
     - 175
   * - 47
     - 0
     - 48
     - 176
   * - 64
     - 0
     - 65
     - ``2K + 82`` = 210

At ``K`` = 47 the replay cycle alone gives the 48 cycles, so idle cycles start below 47. A stalled stream only
widens the spacing.

Tile period
~~~~~~~~~~~

With both streams always valid and no retry, pass one's beats transfer in cycles ``R`` to ``R + K - 1``, where
``R`` is the first cycle with the readies high, ``op_replay`` is high in ``R + K``, and pass two's beats transfer
in ``R + K + 1`` to ``R + 2K``. The next tile's readies rise in ``R + 2K + 82``. The period is ``2K + 82``, or 210
cycles at ``K`` = 64 against the limit of ``2K + 96`` = 224, which leaves 14 cycles for stages added later for
wires. The K = 64 run measured 210.0 cycles between ``res_first`` beats. A new tile may start only while the
buffer half it will write is free, so a stalled sink lengthens the period.

Fault latency
~~~~~~~~~~~~~

The last element of a mismatched row is in the last PE's drain register in cycle ``Y - 1``. The capture register
holds it in ``Y``, comparator stage 1 in ``Y + 1``, the row mismatch in ``Y + 2``, the verdict register
(``mismatch_fault``) in ``Y + 3`` and the fault flop in ``Y + 4``. ``fault`` rises 5 cycles after the row
leaves the array, against the limit of 6. In a run with a compare injection armed for both attempts of a tile,
``fault`` rose 5 cycles after the retry's first pass-two row left.

Flush after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~

The flush runs from ``F``, the first cycle after the core reset is released, with the tile clocks enabled. The
control line's valid bits and the lane tag registers are reset, so the array sees idle control words and no
slots from ``F`` on.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Cycle
     - Event
   * - ``F``
     - flush count 0, STATUS.flushing 1, readies and ``op_replay`` low
   * - ``F + j + 1``
     - last edge at which a stale control word can set a pending flag in column ``j`` (``F + 24`` for column 23)
   * - ``F + 24``
     - stale slots have left the array, the southbound flush train is started
   * - ``F + 27`` to ``F + 50``
     - north lane tags present
   * - ``F + 74``
     - southbound slot 23 in the drain registers of row 23
   * - ``F + 75`` to ``F + 98``
     - west lane tags present, 48 cycles after the southbound train
   * - ``F + 122``
     - eastbound slot 23 in the drain registers of column 23, the last flush slot on the array edge
   * - ``F + 127``
     - last cycle of the flush
   * - ``F + 128``
     - STATUS.flushing 0, the engine may pulse ``op_replay`` and start if enable is 1

The southbound train reaches PE ``(i, j)`` no earlier than the edge that ends ``F + 27 + i``, after its last
possible stale pending flag, so every pending PE sees all 24 slots and at most ``i`` of them are taken above it.
The eastbound train follows 48 cycles later, so the two trains never meet, as for two passes. The check side
registers ``flushing`` once and ignores the rows on the array edge while its copy is high, so ``flushing`` must
stay high through ``F + 121``. The flush is 128 cycles, a power of two from a 7-bit counter, with 6 cycles of
margin at the end.
Random start states of the tiles left no pending flag, valid control word or present slot in any PE after the
flush in the runs we made (eight seeds, and seven 4-cycle resets in mid-traffic).

Tile clock hold
~~~~~~~~~~~~~~~

The tile clock enables are registered one cycle ahead of the edges they open. Every pair leaving the operand input
and every train window cycle reloads a hold count of 49. A beat in the output register in cycle ``T - 1`` makes its
last change at the edge that ends ``T + 47``, when PE ``(23, 23)`` adds its product and its product stage goes
idle, and the enables stay high through ``T + 48``, one cycle of margin. The last slot of a train leaves 24
cycles after it was injected, well inside the hold. The runs checked every PE in every cycle with the tile
clocks off, and found no valid control word or present slot.

Minimum core reset
~~~~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 4 ``clk`` cycles. The reset synchronizer asserts ``core_reset`` at once and
releases it two edges after ``rst_n`` rises, so the feed side's registers, which all reset to constants, see it
at two edges or more. The tiles need no reset length at all, because the flush runs after the release. The
mid-traffic runs used exactly 4 cycles.
