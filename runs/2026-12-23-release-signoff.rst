Sign-off of both levels from a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of commit 1c24021, with an empty build
folder, in 55 minutes on 8 threads. It built the tile and the top from the RTL to their GDS, ran ``signoff run`` on
each with ``--record``, and then the project's own checks. The layouts came out byte for byte equal to those of the
working build (the final DEF and netlist of each level have the same SHA-256), so the flows repeat at a fixed
thread count.

.. code-block:: text

   SIGNOFF PASS mac_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mac_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack by mode and corner, from each level's sign-off report (5% OCV, extracted wires, propagated clocks).
No path failed, so every TNS is 0.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - mac_tile, func
     - +38.6 ps
     - +213.2 ps
     - +263.8 ps
     - +36.5 ps
     - +26.6 ps
     - +16.0 ps
   * - mac_tile, shift
     - +77.9 ps
     - +213.2 ps
     - +263.8 ps
     - +36.5 ps
     - +26.6 ps
     - +16.0 ps
   * - mac_engine, func
     - +22.6 ps
     - +167.0 ps
     - +236.8 ps
     - +27.1 ps
     - +14.9 ps
     - +8.9 ps
   * - mac_engine, shift
     - +152.2 ps
     - +452.2 ps
     - +614.1 ps
     - +27.1 ps
     - +14.9 ps
     - +10.3 ps

The tile's worst setup figure overall is its output budget, +20.7 ps from ``west_clock_enable[3]`` to
``east_clock_enable[2]`` at SS. The top's worst hold is ``res_ready`` into ``u_result_output.outstanding[0]`` at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - mac_tile
     - mac_engine
   * - Static IR drop, VDD / VSS (limit 1.0% / 2.0%)
     - 0.139% / 0.131%
     - 0.983% / 0.988%
   * - Power on the workload run, typical corner
     - 7.11 mW
     - 152.5 mW, each tile counted at 7.11 mW
   * - Router violations, opens, shorts
     - 0, 0 of 32,375 nets, 0
     - 0, 0 of 46,319 nets, 0
   * - Port-register skew, clk at SS (limit 50 ps)
     - 5.1 ps
     - 11.7 ps
   * - Mutants caught (all, control)
     - 30 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - Line and branch coverage
     - 100%, 100%
     - 99.8%, 99.3%
   * - Cell area after routing
     - 4,480.9 um2
     - 5,815.2 um2 of the top's own cells
   * - Cells at synthesis
     - 24,845
     - 17,310

The project's own checks in the same run all passed:

.. code-block:: text

   hold-buffers mac_tile: 5.58% of standard-cell area, limit under 8%: PASS
   hold-buffers mac_engine: 7.00% of standard-cell area, limit under 8%: PASS
   slvt-share mac_tile: 8.00% of cells are SLVT, limit at most 25%: PASS
   slvt-share mac_engine: 2.98% of cells are SLVT, limit at most 25%: PASS
   utilization mac_tile: final 73.6% of the free core, limit at most 75%: PASS
   utilization mac_engine: final 9.4% of the free core, limit at most 75%: PASS
   channel-widths mac_engine: widest channel 9.828 um, limit at most 10 um: PASS
   power-ratio: idle standard-cell power 4.37% of full load, typical corner, limit under 15%: PASS
   x-after-reset: 0 unknown samples of 9 control outputs after both resets, limit 0: PASS
   scan-shift mac_tile: 4 of 4 chains pass: PASS
   scan-shift mac_engine: 21 of 21 chains pass: PASS
   spread across all tiles' registers 39.1 ps, limit 100 ps: PASS
   func   slow  setup WNS     8.0 ps, TNS       0.0 ps; hold WNS    27.6 ps, TNS       0.0 ps
   shift  slow  setup WNS   146.0 ps, TNS       0.0 ps; hold WNS    27.6 ps, TNS       0.0 ps
   func   fast  setup WNS   211.3 ps, TNS       0.0 ps; hold WNS    10.5 ps, TNS       0.0 ps
   shift  fast  setup WNS   612.3 ps, TNS       0.0 ps; hold WNS    10.5 ps, TNS       0.0 ps

The last four lines are the flat timing of the top with the sixteen tiles' netlists and parasitics.

What the passes leave out, from the reports' notes:

* The SRAM has typical views only, so its paths, its power and the IR drop near it are estimates.
* The DRC deck ran on 362 of the top's 1,806 windows and on 36 of the tile's 81. The markers in rules that stock
  blocks break as well are not judged: 221,861 in 16 rules at the top, 11,176 in 8 rules in the tile. ASAP7 has no antenna rules and no
  LVS deck, so LVS traced the GDS's metal to the cells' pins.
* The top's RTL check rests on random cycles for one of 36,139 compare points (``u_result_output.parity_fault``),
  the tile's for 432 of 15,773 (the multipliers' product bits).
* Power leaves out glitches, since the workload runs without delays. The IR drop is static, fed at the M9 pins.
* One mutant survives at the top (the tile root gate's test enable stuck at 1, which no functional port shows) and
  two control mutants in the tile (a PE's west valid bit stuck at 1 and its hold pass bit inverted), as
  ``tb/README.rst`` lists.
* The top times the tiles by their Liberty views. Flat timing above covers the paths across the hierarchy.
