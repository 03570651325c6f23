The top's clock tree against the tiles, narrower channels and flat timing
=========================================================================

The top was rebuilt from its synthesis netlist to the routed GDS (``make mac_engine-final``) twice, once with the
new floorplan alone and once with the new tree as well. The tile was not rebuilt. All figures below are from the
routed databases, at the slow corner for setup and the fast corner for hold, unless a line says otherwise. The
starting point is the top of commit 9370f04, whose flow is unchanged up to 51ec5b0.

Channels
--------

The channels between tiles were 10.26 um, and the specification allows at most 10 um. The tile pitch is now the
largest that keeps the tiles' rows, sites and M4 and M5 tracks in step with the top's: 209 steps of 0.432 um
across (90.288 um) and 41 steps of 2.16 um up (88.56 um). The channels are 9.83 um and 8.10 um, the die
411.70 x 421.20 um, and the strips keep their widths (west 30.24, east 30.13, south 54.00, north 21.06 um).

The first route of the new floorplan did not close::

    [WARNING DRT-9910] 134 violations are left after 5 rounds; this layout does not close.
    Violations left: 58 Short on M5, 44 Short on M6, 27 Metal Spacing on M5, 3 Cut Spacing on V6, ...

All of them lay on the north and south edges of the top tile row (y = 400.1 and 319.7 um), where a pair of the
top's M6 straps now crossed the tiles' M5 pins. The M6 straps were moved from an offset of 0.513 um to 2.63 um,
which keeps every pair 0.47 um clear of the north and south edges of all tile rows (the old floorplan had 0.43 um).
The route then closed with no violations. The floorplan check now holds the channels to at most 10 um. On the
placed database of 9370f04 it fails with six faults such as ``a vertical channel is 10.260 um, not over 0 and at
most 10``, and on the new one it passes with ``channels between tiles of 8.100 and 9.828 um``.

Clock tree
----------

The 287 ps of skew that the tree step reported is not skew between registers. That report counts the tile clock
pins as sinks without the latency of the tiles' own trees. The tree builder does count that latency, from the
``max_clock_tree_path`` arcs of the tile's timing view. We checked this with a trial tree built with
``-no_insertion_delay``, where the tile pins were reached at the same time as the top's registers, the tiles'
registers about 215 ps later than the top's, and setup missed by 101 ps at the tree stage before repair.

The tiles' registers were therefore within the 100 ps limit before this change (85.4 ps). The tile pins, however,
spread over 69 ps, and the port budgets count on about 30 ps between neighbouring tiles. With ``-max_skew 100``
the builder stopped at 88.9 ps by its own count. Bounded at 50 ps, it builds a tree of the same 16 levels with 369
buffers instead of 413 and less latency::

    [WARNING CTS-0912] The tree of clk has a skew of 23.6 ps, and routing may add 39.7 ps. That passes -max_skew.
    [INFO CTS-0901]  Latency 350.0 - 604.5 ps, skew 254.5 ps, largest slew at a register 45.0 ps, wire 16594 um

Bounds of 40 and 50 ps gave the same tree. A bound of 60 ps gave a 17-level tree with about 130 ps more latency at
the tree stage, and the earlier trial at 30 ps was 25 levels deep. At the tree stage setup missed by 9.8 ps on
``opa_ready``, an output whose budget counts from the registers' mean arrival. The routing stage's repair
closed it.

The new skew check (``make clock-skew``) adds the tile's own latency to each of its registers, from the tile's
final database and parasitics at the slew that the top gives each tile's clock pin, to the top's arrival at that
pin::

    tile clock pins (ps)                   16    300.8   315.4   332.1    31.3
    top registers (ps)                   8695    515.9   537.6   557.4    41.5
    tiles' registers (ps)               81216    528.3           571.1    42.8
    tile minus top, top launch pairs      528     -8.4    11.3    31.1    39.5
    tile minus top, top capture pairs    1722     -9.1     7.3    27.4    36.5
    spread across all tiles' registers 42.8 ps, limit 100 ps: PASS

The pairs compare each top register that launches into a tile pin, or captures from one, with the mean arrival at
the tile registers behind that pin. Its bad input, ``make clock-skew-bad``, takes the leaf buffer in front of
``u_tile_2_1/clk`` as five times slower (``tests/cases/mac_engine_late_tile_clock.tcl``), and the check fails
with ``spread across all tiles' registers 175.3 ps, limit 100 ps: FAIL``.

Flat timing
-----------

``make flat-timing`` links the top's final netlist with sixteen copies of the tile's, reads the top's parasitics
and the tile's for each copy, and times both modes of the top's constraints, one session a corner (about 20 s
each). It fails on negative slack and on any driver with loads that has no parasitics. Unused carry outputs of full
adders (872 drivers) have no wire and are counted apart. With the parasitics of ``u_tile_1_2`` left out
(``make flat-timing-bad``) it fails with ``FAIL: 31225 drivers with loads have no parasitics``.

On the databases of 9370f04, flat timing missed setup by 1.2 ps on ``res_ready`` to
``u_result_output.res_first``, which the top alone passed with 13.2 ps. The input delay counts from the mean
arrival at the registers, and in the flat design the tiles' registers take part in that mean. The reference
arrived at 594.5 ps there against 580.1 ps in the top alone. The worst path between neighbouring tiles met setup by
208.9 ps and hold by 57.1 ps before, and by 202.3 ps and 62.7 ps after.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top
     - 9370f04
     - Channels only
     - Channels and tree (3765e83)
   * - Channels, vertical and horizontal
     - 10.26, 10.26 um
     - 9.83, 8.10 um
     - 9.83, 8.10 um
   * - Tree latency and skew over tile pins and top registers (tree step)
     - 357.0 to 644.1 ps, 287.2 ps
     - 480.4 to 772.7 ps, 292.3 ps
     - 350.0 to 604.5 ps, 254.5 ps
   * - Skew by the builder's count, with the tiles' latency
     - 88.9 ps
     - 59.9 ps
     - 23.6 ps
   * - Tile clock pins, arrival and spread
     - 310.6 to 379.6 ps, 69.0 ps
     - 411.9 to 469.1 ps, 57.2 ps
     - 300.8 to 332.1 ps, 31.3 ps
   * - Top registers, arrival and spread
     - 548.8 to 615.3 ps, 66.6 ps
     - 652.1 to 707.6 ps, 55.5 ps
     - 515.9 to 557.4 ps, 41.5 ps
   * - Spread across all tiles' registers
     - 85.4 ps
     - 70.3 ps
     - 42.8 ps
   * - Tile minus top, launch and capture pairs (mean)
     - -3.3 ps, +10.0 ps
     - -3.3 ps, +6.2 ps
     - +11.3 ps, +7.3 ps
   * - Placed setup WNS
     - +47.2 ps
     - +71.5 ps
     - +71.5 ps
   * - Routed setup WNS (SS), hold WNS (FF), top alone
     - +13.2 ps, +14.4 ps
     - +37.3 ps, +16.5 ps
     - +38.2 ps, +16.6 ps
   * - Flat func setup and hold WNS, SS
     - -1.2 ps (TNS -2.1 ps), +36.4 ps
     - not run
     - +22.1 ps, +36.4 ps
   * - Flat func setup and hold WNS, FF
     - +202.9 ps, +12.2 ps
     - not run
     - +228.8 ps, +16.6 ps
   * - Flat shift setup and hold WNS, SS
     - +130.7 ps, +36.4 ps
     - not run
     - +134.2 ps, +36.4 ps
   * - Flat shift setup and hold WNS, FF
     - +588.8 ps, +12.2 ps
     - not run
     - +582.7 ps, +16.6 ps
   * - Hold buffers, and their share of the top's cell area without fill and taps
     - 9,394 (10.3%)
     - not counted
     - 11,717 (12.3%)
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

The skew figures of 9370f04 come from the same check run on its final database. The top's TNS is 0 in every
routed and flat row but the one marked.

What is open or was not checked
-------------------------------

* The top now has 2,323 more hold buffers, most of them on the east drain captures (690 before, 1,911 after).
  Their worst hold slack at the fast corner is now 48.8 ps against 35.9 ps before, so the repair pads more than
  the extracted wires need. The share was over the specification's 8% before this change too.
* The skew check takes late rising edges at the slow corner only, with the tile's latency from the tile's own
  database rather than from the flat design.
* Flat timing covers the slow and fast corners, not the typical one. No ``signoff run`` was made.
* The equivalence of the top's new placed netlist with the RTL was not run. The design and floorplan checks of
  the new placement pass (``make mac_engine-checks mac_engine-floorplan-check``).
