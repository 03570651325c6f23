Specification of the MAC engine
===============================

The MAC engine is a 24 x 24 output-stationary systolic array of signed INT8 multiply-accumulate PEs for an
automotive NPU, built in the ASAP7 kit for a 1.0 GHz core clock. Each 24 x 24 INT32 output tile ``C = A x B``
is computed twice, in two passes whose operands are swapped and rotated, so that every result is produced by two
different PEs and drained over two different paths. A comparator checks the second pass against the first. A
tile that mismatches is computed once more, and a second mismatch raises ``fault`` to the safety manager.

The array is built from sixteen copies of one hardened tile of 6 x 6 PEs (``mac_tile``), placed in a 4 x 4 grid.
The top level (``mac_engine``) feeds the operands, buffers and checks the results, and holds the APB register
file. The NPU carries eight engines.

What is seen at the ports and registers is specified in the interface document. This document covers how the
engine works, its schedule, floorplan and clocking.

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
from the check scheduler to the stream scheduler in two counted register stages. SRAMs, clock gates and
synchronizers each sit behind a wrapper (``mac_sram``, ``mac_clock_gate``, ``mac_synchronizer``,
``mac_reset_synchronizer``). The SRAM is the kit's ``fakeram7_64x256``. The kit ships no model of it, so the
project's own model stands in simulation.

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
     - 1.0 ns in func, 10 ns in shift
     - the array, feeders, SRAMs, schedulers, register file and the core end of the APB bridge
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - the APB bridge only

The modes are func and shift. In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
``clk`` and ``pclk`` are asynchronous. Every flip-flop uses a synchronous reset, if any, because the kit's scan
flip-flops have none. Only the reset synchronizers keep asynchronous flip-flops, which ``test_mode`` bypasses.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB bridge. Each is asserted asynchronously and released
through a synchronizer in its own domain, and ``presetn`` is also synchronized into ``clk`` for the core end of
the bridge. The handshake outputs are gated by the asynchronously asserted reset, so no port accepts a transfer
in the cycle a reset arrives.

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
When the flush is over and enable is 1, the engine pulses ``op_replay`` once and raises the readies. Tiles that
were checked but not yet sent are lost, and ``res_first`` lets the sink drop a cut tile.

The core end of the APB handshake is reset by ``presetn`` synchronized into ``clk``, not by ``rst_n``. While
``rst_n`` is asserted it answers every request with an error flag beside its acknowledge, which the bridge
returns as ``apb_pslverr``. If the core end followed ``rst_n``, a reset of one side alone would leave the
request and acknowledge toggles out of step, and the core would repeat or invent an access.
