Releases 1.2 and 1.2.1
======================

Release 1.2 lays both levels out anew with spare cells in their base layers and the read-only REVISION register,
and release 1.2.1 is its first metal-only ECO. On a fresh clone of commit a895761 with an empty build folder we
ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` and then ``make handoff THREADS=8``. The run built both
levels of release 1.2 to GDS, made release 1.2.1 on the routed top, and signed off all three configurations.

.. code-block:: text

   SIGNOFF PASS mac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mac_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mac_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       7 of 7 items passed      ports, pins, pin_order, outline, base_layers, placement,
                                               clock_tree: 0 changes
   PASS  goals        6 of 6 items passed      cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0
   PASS  equiv        6 of 6 items passed      8810 of 8810 registers against the patched RTL's netlist

The project's own checks passed on release 1.2 and on the ECO'd top (``make signoff`` runs both), apart from
flat timing on the ECO'd top, which failed on a fault of its own script and passed once that was mended (below).

.. code-block:: text

   x-after-reset: 0 unknown samples of 9 control outputs after both resets, limit 0: PASS
   hold-buffers mac_tile: 6.02% / mac_engine: 5.14% of standard-cell area, limit under 8%: PASS
   slvt-share mac_tile: 6.52% / mac_engine: 3.25% of cells are SLVT, limit at most 25%: PASS
   utilization mac_tile: final 74.8% of the free core, limit at most 75%: PASS
   power-ratio: idle standard-cell power 4.52% of full load, typical corner, limit under 15%: PASS
   spare-distance mac_tile: farthest 14.42 um (array flop), bounds array 18.00 um: PASS
   spare-distance mac_engine: farthest 39.66 um (feeders inv), bounds control 32.00 um, feeders 45.00 um: PASS
   scan-shift mac_tile: 4 of 4 chains pass / mac_engine: 21 of 21 chains pass: PASS
   spread across all tiles' registers 51.2 ps, limit 100 ps: PASS
   func   slow  setup WNS    11.2 ps, TNS       0.0 ps; hold WNS    27.7 ps, TNS       0.0 ps
   func   fast  setup WNS   210.6 ps, TNS       0.0 ps; hold WNS    10.5 ps, TNS       0.0 ps
   eco-own-checks: own-checks, gating-check, scan-shift, clock-skew: PASS
   eco-own-checks: flat-timing: FAIL  (1 driver with loads and no parasitics; PASS at cb1f856)
   handoff-check: 788 pins with the names, directions, layers and shapes of build/mac_engine/views/mac_engine.lef: PASS
   handoff-check: ... the models with the derates against the flat netlists with the derates, no arc more than 2 ps
     optimistic: PASS

Flat timing on the ECO'd top counted the old REVISION tie, which now drives its stub net alone, as a driver with
loads and no parasitics. The script compared the timer's pin names with the report's, which escape the brackets
of ``g_revision[0]``, so the tie's own pin looked like a load. It now compares both without escapes (cb1f856). We
ran the ECO's flat timing again from that commit on the same build, and it passed with the figures of release 1.2
(func SS setup +11.2 ps, hold +27.7 ps; FF +210.6 ps, +10.5 ps; shift SS +60.1 ps, FF +10.5 ps hold). Its bad case,
the tiles' parasitics left out, still fails. The hand-off ran from cb1f856 too, and its ``handoff-check-bad`` saw
all five bad cases fail.

The first run, on commit 5301973, failed the ECO's goals with one cell added and one removed, although the base
layers had not changed. The partner of each REVISION tie had its output open, so sign-off's netlist did not hold
it until the ECO connected it, and the old tie, left open, dropped out instead. Each partner now drives a stub net
of its own, and the swap hands that net to the old tie (a895761). That run also ran from a folder without the
locked limits beside it, so its lock check did not run. The run recorded here ran it and passed.

Release 1.2
-----------

The RTL is release 1.1's with REVISION at 0x020, whose twelve bits come from kit tie cells in the register file.
Synthesis kept every tie as its own cell driving the read logic. Spare groups are made after global placement,
before the scan chains are stitched, and a tie of the other value is fixed beside each REVISION tie before the
placement's legalization. All twelve pairs abut in the final database.

.. list-table:: Spare cells in the final databases
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``mac_tile``
     - ``mac_engine``
   * - Groups, pitch
     - 36, 13.05 um
     - 70, 30 um
   * - Spare cells
     - 432 and 36 ties
     - 840 and 70 ties, and 12 REVISION partners
   * - Spare area, share of the cell area
     - 47.8 um2, 1.05% of 4,559.1 um2
     - 94.4 um2, 1.60% of 5,893.1 um2
   * - Farthest unit cell from a free spare, by kind
     - 12.9 to 14.4 um (bound 18 um)
     - control units 28.5 to 29.5 um (bound 32 um), feeders 37.9 to 39.7 um (bound 45 um)
   * - Farthest after release 1.2.1
     - the same tile
     - unchanged for every kind; the inverter and NAND2 used are listed as used

The top's control units and feeders have bounds of their own. With one bound for both, set wide enough for the
feeders' repeaters in the channels, the top without the group beside the register file still passed (44.8 um
against 60 um), so the control units are now held to 32 um and that case fails.

Sign-off figures beside release 1.1's (ce70967, whose tile was release 1.0's). Timing is the worst slack of the
register and output checks in each mode and corner, in ps; TNS is 0 everywhere in both releases.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release 1.1
     - release 1.2
     - release 1.2.1
   * - Tile setup, func, SS / TT / FF
     - +20.7 (SS)
     - +21.8 / +35.0 / +42.3
     - the same tile
   * - Tile hold, func, SS / TT / FF
     - +16.0 (FF)
     - +35.1 / +26.1 / +16.5
     - the same tile
   * - Top setup, func, SS / TT / FF
     - +53.5 / +177.9 / +230.2
     - +38.8 / +166.0 / +225.5
     - +38.8 / +166.0 / +225.5
   * - Top hold, func, SS / TT / FF
     - +31.6 / +18.9 / +11.4
     - +28.0 / +16.4 / +9.5
     - +28.0 / +16.4 / +9.5
   * - Top setup, shift, SS / TT / FF
     - +150.9 / +452.5 / +611.7
     - +70.1 / +380.6 / +552.3
     - +70.1 / +380.6 / +552.3
   * - Top hold, shift, SS / TT / FF
     - +31.6 / +18.9 / +11.5
     - +28.0 / +16.4 / +10.6
     - +28.0 / +16.4 / +10.6
   * - Flat setup, func, SS / FF
     - +29.2 / +213.9
     - +11.2 / +210.6
     - +11.2 / +210.6
   * - Flat hold, func, SS / FF
     - +31.8 / +12.4
     - +27.7 / +10.5
     - +27.7 / +10.5
   * - Power at full load, typical corner
     - 223.8 mW
     - 219.1 mW
     - 219.1 mW
   * - Busiest tile copy's power
     - 11.32 mW
     - 11.00 mW
     - the same tile
   * - IR drop, top VDD / VSS
     - 1.52% / 1.57%
     - 1.47% / 1.53%
     - 1.47% / 1.53%
   * - IR drop, tile VDD / VSS
     - 0.21% / 0.20%
     - 0.22% / 0.23%
     - the same tile
   * - Cell area after routing, tile / top's own cells
     - 4,480.9 / 5,892.3 um2
     - 4,559.1 / 5,893.1 um2
     - the same
   * - Synthesized cells, tile / top
     - 24,845 / 17,522
     - 24,845 / 17,550
     - 24,845 / 17,501 (patched RTL)
   * - Hold buffers, tile / top
     - 5.58% / 6.15%
     - 6.02% / 5.14%
     - the same
   * - SLVT share, tile / top
     - 8.00% / 3.51%
     - 6.52% / 3.25%
     - the same
   * - Idle over full-load standard-cell power
     - 4.17%
     - 4.52%
     - 4.52%
   * - Clock skew across all tiles' registers
     - 38.1 ps
     - 51.2 ps
     - 51.2 ps
   * - Scan chains, top: 0 to 15, 16 to 19, 20
     - 5,076, 2,172 to 2,191, 52
     - 5,112, 2,194 to 2,195, 52
     - the same
   * - DRC violations (stock markers not judged), top
     - 0 (220,807)
     - 0 (221,155)
     - 0 (221,155)
   * - Mutants, top: all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.8%, 99.3%
     - 99.8%, 99.7%
     - 99.8%, 99.7%

The top's setup at SS is 14.7 ps thinner than release 1.1's, on the path from ``res_ready`` to the result
output's registers. Its placement moves by tens of ps of slack with any change: without spares, place densities of
0.595, 0.605 and 0.61 gave 10.9, 27.7 and 50.8 ps in the flow's own report, and with spares, pitches of 31 and 32
um gave -22.9 and 16.6 ps. We kept the 30 um pitch, whose flow report gave +19.1 ps and sign-off +38.8 ps, and did
not trace the loss further. The shift mode's worst setup at SS fell by 80.8 ps to +70.1 ps, on a path from the APB
bridge's write data to ``since_clear``, which we did not trace either. The tile's worst setup and hold moved from
+20.7 and +16.0 ps to +21.8 and +16.5 ps, and its utilization check now reads 74.8% against its limit of 75%.

Release 1.2.1
-------------

The patched RTL (``eco/rtl.patch``: ``limit`` resets to 16, REVISION step 1) was synthesized with release 1.2's
script. ``flow/eco/spare_patch.py`` simulated the routed top and the patched netlist with random patterns and
found one tie and one register to change.

.. code-block:: text

   tie u_register_file.g_revision\[0\].u_revision_tie.g_tie.tie_cell: net _19973_ moved to spare_revision_0,
     0.162 um away, and spare_revision_0_stub to the old tie
   register u_register_file.retry_limit\[4\]$_DFFE_PP_: D = old | ~signal with old = _20175_ and signal = net17606
     (0.756 um away)
     spare_1_inv_2 (INVx1_ASAP7_75t_R), 16.686 um from the register: A=_20175_ -> spare_fix_0
     spare_1_nand2_1 (NAND2x1_ASAP7_75t_R), 16.740 um from the register: A=spare_fix_0 B=net17606 -> spare_fix_1
   check: every register and output of the patched database matches the patched netlist on 262144 random patterns

- **Spares used.** REVISION bit 0 moved from its TIELO to ``spare_revision_0``, the TIEHI that abuts it. The
  register's reset is synchronous in its data logic and its clock is not gated, so the new data input is the old
  one or the core reset. ``net17606`` is the active-low core reset at the register file, already an input of the
  register's old data gate, so the correction is an inverter on the old data and a NAND2 with the reset. The script
  takes a net that equals the change itself ahead of one that agrees only where the old data masks it. While the
  script was written, a version without that rule took another input of the same gate, which matched on one seed
  of patterns and not on the next, so the patched database is now checked on four seeds. The nearest free inverter and NAND2 were both in group 1, beside the register file, 16.7 um away.
- **Nets and layers.** Six nets were rerouted: the two new ones (``spare_fix_0`` and ``spare_fix_1``), the old
  data net, the reset net, group 1's tie net and the bit's net. Wire grew by 7.5 um on M2, 5.1 on M3, 25.5 on M4
  and 4.0 on M5, with 17 more vias. M6 and M7 did not change. No cell, fill cell or clock-tree cell changed, the
  router reported no violation, and the ECO took under a minute: the dumps and the spare patch 21 s, the ECO
  stage 3 s, the final stage 5 s and the GDS merge 11 s.
- **Frozen check.** Ports, pins, pin order, outline, base layers, placement and clock tree: 0 changes. Cells
  added 0, removed 0, resized 0, moved 0; nets rerouted 6.

Setup and hold WNS did not move in any mode or corner (table above). Two endpoints lost more than 10 ps:

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 36

   * - Endpoint
     - Check
     - Slack before, after (ps)
     - Cause
   * - ``u_register_file.retry_limit[4]`` D
     - setup, func SS
     - +338.8, +269.5 (-69.3)
     - the new inverter and NAND2 and about 33 um of new wire to group 1 and back; -47.0 at TT, -33.4 at FF
   * - ``u_apb_bridge.core_read_data[0]`` D
     - setup, func SS
     - +500.5, +457.9 (-42.7)
     - REVISION bit 0 was a TIELO, whose constant the timer propagates, so the read logic's arcs from the address
       decode through that bit were not timed; with a TIEHI they are. -14.0 at TT, -23.2 at FF in shift mode

Hold lost at most 0.4 ps at any endpoint.

Mutant draws of seeds 2 and 3
-----------------------------

The draws of seeds 2 and 3 (``--seed``) ran on the sources of release 1.1 and again on release 1.2's RTL with the
final bench. Both gave the same mutants apart from line numbers in the register file.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Draw
     - all, control
     - Survivors and what each needed
   * - seed 2
     - 26 of 30, 18 of 20
     - #15, a tile root gate's test enable stuck at 1, and #93, the stream scheduler's clock hold never counting
       down, only keep tile clocks running: the gating check (``make gating-check``) fails on both, which we ran
       on a hand copy of #93. #8 (the north valid line's reset lost), #12 (the parity select's unused default
       arm), #20 (one PE's hold bit inverted, whose take lands on an even edge for that PE) and #100 (the
       southbound flush train never starting, whose stale slots the next pass overwrites) change no port under
       any input that we found. Hand copies of #8 and #100 passed every run and 25 to 40 seeds of the reset runs.
   * - seed 3
     - 27 of 30 before, 28 of 30 after; 20 of 20
     - #15, the APB reset synchronizer's test-mode arm inverted, is killed by the new test-mode section of
       ``apb_reset``. #3 (a comparator flag's reset lost, which the reset's own first edge clears) and #4 (a
       drain capture's occupied tag stuck at 1, which only hides a slot that no PE leaves empty) stay.
   * - default
     - 29 of 30, 20 of 20
     - #95, the bridge's core-end reset stuck at 1, which repeats the last access after ``presetn``, is killed in
       ``retry_limit`` by a zeroing write before ``presetn``. #15, a tile root gate's test enable, stays; the
       gating check catches it.

The design and the draws were not changed for any mutant.

Rebuild
-------

A second build of commit a895761 in another clone (``make mac_tile-final mac_engine-final eco-final
THREADS=8``, 5 min 1 s) gave the same bytes in all 17 files compared: the GDS, database, DEF, netlist and
parasitics of the tile, of release 1.2's top and of release 1.2.1's top, and the tile's abstract and slow model.
The GDS files carry the commit's date (2026-12-24 03:22:37) in every library and structure record. The first run's
commit, 5301973, rebuilt byte for byte the same way.

Not run or not judged
---------------------

- The kit's DRC deck ran on its sampled windows, and its stock markers were counted and not judged.
- The tile's and top's views at TT were compared with the flat netlists only through the range of SS and FF.
- The scan shift of release 1.2.1 passes the same chains as release 1.2. No test pattern was made for either.
- Thirty-two of the top's 70 spare flops came out of repair as SDFHx2 to SDFHx4. They are still spares, and the
  distance check counts them by name.
