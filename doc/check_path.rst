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
moves the buffer pointers. ``res_valid`` is gated by the asynchronously asserted core reset. ``sending`` is high
while a half is full or a beat is outstanding.

Fault injection
---------------

A compare injection forces a difference in bit 0 of column ``compare_lane`` of the next pass-two row. When the
two copies agree this is the same as inverting the bit, and when that bit already differed the row still
mismatches once. An output injection inverts bit ``output_bit`` of the next beat as it enters the output
register, after its parity was taken. Each side pulses ``compare_injected`` or ``output_injected`` in the next
cycle. The arm bits are registered at the corner, and the register file clears them one cycle after the pulse,
so the check side ignores each arm bit for two cycles after an injection.
