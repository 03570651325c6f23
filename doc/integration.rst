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
     - timing models at SS, FF and TT, each written in a session of its own corner from the extracted wires,
       with the libraries ``mac_engine_slow``, ``mac_engine_fast`` and ``mac_engine_typical``
   * - ``mac_engine.func.sdc``, ``mac_engine.shift.sdc``
     - the constraints of each mode as the block was signed off, written from the routed block
   * - ``mac_engine.clock_latency.rpt``
     - the latency from ``clk`` and ``pclk`` to the registers at SS and FF
   * - ``mac_engine.port_slack.rpt``
     - the worst setup and hold slack of each interface at SS and FF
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

The models carry sign-off's 5% derates in their setup and hold arcs but none in their clock-to-output arcs. A
parent that applies the same derates gets the flat netlist's answer. Without them it reads the outputs about 5%
early (``res_data[0]`` late at SS, 40 ps input ramp: 737.5 ps in the model, 773.4 ps in the flat netlist).

``make handoff`` ends with a check that reads the views as a parent does (``make handoff-check``). It places the
abstract as a fixed macro in a parent die from the kit's technology LEF and checks the pin sides, layers and
tracks, the M9 straps, the obstructions and the placement. It then loads the three models in one multi-corner
session and compares the setup and hold of ``opa_data[0]``, ``res_ready`` and ``apb_psel`` and the clock to
output of ``res_data[0]``, ``res_valid`` and ``fault`` with the flat netlists and parasitics at SS and FF. The
tolerance is 3 ps or 0.5%, whichever is larger, since both come from the same timer, netlists and parasitics
and differ only by the models' table interpolation and the lumped pin loads. In the release 1.0 run the largest
difference was 0.78 ps.

Placement and routing
---------------------

* The block routes signals on M2 to M7 and covers M8 and M9 with its power mesh, so the NPU routes nothing over
  it.
* The pins sit on three edges: the operand streams and ``op_replay`` on the west edge on M4, the result stream on
  the east edge on M4, and APB, ``fault``, clocks, resets and the test pins on the south edge on M5. The north edge
  has no pins. The array's scan chains enter on the west edge and leave on the east edge, beside their tile rows.
* VDD and VSS are vertical M9 straps, 1.6 um wide, each net at a 21.6 um pitch across the whole height. The NPU
  joins them from above.
* The obstructions reach 0.023 um and the straps 0.009 um past the outline at the north and south edges. Copies
  that abut north to south must leave that much between them.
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
     - 459.7 to 578.0 ps
     - 256.0 to 316.1 ps
   * - ``pclk``
     - 81.2 to 104.4 ps
     - 44.9 to 55.8 ps

These figures, and all others in these notes unless another run is named, come from the release 1.0 run:
``make signoff`` and ``make handoff`` on a clean checkout of commit 86ab63c. The port budgets of the
specification stand in the constraints: 450 ps on the operand streams, 500 ps on the result stream, 550 ps on
``fault`` and 4.0 ns on APB, each way. Within those budgets the ports keep the following slack in the
functional mode (``mac_engine.port_slack.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Interface
     - Way
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Operand streams (``opa_*``, ``opb_*`` inputs)
     - in
     - +54.9 ps
     - +50.8 ps
     - +260.6 ps
     - +25.9 ps
   * - Operand handshake (``opa_ready``, ``opb_ready``, ``op_replay``)
     - out
     - +103.4 ps
     - +179.2 ps
     - +279.5 ps
     - +92.3 ps
   * - Result stream (``res_valid``, ``res_data``, ``res_first``, ``res_last``)
     - out
     - +90.6 ps
     - +76.8 ps
     - +237.3 ps
     - +25.4 ps
   * - ``res_ready``
     - in
     - +71.8 ps
     - +43.3 ps
     - +253.9 ps
     - +26.5 ps
   * - ``fault``
     - out
     - +141.6 ps
     - +115.0 ps
     - +293.6 ps
     - +39.8 ps
   * - APB requests
     - in
     - +4,312.8 ps
     - +243.6 ps
     - +5,107.6 ps
     - +15.3 ps
   * - APB responses
     - out
     - +4,899.8 ps
     - +260.3 ps
     - +5,391.8 ps
     - +21.0 ps

The thinnest is the hold of the APB inputs at FF, at ``apb_pstrb[1]``, where delay cells cover most of pclk's
200 ps hold uncertainty. The report is timed in the flow's own session with the kit's views as they are. Sign-off,
which corrects the kit's register views, puts that path at +11.1 ps, the block's worst hold. Of the core
interfaces, the result stream's hold at FF (+25.4 ps) is the thinnest.

Reset
-----

Both resets are asynchronous in assertion and released through synchronizers inside the block. ``rst_n`` must be
held for at least 4 ``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles, and either may come at any
time. After a core reset CONTROL.enable is 0 and the array is flushed for 128 cycles (STATUS.flushing).
Software must then:

1. write DEPTH;
2. bring the operand source and the result sink to the same tile boundary;
3. set CONTROL.enable, which may be written during the flush and takes effect when it ends.

The engine then pulses ``op_replay`` once and raises the readies, and both streams restart at beat 0 of that
tile. The sink drops a tile that the reset cut short, and tiles checked but not yet sent are lost. An APB access that reaches the core while ``rst_n`` is low ends with ``apb_pslverr`` and no effect. The
interface document gives the full rules.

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

The chains shift at 100 MHz, the shift mode's period on both clocks. The lengths come from the scan shift
simulation of the final netlists (``make scan-shift``), which passed on all 21 chains. The four chains of the
top's own registers are shorter than the array's, since the array's chains run through whole tile rows.

Power
-----

On the sustained workload at the typical corner the block's standard cells take 197.0 mW and the three SRAMs 8.8
mW, from a simulation of the final netlists of both levels with their parasitics (``make power-ratio``). The
sixteen tile copies take 177.8 mW of that, from 10.88 mW (``u_tile_0_0``, northwest) to 11.35 mW
(``u_tile_3_3``, southeast), rising towards the south and east with the drains that each copy forwards. The
top's own cells take 19.2 mW. With the array stalled and the streams idle, the standard cells take 8.18 mW,
4.15% of full load, against a limit of 15%.

Sign-off's figure for the same load window is 223.8 mW. It counts every tile at the busiest copy's 11.32 mW, and
each SRAM at its Liberty power (about 2.9 mW) plus the 5.0 mW that the top's sign-off limits add to every SRAM
instance, 23.7 mW for the three. The figures leave out glitches, since the workload runs without delays, and the
SRAM's power rests on its typical view alone, so both are estimates.

The static IR drop at sign-off's 223.8 mW, so with about 7.9 mW for each SRAM against the specification's 5 mW, is
1.52% on VDD and 1.57% on VSS at the top level, fed at the M9 straps, against its share of 2.0%. Inside each tile,
at the busiest copy's current, it is 0.21% on VDD and 0.20% on VSS, against 1.0%. The specification's 3% per rail
is shared between the levels, so the NPU's grid down to the engine's M9 straps has about 1.2% left on each rail.

What the hand-off leaves out
----------------------------

* The SRAM has typical views only, so the timing models' paths through it and its power are estimates.
* ASAP7 has no antenna rules. The abstract carries no antenna figures on the pins.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal to the cells' pins, and no transistor-level LVS was run.
* The kit's DRC deck ran on sampled windows, 36 of the tile's 81 and 362 of the top's 1,806. Markers in rules
  that stock blocks also break were counted (11,176 and 220,680) and not judged.
* The hand-off check compares one bit of each bus with the flat netlists, and the typical model only against the
  range of the other two. No parent was routed to the pins.
