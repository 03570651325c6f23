Interface of the MAC engine
===========================

The engine has two operand streams with a replay request, one result stream, a fault output and an APB4 slave.
Everything except the APB slave is synchronous to ``clk``. The APB slave is synchronous to ``pclk``, which is
asynchronous to ``clk``. Widths below are for ``PE_SIDE`` = 6, an array side of 24.

This description is of release 1.3. Releases 1.0 to 1.2.1 have the same ports, and where they differ the text
and the register map name the release that added a register, field or cause.

Release 1.3 is sold in two speed grades of the same silicon, with ``clk`` at 1.0 GHz or at 1.1 GHz. The grade
belongs to the part and is set by the NPU's test, not by the block, so REVISION reads the same in both. Every
latency and cycle count below holds at both grades, and the port budgets of the integration notes are the same
in picoseconds.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz or 1.1 GHz by the part's grade in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``opa_valid``, ``opa_data``
     - in
     - 1, 192
     - clk
     - A stream. Lane ``i`` (bits ``8i+7:8i``) of beat ``k`` carries ``A[i][k]``, signed
   * - ``opa_ready``
     - out
     - 1
     - clk
     - A stream ready
   * - ``opb_valid``, ``opb_data``
     - in
     - 1, 192
     - clk
     - B stream. Lane ``j`` of beat ``k`` carries ``B[k][j]``, signed
   * - ``opb_ready``
     - out
     - 1
     - clk
     - B stream ready
   * - ``op_replay``
     - out
     - 1
     - clk
     - One-cycle pulse: the next beat on each stream is beat 0 of the current tile
   * - ``res_valid``, ``res_data``
     - out
     - 1, 256
     - clk
     - Result stream. Eight INT32 results a beat
   * - ``res_first``, ``res_last``
     - out
     - 1, 1
     - clk
     - Beat 0 and beat 71 of a result tile
   * - ``res_ready``
     - in
     - 1
     - clk
     - Result stream ready
   * - ``fault``
     - out
     - 1
     - clk
     - Fault to the safety manager, a level held until cleared over APB
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously, released through a synchronizer
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - pclk
     - Write data, byte strobes, protection (``apb_pprot`` is ignored)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - pclk
     - Read data, ready, error
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - Scan shift enable and test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21, 21
     - clk, pclk
     - Scan chains. Bits ``4r+3:4r`` run through tile row ``r`` of the array, bits 19:16 are the top's ``clk``
       chains and bit 20 its ``pclk`` chain

All outputs come from registers, except that the handshake outputs ``opa_ready``, ``opb_ready``, ``op_replay`` and
``res_valid`` are also gated by flops that ``rst_n`` clears at once, and ``apb_pready`` by flops that ``presetn``
clears at once. No port accepts a transfer in a cycle in which the logic behind it is in reset.

Operand streams
---------------

Both streams follow the usual valid and ready rules: a beat transfers at a rising edge of ``clk`` at which valid
and ready are both high, and once valid is high the source holds valid and data until the beat transfers. The two
streams are independent. The engine pairs beat ``k`` of A with beat ``k`` of B internally, so one stream may run
ahead of the other.

A beat waits for its partner from the cycle after its transfer up to and including the cycle in which it is
paired. The engine pairs the oldest waiting beat of each stream in every cycle in which both streams have a beat
waiting. During a pass, from the cycle in which a stream's ready rises for beat 0 until that stream's last beat of
the pass has transferred, the ready is high in exactly those cycles in which fewer than two beats of the stream
wait. The ready is registered, so it is set by the count that the transfers and the pairing of the previous cycle
left. For example, when two B beats wait and an A beat waits, a pair leaves in that cycle and ``opb_ready`` is
high in the next one.

A tile with depth ``K`` is sent as follows.

#. Pass one: beats 0 to ``K-1`` on each stream.
#. The engine pulses ``op_replay``. The source rewinds both streams to beat 0 of the same tile. After every
   ``op_replay`` the readies rise in the next cycle.
#. Pass two: beats 0 to ``K-1`` again on each stream.
#. The readies stay low until the comparator's verdict. Then one of three things follows.

   * The tile passed. The readies rise without ``op_replay`` and the next beat on each stream is beat 0 of the
     next tile.
   * The tile mismatched for the first time. The engine pulses ``op_replay`` and the whole tile is sent again,
     both passes, as from step 1.
   * The tile mismatched on its retry. The tile is dropped, ``fault`` rises and no new tile starts until the
     fault is cleared. The next beat is then beat 0 of the next tile.

``op_replay`` is high for exactly one cycle, and both readies are low in that cycle, so it never meets a beat
handshake. It means that the next beat on each stream is beat 0 of the current tile. The current tile of the
source is defined jointly for both streams: it advances to tile ``N+1`` only once beat 0 of ``N+1`` has
transferred on both streams. The source keeps a tile's operands until then.

A tile takes DEPTH (its depth ``K``) and CONTROL.\ ``enable`` as they stand two cycles before its readies rise for
its first beat, or for the restart after a core reset two cycles before its ``op_replay``, and no tile starts whose
readies would rise two or more cycles after ``fault`` rose. A retry uses the depth of the tile it repeats.

For ``K`` below 48 the engine inserts idle cycles between the two passes, so that the last beats of the two passes
enter the array at least 48 cycles apart. The source sees this only as ready held low. The array needs this
spacing for its drains, as the specification derives.

Throughput
~~~~~~~~~~

With both streams always valid, the result stream always ready and no retry, the engine checks one tile every
``2K + 96`` cycles or fewer for ``K`` of 64 or more. The schedule in the specification gives the exact figure.

Result stream
-------------

Only tiles that passed the check are sent, in the order in which they were checked, each once, however often it
was computed. A result tile is 72 beats. Beat ``b`` carries row ``b / 3`` of ``C``, columns ``8 (b mod 3)`` to
``8 (b mod 3) + 7``. Column ``c`` of a beat sits in bits ``32 (c mod 8) + 31`` down to ``32 (c mod 8)`` as a
two's complement INT32, wrapped. ``res_first`` is high on beat 0 and ``res_last`` on beat 71.

The usual valid and ready rules hold. Once ``res_valid`` is high, data, ``res_first`` and ``res_last`` hold until
the beat transfers, except that a core reset drops ``res_valid`` at once. ``res_ready`` may be held low for any
time. The result buffer holds two tiles. While the sink stalls, checked tiles wait there, and the engine starts no
tile whose pass one would need a buffer half that is still being sent.

Each 256-bit result word carries a parity bit inside the engine, computed from the pass-two row. The parity of
each beat is checked as the beat enters the output register, and an error raises ``fault``. The beat itself is
sent unchanged.

Fault
-----

``fault`` is a registered level. It rises for any cause below and stays high until software clears it over
APB. Release 1.0 has the first two causes, and every release from 1.1 on has all three.

* A tile mismatches on its retry. ``fault`` rises at most 6 cycles after the last element of the mismatched row
  of the retry's pass two leaves the array.
* A result beat fails its parity check. ``fault`` rises in the second cycle after that beat enters the output
  register.
* Retries reach the retry limit (from release 1.1). ``fault`` rises in the cycle before the ``op_replay`` pulse
  of the retry that brought ``since_clear`` up to ``limit``, 81 cycles after the last handshake of the pass two
  that mismatched.

Retry limit
~~~~~~~~~~~

A tile that mismatches once and passes on its retry points to a transient fault, and a part that degrades can
retry often without ever failing twice in a row. From release 1.1 on the engine counts such retries and raises
``fault`` when they reach a limit that software sets.

RETRY_LIMIT.\ ``since_clear`` counts retries in the cycle in which RETRY_COUNT counts them, 79 cycles after
the last handshake of the pass two that mismatched, and saturates at 255. A retry that follows a pass two into
which a compare injection was made is counted by RETRY_COUNT but not by ``since_clear``, so a periodic self-test
of the comparator never adds up to a fault. An injection into the retry's own pass two has no effect on the
count, since that retry was counted before. Two writes zero ``since_clear``: a write of 1 to FAULT bit 0, and
any write to RETRY_LIMIT that covers byte 0 (``apb_pstrb[0]`` high). A core reset sets ``limit`` to 16 (0
before release 1.2.1) and ``since_clear`` and ``retry_limit`` to 0, and no retry is counted while it lasts.

The reset value of 16 comes from the safety concept: a part whose software never writes RETRY_LIMIT still has
the retry-limit cause, and faults at the 16th retry counted since the core reset or since the count was last
zeroed. Software can still write 0 to turn the cause off. Tests and software that assumed a limit of 0 after a
core reset must write RETRY_LIMIT again after every core reset, because a reset of the core alone brings 16
back. A write that a core reset refuses with ``apb_pslverr`` has no effect, so software checks the error or
reads the limit back.

Software that zeroes ``since_clear`` at a fixed interval of time sees more tiles in each interval on a 1.1 GHz
part: a tile at K = 64 takes 210 cycles, 191 ns at 1.1 GHz against 210 ns at 1.0 GHz, so the same transient rate
per tile reaches the limit about 10% sooner. Software should set the interval in tiles, from TILE_COUNT, or take
the grade from the NPU's own record of the part, since REVISION reads the same at both grades.

The count has no time window. A retry stays in ``since_clear`` until one of the two writes zeroes it, however
long ago it came, so rare transient retries add up to a fault in the end. Software that wants a limit on the rate
of retries writes RETRY_LIMIT with byte 0 at a fixed period, rewriting the same limit. That zeroes the count
without touching FAULT, and the limit then counts the retries of one period.

``fault`` and FAULT.\ ``retry_limit`` are set at the edge that ends a cycle in which ``limit`` is not 0,
``since_clear`` is ``limit`` or more, and the count is not zeroed. A limit of 0 turns the cause off. Since a
clear zeroes the count, one write of 1 to FAULT bit 0 clears a retry-limit fault.

The retry that reaches the limit is started as usual: ``op_replay`` follows one cycle after ``fault`` rises, the
tile runs to its verdict, and it is sent if it passes. No new tile starts until the fault is cleared.

No tile starts whose readies would rise two or more cycles after ``fault`` rose. A tile already started runs to
its verdict, and is sent if it passes.
The result stream keeps sending checked tiles. When the fault is cleared, the engine starts the next tile if
CONTROL.enable is 1, without ``op_replay``.

Registers
---------

The register file sits in the core clock domain and is reached from APB through a bridge in the ``pclk`` domain.
Every access takes several ``pclk`` cycles, with ``apb_pready`` low while the bridge waits for the core. In
functional mode ``clk`` must run at least five times as fast as ``pclk``, as it does at either grade against
100 MHz. Accesses are 32 bits wide. Writes honour ``apb_pstrb`` byte by byte.

.. list-table::
   :header-rows: 1
   :widths: 9 13 8 9 9 52

   * - Offset
     - Name
     - Access
     - Reset
     - Release
     - Fields
   * - 0x000
     - CONTROL
     - RW
     - 0
     - 1.0
     - Bit 0 ``enable``: the engine starts new tiles only while this is 1
   * - 0x004
     - DEPTH
     - RW
     - 64
     - 1.0
     - Bits 15:0 ``depth``, the reduction depth ``K``, 1 to 65535. A write whose result would be 0 is refused
       with ``apb_pslverr`` and changes nothing
   * - 0x008
     - STATUS
     - RO
     - 1
     - 1.0
     - Bit 0 ``flushing`` (the array is being flushed after a core reset), bit 1 ``busy`` (a tile has started
       and has no verdict yet; a tile starts when the readies rise for its first beat, so an enabled engine
       that waits for the next tile's first beat is busy, and ``busy`` stays 1 through a retry), bit 2
       ``blocked`` (no new tile may start because ``fault`` is high), bit 3 ``sending`` (checked results wait
       in the buffer or in the output register). ``busy`` and ``sending`` change within three cycles of the
       verdict or of the last result handshake, and their exact cycle is free
   * - 0x00C
     - FAULT
     - R/W1C
     - 0
     - 1.0
     - Bit 0 ``fault``, the state of the ``fault`` port; writing 1 clears it and every cause. Bit 1
       ``mismatch``, bit 2 ``parity`` and, from release 1.1 on, bit 3 ``retry_limit`` record the causes seen
       since the last clear. Bits 3:1 are read-only
   * - 0x010
     - TILE_COUNT
     - RO
     - 0
     - 1.0
     - Tiles that passed their check since the core reset, wrapping at 2^32. Counts 79 cycles after the last
       handshake of the tile's pass two, like RETRY_COUNT
   * - 0x014
     - RETRY_COUNT
     - RO
     - 0
     - 1.0
     - Retries since the core reset, wrapping at 2^32
   * - 0x018
     - INJECT
     - RW
     - 0
     - 1.0
     - Bit 0 ``compare_arm``, bits 12:8 ``compare_lane`` (0 to 23), bit 1 ``output_arm``, bits 23:16
       ``output_bit`` (0 to 255). An arm bit clears itself when its injection has been made, unless INJECT was
       written again in the meantime
   * - 0x01C
     - RETRY_LIMIT
     - RW
     - 16
     - 1.1
     - Bits 7:0 ``limit``, the retries that raise ``fault``, 0 for never, reset to 16 from release 1.2.1 on
       and to 0 in releases 1.1 and 1.2. Bits 23:16 ``since_clear``, read-only, the retries counted since the
       count was last zeroed, saturating at 255
   * - 0x020
     - REVISION
     - RO
     - 0x130
     - 1.2
     - Bits 11:8 ``major``, bits 7:4 ``minor``, bits 3:0 ``step``, the release of the part. ``step`` counts
       the metal-only changes and is 0 in a release with new base layers. Releases 1.2 and 1.2.1 read 0x120 and
       0x121. Both speed grades of a release read the same value

Any other address, and a write to a read-only register, completes with ``apb_pslverr`` and no effect. Reads of
fields not listed return 0, and writes to read-only fields of a read-write register are ignored. A release
before the one in the Release column has no register at that offset, so it answers every access there with
``apb_pslverr``: release 1.0 at 0x01C and 0x020, release 1.1 at 0x020.

Telling releases apart
~~~~~~~~~~~~~~~~~~~~~~

An error at 0x020 alone does not show an older release, because a part whose core is in reset answers every
address with ``apb_pslverr``. Reads of CONTROL before and after it do not settle that either, since CONTROL
is usually at its reset value 0 anyway, so an error-free read after a short core reset looks like one without
it. Software therefore leaves a marker in DEPTH and reads it back.

#. With CONTROL.\ ``enable`` at 0, write DEPTH with a marker, any legal depth other than 64.
#. Read 0x020.
#. Read 0x01C.
#. Read DEPTH.

Software decides only if the write of step 1 and the read of step 4 completed without ``apb_pslverr`` and step 4
returned the marker. Then an answer at 0x020 without error is the revision, and its ``major`` is never 0. An
error at 0x020 means release 1.1 if 0x01C answered without error, and release 1.0 if it did not. In every other
case a core reset came between the accesses, so software writes DEPTH again and repeats the steps.

The rule holds because every core reset ends with DEPTH at 64. A reset that starts after step 1 has taken effect
and before step 4 is served either refuses step 4 or leaves 64 for it to read, and a reset that meets step 1
refuses it or resets DEPTH after it. A reset before step 1 or after step 4 changes no answer. The marker must
differ from 64 for the same reason, and ``enable`` must be 0 because a new tile takes DEPTH. Software writes the
depth that it wants afterwards, as after any core reset.

Fault injection
~~~~~~~~~~~~~~~

A compare injection forces a difference in bit 0 of column ``compare_lane`` of the next pass-two row at the
comparator's input. That row then mismatches, and the tile is retried. Armed again before the retry's pass two, it
makes the tile fault. An output injection inverts bit ``output_bit`` of the next result beat as it enters the
output register, after its parity was taken, so that the beat leaves with that bit inverted and ``fault`` rises.

An arm applies from the second cycle after the edge at which the core end performs the write (C4 in the
specification's bridge table): a compare arm to the first pass-two row captured in that cycle or later, and an
output arm to the first beat loaded into the output register at the end of that cycle or later. An injection
made at the write's edge or at the next one may still use the old value, and the new arm is then kept for the
next row or beat.

Resets
------

``rst_n`` and ``presetn`` are independent, and either may be asserted at any time.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - Every core register returns to its reset value: registers (RETRY_LIMIT's ``limit`` and ``since_clear``
       included), counters, fault, schedulers, buffer state
       (the buffer's contents are lost). ``opa_ready``, ``opb_ready``, ``op_replay`` and ``res_valid`` fall in
       the cycle the reset arrives. After release the array is flushed for 128 cycles (STATUS.flushing). An
       APB access that reaches the core while the core reset is asserted completes with ``apb_pslverr`` and
       no effect, and a read returns 0. The APB bridge and the core end of its handshake are not reset
   * - ``presetn`` alone
     - 4 ``pclk`` cycles and 4 ``clk`` cycles
     - The APB bridge and the core end of its handshake return to idle. ``apb_pready`` falls in the cycle the
       reset arrives. An access in progress is abandoned, and if it had reached the core it may have taken
       effect. Registers and the engine are not affected
   * - both
     - the longer of the two
     - Both of the above

The core reset is asserted at the second rising ``clk`` edge after ``rst_n`` falls and released at the second
rising ``clk`` edge after ``rst_n`` rises, either edge one cycle later if the pin changes close to a clock edge,
by the reset synchronizer of the specification's "Reset synchronizers" section. Release always means this
synchronized release. An access whose core end acts (C4 of the specification's bridge table) at the release
edge or earlier is refused, and one that acts later is served. An access that acts before the core reset is
asserted is served, and a write then made is lost to the reset.

After a core reset the engine knows of no tile. Software writes DEPTH, brings the source and the sink to the
same tile boundary, and then writes CONTROL.enable. When the flush is over and ``enable`` is 1, the engine pulses
``op_replay`` once, and the readies rise in the next cycle, so that each stream restarts at beat 0 of the tile
that software chose. The sink drops any tile that was cut by the reset: the first beat after it that matters has
``res_first``. Tiles that were checked but not yet sent are lost. A source that must resend them keeps each
tile's operands until the sink has that tile's last beat, up to three tiles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``op_replay`` and a beat handshake
     - They never meet: both readies are low in the ``op_replay`` cycle
   * - APB access while the core reset is asserted
     - Completes with ``apb_pslverr``, no effect, read data 0
   * - APB access in the first cycle after the core reset is released
     - Served normally, including during the flush
   * - SRAM port
     - Drain writes first, then compare reads, then output reads. Drain writes and compare reads belong to
       trains at least 47 cycles apart and never meet; an output read waits for a free cycle
   * - DEPTH written while a tile runs
     - The tile and its retry keep the old depth; the next new tile takes the new one. A read returns the new
       value at once. Software changes DEPTH only while no tile has started: it clears ``enable`` before the
       verdict of a job's last tile, or ends a waiting tile with a core reset once STATUS.\ ``sending`` is 0
   * - CONTROL.enable cleared while a tile runs
     - The tile runs to its verdict (with its retry) and is sent if it passes; no new tile starts. Clearing
       ``enable`` does not withdraw a tile that has started and waits for its first beat
   * - CONTROL.enable written during the flush
     - Stored; the engine starts when the flush ends
   * - FAULT cleared while busy
     - ``fault`` and its causes clear; the tile in progress is not affected. If a mismatch or parity fault is
       found in the same cycle, ``fault`` stays high with the new cause. From release 1.1 on the clear also zeroes
       ``since_clear``, and a retry-limit cause is never set in a cycle in which the count is zeroed
   * - FAULT cleared with ``fault`` low
     - Release 1.0: no effect. From release 1.1 on: ``since_clear`` is zeroed, and nothing else changes
   * - FAULT cleared, or RETRY_LIMIT written with byte 0, in the cycle a retry is counted (from release 1.1)
     - The count is zeroed first and the retry counted after it, so ``since_clear`` reads 1. With a limit of 1
       the fault is set one cycle later
   * - A retry-limit fault and another cause in one cycle (from release 1.1)
     - ``fault`` rises once, and both causes are recorded
   * - INJECT written while armed
     - The new value replaces the old one. An injection made at the write's edge or the next one may still use
       the old value, and the new arm is then kept for the next row or beat
   * - A compare injection and a real mismatch in one row
     - One mismatch of that row
   * - Counter read in the cycle it increments
     - Either value may be returned
