Specification of the MAC engine
===============================

The MAC engine is a 24 x 24 output-stationary systolic array of signed INT8 multiply-accumulate PEs for an
automotive NPU, built in the ASAP7 kit for a 1.1 GHz core clock and sold at 1.0 GHz and 1.1 GHz. Each 24 x 24 INT32 output tile ``C = A x B``
is computed twice, in two passes whose operands are swapped and rotated, so that every result is produced by two
different PEs and drained over two different paths. A comparator checks the second pass against the first. A
tile that mismatches is computed once more, and a second mismatch raises ``fault`` to the safety manager.

The array is built from sixteen copies of one hardened tile of 6 x 6 PEs (``mac_tile``), placed in a 4 x 4 grid.
The top level (``mac_engine``) feeds the operands, buffers and checks the results, and holds the APB register
file. The NPU carries eight engines.

What is seen at the ports and registers is specified in the interface document. This document covers how the
engine works, its schedule, floorplan and clocking.

Release 1.3 is the design as built from the RTL. It lays both levels out anew for a 909 ps core clock, in
the same outlines and with the same pins, and is signed off on the same layout at 1.0 GHz and at 1.1 GHz: one
silicon, sold in two speed grades. Its behaviour is release 1.2.1's, and REVISION reads 0x130 at both grades.
Release 1.2 laid both levels out anew, with the outlines,
pins and targets of release 1.0, and its behaviour is that of release 1.1, the retry limit included, plus the
REVISION register. Both levels carry spare cells in their base layers so that fixes can be made in metal alone.
Release 1.2.1 is the first such fix, on release 1.2's routed top: a core reset sets RETRY_LIMIT.\ ``limit`` to
16 instead of 0, and REVISION reads 0x121.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Release
     - Built as
     - Change
   * - 1.0
     - both levels from the RTL
     - the first release
   * - 1.1
     - a functional ECO on release 1.0's routed top, with cells added on all layers, and release 1.0's tile
     - a third fault cause, a limit on retries counted since the last clear (RETRY_LIMIT)
   * - 1.2
     - new base layers of both levels, from the RTL
     - release 1.1's change in the source, spare cells, REVISION
   * - 1.2.1
     - the first metal-only ECO on release 1.2's routed top, with release 1.2's tile
     - the reset value of RETRY_LIMIT.\ ``limit`` and REVISION's step
   * - 1.3
     - new base layers of both levels, from the RTL, closed at 909 ps
     - release 1.2.1's change in the source, a 1.1 GHz grade, REVISION 0x130

Sections that differ between releases say which release they describe.

Array and passes
----------------

``PE_SIDE``, the number of PEs on a tile side, is 6 (5 would also be accepted). The array side is
``4 x PE_SIDE`` = 24 and every width follows from it. PE ``(i, j)`` sits in row ``i`` from the north and column
``j`` from the west. West lane ``i`` feeds row ``i``, north lane ``j`` feeds column ``j``.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Pass
     - West lane ``i``
     - North lane ``j``
     - PE ``(i, j)`` accumulates
   * - one
     - row ``i`` of A
     - column ``j`` of B
     - ``C[i][j]``
   * - two
     - column ``(i + 1) mod 24`` of B
     - row ``j`` of A
     - ``C[j][(i + 1) mod 24]``

``C[r][c]`` is therefore computed in PE ``(r, c)`` in pass one and in PE ``((c - 1) mod 24, r)`` in pass two.
The two are never the same PE, the diagonal included, because ``(c - 1) mod 24 = r`` and ``r = c`` cannot hold
together. Pass one drains south and pass two drains east, so both deliver one row of ``C`` per cycle, in row
order. Pass two's lanes come out rotated by one (lane ``i`` holds column ``(i + 1) mod 24``), and the comparator
undoes the rotation in its wiring.

Each lane is delayed by its index in the skew lines, so beat ``k`` of a pass meets both its operands in PE
``(i, j)`` exactly ``i + j`` cycles after it enters PE ``(0, 0)``. This is the diagonal wavefront that the
control word rides on.

The PE
------

A PE has three pipeline stages and a drain register. All of them are scan flip-flops, and none has a reset.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Stage
     - Registers
     - Bits
   * - hop
     - operand from the west, operand from the north, control word (valid, first, last, pass)
     - 8 + 8 + 4
   * - multiply
     - signed 8 x 8 product and its control word
     - 16 + 4
   * - accumulate
     - accumulator, hold register, pending flag, pass of the held result
     - 32 + 32 + 1 + 1
   * - drain
     - drain register with its slot tag (present, direction, occupied)
     - 32 + 3

The hop registers feed the east and south neighbours directly, so each PE-to-PE hop is exactly one register,
tile edges included, and no register sits in a channel between tiles. The control word enters each row at the
west edge with the west operand and travels east with it. Its bits are valid (0), first (1), last (2) and pass
(3, 0 for pass one). The north operand of PE ``(i, j)`` belongs to the same beat as its west control word, so the
operand hop registers load only when the incoming control word is valid.

When the multiply stage holds a valid beat, the accumulator takes the sign-extended product added to itself, or
to zero when first is set, and wraps in two's complement. First masks the accumulator operand ahead of the
adder's generate and propagate cells, and the adder's carry input stays at zero. On last the sum is also loaded
into the hold register with its pass bit, and the pending flag is set. The accumulate loop is one 32-bit
parallel-prefix adder in a single cycle. The product register keeps the multiplier out of that loop.

The drain register and the pending flag are enabled by the slot tags only, never by the control word, because
the trains must keep moving while the operands are idle. The accumulator is enabled by valid and the hold
register by last. Each tile has one root clock gate, and synthesis turns the register enables into clock gates.

Drain trains
------------

A drain is a train of 24 slots that the top injects unskewed into all north lanes for pass one, or into all west
lanes for pass two. A slot moves one hop a cycle. A slot is 35 bits: data (31 to 0), present (32), direction (33,
0 southbound and 1 eastbound) and occupied (34).

Each PE computes the slot that arrives at it: the north neighbour's drain register if it holds a present
southbound slot, else the west neighbour's if it holds a present eastbound slot, else an empty slot. The drain
register of a PE drives both its neighbours, and the direction bit tells the south neighbour to ignore an
eastbound slot and the east neighbour a southbound one. A PE with a pending result puts it into the arriving slot
when that slot is present, not occupied and of the direction of its result's pass, and clears its pending flag.
Otherwise the drain register takes the arriving slot unchanged. If a pending result is set in the cycle in which
the old one leaves, the old value goes into the slot, the new one is held and the flag stays set.

Pass-two results are put into the slot inverted, and the east capture stage inverts them back. ``C[r][c]`` with
``r < c`` passes the drain register of PE ``(c - 1, c)`` in both passes (down column ``c`` in pass one, along row
``c - 1`` in pass two), and ``C[0][0]`` passes that of PE ``(23, 0)`` in both. Without the inversion a stuck bit
there would corrupt both copies alike, and the comparator would pass them. With it the two copies always differ
in that bit.

Along a lane the n-th PE takes slot n, so at the far edge slot n holds row n of ``C`` on all 24 lanes in the same
cycle.

Train timing
~~~~~~~~~~~~

Let ``T`` be the cycle in which a pass's last beat is in the hop register of PE ``(0, 0)``. The beat is in PE
``(i, j)``'s hop register in ``T + i + j``, its product in ``T + i + j + 1``, and its sum in the accumulator, hold
register and pending flag in ``T + i + j + 2``. The result can therefore enter a slot at the edge that ends cycle
``T + i + j + 2`` at the earliest.

For the southbound train let slot 0 be in the drain registers of row 0 in cycle ``S``. Slot ``n`` is in row ``i``
in cycle ``S + n + i``. PE ``(i, j)`` takes slot ``i``, which it sees arriving in cycle ``S + 2i - 1`` and holds
in ``S + 2i``. It must hold its result by then::

    T + i + j + 2 <= S + 2i - 1      so      S >= T + 3 + j - i

The bound is tightest for PE ``(0, 23)``, which gives ``S = T + 26``. By symmetry the eastbound train's slot 0 must
be in the drain registers of column 0 in ``T + 26``, bound by PE ``(23, 0)``. The top's injection registers drive
slot ``n`` on the tile inputs in cycle ``T + 25 + n``. Slot 23 leaves the last row in ``T + 26 + 23 + 23 =
T + 72``, so row ``n`` of the result leaves the array in ``T + 49 + n``.

Spacing of passes
~~~~~~~~~~~~~~~~~

Two conditions bind the spacing between the last beats of consecutive passes, ``T`` and ``T'``.

* A hold register must be drained before the next pass loads it. PE ``(i, j)`` drains in cycle ``S + 2i - 1`` and
  sets its next result in ``T' + i + j + 1``. A set in the same cycle as the drain is allowed, as described above,
  so ``T' + i + j + 1 >= T + 26 + 2i - 1``, which PE ``(23, 0)`` makes ``T' >= T + 47``. The eastbound train gives
  the same bound through PE ``(0, 23)``.
* A southbound and an eastbound train must never meet in one drain register. The southbound train occupies PE
  ``(i, j)`` in cycles ``S + i`` to ``S + i + 23`` and the next eastbound train from ``T' + 26 + j``. They stay
  apart when ``T' + 26 + j > T + 26 + i + 23`` for every PE, again ``T' >= T + 47``.

We keep the last beats of two passes at least 48 cycles apart, one cycle more than needed. For ``K`` of 48 or more
this costs nothing, because the passes are ``K`` beats long and the replay cycle lies between them. For smaller
``K`` the stream scheduler holds the readies low after pass one until the spacing is met.

The tile
--------

The tile holds 6 x 6 PEs and is placed 16 times unchanged, so its pins are matched on opposite edges and it has
no parameters at its instances. Ports are named by edge. Lane ``l`` of a bus occupies bits ``W l + W - 1`` down to
``W l``, with lanes counted from the north on the west and east edges and from the west on the north and south
edges.

.. list-table::
   :header-rows: 1
   :widths: 26 26 12 36

   * - West (input)
     - East (output)
     - Bits
     - Notes
   * - ``west_a``
     - ``east_a``
     - 6 x 8
     - operand lanes
   * - ``west_control``
     - ``east_control``
     - 6 x 4
     - control words
   * - ``west_drain``
     - ``east_drain``
     - 6 x 35
     - eastbound slots
   * - ``west_clock_enable``
     - ``east_clock_enable``
     - 4
     - bit 0 enables this tile; bits 3 to 1 leave as bits 2 to 0
   * - ``west_scan_enable``
     - ``east_scan_enable``
     - 1
     - buffered feedthrough
   * - ``west_scan_in``
     - ``east_scan_out``
     - 4
     - scan chains

.. list-table::
   :header-rows: 1
   :widths: 26 26 12 36

   * - North (input)
     - South (output)
     - Bits
     - Notes
   * - ``north_b``
     - ``south_b``
     - 6 x 8
     - operand lanes
   * - ``north_drain``
     - ``south_drain``
     - 6 x 35
     - southbound slots

``clk`` enters at the middle of the north edge. The east and south outputs come straight from registers. The top
drives four clock enables per tile row from registers in the west strip beside the row, one for each tile, one
cycle ahead of need, and each tile passes the ones for the tiles east of it. The tile's scan chains are
concatenated along each tile row through the four tiles, and ``scan_en`` passes along the row in the same way.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Unit
     - Function
     - Place
   * - operand input
     - two-entry skid buffer per stream, beat pairing, and the pass-two swap of A and B with the one-lane rotation
       folded into its output register
     - northwest corner, beside the stream pins
   * - west and north skew lines
     - lane ``i`` delayed by ``i`` cycles
     - along the array's west and north edges
   * - control line
     - one 23-stage delay line for the control word, tapped for each west lane
     - west strip
   * - train injection
     - one slot tag register per lane, timed from the pass's last beat as it travels the skew lines
     - north and west strips
   * - stream scheduler
     - beat and pass counts, readies, ``op_replay``, idle cycles, the flush after a core reset, tile clock enables
     - northwest corner and west strip
   * - drain capture
     - one register stage for each drain, with the tag checks
     - southeast corner
   * - result buffer
     - three 64 x 256 single-port SRAMs, row ``r`` of half ``h`` at address ``32h + r``, one third of a row per
       SRAM, and one parity bit per word in flip-flops
     - southeast corner
   * - comparator
     - XOR of the pass-two row against the stored pass-one row, reduced to one mismatch bit
     - southeast corner
   * - check scheduler
     - SRAM port arbitration, verdict, retry, fault, buffer halves
     - southeast corner
   * - result output
     - SRAM reads, two-entry output buffer, parity check, 256-bit stream
     - southeast corner, beside the result pins
   * - APB register file
     - ``pclk`` bridge with a toggle handshake, registers in the core domain
     - south edge

The skew-line registers of far lanes also carry the wire from the corner to their row or column, about 15 um a
stage, so the B stream's wrap from the west pins to the north feeder needs no extra stages. The verdict crosses
from the check scheduler to the stream scheduler in two counted register stages. SRAMs, clock gates,
synchronizers and tie cells each sit behind a wrapper (``mac_sram``, ``mac_clock_gate``, ``mac_synchronizer``,
``mac_reset_synchronizer``, ``mac_tie_cell``). The SRAM is the kit's ``fakeram7_64x256``. The kit ships no model
of it, so the project's own model stands in simulation.

Each capture stage checks the tags of every arriving row, counting only slots of its own direction (the last
row and column also carry the other pass's train). A slot of that direction that is not occupied in some lane,
or lanes that disagree on whether such a slot is present, make the tile's verdict a mismatch, so that a lost or
repeated result is caught like a wrong one.

Replay and retry
----------------

A tile runs pass one (``K`` beats), pass two (``K`` beats), and then waits for the comparator's verdict before
the next tile starts. ``op_replay`` is a one-cycle pulse with both readies low, meaning that the next beat is beat
0 of the current tile. The engine pulses it between the passes, for a retry, and once when it starts after a core
reset.

The source's current tile advances only when beat 0 of the next tile has transferred on both streams. The two
streams have separate handshakes, so one of them can move ahead by a few beats. If the current tile advanced
stream by stream, a core reset between the two first beats would leave A on tile ``N + 1`` and B on tile ``N``,
and ``op_replay`` would pair them.

A mismatch replays the tile once, both passes. A second mismatch raises ``fault``, drops the tile, and stops the
engine from starting tiles until software clears the fault. A parity error at the result output also raises
``fault``.

The first-pass result buffer holds two tiles' rows in two halves. A new tile's pass one writes the half that is
not holding the previous checked tile, and may start only once that half has been sent. A retry rewrites the
half of its tile.

Schedule
--------

The stream scheduler paces every pass from one reference beat, the pass's last beat. We call ``H`` the cycle in
which that beat transfers on the later of the two streams, and ``T`` the cycle in which it is in the hop register
of PE ``(0, 0)``. A pair leaves the skid buffers in the cycle after the later of its two handshakes, whatever the
streams did before, so ``T = H + 3`` holds for every pass. Every figure below is counted register by register in
the RTL. The bench's workload run measures the tile period at ``K`` = 64 with both streams always valid and the
result stream always ready. The scheduler's constants follow the array side. With
``PE_SIDE`` = 5 slot 0 reaches the tile inputs in ``T + 21`` and the last beats of two passes stay 40 cycles
apart.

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
wires. The bench's workload run measures 210.0 cycles between ``res_first`` beats. A new tile may start only while the
buffer half it will write is free, so a stalled sink lengthens the period.

Fault latency
~~~~~~~~~~~~~

The last element of a mismatched row is in the last PE's drain register in cycle ``Y - 1``. The capture register
holds it in ``Y``, comparator stage 1 in ``Y + 1``, the row mismatch in ``Y + 2``, the verdict register
(``mismatch_fault``) in ``Y + 3`` and the fault flop in ``Y + 4``. ``fault`` rises 5 cycles after the row
leaves the array, against the limit of 6. On a retry, ``mismatch_fault`` follows the first mismatched row rather
than the tile's last row, so the bound holds for every row. The bench's ``inject`` run holds the fault to this
bound from the retry's last handshake (57 cycles plus the mismatched row).

Retry limit latency
~~~~~~~~~~~~~~~~~~~

The register file counts a retry at the edge that ends the verdict cycle ``T + 76``, so ``since_clear`` holds
the new count in ``T + 77``. The limit compare reads that register, and the fault flop and the ``retry_limit``
cause are set at the edge that ends ``T + 77``. ``fault`` is high from ``T + 78 = H + 81``, one cycle before the
retry's ``op_replay`` in ``H + 82``, where ``H`` is the last handshake of the pass two that mismatched. The
bench checks both figures at the ports.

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
     - STATUS.flushing 0. With enable 1 by ``F + 127``, ``op_replay`` is high in ``F + 129`` and the readies rise
       in ``F + 130``

The southbound train reaches PE ``(i, j)`` no earlier than the edge that ends ``F + 27 + i``, after its last
possible stale pending flag, so every pending PE sees all 24 slots and at most ``i`` of them are taken above it.
The eastbound train follows 48 cycles later, so the two trains never meet, as for two passes. The check side
registers ``flushing`` once and ignores the rows on the array edge while its copy is high, so ``flushing`` must
stay high through ``F + 121``. The flush is 128 cycles, a power of two from a 7-bit counter, with 6 cycles of
margin at the end.
During design, simulations with a checker bound into every PE (not kept in the repository) started the tiles
from eight random states and reset the engine seven times in mid-traffic for 4 cycles, and found no pending
flag, valid control word or present slot in any PE after the flush. The committed bench sees the flush only at
the ports.

Tile clock hold
~~~~~~~~~~~~~~~

The tile clock enables are registered one cycle ahead of the edges they open. Every pair leaving the operand input
and every train window cycle reloads a hold count of 49. A beat in the output register in cycle ``T - 1`` makes its
last change at the edge that ends ``T + 47``, when PE ``(23, 23)`` adds its product and its product stage goes
idle, and the enables stay high through ``T + 48``, one cycle of margin. The last slot of a train leaves 24
cycles after it was injected, well inside the hold. The same design-time checker found no valid control
word or present slot in any PE in a cycle with the tile clocks off.

Minimum core reset
~~~~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 4 ``clk`` cycles. The reset synchronizer asserts ``core_reset`` at once and
releases it two edges after ``rst_n`` rises, so the feed side's registers, which all reset to constants, see it
at two edges or more. The tiles need no reset length at all, because the flush runs after the release. The
mid-traffic runs used exactly 4 cycles.

Check path
==========

The check side sits at the southeast corner, beside the SRAMs and the result pins. It takes every drained row
once, writes pass-one rows into the result buffer, compares pass-two rows against them, decides each tile's
verdict and sends checked tiles on the result stream.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Function
   * - ``mac_drain_capture``
     - one register stage per drain (two instances, south and east) with the slot tag checks
   * - ``mac_result_buffer``
     - three ``mac_sram`` wrappers of the kit's ``fakeram7_64x256`` and the parity flops
   * - ``mac_comparator``
     - the difference of each pass-two row against the stored row, reduced in two stages, the parity of the
       pass-two words and the compare injection
   * - ``mac_check_scheduler``
     - train tracking, SRAM port arbitration, verdict, retry, buffer halves
   * - ``mac_result_output``
     - output reads, a two-entry buffer, the output register, the parity check and the output injection

Capture
-------

The south capture takes ``south_drain`` of tile row 3 (lane ``c`` is column ``c``) and the east capture takes
``east_drain`` of tile column 3 (lane ``r`` is array row ``r``). Both are self-timed by the slot tags. A lane
counts only if its slot is present and its direction bit matches the drain, because the last PE of a lane also
shows the slots of the other direction that pass it. Each lane's data register loads only when its slot counts,
and the present and occupied bits of all lanes are registered every cycle.

In what follows, cycle ``Y`` is the cycle in which a capture register holds a row. The row was in the last PE's
drain register, on the tile outputs, in cycle ``Y - 1``, which is when it leaves the array. Rows of one train
arrive in consecutive cycles, row 0 first.

Two strobes come out of each capture:

* ``row_valid`` in cycle ``Y`` is the OR of the registered present bits, so one lost present bit does not split a
  train.
* ``row_arriving`` in cycle ``Y - 1`` is the present bit of lane 23 before the register. Lane 23 ends at the
  southeast corner for both drains, so this is the earliest and shortest signal of a row, and it times the SRAM
  port one cycle ahead.

The kit's flip-flops only have inverting outputs, so the captured rows leave the stage inverted at no cost.
Pass-two rows travel the drain inverted and therefore come out of the east capture in true polarity. Pass-one rows
come out of the south capture inverted and are stored inverted, so the buffer holds rows in the polarity in which
pass two travels. This saves an inverter per captured bit and per output bit.

While ``flushing`` is high the captures ignore every slot, since the flush trains carry present, empty slots. We
register ``flushing`` once at the corner (``check_flushing``), so the captures start to listen one cycle after it
falls. ``flushing`` must therefore be high in every cycle in which a flush slot is on the tile outputs.

SRAM port
---------

Each SRAM is single-ported, so it serves one access a cycle. Row ``r`` of half ``h`` sits at address ``32h + r``,
and word ``w`` (SRAM ``w``) holds columns ``8w`` to ``8w + 7``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 40

   * - Access
     - SRAMs
     - Cycle
     - Address and data
   * - drain write
     - all three
     - ``Y`` of a pass-one row
     - ``32h + n`` for row ``n``, data from the south capture register
   * - compare read
     - all three
     - ``Y - 1`` of a pass-two row
     - ``32h + n``, the read data meet the captured row in cycle ``Y``
   * - output read
     - one
     - any other cycle
     - the next word of the half being sent

The priority is drain write, then compare read, then output read. The write enable of a drain write comes from a
register loaded from the south ``row_arriving``. The compare read is issued from the east ``row_arriving`` in the
same cycle, which is the one path from the array edge into the SRAM pins within a cycle. It runs from the drain
register of PE (23, 23) in tile (3, 3), next to the SRAMs, through the arbitration logic to the macros' enable
and address pins.

A drain write is only issued while the scheduler waits for a pass-one train, and a compare read only while it
waits for a pass-two train, so the two never meet. An output read waits for a free cycle. A tile's 72 output reads
lose at most 48 cycles to its successor's two trains.

The kit's Liberty for ``fakeram7_64x256`` gives 218 ps from clock to read data, 50 ps of setup and 50 ps of hold
on every input, and a minimum period of 157 ps. It has one typical corner only (0.7 V, 25 C). The project's
simulation model in ``sim/`` writes ``wd_in`` on a rising clock with ``ce_in`` and ``we_in`` high and leaves
``rd_out`` unchanged. With ``ce_in`` high and ``we_in`` low it loads ``rd_out`` from the addressed word.

Comparator
----------

The compare read delivers the stored pass-one row (inverted) in cycle ``Y``, together with the captured pass-two
row. The comparator undoes pass two's lane rotation in wiring (column ``c`` comes from east lane
``(c - 1) mod 24``). Equal results then differ in every bit, so the difference is the XNOR of the two.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Register
   * - ``Y - 1``
     - last PE's drain register, compare read issued
   * - ``Y``
     - capture register, read data valid
   * - ``Y + 1``
     - stage 1: one mismatch bit per column (XNOR and a 32-bit OR), parity of the three pass-two words
   * - ``Y + 2``
     - stage 2: one mismatch bit for the row, including the tag checks
   * - ``Y + 3``
     - verdict register: ``mismatch_fault``, and for the last row ``verdict_pass``, ``verdict_retry`` or
       ``verdict_fault`` with ``tile_passed`` or ``tile_retried``
   * - ``Y + 4``
     - the register file's fault flop

``fault`` therefore rises five cycles after the mismatched row leaves the array, against the limit of six. No stage
was added on the captured row, because the compare read is issued a cycle early. For the last row of a pass, which
leaves the array in ``T + 72``, the verdict register holds the verdict in ``T + 76``.

Verdict and tag checks
----------------------

The scheduler follows the trains. It expects a pass-one train on the south drain, then a pass-two train on the
east drain, and so on. A train ends with its 24th row or with the first cycle without a row. Each of the following
makes the row a mismatch and so the tile's verdict:

* a present slot that is not occupied, or lanes whose present bits disagree (a lost or repeated result)
* a row on the drain that is not expected (a stray row)
* a train that ends before its 24th row
* a pass-two row whose compare read was not issued (its lane 23 was not present)

Rows of both passes go through the comparator's two stages, pass-one rows for their tags only, so every error
reaches the verdict register in the same cycle ``Y + 3``. The scheduler collects them until the last row of the
pass-two train. The verdict is a pass if nothing was seen, a retry on the first failure of a tile, and a fault on
a failed retry. On a retry ``mismatch_fault`` pulses at the first failing row, not at the verdict, so that the
limit of six cycles holds for every row. A train that never arrives is not detected here.

Parity
------

Stage 1 also computes the parity of each 256-bit word of the pass-two row. The three bits are written into the
flip-flops of row ``n`` of the current half (2 halves x 24 rows x 3 words), which hold them from cycle ``Y + 2``. The parity of a
passing tile is thus the parity of its checked data. An output read looks the parity bit up with its address, and
the bit travels with the beat through the buffer into the output register.

The parity of each beat is checked in the cycle ``t`` in which it has entered the output register. ``parity_fault``
pulses in ``t + 1`` and the register file's fault flop rises in ``t + 2``. The beat is sent unchanged, and a beat
that waits in the output register is checked only once.

Buffer halves
-------------

The buffer has two halves, and the scheduler keeps a write half and a full flag per half. The result output keeps
a send half. Both start at half 0 and alternate, so tiles leave in the order in which they passed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Effect
   * - verdict pass
     - the write half is marked full and the write half changes
   * - verdict retry or fault
     - nothing, the retry or the next tile rewrites the same half
   * - last word of a half read for output
     - that half is no longer full, and the send half changes
   * - every cycle
     - ``buffer_free`` is registered as "the write half is not full"

``buffer_free`` is registered in the same cycle as the verdict pulses, from the state after the verdict, so the
feed side can delay both by the same two stages. The next new tile may start only while it is high.

Result output
-------------

Output reads follow the rows of the send half, three words a row. Up to three beats can be outstanding, one read
in flight, two in the buffer and one in the output register, so reads run at one a cycle and the read decision
never looks at ``res_ready``. A read beat goes straight to the output register when the buffer is empty and the
register is free or being taken, otherwise into the buffer. ``res_ready`` only enables the output register and
moves the buffer pointers. ``res_valid`` is gated by the output copy of the core reset synchronizer, which the
pin clears at once, while the output register and the buffer pointers see only the synchronized core reset, at a
clock edge. ``sending`` is high
while a half is full or a beat is outstanding.

Fault injection
---------------

A compare injection forces a difference in bit 0 of column ``compare_lane`` of the next pass-two row. When the
two copies agree this is the same as inverting the bit, and when that bit already differed the row still
mismatches once. An output injection inverts bit ``output_bit`` of the next beat as it enters the output
register, after its parity was taken. Each side pulses ``compare_injected`` or ``output_injected`` in the next
cycle. The arm bits are registered at the corner, and the register file clears them one cycle after the pulse,
so the check side ignores each arm bit for two cycles after an injection, unless it comes from a later write.

A one-bit generation tells the writes apart. The register file toggles ``inject_generation`` at every INJECT
write that covers byte 0, each side registers it beside the arm bit, and each pulse carries the generation of the
arm that it used. The register file clears an arm bit only if that generation is still the current one. An arm
written at the injection's edge or at the edge before it, which the injection could not see, is therefore kept,
and the next row or beat takes it. Two accesses reach the core at least four ``clk`` cycles apart, whatever the
clock ratio, so one bit is enough.

Floorplan
---------

The tile is square and was sized from its first synthesis (23,803 cells, 3,542.6 um2) at 58% utilization: a core
of 78.30 um (290 rows of 1,450 sites) inside a die of 80.46 um. West and east pins are on M4, north and south pins
on M5, each at the position of its lane, so that the wires between neighbours run straight across the channel.
``clk`` is at the middle of the north edge on M5. The tile routes on M2 to M5, and its power grid runs from the M1
and M2 rails to M5 straps at a 5.4 um pitch, which are its power pins.

The top is a rectangle of 411.70 x 421.20 um. The channels between tiles are at most 10 um wide, and each pitch is
the largest that allows this while keeping each tile's rows, sites and M4 and M5 tracks in step with the top's:
90.288 um across (209 steps of 0.432 um) and 88.56 um up (41 steps of 2.16 um). This leaves vertical channels of
9.83 um and horizontal channels of 8.10 um.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Region
     - Size
     - Contents
   * - west strip
     - 30.24 um
     - skew line of the west lanes, control line, train injection for pass two, tile clock enables
   * - north strip
     - 21.06 um
     - skew line of the north lanes and the B stream's wrap from the west pins, train injection for pass one
   * - east strip
     - 30.13 um
     - the eastbound drain's wires to the southeast corner
   * - south strip
     - 54.00 um
     - the three SRAMs at its east end, the drain captures, comparator, check scheduler and result output beside
       them, and the register file and APB bridge further west
   * - vertical channels
     - 9.83 um
     - no standard cells; the rows are cut there
   * - horizontal channels
     - 8.10 um
     - cells only in rows that hold taps

The SRAMs stand unturned or mirrored, flush with the south edge, the last flush with the east edge. Their pins
are all on one edge, on M4, so the first two stand back to back on their pinless edges, and the pin edges of the
second and third face a shared logic channel of 30 um, while the first faces a channel of 15 um. Turned by 90
degrees, neighbouring pins would leave no legal via access.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins
   * - west
     - ``opa``, ``opb`` and ``op_replay`` from the northwest corner down, and the array chains' ``scan_in`` beside
       their tile rows
   * - east
     - ``res`` from the southeast corner up, and the array chains' ``scan_out`` beside their tile rows
   * - south
     - APB, ``pclk``, ``presetn``, ``fault``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the top's own
       chains
   * - north
     - none

The top routes signals on M2 to M7, over the tiles on M6 and M7. Its grid joins the tiles' M5 straps and the
SRAMs' own straps from M6 up to a mesh on M8 and M9, which carry only power. The block's power pins are its M9
straps.

Clock, scan and power
---------------------

The top builds one tree to the sixteen tile clock pins and its own registers, and the tiles' registers at the
array edges must see the same arrival as the top registers they exchange data with. Skew across all tiles'
registers must stay within 100 ps. Each tile has one root clock gate, and synthesis turns the register enables
into further gates. The tile root gates are off whenever nothing is in flight in the array, and the feeders and
skew lines load only on valid beats.

Scan chains are stitched by location after a first global placement: four chains a tile along the tile rows,
concatenated through the four tiles of each row, the top's ``clk`` registers in four chains by region, and the
``pclk`` registers in a chain of their own. No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget
     - Tile
     - Top
   * - cells (planned)
     - 27,000
     - 18,000
   * - static IR drop per rail
     - 1.0%
     - 2.0%
   * - hold buffers
     - under 8% of cell area
     - under 8% of cell area
   * - SLVT cells
     - at most 25%
     - at most 25%

Each SRAM counts 5 mW in the top's IR analysis. The idle power, with the array stalled and the streams idle, must
stay under 15% of the sustained load. The ``pclk`` hold uncertainty of 200 ps means that every ``pclk`` path needs
about 200 ps of minimum delay, so the ``pclk`` domain holds only the bridge. The kit's HB delay cells are allowed
for hold repair there and at the SRAM inputs.

The tile repairs hold after the clock tree, at global route and on the extracted wires, with margins of 10, 20
and 5 ps. The top repairs it on the extracted wires alone, with 5 ps, because the earlier estimates place its
registers about 35 ps later against the tiles' fixed clock-to-output than extraction does. Flat timing counts the
port budgets from the mean arrival over every register, the tiles' included, which lies earlier than the top's
own reference, so ``res_ready`` gets one delay cell behind its port buffer for its 268 registers.

Spare cells
-----------

Both levels of release 1.2 carry spare cells in their base layers, so that a late fix can be
made in metal alone. The spares stand in groups at the points of a grid over the logic that a
fix would touch: the control units and the feeders at the top, and the PE array in the tile.
Each group holds the kit's common gates and one scan flop. Every data input of a group is held
low by the group's own tie cell, and every output is left open. The placement script makes the
groups after global placement and before the scan chains are stitched, under the names of the
spare convention (``spare_<g>_<kind>_<k>``, the tie ``spare_<g>_tie`` and its net
``spare_<g>_tie_lo``). The gates and ties are dont_touch, so repair neither removes nor resizes
them.

Group content
~~~~~~~~~~~~~

We sized a group for the fixes that come late in a project. A changed reset value or an extra
term in an enable or a decode takes one two-input gate and one inverter (``old | new`` is a NOR2
and an inverter, ``old & ~new`` an inverter and a NOR2). An inverted polarity takes one inverter.
A one-cycle delay takes one flop and, since the kit's scan flop has only an inverted output, one
inverter. A choice between an old and a new value takes an AO22 with an inverter on the select,
because the kit has no 2:1 mux. Two two-input gates of each kind and three inverters cover two
such fixes in one place. A group is 12 spare cells and a tie, 1.327 um2.

.. list-table::
   :header-rows: 1
   :widths: 12 26 10 52

   * - Kind
     - Cell
     - Per group
     - Used for
   * - inv
     - ``INVx1_ASAP7_75t_R``
     - 3
     - an inverted polarity, the true value of a spare flop, the select of a mux
   * - buf
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - a new wire or load longer than an x1 gate drives well
   * - nand2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - an extra term in an enable or a decode, a reset value changed
   * - nor2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - an extra term in an enable or a decode, a reset value changed
   * - aoi21
     - ``AOI21x1_ASAP7_75t_R``
     - 1
     - an and-or term in one stage
   * - oai21
     - ``OAI21x1_ASAP7_75t_R``
     - 1
     - an or-and term in one stage
   * - ao22
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - a 2:1 mux, with one of the group's inverters on the select
   * - flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a one-cycle delay
   * - tie
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds every data input of the group low

Placement
~~~~~~~~~

The script finds the units' cells in the globally placed design. Registers carry their unit in
their names. Each combinational cell takes the unit that most of its neighbours carry on nets of
up to 32 pins, from the registers outward, as the layout pictures do. Clock and scan pins cast no
vote.

- A grid covers the core. Every grid square that holds a cell of the units gets a group at its
  middle.
- Where the middle is on a macro, its halo, a blocked row or off the rows, the group goes to the
  square's free unit cell nearest to the middle. A square whose cells all stand over macros
  takes the nearest free place instead.
- At the top, repair puts repeaters of the units' long nets into the horizontal channels, and
  legalization moves there the cells that global placement left over the tiles. The free place
  nearest to each point of a grid of two steps therefore takes a group too, unless one stands
  within two steps of it.
- At the top, the free squares beside those that hold unit cells (sharing a side), whose middle is a
  free place, take a group at their middle too. Repair puts buffers of the units' nets into such
  squares after the groups stand, and there they can lie more than a square from any group.
- A group's cells start on their point, and the legalization after repair spreads them onto free
  sites. The spare flops stay free for the tree builder and repair, so legalization may move them
  like any other flop. After the top's last legalization in the place stage, a spare flop that
  stands more than 4 um from its group's tie goes back to the free sites nearest to that tie.

The tile's pitch of 13.05 um, a sixth of its core, gives one square to each PE. At the top, a
pitch of 30 um puts the grid's points in the middle of the west strip (30.24 um), the north strip
(21.06 um) and both halves of the south strip (54 um).

The bound is the farthest Manhattan distance, between cell centres, from any cell of the units to
the nearest unused spare of each kind in the final database. In the tile it is half a square each
way (13.05 um) and the spread of a group after legalization (about 2 um), with margin. At the top the
control units are held to the same rule on their 30 um squares, 32 um, so that a control unit
without its nearest group fails. The feeders' long nets get repeaters in the horizontal channels,
up to one and a half steps from a group, so the feeders are held to 45 um. A spare 18 um away adds about 3 fF of wire, about 20 ps on an x1 gate at
the slow corner. One 60 um away adds about 10 fF, which the group's buffer should drive.

.. list-table:: Tile
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - groups
     - 36 (6 x 6)
   * - pitch
     - 13.05 um
   * - cells
     - 468 (432 spares and 36 ties)
   * - area
     - 47.8 um2
   * - share of the standard-cell area
     - 1.05% of 4,559 um2
   * - bound
     - 18 um
   * - farthest, measured
     - 14.4 um (flop)

.. list-table:: Top
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - groups
     - 70 (57 in grid squares, 1 beside squares over the tiles, 12 on free rows far from the others)
   * - pitch
     - 30.0 um
   * - cells
     - 910 (840 spares and 70 ties), and 12 revision partners
   * - area
     - 94.4 um2
   * - share of the standard-cell area
     - 1.60% of 5,893 um2
   * - bound
     - 32 um for the control units, 45 um for the feeders
   * - farthest, measured
     - 29.5 um for the control units, 39.7 um for the feeders (a train injection repeater in a channel)

The tables give release 1.2's figures. Release 1.3's release run on ce7de9b placed 36 and 74 groups (at the top
55 in grid squares, 6 in free squares beside them, 1 beside squares over the tiles and 12 on free rows far from
the others), 1.16% and 1.86% of the standard-cell area after global placement. Its tile's farthest unit cell was
14.3 um from a free spare, and at the top the farthest control cell was 30.8 um and the farthest feeder cell
39.5 um from one (run record "Release 1.3"). The spare flops are held beside their groups after the place stage,
the clock tree and the repair before detailed routing, since the tree's legalization once moved one 10.7 um. Before the free squares beside the units took groups and the flops
were held beside their groups, the release run on eadfc0c had a control cell 35.3 um from the nearest free spare
flop, because legalization had moved one group's flop 13 um from its group.

Spare flops
~~~~~~~~~~~

Spare flops are clocked from the level's main clock ahead of every enable gate (in the tile the
net behind its root clock gate, at the top the ``clk`` net), stand on the scan chains, and hold D
low from the group's tie. A fix that uses one then changes only its D and QN wiring, because its
clock branch, scan link and shift timing were built, balanced and checked with the base layers.
An unclocked spare would need a new clock wire in metal, unbalanced and untested, and a flop off
the chains could not be tested after the fix.

The group derives the smallest scan flop, ``SDFHx1``, and repair may give a spare flop a larger
size or another threshold. A spare flop is a link of its scan chain, and the flow times the
links at the functional clock with the scan enable free, so its QN drives the next link across
the spacing of the groups (30 um at the top) and repair sizes it for that wire as for any other
link. Release 1.3 tried keeping the spare flops from repair: a kept flop's scan input and scan
enable could then not be buffered either, hold at the top missed by 73 ps on a chain's first
spare flop, and setup repair stopped on a scan enable it could not reach. A larger size is right
for a fix, too. It has the same function and pins, so a fix wires it exactly as an ``SDFHx1``,
and it drives the fix's new load and the scan link from one QN net, which is the harder case of
the list below. Its D input load is at most twice an ``SDFHx1``'s, which the spare gates that
feed it drive within the distance bounds. At the top, 40 of the 74 spare flops came out as
``SDFHx2`` to ``SDFHx4`` in release 1.3's release run on ce7de9b (32 of 70 in release 1.2), and
all 36 of the tile's stayed ``SDFHx1``.

An ECO that uses a spare flop must still:

- move D from the tie net to the new logic, with any reset value made in that logic, since no
  scan flop has an asynchronous reset
- take the value from QN, which is inverted, through one of the group's inverters or by folding
  the inversion into the logic
- put the enable of a register that must hold into its D logic (an AO22 and an inverter as a mux
  of the old and the new value), since the flop's clock has no enable gate
- leave SI, SE and the link from QN to the next scan stage as they are, and time both modes,
  since the new functional load shares the QN net with that link
- show the new register to the equivalence check and the scan shift check, and give the test
  patterns the new logic

Revision ties
~~~~~~~~~~~~~

Beside each REVISION tie (the ``revision_ties`` pattern of the block's settings) stands a tie of
the other value, ``spare_revision_<bit>``, with its output open, on the adjacent site of the same
row. The script fixes each pair in place before the legalization of the placement stage, so that
no later legalization parts them, and checks after it that every pair abuts. In the run below all
twelve pairs abut in the final database.

Figures
~~~~~~~

The figures come from one build of both levels to GDS with the spare script on the release 1.2
sources (commit e7d7cf3), set beside a build of the same sources without spares. The release run's
own figures are in its run record. Timing is each level's final
report, with extracted wires, in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level, corner
     - Setup WNS, without / with spares
     - Hold WNS, without / with spares
     - Route DRC with spares
   * - tile, slow
     - 4.9 / 5.8
     - 37.3 / 36.1
     - 0
   * - tile, fast
     - 44.3 / 44.4
     - 15.0 / 16.9
     -
   * - top, slow
     - 35.4 / 19.1
     - 34.1 / 27.7
     - 0
   * - top, fast
     - 234.9 / 208.9
     - 9.0 / 10.5
     -

The top's setup slack moves by tens of ps with any change to its placement. Without spares, place
densities of 0.595, 0.605 and 0.61 gave 10.9, 27.7 and 50.8 ps. With spares, pitches of 31 and
32 um gave -22.9 and 16.6 ps, the first on a path from the check scheduler to an SRAM. The floorplan
checks, the spare distance check and the equivalence checks of both levels passed on this build.
Sign-off, the scan shift simulation, flat timing and the clock skew check were not run on it.

Port budgets
------------

The array is sixteen copies of one hardened tile, so every signal between two processing
elements in neighbouring tiles crosses two tile edges and a 10 um channel with no cells in
it. We call that crossing a hop. It starts at a register in the sending tile and ends at a
register in the receiving tile, one clock later. The tile's constraints split the hop into
an output budget and an input budget, and each copy of the tile must meet both on its own.
All delays below count from the mean clock arrival at the tile's registers, as the
constraints do.

One tile serves both speed grades, so its internal times are derived at the faster grade's
period and hold at both. The constraints write each delay as the period less the internal time,
so the same file gives each grade its own delays.

Quantities
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Symbol
     - Value
     - Meaning
   * - T
     - 909 ps
     - Period of ``clk`` in functional mode at the 1.1 GHz grade (1000 ps at the 1.0 GHz grade)
   * - U
     - 30 ps
     - Setup uncertainty of ``clk``
   * - U\ :sub:`h`
     - 10 ps
     - Hold uncertainty of ``clk``
   * - S
     - 60 ps
     - Skew between the mean arrivals of two neighbouring tiles
   * - W
     - 2 ps
     - Delay of 10 um of M4 or M5 across a channel, with the receiving pin
   * - t\ :sub:`out`
     -
     - Clock to output pin, inside the sending tile
   * - t\ :sub:`in`
     -
     - Input pin to the capturing register, setup included, inside the receiving tile

We allow 60 ps for S. The top's tree reaches the sixteen tile clock pins within about 30 ps
of each other, and the 5% derates, taken early on one side and late on the other, cost
another 30 ps on the roughly 300 ps of tree that two tiles do not share.

Setup
~~~~~

A hop closes when

    t\ :sub:`out` + W + t\ :sub:`in` + S + U <= T.

The tile's constraints give an output delay D\ :sub:`out` and an input delay D\ :sub:`in`,
and the tile meets them when t\ :sub:`out` <= T - U - D\ :sub:`out` and
t\ :sub:`in` <= T - U - D\ :sub:`in`. Putting these into the hop gives

    D\ :sub:`out` + D\ :sub:`in` >= T - U + W + S = 941 ps.

The internal times then add up to at most 2 (T - U) - 941 = 817 ps. Release 1.2's tile, timed
at 909 ps, used about 207 ps for its slowest output and 540 ps for its slowest input, 747 ps
together. We set t\ :sub:`out` to 215 ps and t\ :sub:`in` to 575 ps, 790 ps, which leaves
27 ps for what the estimates above miss. An output comes straight from a register, so its
clock-to-output, the register's place in the tile's clock tree and a buffer make up
t\ :sub:`out`. An input passes the drain select, about eight gate levels with fan-outs of 35,
before it reaches its register, so the input side takes most of the hop. At the 1.0 GHz grade
the same internal times leave 91 ps more to the hop.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Budget
     - Delay in the constraints
     - Internal time
     - Meaning
   * - Lane outputs (``east_*``, ``south_*``, ``east_scan_out``)
     - T - 245 ps
     - 215 ps
     - t\ :sub:`out`
   * - Lane inputs (``west_*``, ``north_*``, ``west_scan_in``)
     - T - 605 ps
     - 575 ps
     - t\ :sub:`in`

In shift mode the same internal times hold at the 10 ns period, so the delays there are the
shift period less 245 ps and 605 ps.

Clock enable feedthrough
~~~~~~~~~~~~~~~~~~~~~~~~

The west strip registers four root clock enables for each tile row. Bit c enters tile
(r, 0) as ``west_clock_enable[c]`` and passes c tiles, each of which hands bits 3 to 1 of
its west port to bits 2 to 0 of its east port, before it reaches the root clock gate of
tile (r, c). The longest chain, for column 3, closes when

    t\ :sub:`src` + 3 (F + W) + W + t\ :sub:`en` + S + U <= T,

where F is the delay through one tile from ``west_clock_enable`` to ``east_clock_enable``,
t\ :sub:`src` is the top's clock-to-output of the enable register, and t\ :sub:`en` is the
time from ``west_clock_enable[0]`` to the root gate's enable pin, setup included. The root
gate is clocked ahead of the tile's registers by the tile's own clock tree, and t\ :sub:`en`
has to cover that too.

With release 1.0's split (t\ :sub:`src` 220 ps, F 80 ps, t\ :sub:`en` 440 ps) the chain adds up
to 998 ps, 89 ps over the faster grade's period. Release 1.2's tile, timed at 909 ps, showed a
feedthrough of about 56 ps and 327 ps from ``west_clock_enable[0]`` to the root gate. We hold
t\ :sub:`src` to 200 ps, give t\ :sub:`en` 370 ps and bound F at 70 ps, so that

    200 + 3 (70 + 2) + 2 + 370 + 60 + 30 = 878 ps <= 909 ps,

with 31 ps to spare. The constraints express it as port delays. All four enable inputs get
D\ :sub:`en` = T - U - 370 ps, which leaves t\ :sub:`en` = 370 ps, and the enable outputs get
T - U - F - D\ :sub:`en` = 300 ps at either period, so that a path from an enable input to an
enable output meets setup only within 70 ps. The top's own part, t\ :sub:`src` and the wires,
is timed at the top against the tile's timing model, and flat timing checks the whole chain. Both ends of that path count from the
clock edge itself, not from the tile's registers, since a port-to-port path would otherwise be
charged the derates of the reference register's clock path, some tenth of the tree's latency.

The scan enable passes through the tile too, from ``west_scan_enable`` to ``east_scan_enable``.
It is held in both modes and changes only between shift and capture, at the test clock, so
we give its feedthrough 300 ps and its tree 440 ps: the input delay is T - U - 440 ps and the
output delay 440 ps - 300 ps = 140 ps. In functional mode the scan enable is held low, so
neither grade's period binds it.

Hold
~~~~

Both tiles see the same edge, so a hop keeps hold when

    t\ :sub:`out,min` + W + t\ :sub:`in,min` >= h + U\ :sub:`h` + S\ :sub:`h`,

with h the capturing flop's hold time and S\ :sub:`h` the skew between the tiles at the fast
corner. There the trees are about a third faster than at the slow corner, so we allow 40 ps:
30 ps from the top's tree and 10 ps from the derates. The minimum delays of the constraints
make each tile meet t\ :sub:`out,min` >= U\ :sub:`h` - D\ :sub:`out,min` and
t\ :sub:`in,min` >= h + U\ :sub:`h` - D\ :sub:`in,min`.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Budget
     - Minimum delay
     - What the tile must give
   * - Lane outputs
     - 0 ps
     - t\ :sub:`out,min` >= 10 ps
   * - Lane inputs
     - -35 ps
     - t\ :sub:`in,min` >= h + 45 ps
   * - ``east_scan_out``
     - -20 ps
     - t\ :sub:`out,min` >= 30 ps, a clock-to-output and an inverter at the fast corner
   * - ``west_scan_in``
     - -15 ps
     - t\ :sub:`in,min` >= h + 25 ps
   * - Enable inputs, ``west_scan_enable``
     - 0 ps
     - t\ :sub:`en,min` >= h + 10 ps
   * - Enable outputs, ``east_scan_enable``
     - 10 ps
     - F\ :sub:`min` >= 0 ps

Both splits give 57 ps against the 50 ps that the hop needs. Until release 1.2 the lanes used
the scan links' split. At 909 ps that put a delay cell in place of the port buffer on the
slowest outputs, which cost them about 60 ps of setup at the slow corner and made them the
tile's worst paths. The lane inputs pass the port buffer and an enable multiplexer or the drain
select on their way in, so the 20 ps more asked of them costs few hold buffers. The scan links
have no logic on either side and keep the even split. The enable
chain ends at a root gate whose clock comes ahead of the registers, so its hold is met with
room, and a feedthrough only has to be no faster than a wire.

Top level ports
~~~~~~~~~~~~~~~

The engine's own ports take the budgets of the specification's limits. Each is the
external part of the period, counted from the mean clock arrival of the port's clock.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Input max
     - Output max
     - Load
   * - ``opa_*``, ``opb_*``, ``op_replay``
     - ``clk``
     - 450 ps
     - 450 ps
     - 5 fF
   * - ``res_*``
     - ``clk``
     - 500 ps
     - 500 ps
     - 5 fF
   * - ``fault``
     - ``clk``
     -
     - 550 ps
     - 10 fF
   * - ``apb_*``
     - ``pclk``
     - 4.0 ns
     - 4.0 ns
     - 5 fF
   * - ``scan_in``, ``scan_out`` bits 19 to 0
     - ``clk``
     - 400 ps
     - 500 ps
     - 5 fF
   * - ``scan_in``, ``scan_out`` bit 20
     - ``pclk``
     - 4.0 ns
     - 4.0 ns
     - 5 fF
   * - every port in shift mode
     - own
     - 3.0 ns
     - 3.0 ns
     - 5 fF

The budgets are the same in picoseconds at both speed grades, so the block keeps 91 ps less
inside it at 1.1 GHz. The clk scan chains carry nothing in functional mode, and their inputs
run straight into the first tile of a row, whose input budget takes most of a cycle, so they
keep 100 ps more inside the block than the result stream. Minimum delays are 0 ps. Every input
is driven by a ``BUFx4_ASAP7_75t_R``. The resets ``rst_n`` and ``presetn`` are asynchronous in
functional mode. Every path from either pin is bounded to one core period (1.0 ns or 909 ps by
grade), counted from the clock's source, with no hold check. That covers the
clears of the reset synchronizers and the assertion that reaches ``opa_ready``, ``opb_ready``,
``op_replay`` and ``res_valid`` through them, which also keeps those outputs' own budget. The
one exception is ``presetn`` to ``apb_pready``, which is not timed, since the APB master that
samples ``apb_pready`` is held in reset by the same pin. Every path between ``clk`` and
``pclk`` is bounded to one core period as well, with no hold check. In shift mode the resets reach the
logic directly and take the shift budget.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Contents
   * - ``mac_engine``
     - the top level, one rectangle, with the 16 tiles, the feeders, the result buffer, the comparator, the
       schedulers and the APB register file
   * - ``mac_tile``
     - the hardened partition of 6 x 6 PEs, placed 16 times unchanged

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 40

   * - Clock
     - Port
     - Period
     - Clocks
   * - ``clk``
     - ``clk``
     - 909 ps (1.1 GHz grade) or 1.0 ns (1.0 GHz grade) in func, 10 ns in shift
     - the array, feeders, SRAMs, schedulers, register file and the core end of the APB bridge
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - the APB bridge only

The modes are func and shift. In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
``clk`` and ``pclk`` are asynchronous. Every flip-flop uses a synchronous reset, if any, because the kit's scan
flip-flops have none. Only the ``pclk`` reset synchronizer and the output copy of the core reset synchronizer
keep asynchronous flip-flops, which ``test_mode`` bypasses.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB bridge. ``rst_n`` reaches the core's registers through
a plain two-flop synchronizer, so they see its assertion and its release at clock edges, and ``presetn`` clears
the ``pclk`` side of the bridge asynchronously and reaches the core end through a plain synchronizer in ``clk``.
No register of the core clock therefore sees a reset change inside a cycle, also where that reset does not clear
it, such as the register file under ``presetn``. The handshake outputs are gated by flops that each pin clears at
once, so no port accepts a transfer in the cycle a reset arrives.

The tiles have no reset pin. Their control bits (control words, pending flags, drain tags) are cleared by
flushing once ``rst_n`` is released, while the readies and ``op_replay`` stay low and STATUS.flushing is 1. During
the flush the top keeps the tile clocks enabled, drives idle control words until every stale control word has left
the array, then sends a southbound train of present, empty slots into all north lanes, and at least 48 cycles
later an eastbound train into all west lanes. Every pending flag, stale or set by a stale control word, finds an
empty slot of its direction, and every stale slot leaves the array. The captures at the southeast corner ignore
the flush. Because the flush runs after the release, ``rst_n`` itself needs only the length that the synchronizer
and the synchronous resets need. The schedule below gives the flush length and the minimum reset lengths.

After a core reset the engine knows of no tile and CONTROL.enable is 0, so nothing is accepted until software
has written DEPTH, put the source and the sink on the same tile boundary, and set enable. A reset value of the
depth alone must never start a tile, or a source still holding a deeper tile would be split into wrong tiles.
When the flush is over and enable is 1, the engine pulses ``op_replay`` once and raises the readies in the next
cycle. Tiles that were checked but not yet sent are lost, and ``res_first`` lets the sink drop a cut tile.

The core end of the APB handshake is reset by ``presetn`` synchronized into ``clk``, not by ``rst_n``. While
the core reset is asserted it answers every request with an error flag beside its acknowledge, which the bridge
returns as ``apb_pslverr``. If the core end followed ``rst_n``, a reset of one side alone would leave the
request and acknowledge toggles out of step, and the core would repeat or invent an access.

APB bridge, register file and resets
====================================

The APB slave is split across the two clocks. The ``pclk`` domain holds only the bridge (``mac_apb_bridge``),
which takes a transfer, holds it in registers and returns the answer. Everything else sits in the core clock
domain: the core end of the bridge, which performs the access, and the register file (``mac_register_file``),
which holds the registers of the map in the Registers section of the interface description and the flop that
drives ``fault``. The two ends talk over a toggle handshake, with one two-flop synchronizer
(``mac_synchronizer``) in each direction.

Retry limit
-----------

RETRY_LIMIT, added in release 1.1, is held in four registers of the register file: ``limit`` (8 bits),
``since_clear`` (8 bits), the ``retry_limit`` cause and a flag that a compare injection was made into the current
tile. All four are reset by the core reset only, ``limit`` to 16 from release 1.2.1 on and the others to 0. The
flag is set by ``compare_injected`` and cleared by the verdict of the attempt, whatever it is. The verdict arrives
at least two cycles after the injection into the last pass-two row, and the next pass two starts long after it, so
the flag is read in the verdict cycle of the attempt that it belongs to. An injection into a retry sets the flag
too, and that retry's verdict, a pass or a fault, clears it again before any other retry is counted. The check
scheduler passes a fault verdict to the register file for this, beside the pass and retry verdicts that the
counters take.

In each cycle the count is first zeroed if a write of 1 to FAULT bit 0 or a write to RETRY_LIMIT with byte 0
is made, and a retry without the flag then adds one unless the count after any zeroing is 255. A core reset holds
the count at 0. The limit compare reads the registered count, so a retry is seen one cycle after it is counted.
The fault flop and the cause are set when the limit is not 0, the count is at the limit or above it, and no
zeroing is made in that cycle. Because the clear zeroes the count in the same cycle, a write of 1 to FAULT bit 0
leaves the flop clear whatever the count was, unless a mismatch or parity fault arrives in that cycle.

The four registers are 18 flops (8, 8, 1 and 1). Release 1.1's ECO put them on one of the top's ``clk`` chains,
which became longer by 18. From release 1.2 on they are ordinary source, and the scan chains take them by
location like every other register.

Revision (release 1.2)
----------------------

REVISION holds no register. Each of its twelve bits is driven by a tie cell of its own in the register file, and
the read multiplexer takes the bits like those of any other register. The three fields are named constants in
``mac_register_file`` (``REVISION_MAJOR``, ``REVISION_MINOR`` and ``REVISION_STEP``), so a release changes one
line of the source.

Every bit is a ``mac_tie_cell`` wrapper around the kit's ``TIEHIx1_ASAP7_75t_R`` for a 1 or its
``TIELOx1_ASAP7_75t_R`` for a 0. Both branches of the wrapper give the kit cell the same instance name, so a
change of value changes only its master. In the netlists the tie of bit ``n`` is

    ``u_register_file.g_revision[n].u_revision_tie.g_tie.tie_cell``

The layout places a tie cell of the other value, with its output open, beside each of the twelve. A metal-only
ECO changes a bit by moving the bit's net from its tie cell to the one beside it. No gate is added, because the
read logic already takes the bit from the net.

This works only while synthesis keeps the twelve ties apart and does not fold their constants into the read
logic. With the constant folded, a bit at 0 would have no term in the read multiplexer, and moving its net to a
tie of value 1 would change nothing that reaches ``apb_prdata``. The fix would then need new gates on the read
path. Synthesis keeps every kit cell that the source instantiates, and it did not fold a tie's constant into the
logic behind it, so the synthesis script holds the ties with no setting of its own. We checked this on the
release 1.2 RTL after synthesis and placement of the top.

* The placed netlist holds the twelve ties under the names above, each driving its own net into a gate of the
  read multiplexer, and a spare tie of the other value beside each.
* For each bit in turn, the equivalence checker proved the placed netlist with that tie's master swapped equal
  to the RTL with that bit inverted. The same swap of bit 0, checked against the unchanged RTL, was found
  unequal.

The twelve swap runs were scratch runs and are not kept as a target. The routed netlist was not checked.

Release 1.2.1
-------------

The safety concept asks that a part whose software never writes RETRY_LIMIT still has the retry-limit cause.
From release 1.2.1 on a core reset therefore sets ``limit`` to 16 instead of 0, so that such a part faults at the
16th counted retry. Software can still write 0 to turn the cause off, and ``since_clear`` and the cause still
reset to 0. The interface description's Retry limit section gives what software must do about it.

The change is made in metal on release 1.2's routed top. No cell is added, removed, moved or resized, and only
spare cells and the wires and vias to them change.

* ``limit`` at 0 and at 16 differ in bit 4 alone. The data input of that bit's flop becomes the OR of its old
  data net with the core reset, built from a spare NOR2 and a spare inverter near the register file, so the
  flop loads 1 at every edge while the core reset is asserted. The flop's clock is not gated, and the bit keeps
  its polarity, so the equivalence checker pairs it with the patched RTL as before.
* REVISION's bit 0 moves from its TIELO cell to the TIEHI beside it, as the Revision section describes, and
  REVISION reads 0x121.

Handshake
---------

We start a transfer at the first rising ``pclk`` edge with ``apb_psel`` high while the bridge is idle, which is
normally the edge that ends the setup phase. At that edge the bridge registers the word address, the direction,
the strobes and the write data, and flips its request toggle. These registers do not change again until the
acknowledge has come back, so the core end reads them directly as data qualified by the synchronized toggle.

The core end sees the request when the synchronized toggle, three flops on, differs from its acknowledge toggle.
In that cycle it drives ``access`` to the register file for one clk cycle, and at the next edge it registers the
read data and the error flag and flips the acknowledge toggle. Read data and error then stay unchanged until the
next request, so the ``pclk`` side copies them as qualified data once the acknowledge has crossed. One 32-bit
``pclk`` register carries the write data in and the read data out, because the write data is no longer needed
once the core has acknowledged.

``apb_pready`` comes from a register and is high for exactly one cycle, always inside the access phase.
``apb_prdata`` and ``apb_pslverr`` come from registers too.

Cycle counts
~~~~~~~~~~~~

With ``clk`` at 909 ps or 1.0 ns and ``pclk`` at 10 ns every access, read or write, takes 5 ``pclk`` cycles: the setup
cycle and four access cycles, so three wait states. Back-to-back transfers need no idle cycle between them.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - ``pclk`` edge
     - ``clk`` edge
     - Event
   * - P0
     -
     - Setup phase ends. Request registered, request toggle flips
   * -
     - C1 to C3
     - Request toggle passes the three synchronizer flops
   * -
     - C4
     - Register access. Read data, error and acknowledge toggle registered (C5 if the first flop resolves late)
   * - P1, P2
     -
     - Acknowledge toggle passes the two synchronizer flops
   * - P3
     -
     - Read data and error copied into the ``pclk`` registers, ready set
   * - P4
     -
     - The master samples ``apb_pready`` high and the transfer ends

The core end acts at the fourth ``clk`` edge after P0 (the fifth after a late resolution), between 2.7 and 5 ns
after P0. The acknowledge therefore reaches the first ``pclk`` synchronizer flop more than 4 ns before P1, and
the count does not depend on the phase between the clocks. A crossing path from the ``pclk`` request registers
to the core has at least three ``clk`` periods, so the crossing limit of one core period covers it.

The request passes three flops, not two, because of ``presetn``. It clears the request toggle at the next
``pclk`` edge, which may follow at once, and it reaches the core end through a two-flop synchronizer. With one
flop more on the request, the reset always arrives first, whichever flops resolve late, so the core end never
takes a toggle that the reset moved for a new request.

A transfer whose setup phase falls in the first ``pclk`` cycle after ``presetn`` rises takes 6 cycles, because
the bridge is still held in reset for two edges. It takes the transfer up in its access phase.

The race test of the core end's reset (``tests/races``) measures every access that no reset cuts, with ``clk`` at
1.0 ns and ``pclk`` at 10.02 ns, so that the phase drifts by 20 ps a ``pclk`` cycle: 154 transfers with setup
phases in all 50 bins of 20 ps, 139 of them of 5 cycles and the 15 first transfers after ``presetn`` of 6. The
909 ps period was not simulated. Before the third synchronizer flop, a scratch unit simulation had given the same
counts for 2,569 and 189 transfers.

Clock ratio
~~~~~~~~~~~

The interface allows ``clk`` down to five times the frequency of ``pclk``, and asks for ``presetn`` of at least 4
``clk`` cycles besides its 4 ``pclk`` cycles. Two steps of the ``pclk`` side rely on the core end having acted, or
being in reset, by the time it acts itself, and the ratio covers both.

* A ``presetn`` that falls after P0 clears the shared data register at the next ``pclk`` edge, while a pending
  write still takes its data from there. The core end acts at most four ``clk`` periods and a resolution window
  after P0, which at a ratio of five is at least one ``clk`` period before P1. The write is then performed with
  its own data, or not at all once the core end's reset has arrived. The same margin brings the acknowledge to
  the first synchronizer flop at P1, so the cycle counts above hold at every allowed ratio.
* After ``presetn`` the first transfer is acknowledged as soon as the synchronized acknowledge equals its request
  toggle, so the core end's cleared toggle must have crossed by then. The core end clears it at most four ``clk``
  periods after ``presetn`` falls, within 0.8 ``pclk`` periods at a ratio of five, and the value has crossed the
  two synchronizer flops by the first ``pclk`` edge after the ``pclk`` side's release, the edge that takes the
  first transfer up.

With a slower ``clk`` the first step can perform an abandoned write with data 0, and the second can end the first
transfer after a short ``presetn`` in its third cycle, before it has reached the core end. The 4 ``clk`` cycles of
``presetn`` match the minimum of ``rst_n``. At the lowest ratio 4 ``pclk`` cycles are at least 20 ``clk`` cycles, so
the ``pclk`` figure always gives them.

The race test runs at a ratio of ten only. A scratch copy of it with ``clk`` at 2.0 ns and ``pclk`` at 10.04 ns
passed both runs, with 74 transfers of 5 cycles and 15 of 6 in the write run.

Registers per domain
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Part
     - Registers
     - Clock
   * - Bridge, ``pclk`` side
     - 53
     - ``pclk``
   * - ``presetn`` synchronizer into ``pclk``
     - 2
     - ``pclk``
   * - Bridge, core end
     - 37
     - ``clk``
   * - Register file
     - 118
     - ``clk``
   * - ``rst_n`` synchronizer with its output copy, bridge reset synchronizer
     - 6
     - ``clk``

The ``pclk`` side holds the request toggle, the waiting and ready flags, the word address (10), direction,
strobes (4), data (32), the error flag and the two acknowledge synchronizer flops. A trial synthesis of the APB
side alone kept 52 of them, because no register uses byte 3 of the strobes. The ``pclk`` domain stays far below
its limit of about 100 registers, which matters because every ``pclk`` path needs about 200 ps of minimum delay.

Register file details
---------------------

The map and the access rules are those of the interface description. A few cases are decided in the RTL and
are stated here because the map does not fix them.

* A write to DEPTH is checked after the strobes are applied to bits 15:0. Strobes 3 and 2 alone never refuse a
  write, because they change no field.
* A write to FAULT with bit 0 set clears ``fault`` and both causes. A cause that arrives in the same cycle is
  kept, so ``fault`` stays high with that cause.
* A write to INJECT that covers byte 0 sets both arm bits from the data, even in the cycle in which an injection
  is made. Without byte 0 the injection clears its arm bit, unless it used an arm older than the last write, as
  the Fault injection section describes.
* ``compare_lane`` is stored as written, 0 to 31. The check side decides what a lane above 23 does.
* STATUS.blocked is the ``fault`` flop itself.
* Counters wrap at 2^32. A counter read in the cycle it increments returns the old value.
* REVISION holds no register, so a core reset leaves it as it is. A read of it while the core reset is
  asserted is still refused, as every access then is.

Reset synchronizers
-------------------

``mac_reset_synchronizer`` releases its output at the second rising clock edge after its input rises. It asserts
the output in one of two ways. With a synchronous assertion two plain flops sample the input, so the output also
falls at the second rising edge after the input falls. With an asynchronous assertion the input clears the two
flops at once. Every other flop uses its domain's synchronizer output as a synchronous reset. An asynchronous
assertion may reach only registers that the reset clears, because a register that it does not clear would see
its enable or data move inside a cycle. The core clock therefore takes both resets with a synchronous
assertion. The core synchronizer keeps a copy with an asynchronous assertion that gates only the handshake
outputs, which must fall as soon as the pin does, and releases on the same edge as the output unless the release
falls in the window where a synchronizer may take one more cycle. In test mode the outputs follow the reset pin
directly, so that scan controls the reset and the asynchronous flops stay out of the chains.

.. list-table::
   :header-rows: 1
   :widths: 24 10 18 18 30

   * - Instance
     - Clock
     - Input
     - Assertion
     - Resets
   * - ``u_core_reset_synchronizer``
     - ``clk``
     - ``rst_n``
     - synchronous, with an asynchronous output copy
     - Every core register, the register file included. Its output copy gates the core's handshake outputs
   * - ``u_apb_reset_synchronizer``
     - ``pclk``
     - ``presetn``
     - asynchronous
     - The ``pclk`` side of the bridge, whose registers it clears. Its output also gates ``apb_pready``
   * - ``u_bridge_reset_synchronizer``
     - ``clk``
     - output of ``u_apb_reset_synchronizer``
     - synchronous
     - The core end of the bridge

The core end is reset by ``presetn`` and never by ``rst_n``. Its synchronizer takes the ``pclk`` synchronizer's
output rather than the ``presetn`` pin, so the core end leaves reset only after the ``pclk`` side has been held
in reset for at least two ``pclk`` edges. Both ends are therefore idle, with both toggles at 0, whenever the core
end starts again.

What each reset clears
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone returns the register file to its reset values. The bridge carries on: a request that reaches the
core end while the core reset is asserted is answered with an error, read data 0 and no access to the register
file. The core reset is asserted from the second ``clk`` edge after ``rst_n`` falls until the second edge after
it rises (either one cycle later after a late resolution), and the core end refuses every access that it performs
at an edge of that span, the release edge included, so an access in the two cycles before the release is
refused too. The first access after that is served normally. An access that the core end performs before the
core reset is asserted is served whole, and a write then made completes without an error and is lost to the
reset. Because the core end keeps its toggle, no access is repeated when ``rst_n`` is released.

``presetn`` alone returns both ends of the bridge to idle and drops ``apb_pready`` at once, so the access in
progress is abandoned. The core end takes the reset two or three ``clk`` edges later. If the access had reached the
core end by then, it has taken effect whole, and otherwise it has no effect. The register file and the engine are
not touched.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The Resets section of the interface description gives 4 ``clk`` cycles for ``rst_n``, and 4 ``pclk`` cycles and 4
``clk`` cycles for ``presetn``. Both are margins over what the design needs.

* ``rst_n`` must be low across three rising ``clk`` edges. The plain synchronizer may miss the first of them,
  and then holds the core reset until the second edge after the pin rises, so every core register sees at least
  two reset edges. A shorter pulse may pass unseen by the logic while the output copy drops the handshake outputs
  for a cycle, which is why the interface asks for more.
* ``presetn`` must only clear the ``pclk`` synchronizer. The ``pclk`` side then sees at least two reset edges,
  which clears its request toggle. The synchronizer's output stays low for at least one ``pclk`` period, which is
  five ``clk`` periods or more at the interface's lowest clock ratio, so the core end's synchronizer samples it
  low and the core end clears its acknowledge toggle. The core end stays in reset until two ``clk`` edges after
  the ``pclk`` side is released, which flushes the request synchronizer, and the cleared acknowledge crosses
  before the first transfer is compared, as the Clock ratio section derives.

The chained bridge reset is what makes short ``presetn`` pulses safe. With the core end's synchronizer fed from
the ``presetn`` pin, a pulse shorter than one ``pclk`` period could let the core end miss the reset, or leave
reset while the request toggle still holds its old value, and the core end would then repeat the last access.
This follows from the RTL. Pulses shorter than the interface's minimum were not simulated for the synchronous
assertion.
