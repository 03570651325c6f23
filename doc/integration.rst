Integration notes for the MAC engine
====================================

The engine is handed to the NPU as one hard block, ``mac_engine``, which the NPU places eight times. Each copy is
the same layout of 411.696 x 421.2 um with the sixteen tiles and three SRAMs inside it. ``make handoff`` builds
the views below from the routed database and copies them into ``build/handoff``, with their SHA-256 sums and the
commit they came from. The ports and registers are specified in the interface document, and the floorplan and
clocking in the specification.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``mac_engine.gds``
     - the layout, with the tile's GDS merged into its sixteen instances
   * - ``mac_engine.lef``
     - the abstract: outline, signal pins, the VDD and VSS pins on M9, and obstructions on M1 to M9 over the
       whole outline
   * - ``mac_engine_slow.lib``, ``mac_engine_fast.lib``, ``mac_engine_typical.lib``
     - timing models at SS, FF and TT, each written in a session of its own corner from the extracted wires
   * - ``mac_engine.func.sdc``, ``mac_engine.shift.sdc``
     - the constraints of each mode as the block was signed off, written from the routed block
   * - ``mac_engine.clock_latency.rpt``
     - the latency from ``clk`` and ``pclk`` to the registers at SS and FF
   * - ``mac_engine.v``, ``mac_tile.v``
     - the final netlists; the top instantiates ``mac_tile`` sixteen times
   * - ``mac_engine.spef``, ``mac_tile.spef``
     - the extracted parasitics of each level; every tile instance takes ``mac_tile.spef``
   * - ``mac_engine_power_ratio.txt``
     - the measured idle and full-load power of the standard cells and their ratio

The timing models are written without a driver on the inputs, since the NPU's own cells drive them. The constraints
keep the drivers and loads of sign-off (a ``BUFx4`` on every input, 5 fF on every output and 10 fF on ``fault``).
Their port budgets count from a register clock pin near the mean clock arrival, which the written files name
directly. The reasons for the exceptions are given in the source constraints in ``constraints/``. The netlists
hold the tap, fill and decap cells too, which have no timing views, so a timer reads them as empty black boxes.

Placement and routing
---------------------

* The block routes signals on M2 to M7 and covers M8 and M9 with its power mesh, so the NPU routes nothing over
  it.
* The pins sit on three edges: the operand streams and ``op_replay`` on the west edge on M4, the result stream on
  the east edge on M4, and APB, ``fault``, clocks, resets and the test pins on the south edge on M5. The north edge
  has no pins. The array's scan chains enter on the west edge and leave on the east edge, beside their tile rows.
* VDD and VSS are vertical M9 straps, 1.6 um wide, each net at a 21.6 um pitch across the whole height. The NPU
  joins them from above.
* The SRAM in the kit (``fakeram7_64x256``) has a LEF and a Liberty view but no layout, so its three instances are
  empty cells in the GDS. The memory's layout must be merged under that cell name before tape-out.

Clocks and timing
-----------------

``clk`` runs at 1.0 GHz in functional mode and ``pclk`` at 100 MHz, asynchronous to it. Both run at 100 MHz in scan
shift. The clock trees are inside the block, and the timing models include them. The latency report lets the NPU
balance its clock tree to the engines:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Clock, rising edge
     - SS, 5% OCV
     - FF, 5% OCV
   * - ``clk``
     - 490.5 to 601.2 ps
     - 283.6 to 343.5 ps
   * - ``pclk``
     - 81.0 to 104.1 ps
     - 44.8 to 55.9 ps

These figures come from ``make handoff`` after ``make signoff`` on a clean checkout of commit df65912. The port
budgets of the specification stand in the constraints: 450 ps on the operand streams, 500 ps on the result stream,
550 ps on ``fault`` and 4.0 ns on APB, each way. Both resets are asynchronous; the interface document gives their
minimum lengths.

Test
----

The block has full scan with 21 chains. ``scan_en`` selects shift, and ``test_mode`` opens every clock gate and
bypasses the reset synchronizers. The tester holds ``rst_n`` and ``presetn`` high while it shifts.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Length
     - Pins
   * - 0 to 15
     - ``clk``
     - 5,076 flops
     - west edge in, east edge out, four for each tile row
   * - 16 to 19
     - ``clk``
     - 2,172 to 2,173 flops
     - south edge
   * - 20
     - ``pclk``
     - 52 flops
     - south edge

The lengths come from the scan shift simulation of the final netlist (``make scan-shift``, commit df65912). The
four chains of the top's own registers are shorter than the array's, since the array's chains run through whole
tile rows.

Power
-----

On the sustained workload at the typical corner the block's standard cells take 197.2 mW and the three SRAMs 8.8
mW, from a simulation of the final netlists of both levels with their parasitics (``make power-ratio``, commit
df65912). With the array stalled and the streams idle, the standard cells take 4.37% of that, against a limit of
15%. Sign-off's own figure for the block in the same run, 152.5 mW, is lower because it counts each tile at the
7.11 mW of the tile's own bench run. The figures leave out glitches, since the workload runs without delays, and
the SRAM's power rests on its typical view alone, so it is an estimate.

The static IR drop inside the block is 0.98% on VDD and 0.99% on VSS at the top level, fed at the M9 straps, and
0.14% inside each tile. Sign-off's IR analysis draws the block's current from its own 152.5 mW. Scaled to the 206
mW of the simulation, the top's drop would be about 1.3%, an estimate by proportion that was not run. The
specification's 3% per rail is shared between the levels, so the NPU's grid down to the engine's M9 straps has
1.87% left at sign-off's current, and about 1.5% at the simulated one.

What the hand-off leaves out
----------------------------

* The SRAM has typical views only, so the timing models' paths through it and its power are estimates.
* ASAP7 has no antenna rules. The abstract carries no antenna figures on the pins.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal to the cells' pins, and no transistor-level LVS was run.
