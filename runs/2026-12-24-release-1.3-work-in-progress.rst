Release 1.3, work in progress
=============================

Release 1.3 closes both levels at a 909 ps core clock for a 1.1 GHz grade beside the 1.0 GHz one. This record
gives the runs made so far. No whole sign-off of release 1.3's final layout has been made, and the release is
not signed off. All slacks are in ps, setup at SS and hold at FF unless named otherwise.

Release 1.2 at 909 ps
---------------------

Release 1.2's routed databases were timed with the new constraints at 909 ps before any change:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Path
     - Slack
     - What holds it
   * - tile, ``pe.b`` to ``pe.product``
     - -65.2
     - the multiplier's carry chain of full adders, and the launching register clocked 42 ps after the capturing one
   * - top, ``res_valid`` output
     - -76.7
     - the core reset's buffer tree between the synchronizer and the output gate
   * - top, ``res_ready`` to ``inverted_data``
     - -47.0
     - the injection flip formed from ``load``, so res_ready reached all 256 data inputs, a delay cell behind the
       port buffer (28 ps) and hold delay cells at the registers
   * - top, ``presetn`` to ``access_write_data`` (bound 909 ps)
     - -71.9
     - four to five hold delay cells (about 450 ps) at each ``pclk`` data input, which the 200 ps hold
       uncertainty of ``pclk`` asks for
   * - top shift mode, ``access_write_data`` to ``since_clear`` (bound 909 ps)
     - -30.9
     - three hold delay cells (313 ps) on the output net of ``access_write_data``, shared by its own hold path
       and the crossing; this is the 80.8 ps that release 1.2 lost against release 1.1

Release 1.2's skew across the tiles (51.2 ps) came from the depth at which the tree builder hung each tile's
clock pin: ``u_tile_2_1``'s pin sat one level deeper than the others and arrived 20 to 35 ps after them. The
spare flop that the latency report names as latest, ``spare_60_flop_0``, sits alone on a leaf in the channel
below that tile and sets the top's own latency range, not the spread across the tiles.

Changes and their runs
----------------------

- Synthesis at 909 ps, aiming at 95% of the period, with low-threshold cells priced by area alone: tile area
  3,658 um2 against 3,677 at 1.0 GHz.
- Tile port budgets derived again (specification, Port budgets); the lane outputs' hold margin moved to the
  inputs. The tile then met 909 ps in every run: the last, in sign-off timing, setup +10.3, hold +16.0.
- RTL: the injection flip no longer depends on ``load``; the handshake outputs take their own reset
  synchronizer (f7f2f41; a copy of the last stage, 2fde465, failed sign-off's crossing check).
- Flow: the port delays' reference register is chosen again on extracted wires; the SRAMs leave the tiles'
  clock tree for a register leaf near them; the delay cells serve hold repair alone; a last ECO on the routed
  design repairs setup once more and puts delay cells before endpoints that hold repair left.
- Commit 594a88c: sign-off timing passed at both grades on both levels (top at 909 ps: setup +5.5, hold +3.5;
  at 1000 ps: setup +96.5), and flat timing passed at both grades (909 ps: setup +3.6, hold +1.2). Its release
  run gave SIGNOFF PASS for ``mac_tile`` (27 passed) and ``mac_tile_1g1`` (27 passed), and failed ``crossings``
  on both tops.
- Commit f7f2f41: sign-off timing of the top at 909 ps gave setup +11.0 and hold +7.4, and failed ``clocks``: the
  leaf of ``spare_8_flop_0`` has a clock slew of 84.6 ps at TT (limit 60 ps) and that flop's port skew is
  62.3 ps (limit 45.5 ps). Flat timing failed at 909 ps, setup -7.8 on ``opa_data`` into ``a_entry``, whose
  clock comes 100 ps before the mean at SS; it passed at 1000 ps.

Each small change of the top's netlist gave a new clock tree about 20 levels deep, whose branches scale
differently from SS to FF, so that registers at the ports came before the mean at SS and after it at FF, and
the port paths were squeezed between setup at SS and hold at FF. That is not closed.

Not run
-------

The whole sign-off of both tops on the final layout, the power ratio at both grades, the hand-off, the ECO
stage's bad cases, the rebuild and the layout pictures of release 1.3.
