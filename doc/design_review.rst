Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the budgets. A second reading of the plan against the requirements added R13 to R16.
Each row gives the failing case, its severity, the fix now in the specification and the test or run that shows
the fix, with its result at the commit named.

Release 1.1's retry limit was reviewed in the same way before it was specified (R17 to R20), and its
specification was read once more, with the requirements alone beside it, for the cases that meet in one cycle
before the RTL patch was written (R21 to R27). Their checks are named in the bench run ``retry_limit`` on the
patched RTL.

Releases 1.2 and 1.2.1 were read against their specification change before the RTL was written: the four cases
R28 to R31 from the reading of the change itself, and R32 to R42 from a reading with the requirements and the
change alone beside it, which worked each reset and mode against REVISION, RETRY_LIMIT and the spare cells.

Release 1.3's 1.1 GHz grade was read the same way before its constraints and RTL were changed: six cases from the
reading of the change itself (R43 to R48), and R49 to R60 from a reading with the requirements and the change
alone beside it, which worked each mode, corner and crossing at 909 ps, the port budgets, the bench and power,
the hand-off of two grades, REVISION and the spare cells. Their results are those of release 1.3's release run.
R61 to R63 are faults that release runs of release 1.3 found in the sign-off's simulator, the bench and the
router's model writer, each traced in the run record "Release 1.3".

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - K = 64. After pass two's last beat the readies stay low until the verdict, so the PEs see only idle control
       words. With the drain register gated by the control word, the eastbound train never enters the array and
       the first tile hangs. A missing beat during a drain freezes the southbound train for a cycle, so rows are
       lost or repeated. The reset flush never clears the drain tags or pending flags either.
     - serious
     - The drain register and the pending flag are enabled by the slot tags only. The accumulator follows valid
       and the hold register follows last.
     - Bench runs ``random`` (beats dropped in each stream during both drains) and ``both_resets``: pass,
       197d0bc
   * - R2
     - K = 45 without idle beats. PE (0, 0) holds its pass-two sum while an empty southbound slot of pass one
       passes, and with no pass bit sends it south as row 23. PE (23, 0) loads pass two's result into its
       hold register a cycle before pass one's has left it. Every such tile
       mismatches twice and faults. The binding PEs are (0, 23) and (23, 0), not the ones the plan named.
     - serious
     - The control word carries a pass bit and a result enters only a slot of its own direction. Slot 0 is
       injected at the earliest cycle at which PE (0, 23) and PE (23, 0) hold their results, and the last beats
       of two passes are kept 48 cycles apart. The specification derives both.
     - Bench run ``depths`` (K = 1, 44 to 48): pass, 197d0bc. The model's slot-timing tests: 47 cycles pass,
       46 fail, as derived
   * - R3
     - Pass two's beat 0 reaches PE (0, 0) with 1000 in the accumulator and a product of -6. A carry input adds
       one at bit 0 only, so folding first into the adder as a carry gives 994 or 995 instead of -6.
     - moderate
     - First masks the accumulator operand ahead of the generate and propagate cells. The carry input is zero.
     - Every bench run, against the bench's own product: pass, 197d0bc
   * - R4
     - The verdict latency left out the register near the southeast corner and the path from the verdict back to
       the readies at the northwest corner, about 800 um.
     - minor
     - Drains are captured once, next to the corner. The scheduler is split into a stream side at the northwest
       corner and a check side at the southeast corner, with two counted register stages between them.
     - FIGURE tile_cycles of the ``workload`` run: 210 against 224, 197d0bc
   * - R5
     - The trains enter at the north and west edges, but the plan placed their injection beside the south and
       east capture registers, about 360 um away.
     - minor
     - One tag register per lane in the north and west strips, timed from the pass's last beat on the skew line.
     - The top's placement at the slow corner: setup WNS +47.2 ps, 9370f04
   * - R6
     - With request and acknowledge both 1 and ``rst_n`` asserted alone, the core's acknowledge returns to 0, and
       at release the core repeats the last access without a request. With ``presetn`` alone the request returns
       to 0 and the core sees a phantom access.
     - serious
     - The core end of the handshake is reset by ``presetn`` synchronized into ``clk``. While ``rst_n`` is
       asserted it answers each request with an error, returned as ``apb_pslverr``.
     - Bench run ``apb_reset`` (each reset alone in each cycle of a transfer, an access right after): pass,
       197d0bc
   * - R7
     - ``rst_n`` falls between edges and a synchronously reset ready hands over one more beat. After release
       the engine takes the rest of one tile and the start of the next as one pass. A result tile cut after beat
       30 leaves the sink counting the next tile's beats as its own.
     - serious
     - The handshake outputs are gated by the asynchronously asserted reset. After the reset the engine pulses
       ``op_replay`` before the readies rise, and ``res_first`` marks beat 0 of each result tile.
     - Bench run ``core_reset`` (mid-traffic and at a beat handshake): pass, 197d0bc
   * - R8
     - With ``res_ready`` low a checked row waits in the SRAM and is read again for output. An upset there, or a
       stuck bit in the output buffer, leaves as a checked result with ``fault`` low.
     - moderate
     - One parity bit per 256-bit word, taken from the pass-two row, kept beside the buffer and checked at the
       output register. The injection register can flip one output bit after the parity is taken.
     - Bench run ``inject`` (fault with the parity cause): pass, 197d0bc
   * - R9
     - The registers of the plan came to about 10,500 and the top to about 22,000 cells against 18,000.
     - serious
     - Each drain is captured once, next to the corner. The west control word comes from one tapped delay line.
       The swap folds into the skid buffer's output register. HB delay cells are allowed for hold.
     - The top's synthesis: 17,332 cells of its own against 18,000, 9d8de6f
   * - R10
     - Each SRAM has 521 pins on one 46.8 um edge on M4 at 0.048 um pitch. Turned 90 degrees, neighbouring V4
       cuts would be 0.024 um apart against a spacing of 0.034 um.
     - serious
     - The macros stay unrotated or mirrored in the south strip at its east end, two back to back on their
       pinless edges, with logic channels at the pin edges.
     - The top's floorplan check (SRAMs unturned): pass; detailed route with 0 violations, 9370f04. The router
       gave no overflow figure
   * - R11
     - At 138 scan flip-flops and about 58 um2 of logic per PE, a PE needs about 108 um2, 3,890 um2 a tile, which
       does not fit 78 um at 58% utilization.
     - serious
     - The tile is sized from its first synthesis at 58% utilization.
     - The tile's floorplan from its first synthesis (57.8%), held by the floorplan check: pass, 9d8de6f
   * - R12
     - The root-gate enable of tile (0, 3) crosses about 700 um of top wire and three tiles, about 930 ps in LVT,
       against 1.0 ns.
     - moderate
     - The enables are registered in the west strip beside each tile row and issued one cycle early. The tile
       bounds its feedthrough from ``west_clock_enable`` to ``east_clock_enable``.
     - The tile's feedthrough constraint, placed at the slow corner: +8.9 ps, 9d8de6f; the top's placed
       timing: +47.2 ps, 9370f04
   * - R13
     - C[r][c] drains down column c in pass one and along row c - 1 in pass two, so for r < c both copies pass
       the drain register of PE (c - 1, c). A stuck bit there corrupts both copies alike and the comparator
       accepts up to 23 wrong results of a column.
     - serious
     - Pass-two results travel the drain inverted and the east capture inverts them back, so a stuck bit gives
       opposite errors in the two copies.
     - The model's stuck-bit tests (every data bit of every drain, hold and accumulator register): pass; the
       directed stuck-drain test on the RTL: pass, and it fails on a copy without the inversion, 6de8563
   * - R14
     - The two streams hand over beat 0 of tile N + 1 separately. ``rst_n`` falls after A's beat 0 and before
       B's, so after the reset ``op_replay`` sends A to tile N + 1 and B to tile N, and every later tile pairs
       wrong operands that both passes agree on.
     - serious
     - The source's current tile advances only when beat 0 of the next tile has transferred on both streams, and
       after a core reset software puts both streams on one tile before enabling the engine.
     - Bench run ``core_reset`` (reset at a beat handshake on each stream): pass, 197d0bc
   * - R15
     - The depth register is reset with the core. After ``rst_n`` alone the engine replays and raises its readies
       with the reset depth, and a source that still holds a 256-beat tile is cut into wrong tiles that pass the
       check.
     - serious
     - After a core reset CONTROL.enable is 0, and nothing is accepted until software has written DEPTH and set
       enable.
     - Bench runs ``core_reset`` and ``both_resets``: pass, 197d0bc
   * - R16
     - Tile N has been sent in full and the source has not offered N + 1. A core reset then makes the engine
       replay N, which is computed and sent again with a normal ``res_first``, so a sink that counts tiles stores
       it as N + 1.
     - moderate
     - The restart tile is explicit: after a core reset software puts source and sink on the same tile before it
       sets enable.
     - Bench run ``core_reset``: pass, 197d0bc
   * - R17
     - A retry-limit fault is cleared while ``since_clear`` still meets the limit, so the compare sets the fault
       again in the next cycle and one clear never holds.
     - serious
     - The clear zeroes the count in its own cycle, and the fault is never set in a cycle with a zeroing.
     - ``retry_limit``, review case a: one timed write of 1 to FAULT bit 0 and FAULT reads 0 after it: pass,
       ce70967
   * - R18
     - A periodic compare injection, the comparator's self-test, is retried like a real mismatch, and its retries
       add up to a retry-limit fault on a healthy part.
     - serious
     - The retry of a tile into which a compare injection was made is counted by RETRY_COUNT and not by
       ``since_clear``.
     - ``retry_limit``, review case b: limit 2, three injected retries, no fault and RETRY_COUNT 3: pass, ce70967
   * - R19
     - Software that wants a new counting window has to clear FAULT, which also clears a mismatch or parity fault
       that the safety manager has not read yet.
     - moderate
     - Any write to RETRY_LIMIT that covers byte 0 zeroes the count, and FAULT is left as it is.
     - ``retry_limit``, review case c: a limit rewrite zeroes the count while a mismatch fault stays set: pass,
       ce70967
   * - R20
     - With a 4-bit count and limit, a part that retries more than 15 times between reads shows a wrapped or stuck
       figure, and saturation cannot be seen at the ports in a bench of reasonable length.
     - minor
     - ``limit`` and ``since_clear`` are 8 bits, and the count saturates at 255.
     - ``retry_limit``, review case d: 256 retries at K = 1 and ``since_clear`` holds 255; limit 255 faults at the
       255th: pass, ce70967
   * - R21
     - A compare injection into a retry that then faults leaves the injection flag set, since no pass or retry
       verdict clears it, and the next tile's real retry is not counted.
     - moderate
     - The flag is cleared by the verdict of the attempt, whatever it is, and the check scheduler passes the fault
       verdict to the register file too.
     - ``retry_limit``: an injection into a retry that then faults leaves the next tile's real retry counted:
       pass, ce70967
   * - R22
     - The specification named a core reset among the zeroing events, which would let a retry counted in the
       reset's cycle read 1 after it.
     - moderate
     - A core reset holds the count at 0 and no retry is counted while it lasts.
     - ``retry_limit``: ``rst_n`` asserted before, in and after a retry's count cycle, and between an injection
       and its verdict: pass, ce70967
   * - R23
     - That a zeroing comes before a retry counted in the same cycle is an internal order, and no single test
       shows it at the ports.
     - moderate
     - No change to the rule. The bench sweeps each kind of zeroing write across a retry's count cycle.
     - ``retry_limit``: in each sweep exactly one offset leaves ``since_clear`` 0 and no fault: pass, ce70967
   * - R24
     - If a compare injection inverted bit 0, an injection into the column whose bit 0 a real error already flips
       would cancel the error, and the tile would pass unretried.
     - moderate
     - No change to the RTL, whose comparator forces a difference. The interface description now says so.
     - ``retry_limit``: an injection into the column of a real error, one retry, not counted: pass, ce70967
   * - R25
     - A row of the interface said that a FAULT clear leaves ``fault`` low, against the rule that a mismatch or
       parity fault found in the same cycle keeps it high.
     - minor
     - The row now gives both cases.
     - ``retry_limit``: a FAULT clear swept across a parity error while a retry-limit fault is high: pass, ce70967
   * - R26
     - The saturation of ``since_clear`` was worded so that it could be read as a wrap to 0.
     - minor
     - The count stops at 255 until it is zeroed.
     - ``retry_limit``, review case d: pass, ce70967
   * - R27
     - The specification gave the new registers without their scan chain, so the scan-shift check would have
       expected release 1.0's chain lengths.
     - minor
     - The 18 new flops join one of the top's ``clk`` chains, which becomes longer by 18.
     - The scan-shift check on the ECO's final netlist, 21 of 21 chains, one of them 18 longer: pass, ce70967
   * - R28
     - A part in core reset answers 0x020 with ``apb_pslverr``, as it answers every address, so software would take
       a release 1.2.1 part for release 1.0 or 1.1.
     - serious
     - The interface gives software a rule that tells a reset from a missing register (R32).
     - ``core_reset`` and ``both_resets``: REVISION read during a core reset gives the error and data 0, and the
       release check around it gives 0x120 or asks for a repeat; the same on release 1.2.1's patched bench gives
       0x121
   * - R29
     - A spare distance measured from every cell counts the tap rows of the channels, about 170 um from any spare,
       and a bound wide enough for them misses a group absent beside the register file.
     - moderate
     - The check counts only the cells of the named units, found by hierarchy and traced through nets, and leaves
       out taps, fill, ties, clock-tree cells and hold buffers. The top's control units and feeders have bounds of
       their own (32 and 45 um), since the feeders' repeaters in the channels need the wider one.
     - ``make spare-distance-bad``: the top without the group nearest the register file fails, the APB bridge
       43.9 um from a free inverter against 32 um
   * - R30
     - A spare that the ECO uses still counts as free, or an ECO'd top fails the distance check that release 1.2
       passed.
     - moderate
     - A spare whose output drives a load, or whose data inputs left its tie, counts as used and is listed. On an
       ECO'd top the check sets each distance beside release 1.2's and does not judge it.
     - The ECO's own checks on release 1.2.1: the inverter and NAND2 that the ECO used are listed as used, and the
       check passes; ``make spare-distance-bad``: every spare inverter driving a port leaves no free inverter
   * - R31
     - A script that moves every revision bit to its other tie reads 0xEDF.
     - moderate
     - The spare patch moves only the ties whose value the patched RTL's netlist changes, found by instance name,
       and checks the result against that netlist by random simulation.
     - Gate-level runs of release 1.2.1's bench on the ECO's final netlist (sign-off ``gatesim``) read 0x121; the
       ECO's patch report lists one tie moved
   * - R32
     - Reads of CONTROL before and after the read of 0x020 do not show a core reset that starts and ends between
       them: a reset of the minimum length inside the 0x020 access gives the error with both CONTROL reads clean.
     - serious
     - Software writes a DEPTH marker other than 64, reads 0x020, and reads the marker back. Only clean accesses
       and the marker read back tell a missing register from a reset.
     - ``core_reset``: 20 release checks with a short reset inside name no older release, and one of them is the
       case that fools the CONTROL rule; model tests of both rules
   * - R33
     - If ``rst_n`` reset the core end of the APB handshake, an access could repeat or be lost after either reset
       alone.
     - serious (as read)
     - No change. The core end of the handshake is reset by ``presetn`` only, as the specification's reset
       synchronizer section states.
     - ``apb_reset``, ``core_reset`` and ``both_resets``; ``retry_limit``: a zeroing write of RETRY_LIMIT just
       before ``presetn`` is made once, not twice
   * - R34
     - Synthesis could fold a revision tie's constant into the read logic and drop the unloaded tie of the other
       value, and placement could part them, so a metal swap would reach nothing.
     - moderate
     - One wrapper per bit with one named kit cell. The layout makes the tie of the other value, fixes each pair
       abutting before the placement's legalization and checks it after.
     - The placed netlist holds the twelve ties, each driving the read logic; the place stage reports twelve
       abutting pairs; the ECO's patch moves bit 0 by 0.162 um
   * - R35
     - The new reset value of one bit of ``limit`` must come from spare gates alone, with no cell moved.
     - moderate
     - The register's reset is synchronous in its data logic and its clock is not gated, so the new data input is
       the old one or the core reset: an inverter and a NAND2 of a nearby spare group, with no change of the
       flop's polarity.
     - Sign-off ``equiv`` of release 1.2.1 against its patched RTL's netlist; ``frozen`` with no cell added,
       removed, moved or resized
   * - R36
     - Tests and software that assume ``limit`` 0 after a core reset get a retry-limit fault at the 16th retry of a
       long run.
     - moderate
     - The bench keeps its own retry count and predicts every retry-limit fault, and the tests that need a limit
       write it. The interface tells software to write RETRY_LIMIT after every core reset.
     - Release 1.2.1's patched bench (``retry_limit``): 15 counted retries after a core reset give no fault, the
       16th gives the retry-limit cause, and after a write of 0 none does
   * - R37
     - The retry count has no time window, so a part that retries once an hour reaches a limit of 16 in a day.
     - minor
     - No change. The interface says so, and software that wants a rate rewrites RETRY_LIMIT periodically.
     - None; interface text only
   * - R38
     - Spare flops that are unclocked or off the chains need new clock wiring and cannot be tested after a fix, and
       clocked ones cost idle power.
     - moderate
     - Spare flops are clocked ahead of every enable gate and stand on the scan chains, so a fix changes only D
       and QN. At the top they are clocked by ``clk``, so a fix in the ``pclk`` bridge uses spare gates alone.
     - ``make scan-shift``: 21 of 21 chains at the top and 4 of 4 in the tile with the spare flops; the power
       ratio with them
   * - R39
     - Spread by area, most spares land in the feeders, and the register file, where fixes such as release
       1.2.1's land, gets one group.
     - minor
     - Groups stand on a 30 um grid over every unit, and the control units are held to their own bound.
     - ``make spare-distance``: the register file 27.0 um from a free inverter
   * - R40
     - The spares raise the tile's utilization in its frozen outline.
     - minor
     - No change to the outline. The utilization check counts the spares.
     - ``make utilization``: 74.8% of the tile's free core against 75%
   * - R41
     - "The first cycle after ``rst_n`` is released" could be read as the pin's release, while the core still sees
       the synchronized reset for two edges.
     - minor
     - The interface now counts from the synchronized release.
     - ``core_reset``: accesses right after the release
   * - R42
     - Test patterns made for release 1.2 observe REVISION bit 0 and ``limit`` bit 4 and fail on release 1.2.1
       parts.
     - minor
     - The integration notes tell the NPU to make its patterns from release 1.2.1's netlist.
     - None; the project makes no test patterns
   * - R43
     - The clock-enable feedthroughs keep their 1.0 GHz budget (80 ps each, 440 ps to the root gate), so the
       tile passes alone at 909 ps and flat timing fails by about 89 ps on every tile row.
     - serious
     - The port budgets are derived again for 909 ps and hold at both grades, and the grade's tile configuration
       enforces them.
     - The 1.1 GHz grade's tile sign-off and flat timing at 909 ps

       Result: Release run of eadfc0c: the 1.1 GHz tile signed off, with the feedthrough at +10.3 ps against its
       70 ps, and flat timing at 909 ps passed (setup +1.8 ps at SS, hold +6.6 ps at FF).
   * - R44
     - The locked pending list holds one row, ``*``, which would admit an open item of the 1.0 GHz grade as well.
     - moderate
     - No item is listed unless it belongs to the 1.1 GHz grade's configurations, and a failing 1.0 GHz item
       blocks the release at both grades.
     - The verdicts of all four configurations in the release run

       Result: Release run of eadfc0c: both tiles SIGNOFF PASS. Both tops fail only the gate-level simulation's
       apb_reset run, which the run record traces to the sign-off's simulator. Those four items are the only
       rows of ``signoff/pending``, tool rows at both grades, so neither grade of the top is signed off.
       Release run of 8f495e5: all four configurations SIGNOFF PASS with no row pending (R61, R62).
   * - R45
     - The grade's top counts the tiles' power of the 1.0 GHz tile run and the 1.0 GHz SRAM figure, about 8% low.
     - moderate
     - Each grade's top takes its tiles' power from the same grade's tile run, and the grade's limits count each
       SRAM at 5.5 mW.
     - The grade's power and IR drop beside the 1.0 GHz figures in the release run

       Result: Release run of eadfc0c: 241.78 mW and 1.68% IR drop at 909 ps, against 220.13 mW and 1.53% at
       1000 ps, with the tiles at 12.10 and 11.02 mW from the same grade's tile run.
   * - R46
     - The hand-off pin check compares release 1.3 with its own abstract, built in the same run, and so cannot
       see a moved pin.
     - serious
     - The reference is release 1.2's abstract, kept as a committed test input with its generator.
     - The hand-off check against release 1.2's abstract and its moved-pin bad case

       Result: ``make handoff`` on the release run's build of eadfc0c: at 1000 and 909 ps all 788 pins have the
       names, directions, layers, shapes and order of release 1.2's abstract. ``handoff-check-bad`` failed on all
       seven of its bad inputs, the moved pins among them, as it must.
   * - R47
     - The next metal step would be checked at 1.0 GHz only.
     - moderate
     - The ECO stage has a sign-off configuration and own checks at each grade.
     - The ECO stage's bad cases at both grades

       Result: Release run of eadfc0c: the moved clock sink fails the frozen clock tree at both grades. The parity
       detour, made for release 1.2's slack, met 909 ps on release 1.3 (+42.7 ps). With a detour of 67.1 um (25eff83)
       it meets 1000 ps by 77.7 ps and misses 909 ps by 13.3 ps at that register, as the case expects (``make eco-
       cases`` on the release run's build).
   * - R48
     - A survivor proof at a unit's own ports cannot hold where the unit's equality depends on its neighbours.
     - moderate
     - A survivor is killed by a directed test or proved at the engine's ports, or at a unit's ports under
       assumptions on its neighbours that are proved too.
     - Each survivor's directed test or proof

       Result: Release 1.3's #18 is killed by a directed test and seed 2's #12 is proved equal at the result
       buffer's and output's ports. From 7485ed0 the south occupied test kills seed 3's #4 with a drain slot's
       tag cleared from the bench. Seed 3's #3 was killed by the compare re-arm test until 0956273 gave the arm
       bits a generation, after which its extra injection changes no port (72f604a). #3, #8, #20 and #101 stay
       open (survivors notes in ``tests/survivors``).
   * - R49
     - Tile hop at 909 ps in functional mode at SS. With the 1.0 GHz internal times the hop needs
       220 + 2 + 620 + 60 + 30 = 932 ps, 23 ps more than the period. The tile's constraints write the budgets as
       T - 250 ps and T - 650 ps, so at T = 909 ps every copy still meets its own ports (``D_out`` + ``D_in`` =
       918 ps against the 941 ps that the hop needs), and the miss shows only in flat timing of the top, after
       both levels are built.
     - serious
     - Derive the split again for 909 ps and use it at both grades, since one tile serves both. For example
       ``t_out`` 160 ps (a clock-to-output of about 75 ps and a buffer) and ``t_in`` 600 ps give
       160 + 2 + 600 + 60 + 30 = 852 ps, with 57 ps of margin. The port delays become T - 190 ps on the lane
       outputs and T - 630 ps on the lane inputs, and shift mode takes the same internal times at 10 ns. The
       hold budgets stay as they are.
     - Tile sign-off at 909 ps with the new port delays, then flat timing of the top with its 16 tiles at
       909 ps, setup at SS and hold at FF, reporting the worst hop across each channel.

       Result: Release run of eadfc0c: tile sign-off at 909 ps with the new budgets (lane inputs +21.1 ps at
       SS), and flat timing at 909 ps with setup +1.8 ps at SS and hold +6.6 ps at FF over every interface.
   * - R50
     - Clock-enable chain to tile column 3 at 909 ps, SS. The 1.0 GHz split gives
       220 + 3 x (80 + 2) + 2 + 440 + 60 + 30 = 998 ps, 89 ps over the period, so the root clock gate of every
       tile in column 3 misses setup on its enable. With F kept at 80 ps, ``t_src`` and ``t_en`` together have
       571 ps instead of 660 ps.
     - serious
     - Split the chain again, for example ``t_src`` 160 ps (the new lane output time), F 60 ps and ``t_en``
       400 ps, which adds up to 838 ps with 71 ps of margin. The enable inputs then take T - 430 ps and the
       enable outputs 340 ps. ``west_scan_enable`` shares the tree allowance and takes T - 430 ps, with 100 ps
       on ``east_scan_enable``. If the feedthrough cannot be held to 60 ps across the 80 um tile, register each
       forwarded bit inside the tile on the ungated clock. Bit c then reaches its root gate c cycles later,
       which the beats cover (they reach tile column c no earlier than 6c cycles after column 0), but the hold
       count and the start of the flush must be checked again for up to three cycles of delay.
     - Tile sign-off at 909 ps with the new enable port delays (feedthrough delay at SS), and flat timing of
       the top at 909 ps from the west strip's enable registers to the root gate of each tile (r, 3).

       Result: Release run of eadfc0c: the feedthrough at +10.3 ps in the tile's sign-off at 909 ps, and flat
       timing at 909 ps without a miss on any root gate's enable.
   * - R51
     - Tile register-to-register setup at 909 ps, SS. The spare-cell build of release 1.2 closed the tile at
       +5.8 ps (+4.9 ps without spares) at 1.0 ns, so the same structure lacks about 85 ps at 909 ps, with the
       single-cycle 32-bit accumulate loop under the 25% SLVT cap as the known risk. The PE has no cycle to
       give. Slot 0 reaches the tile inputs in T + 25, the earliest cycle in which PE (0, 23) and PE (23, 0)
       hold their results, so a stage in the multiply or accumulate moves the trains, the verdict (H + 79) and
       the retry-limit fault (H + 81), which the bench checks exactly.
     - serious
     - Budget the loop at SS for 909 ps before layout (product register clock-to-output, first mask, prefix
       adder, accumulator setup) and state the share of the 25% SLVT cap that the loop takes. If it does not
       close, the plan must say so before layout, because no change of the loop that keeps every cycle is
       cheap. A carry-save accumulator with the carry-propagate add moved behind the hold register, into the
       path to the drain register, keeps the train timing but adds 64 flops a PE (about 2,300 a tile) in the
       frozen outline, and it changes the state encoding that the equivalence checker pairs.
     - Tile synthesis at 909 ps with the loop's path report at SS and the SLVT count, then tile sign-off at
       909 ps, setup at SS and hold at FF.

       Result: Release run of eadfc0c: the tile's worst register-to-register path at 909 ps is ``pe.b`` to
       ``pe.product`` at +22.1 ps at SS, with 9.37% SLVT cells in the tile.
   * - R52
     - Top paths into the SRAMs at 909 ps, SS. The spare-cell build of release 1.2 closed the top at +19.1 ps
       at 1.0 ns, and a spare pitch of 31 um gave -22.9 ps on a path from the check scheduler to an SRAM, so the
       same placements leave about -72 ps and -114 ps at 909 ps. The SRAM arcs (218 ps from clock to read data,
       50 ps of setup) come from a typical view (0.7 V, 25 C) that stands unchanged in the SS session, so these
       slacks are optimistic by the SRAM's own slowdown. No stage can be added on the compare read or in the
       comparator, because the verdict (H + 79), the retry-limit fault (H + 81) and ``op_replay`` (H + 82) are
       port figures that the bench checks.
     - serious
     - Apply a stated SS derate to the SRAM's typical arcs in both grades' runs, and keep calling these
       slacks estimates. Close the arbitration to the SRAM pins by placement in the 30 um logic channel and by
       sizing, with no added stage. Name in the plan the paths that may take a stage without moving a port
       figure (the output reads ahead of the output register, if the bench counts no latency there) and those
       that may not.
     - Top sign-off at 909 ps, setup at SS with the derated SRAM view, and the bench's ``inject`` and
       retry-limit runs at the 909 ps bench period for the H + 79, H + 81 and H + 82 figures.

       Result: Release run of eadfc0c: the top's sign-off at 909 ps met setup at SS (+15.3 ps worst, on an
       operand input), with the SRAM's typical arcs derated by 10% as the constraints set. The bench's
       ``inject`` and ``retry_limit`` runs passed at 909 ps.
   * - R53
     - Top port budgets at 909 ps, SS. With the external budgets fixed in ps, every port loses 91 ps of
       internal time (the operand inputs keep 429 ps instead of 520 ps). Release 1.2.1's port slacks at SS
       then give ``res_ready`` 20.7 - 91 = -70.3 ps, the result outputs 34.2 - 91 = -56.8 ps and the operand
       inputs 44.1 - 91 = -46.9 ps. The handshake outputs (+40.2 ps) and ``fault`` (+52.6 ps) still pass.
       ``res_ready`` fans out to 268 registers behind its port buffer and a delay cell that keeps its FF hold at
       +26.8 ps, so the missing 70 ps cannot come from the delay cell.
     - serious
     - Plan the ports for the shorter internal time. Place the first skid-buffer entry of each operand bit
       and the result output register in columns beside their pins on the west and east edges. Cut the load of
       ``res_ready`` down to a few clock-gate enables of the output register and the buffer pointers, with the
       hold delay on that short branch alone. None of this changes a cycle at the ports.
     - ``mac_engine.port_slack.rpt`` and flat timing at 909 ps for every interface, setup at SS and hold at
       FF.

       Result: Release run of eadfc0c: the operand inputs at +15.3 ps in the top's sign-off at 909 ps and +1.8
       ps in flat timing, ``res_ready`` at +3.0 ps in flat timing, and hold +6.6 ps at FF on ``res_data``.
   * - R54
     - Assertion of ``rst_n`` to ``opa_ready``, ``opb_ready`` and ``op_replay`` at 909 ps, functional mode,
       SS. The specification bounds every path from the reset pins to one period and lets that bound keep the
       handshake outputs' own 450 ps budget, so the path from the ``rst_n`` pin on the south edge through the
       synchronizer's clear to the gating at the northwest corner has 909 - 450 = 459 ps instead of 550 ps. It
       spans most of the 421.2 um die height, and no slack for it is given for release 1.2.1. If it misses, a
       reset that arrives late in a cycle lets one more beat transfer, against the rule that the readies fall
       in the cycle the reset arrives.
     - moderate
     - Read release 1.2.1's slack of these bounded paths and check that it exceeds 91 ps. If it does not,
       give the assertion branch to the four gated outputs a buffered route of its own on M6 and M7 and report
       it apart from the synchronizer clears in the top's constraints.
     - Top sign-off at 909 ps, SS, with the report of the bounded paths from ``rst_n`` to ``opa_ready``,
       ``opb_ready``, ``op_replay`` and ``res_valid``.

       Result: Release run of eadfc0c: sign-off's slack check at 909 ps passed every path that the reset pins'
       bound, and flat timing at 909 ps gave ``rst_n`` to ``res_valid`` +221.7 ps at FF. The slack of the four
       gated outputs' assertion paths at SS was not read out on its own.
   * - R55
     - Release 1.2.1's bench run unchanged on release 1.3. Its package expects REVISION 0x121, and release
       1.3 reads 0x130 at both grades, so the REVISION check fails in every configuration. Each configuration
       also needs its own bench period, which an unchanged bench can take only if the period is already a
       parameter, and a figure that the bench measures in ns instead of cycles (the 210.0-cycle tile period)
       would be wrong at 909 ps. The 1.3 base layers are built from the source, so ``limit`` must reset to 16
       there too, not only in release 1.2.1's metal patch.
     - moderate
     - Change the bench's package only. It expects REVISION 0x130 and takes the ``clk`` period as a
       parameter that each sign-off configuration sets (1000 ps and 909 ps). Check that every measurement of
       the bench counts ``clk`` or ``pclk`` cycles. Carry release 1.2.1's change of RETRY_LIMIT.\ ``limit``
       into the source of the 1.3 base layers.
     - The bench on the RTL and on both levels' netlists at 1000 ps and 909 ps, with the reset values
       (REVISION 0x130, ``limit`` 16) and the workload run's 210-cycle period at both periods.

       Result: Release run of eadfc0c: the bench passed on the RTL at 1000 and 909 ps (16 of 16 runs each) with
       REVISION 0x130 and ``limit`` 16, and ``bench_tile_cycles`` read 210 at both. On the netlists it passed
       but for ``apb_reset``, whose test-mode section the sign-off's simulator gets wrong (run record).
   * - R56
     - Power and IR at 1.1 GHz. Scaling release 1.2.1's sign-off load of 219.1 mW to 909 ps gives about
       241 mW (16 tiles at 11.0 x 1.1 mW, the top's cells at 19.5 x 1.1 mW, three SRAMs at 2.9 x 1.1 + 5.5 mW).
       The top's drop then rises from 1.53% to about 1.68% on VSS, inside its 2.0% share, but the 1.2% that
       the integration notes leave to the NPU's grid becomes about 1.07%, and the NPU's power for eight engines
       rises with it. The SRAM figure is ambiguous too. The specification counts 5 mW per SRAM, while sign-off
       adds 5.0 mW to each SRAM's own Liberty power (7.9 mW in all), so it is unclear whether 5.5 mW replaces
       the added term (about 8.7 mW each) or the total.
     - moderate
     - Define the 5.5 mW as the term added to the Liberty power, as sign-off does today, and write it so in
       the specification's power budget. Give the NPU both grades' block power, IR drop and remaining share,
       and state that the 1.1 GHz figures bind.
     - The power-ratio check and static IR at both grades for the tile and the top, with the same grade's
       tile power in the top's run, and the integration notes' Power section per grade.

       Result: Release run of eadfc0c: see R45. The idle to full-load ratio of the standard cells is 4.86% at
       1000 ps and 4.81% at 909 ps (``make power-ratio``).
   * - R57
     - Hand-off of two grades. The view set has one ``mac_engine.func.sdc``, one ``port_slack.rpt`` and one
       power-ratio file, and the hand-off check times the parent with one set of hand-off clocks, so one grade
       either goes out unchecked or overwrites the other's files. Nothing says whether the three Liberty models
       are the same for both grades. Their check arcs do not depend on the period, but a minimum period on
       ``clk`` taken from the constraints would carry 1.0 ns into the 1.1 GHz parent.
     - moderate
     - Name the functional SDC, the port-slack report and the power file by grade (for example
       ``mac_engine.func_1g0.sdc`` and ``mac_engine.func_1g1.sdc``), and keep one shift SDC for both, since
       shift runs at 10 ns at both grades. Write the models once with no period on ``clk`` and say so in the
       integration notes. Run the hand-off check once per grade on the same abstract, whose 788 pins must still
       equal release 1.2's.
     - The hand-off check at both grades (pins against release 1.2's abstract, 738 ports timed at SS and FF)
       and its bad inputs.

       Result: ``make handoff`` on the release run's build of eadfc0c wrote the functional and shift SDC, the port
       slack and the power ratio of each grade beside one set of models, and the hand-off check passed at 1000 and
       909 ps, with no arc more than 0.14 ps optimistic.
   * - R58
     - Which part is a 1.1 GHz part. Sign-off closes 909 ps at SS with OCV, so every die meets 1.1 GHz and the
       grade that the NPU's test sets is only a label. If the grade is meant as a speed bin instead, the block
       gives that test no means to find it. There are two modes only, functional and shift at 100 MHz, with no
       capture at speed, and REVISION reads the same at both grades.
     - moderate
     - State in the specification that the 1.1 GHz grade is guaranteed by sign-off at SS and needs no speed
       screen of the block. If binning is intended, it is a change of the test architecture (a capture mode at
       909 ps with its own constraints) and needs its own review before layout.
     - Sign-off at 909 ps in both modes at SS and FF, which carries the guarantee. No run covers a bin.

       Result: Sign-off at 909 ps in both modes at SS, TT and FF (release run of eadfc0c). No run covers a bin.
   * - R59
     - A later metal-only fix signed off at both grades. The specification puts about 3 fF and 20 ps on an x1
       gate at SS for a spare 18 um away, so a spare at the control units' 32 um bound costs about 35 ps a
       gate, and a fix like release 1.2.1's (a NOR2 and an inverter into a flop's D) adds on the order of 70 ps
       to the path it enters. Base layers closed to a small slack at 909 ps leave no room for that, and a metal
       fix can neither resize nor move a cell. A fix that closes at 1.0 GHz and not at 1.1 GHz then makes a
       step that one grade cannot ship, while REVISION reads the same for both. The ECO's [frozen] table must
       also name the grade of the base run that it compares with.
     - moderate
     - Hold the base layers' setup slack at 909 ps on the register inputs of the control units (register
       file, stream and check schedulers) to at least 80 ps at SS, as a target in the top's limits, or tighten
       their spare bound where the slack is smaller. Give the ECO stage one configuration per grade, each with
       the [frozen] table of the same grade's base run, and release a metal step only when both pass.
     - Top sign-off at 909 ps with an endpoint slack report on the control units' registers, and the ECO's
       sign-off at both grades on a trial fix of release 1.2.1's kind.

       Result: Release run of eadfc0c: the ECO stage's configurations run at both grades. No target on the
       control units' slack was added to the top's limits, which are locked. A trial fix of release 1.2.1's
       kind (``tests/eco_trial``, on the build of the release run on 05e730a) cost 71.0 ps on the register it
       corrected, which kept 222.9 ps of setup at 909 ps, and passed the ECO's slack, frozen-layout and
       equivalence checks at both grades. Its sign-off failed only the gate-level simulation's ``apb_reset``
       (the tool rows, which name the release's configurations alone) and the record of release 1.2.1's ECO
       figures at 1000 ps, and was stopped before its end at 909 ps. With the bench of 8f06935 the ECO stage's
       gate-level simulation passes 24 of 24 items at both grades (R62).
   * - R60
     - Retry-rate window in software. The interface's Retry limit section has software zero ``since_clear``
       at a fixed period of time. At 1.1 GHz a tile at K = 64 takes 191 ns instead of 210 ns, so a period holds
       about 10% more tiles and the same transient rate per tile reaches the limit sooner. Software cannot see
       the grade, since REVISION reads 0x130 at both.
     - minor
     - Have the interface document set the window in tiles, read from TILE_COUNT, or tell software to take
       the grade from the NPU's own record of it.
     - No block run. The interface document's Retry limit section is reviewed against both grades.

       Result: The interface description's Retry limit section now tells software to set the interval in tiles
       or take the grade from the NPU's record. No block run.
   * - R61
     - The sign-off's gate-level simulation runs the bench in a two-state simulator whose optimizer splits out
       and shares a gate term whose inputs are all pins written from a task of a class. It assigns that term
       only at time 0, so the core reset's AO22 (``test_mode & ~rst_n``) stayed low in ``apb_reset``'s
       test-mode section on both netlists of the top, and a read inside the core reset was answered.
     - serious
     - No design change. The bench stops writing those pins from the class (R62). The same simulator had
       missed ``pclk`` toggled from the class in release 1.0 for the same reason.
     - A case cut from the routed top's netlist, built with the sign-off's own options: a class task's drive
       misses at both steps with ``test_mode`` at 1 and ``rst_n`` at 0, and the four-state simulator gives the
       right value in every style.

       Result: Run record "Release 1.3", section "The bench's reset drive". The case is quoted there and not
       kept.
   * - R62
     - The bench drove ``rst_n``, ``presetn`` and ``test_mode`` from tasks of its class, and these reach
       asynchronous clears and the core reset's AO22 with no clock edge between, which is R61's trigger.
     - moderate
     - The class's tasks set variables, and loops in ``initial`` processes of the bench module copy them to the
       pins in the same time step (8f06935). Every check, stimulus, constant and cycle count stays as in
       release 1.2.1's bench.
     - The sign-off's gate-level simulation of ``apb_reset`` on both netlists of the top at both grades, and
       the bench, coverage and mutants in the release run.

       Result: Release run of 8f495e5: the sign-off's gate-level simulation passed 24 of 24 items on
       ``mac_engine`` and ``mac_engine_1g1``, and on the ECO stage's configurations on ce7de9b's build. The bench,
       coverage (99.8% of lines, 99.7% of branches), mutants (28 of 30, control 20 of 20) and power window gave
       the figures of the run on ce7de9b.
   * - R63
     - The router's timing-model writer leaves out every path through an arc from one output of a cell to
       another (CON to SN of ``FAx1`` and ``HAxp5``). On ce7de9b's top the SS setup arc of ``res_ready``,
       falling, was 3.07 ps optimistic against flat timing, past the hand-off check's 2 ps.
     - moderate
     - After the writer, the model's session times each point of the setup and hold tables of every input
       with such a path through those arcs, and takes the larger figure (22b7992). An output port with such a
       path stops the views.
     - The hand-off check at both grades, and its bad case of the models as written.

       Result: Release run of 8f495e5: the hand-off check passed at both grades, ``res_ready`` setup at SS
       +0.00 ps and every arc from -0.34 to +0.95 ps, and the models as written failed it at -3.07 ps. The
       tile's views are unchanged byte for byte (run record "Release 1.3").
   * - R64
     - An INJECT write that the core end performs at the edge of an injection, or at the edge before it, is
       lost. The comparator and the result output see the arm bits a cycle late and report an injection a cycle
       after it, and the register file cleared the arm at that report whatever had been written since.
     - moderate
     - Each INJECT write of byte 0 toggles a generation bit, each side reports the generation of the arm it
       used, and the register file clears an arm only if that generation is still current (0956273). An
       injection in the two cycles after the write may still use the old value, and the new arm is then kept.
     - A directed test that places the write from four edges before to four after an injection on the
       output side, on a stream of consecutive beats and on the compare side, and a bad case with the old clear.

       Result: ``make races`` (a2864da): every run fails on 1c2963a, at offsets -1 and 0 alone, and passes on
       0956273; the old clear fails the output run.
   * - R65
     - The asynchronous assertion of a reset reached, inside a ``clk`` cycle, registers that the reset does not
       clear: ``presetn`` the register file's write enable through the core end's ``bridge_reset_n``, and
       ``rst_n`` the core end's answer registers and the output register's enable. A write torn in its setup
       window can leave a value that software never wrote, such as DEPTH 0 or RETRY_LIMIT 0, or a metastable
       ``fault``.
     - serious
     - The core reset and the core end's reset come from plain two-flop synchronizers, so they reach the core
       clock's registers at a clock edge, and the request toggle passes three flops so that ``presetn`` always
       reaches the core end first (0956273). Only the handshake outputs and ``apb_pready`` fall at once.
     - A structural walk of the flattened RTL for registers in the pins' fan-out, a directed test that drops
       each reset at five points of the core end's access cycle, and the access lengths over 50 phases.

       Result: With ``test_mode`` at 0 the walk finds, from ``rst_n``, only its synchronizers' flops, and from
       ``presetn`` only the ``pclk`` registers it clears and the core end's first synchronizer stage. ``make
       races``: 27 and 6 changes off a clock edge on 1c2963a, none on 0956273; 139 accesses of 5 ``pclk``
       cycles and 15 first accesses after ``presetn`` of 6. The bench had to turn the design's assertions on
       only after the first reset (4c71513). Release run of 4c71513: SIGNOFF PASS for all four configurations,
       crossings 11 of 11 at the top.
   * - R66
     - The hold-buffer check counted only the hold repair's ``holdN`` buffers, not the delay cells that the
       route stage's hold ECO inserts (``hold_eco_N``) or the port buffers that hold repair resized to delay
       cells, and its bad case used the repair's own names.
     - moderate
     - Count every cell named by the repair or the ECO and every delay cell of the kit, and make the bad case
       add delay cells named as the ECO names them (834a06e).
     - The check on both levels of the new layout, and its bad case.

       Result: On 1c2963a's layout the top went from 7.43% to 7.56% and the tile from 5.96% to 6.64%. The bad
       case fails at 9.36%, where the old count passed it at 5.79%. Release run of 4c71513: 6.64% and 7.66%.
   * - R67
     - With ``clk`` far slower than ``pclk``, which the interface allowed, the core end takes ``presetn`` up to three
       ``clk`` edges after the ``pclk`` side. A ``presetn`` after P0 clears the shared data register before a
       pending write is performed, which then writes 0 (RETRY_LIMIT 0 after a write of 0xC5). After a short
       ``presetn`` the first transfer compares its toggle with the core end's old acknowledge and ends in its
       third cycle, before it reaches the core end.
     - moderate
     - The interface asks for ``clk`` at least five times as fast as ``pclk`` and for ``presetn`` of 4 ``clk``
       cycles besides 4 ``pclk`` cycles, and the specification derives both cases from the ratio (section Clock
       ratio). The RTL is unchanged.
     - Scratch copies of the race test of the core end's reset at other ``clk`` periods against ``pclk`` near
       10 ns.

       Result: Both runs pass at 2.0 ns (ratio five) and at 2.5 ns. The write run fails at 13, 25 and 41 ns with
       writes that read 0, and at 25 and 41 ns with readbacks after ``presetn`` that ended after 3 or 4
       ``pclk`` cycles. The runs have no flop delays, for which the limit keeps one ``clk`` period over the 2.5 ns
       run.
   * - R68
     - After a core reset the restart tile takes DEPTH and CONTROL.enable two cycles before its ``op_replay``,
       three before its readies rise, while the interface named the readies only. A DEPTH write performed at
       the end of ``F + 127`` is not used by the restart tile.
     - minor
     - The interface's Operand streams section names the restart's ``op_replay``, as the flush table gives.
     - None, a change of the documents alone.
