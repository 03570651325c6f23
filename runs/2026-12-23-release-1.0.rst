Release 1.0 run
===============

Release 1.0 is commit 86ab63c. On a fresh clone of that commit with an empty build folder we ran
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` and then ``make handoff THREADS=8``. The two took 49 minutes
together. Both levels gave SIGNOFF PASS, every own check passed, and the hand-off check passed.

.. code-block:: text

   SIGNOFF PASS mac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mac_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  goals        2 of 2 items passed          (mac_engine; mac_tile 1 of 1)
   PASS  power        3 of 3 items passed          11.32 mW on the run test=workload, mode func, corner TT (tile)
   PASS  ir           2 of 2 items passed          1.5169 % (at most 2) VDD, 1.5709 % VSS (top)
   PASS  mutants      2 of 2 items passed          29 of 30, 20 of 20 (top); 30 of 30, 18 of 20 (tile)

What changed since the run of df65912: the locked limits' outline goals, sign-off power over the load window
from the busiest tile copy (record "Power and IR drop at full load"), the ``inject_bit`` registers placed beside
their decoder (record "Thinnest margins of the top"), the gating check, the timing models' library names, the
hand-off check and port-slack report, and the layout pictures. The tile's final netlist and parasitics are
byte for byte those of df65912, and so are the engine's LEF abstract and its pins.

Sign-off timing
---------------

Extracted wires, propagated clocks, 5% derates. No path failed, so every TNS is 0.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 12 12 12 14

   * - Level
     - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``mac_tile``
     - func
     - +20.7 ps
     - +34.1 ps
     - +41.5 ps
     - +36.5 ps
     - +26.6 ps
     - +16.0 ps
   * - ``mac_tile``
     - shift
     - +20.7 ps
     - +34.1 ps
     - +41.5 ps
     - +36.5 ps
     - +26.6 ps
     - +16.0 ps
   * - ``mac_engine``
     - func
     - +57.9 ps
     - +197.5 ps
     - +249.4 ps
     - +31.6 ps
     - +18.9 ps
     - +11.1 ps
   * - ``mac_engine``
     - shift
     - +150.7 ps
     - +452.4 ps
     - +613.1 ps
     - +31.6 ps
     - +18.9 ps
     - +11.5 ps

The tile's worst setup path is its output budget from ``west_clock_enable[3]`` to ``east_clock_enable[2]``. The
top's worst setup at SS runs from ``u_south_capture.present[0]`` to ``u_check_scheduler.memory_row[1]``, and its
worst hold at FF from ``apb_pstrb[1]`` to ``u_apb_bridge.access_strobe[1]`` (+11.1 ps), through the delay cells
that cover pclk's 200 ps hold uncertainty.

Flat timing of the top with its sixteen tile netlists and each copy's parasitics (``make flat-timing``):

.. code-block:: text

   func   slow  setup WNS    29.2 ps, TNS       0.0 ps; hold WNS    31.7 ps, TNS       0.0 ps
   shift  slow  setup WNS   146.4 ps, TNS       0.0 ps; hold WNS    32.2 ps, TNS       0.0 ps
   func   fast  setup WNS   235.5 ps, TNS       0.0 ps; hold WNS    12.4 ps, TNS       0.0 ps
   shift  fast  setup WNS   611.2 ps, TNS       0.0 ps; hold WNS    12.4 ps, TNS       0.0 ps

Layout, power and tests
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mac_tile``
     - ``mac_engine``
   * - Die
     - 80.46 x 80.46 um (6,473.8 um2)
     - 411.696 x 421.2 um (173,406 um2)
   * - Cell area after routing
     - 4,480.9 um2
     - 5,866.8 um2 (own cells)
   * - Cells at synthesis
     - 24,845
     - 17,310
   * - Router violations, global-route overflow
     - 0, 0
     - 0, 0
   * - DRC deck violations (stock-rule markers, not judged)
     - 0 (11,176)
     - 0 (220,680)
   * - Power at full load, typical corner
     - 11.32 mW
     - 223.8 mW
   * - IR drop VDD, VSS
     - 0.210%, 0.199% (share 1.0%)
     - 1.517%, 1.571% (share 2.0%)
   * - Mutants caught, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - Line and branch coverage
     - 100%, 100%
     - 99.8%, 99.3%

The project's own checks in the same run:

.. code-block:: text

   x-after-reset: 0 unknown samples of 9 control outputs after both resets, limit 0: PASS
   hold-buffers mac_tile: 5.58% of standard-cell area, limit under 8%: PASS
   hold-buffers mac_engine: 6.18% of standard-cell area, limit under 8%: PASS
   slvt-share mac_tile: 8.00% of cells are SLVT, limit at most 25%: PASS
   slvt-share mac_engine: 3.50% of cells are SLVT, limit at most 25%: PASS
   utilization mac_tile: final 73.6% of the free core, limit at most 75%: PASS
   utilization mac_engine: final 9.4% of the free core, limit at most 75%: PASS
   channel-widths mac_engine: widest channel 9.828 um, limit at most 10 um: PASS
   power-ratio: load window, tile copies 177.798 mW together, busiest u_tile_3_3, sign-off activity from u_tile_3_3
   power-ratio: idle standard-cell power 4.15% of full load, typical corner, limit under 15%: PASS
   gating: netlist/workload, root gates of 16 tiles, 90848 enabled edges, 0 edges in 46624 disabled cycles: PASS
   gating: netlist/core_reset, operand hold of 576 PEs, ... 0 faults, 576 PEs seen both ways: PASS
   scan-shift mac_tile: 4 of 4 chains pass: PASS
   scan-shift mac_engine: 21 of 21 chains pass: PASS
   spread across all tiles' registers 38.1 ps, limit 100 ps: PASS

The power ratio's full load is 197.0 mW of standard cells and 8.8 mW of SRAM, its idle window 8.18 mW. The gating
check passed all six runs, three on the RTL and three on the final netlists. The array's chains hold 5,076 flops
each, the top's own four 2,172 to 2,173 and the pclk chain 52.

Hand-off
--------

``make handoff`` wrote the 13 views, the power ratio and the commit into ``build/handoff`` with their SHA-256 sums,
and ``make handoff-check`` passed. The abstract placed in a parent gave 786 signal pins (405 west, 276 east, 105
south, none north), 19 VDD and 19 VSS straps on M9 and obstructions over M1 to M9. The three timing models,
loaded in one session under their own library names, agree with the flat netlists at SS and FF within 0.78 ps
on every arc compared, against a tolerance of 3 ps or 0.5%.

.. code-block:: text

   handoff-check: res_valid early      slow        635.30     636.08      -0.78     3.18  PASS
   handoff-check: the abstract in a parent and the models against the flat netlists, within 3 ps or 0.5%, whichever is larger: PASS

Clock latency at SS is 459.7 to 578.0 ps for ``clk`` and 81.2 to 104.4 ps for ``pclk``, and at FF 256.0 to 316.1
ps and 44.9 to 55.8 ps.

Not run or not judged
---------------------

* The DRC deck ran on 36 of the tile's 81 windows and 362 of the top's 1,806. The markers in rules that stock
  blocks break too were counted and not judged.
* ASAP7 has no antenna rules and no transistor-level LVS deck. Sign-off traced the GDS's metal to the pins.
* The SRAM has typical views only, and no layout. Its paths at SS and FF, its power and the IR drop near it are
  estimates.
* The sign-off mutation checks still list the root-gate test enable (top) and the operand load condition and
  ``hold_pass`` (tile) as survivors. The gating check catches the first two outside sign-off.
