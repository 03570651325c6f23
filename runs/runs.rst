Runs
====

One row per run that decided something. Timing is at the slow corner (SS) for setup and the fast corner (FF) for
hold, functional mode, 5% derates, 30 ps setup and 10 ps hold uncertainty. Placed runs use ideal clocks and wires
estimated from the placement; routed runs use propagated clocks and extracted wires. Area is standard-cell area
from synthesis. "-" means the stage did not produce that figure.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 9 9 9 8 7 10

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `First synthesis`_
     - mac_tile
     - 01f1ade
     - synthesis
     - 0
     - 0
     - -
     - -
     - -
     - 3,542.6
   * - `Bench build size`_
     - both
     - 7c0d201
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
   * - `Placed timing`_
     - mac_tile
     - 9d8de6f
     - placement
     - +8.9
     - 0
     - -
     - -
     - -
     - 3,676.9
   * - `Placed timing`_
     - mac_engine
     - 9d8de6f
     - placement
     - +73.4
     - 0
     - -
     - -
     - -
     - 74,468.6
   * - `Placed timing`_
     - mac_tile
     - 9d8de6f
     - detailed route
     - +4.8
     - 0
     - +14.2
     - -
     - 0
     - 3,676.9
   * - `Placed timing`_
     - mac_engine
     - 9d8de6f
     - detailed route
     - +17.1
     - 0
     - +15.0
     - -
     - 0
     - 74,468.6
   * - `Tile views`_
     - mac_engine
     - 9370f04
     - placement
     - +47.2
     - 0
     - -
     - -
     - -
     - 74,468.6
   * - `Tile views`_
     - mac_engine
     - 9370f04
     - detailed route
     - +13.2
     - 0
     - +14.4
     - -
     - 0
     - 74,468.6
   * - `Tile sign-off`_
     - mac_tile
     - 3e9a5b6
     - sign-off PASS
     - +21.8
     - 0
     - +15.5
     - -
     - 0
     - 3,676.9
   * - `Clock and flat timing`_
     - mac_engine
     - 3765e83
     - placement
     - +71.5
     - 0
     - -
     - -
     - -
     - 74,468.6
   * - `Clock and flat timing`_
     - mac_engine
     - 3765e83
     - detailed route
     - +38.2
     - 0
     - +16.6
     - -
     - 0
     - 74,468.6
   * - `Clock and flat timing`_
     - both, flat
     - 9370f04
     - flat timing
     - -1.2
     - -2.1
     - +12.2
     - -
     - -
     - -
   * - `Clock and flat timing`_
     - both, flat
     - 3765e83
     - flat timing
     - +22.1
     - 0
     - +16.6
     - -
     - -
     - -
   * - `Top gate simulation`_
     - mac_engine
     - c2ecbdc
     - gate-level bench
     - -
     - -
     - -
     - -
     - -
     - -
   * - `Top hold buffers`_
     - mac_engine
     - e0616fc
     - detailed route
     - +46.4
     - 0
     - +11.2
     - 0
     - 0
     - -
   * - `Top hold buffers`_
     - mac_engine
     - 46a2a9f
     - detailed route
     - +21.1
     - 0
     - +8.1
     - 0
     - 0
     - -
   * - `Top closing`_
     - mac_engine
     - 46a2a9f
     - sign-off FAIL (electrical)
     - +42.4
     - 0
     - +6.0
     - 0
     - 0
     - -
   * - `Top closing`_
     - both, flat
     - 46a2a9f
     - flat timing
     - +1.2
     - 0
     - -3.2
     - -
     - -
     - -
   * - `Top closing`_
     - mac_engine
     - 1c24021
     - detailed route
     - +8.0
     - 0
     - +10.5
     - 0
     - 0
     - -
   * - `Top closing`_
     - both, flat
     - 1c24021
     - flat timing
     - +8.0
     - 0
     - +10.5
     - -
     - -
     - -
   * - `Release sign-off`_
     - mac_tile
     - 1c24021
     - sign-off PASS
     - +20.7
     - 0
     - +16.0
     - 0
     - 0
     - 4,480.9
   * - `Release sign-off`_
     - mac_engine
     - 1c24021
     - sign-off PASS
     - +22.6
     - 0
     - +8.9
     - 0
     - 0
     - 5,815.2
   * - `Hand-off`_
     - mac_tile
     - df65912
     - sign-off PASS
     - +20.7
     - 0
     - +16.0
     - 0
     - 0
     - 4,480.9
   * - `Hand-off`_
     - mac_engine
     - df65912
     - sign-off PASS, hand-off views
     - +22.6
     - 0
     - +8.9
     - 0
     - 0
     - 5,815.2
   * - `Full-load power`_
     - mac_tile
     - 424c4a9
     - sign-off power and IR
     - -
     - -
     - -
     - -
     - -
     - -
   * - `Thin margins`_
     - mac_engine
     - c22ed8a
     - routed
     - +54.9
     - 0
     - +12.4
     - 0
     - 0
     - -
   * - `Release 1.0`_
     - mac_tile
     - 86ab63c
     - sign-off PASS, release
     - +20.7
     - 0
     - +16.0
     - 0
     - 0
     - 4,480.9
   * - `Release 1.0`_
     - mac_engine
     - 86ab63c
     - sign-off PASS, release, hand-off views
     - +57.9
     - 0
     - +11.1
     - 0
     - 0
     - 5,866.8
   * - `Release 1.1`_
     - mac_engine_eco
     - ce70967
     - ECO, sign-off PASS, release, hand-off views
     - +53.5
     - 0
     - +11.4
     - 0
     - 0
     - 5,892.3
   * - `Release 1.2`_
     - mac_tile
     - a895761
     - sign-off PASS, release
     - +21.8
     - 0
     - +16.5
     - 0
     - 0
     - 4,559.1
   * - `Release 1.2`_
     - mac_engine
     - a895761
     - sign-off PASS, release
     - +38.8
     - 0
     - +9.5
     - 0
     - 0
     - 5,893.1
   * - `Release 1.2`_ (1.2.1)
     - mac_engine_eco
     - a895761
     - metal-only ECO, sign-off PASS, release, hand-off views
     - +38.8
     - 0
     - +9.5
     - 0
     - 0
     - 5,893.1
   * - `Release 1.3`_
     - mac_tile
     - ce7de9b
     - sign-off PASS, release, 1000 ps
     - +10.3
     - 0
     - +16.0
     - 0
     - 0
     - 4,537.4
   * - `Release 1.3`_
     - mac_tile_1g1
     - ce7de9b
     - sign-off PASS, release, 909 ps
     - +10.3
     - 0
     - +16.0
     - 0
     - 0
     - 4,537.4
   * - `Release 1.3`_
     - mac_engine
     - ce7de9b
     - sign-off OPEN (gatesim tool rows), release, 1000 ps
     - +109.0
     - 0
     - +7.1
     - 0
     - 0
     - 6,158.8
   * - `Release 1.3`_
     - mac_engine_1g1
     - ce7de9b
     - sign-off OPEN (gatesim tool rows), release, 909 ps
     - +18.0
     - 0
     - +7.1
     - 0
     - 0
     - 6,158.8
   * - `Release 1.3`_
     - mac_tile
     - 8f495e5, 92ddf7b
     - sign-off PASS, release, 1000 ps, ce7de9b's layout
     - +10.3
     - 0
     - +16.0
     - 0
     - 0
     - 4,537.4
   * - `Release 1.3`_
     - mac_tile_1g1
     - 8f495e5, 92ddf7b
     - sign-off PASS, release, 909 ps, ce7de9b's layout
     - +10.3
     - 0
     - +16.0
     - 0
     - 0
     - 4,537.4
   * - `Release 1.3`_
     - mac_engine
     - 8f495e5, 92ddf7b
     - sign-off PASS, release, 1000 ps, ce7de9b's layout
     - +109.0
     - 0
     - +7.1
     - 0
     - 0
     - 6,158.8
   * - `Release 1.3`_
     - mac_engine_1g1
     - 8f495e5, 92ddf7b
     - sign-off PASS, release, 909 ps, ce7de9b's layout
     - +18.0
     - 0
     - +7.1
     - 0
     - 0
     - 6,158.8
   * - `Release 1.3 resets and INJECT`_
     - mac_tile
     - 0956273
     - sign-off FAIL, gate-level simulation from all ones (bench), 1000 ps; stopped
     - +10.3
     - 0
     - +16.0
     - 0
     - 0
     - 4,537.4
   * - `Release 1.3 resets and INJECT`_
     - mac_tile
     - 4c71513
     - sign-off PASS, release, 1000 ps
     - +10.3
     - 0
     - +16.0
     - 0
     - 0
     - 4,537.4
   * - `Release 1.3 resets and INJECT`_
     - mac_tile_1g1
     - 4c71513
     - sign-off PASS, release, 909 ps
     - +10.3
     - 0
     - +16.0
     - 0
     - 0
     - 4,537.4
   * - `Release 1.3 resets and INJECT`_
     - mac_engine
     - 4c71513
     - sign-off PASS, release, 1000 ps, top laid out again
     - +113.8
     - 0
     - +9.9
     - 0
     - 0
     - 6,216.9
   * - `Release 1.3 resets and INJECT`_
     - mac_engine_1g1
     - 4c71513
     - sign-off PASS, release, 909 ps, top laid out again
     - +22.8
     - 0
     - +9.9
     - 0
     - 0
     - 6,216.9
   * - `APB bridge clock ratio`_
     - mac_engine
     - b18491d
     - sign-off PASS, 1000 ps, 4c71513's build
     - +113.8
     - 0
     - +9.9
     - 0
     - 0
     - 6,216.9
   * - `APB bridge clock ratio`_
     - mac_engine_1g1
     - b18491d
     - sign-off PASS, 909 ps, 4c71513's build
     - +22.8
     - 0
     - +9.9
     - 0
     - 0
     - 6,216.9

The top's area includes the sixteen tiles and the three SRAMs as macros, except in the sign-off rows, where both
levels give the cell area after routing and the top's counts its own cells only. The release 1.1 row is the ECO on
release 1.0's routed top, and its overflow is that of its incremental global route. The release 1.2.1 row is the
metal-only ECO on release 1.2's routed top. DRC is the router's own count
of violations at the end of detailed routing; the kit's DRC deck was not run by the flow. The router's log of the
early runs gives no global-route overflow figure, so that column is empty there. Global routing stops with an error
on any overflow unless it is told to accept congestion, which the flow never does, so every run that reached
detailed routing had none.

.. _First synthesis: 2026-12-22-first-synthesis.rst
.. _Bench build size: 2026-12-23-bench-build-size.rst
.. _Placed timing: 2026-12-23-placed-timing.rst
.. _Tile views: 2026-12-23-tile-views.rst
.. _Tile sign-off: 2026-12-23-tile-signoff.rst
.. _Clock and flat timing: 2026-12-23-clock-and-flat-timing.rst
.. _Top gate simulation: 2026-12-23-top-gate-simulation.rst
.. _Top hold buffers: 2026-12-23-top-hold-buffers.rst
.. _Top closing: 2026-12-23-top-closing.rst
.. _Release sign-off: 2026-12-23-release-signoff.rst
.. _Hand-off: 2026-12-23-handoff.rst
.. _Full-load power: 2026-12-23-full-load-power.rst
.. _Thin margins: 2026-12-23-thin-margins.rst
.. _Release 1.0: 2026-12-23-release-1.0.rst
.. _Release 1.1: 2026-12-23-release-1.1-eco.rst
.. _Release 1.2: 2026-12-24-releases-1.2-and-1.2.1.rst
.. _Release 1.3: 2026-12-24-release-1.3.rst
.. _Release 1.3 resets and INJECT: 2026-12-25-release-1.3-resets-and-inject.rst
.. _APB bridge clock ratio: 2026-12-25-bridge-clock-ratio.rst
