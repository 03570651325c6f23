Integration notes for the MAC engine
====================================

The engine is handed to the NPU as one hard block, ``mac_engine``, which the NPU places eight times. Each copy is
the same layout of 411.696 x 421.2 um with the sixteen tiles and three SRAMs inside it. These notes cover release
1.1, whose top is the retry-limit ECO of release 1.0's routed top and whose tile is release 1.0's. ``make handoff``
writes the views below from the ECO's final database and copies them into ``build/handoff``, with their SHA-256
sums and the commit they came from. The ports and registers are specified in the interface document, and the
floorplan and clocking in the specification.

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
       with the libraries ``mac_engine_slow``, ``mac_engine_fast`` and ``mac_engine_typical``, and every arc
       nominal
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

Timing models
-------------

Every arc of the three models holds the block's nominal timing. They are written with the constraints' derates
removed, so the clock-to-output arcs and the setup and hold arcs follow the same rule, and the parent applies its
own derates. Written with the derates in place, the timer would fold them into the setup and hold arcs but not
into the clock-to-output arcs, and release 1.0's models were mixed in that way.

The parent's derates on cell delays scale a clock-to-output arc as a whole, which gives the flat netlist's derated
answer to within 1 ps. We timed a parent with the models of release 1.1 and sign-off's 5% once, beside the
hand-off run, at SS with a 15 ps input ramp. It put the latest arrival of ``res_data[0]`` at 704.2 ps, against
704.0 ps in the flat netlist with the same derates and 670.7 ps in the nominal model. Those derates never reach
the input path and the clock tree inside a setup or hold arc, so a parent that times with the models alone misses
what the block's own derates add to its input checks. In the hand-off run of release 1.1 the flat netlists put
that share at:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Input, clock
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``opa_data[0]``, ``clk``
     - 35.4 ps
     - 34.9 ps
     - 19.0 ps
     - 19.6 ps
   * - ``res_ready``, ``clk``
     - 38.7 ps
     - 33.3 ps
     - 21.4 ps
     - 19.0 ps
   * - ``apb_psel``, ``pclk``
     - 72.6 ps
     - 27.1 ps
     - 34.4 ps
     - 13.6 ps

The NPU must cover this share with its own margin on the engine's inputs. The port slack below is timed with
sign-off's derates and already includes it.

Hand-off check
--------------

``make handoff`` ends with a check that reads the views as a parent does (``make handoff-check``). It places the
abstract as a fixed macro in a parent die from the kit's technology LEF and checks the pin sides, layers and
tracks, the M9 straps, the obstructions and the placement. Every pin of the abstract, VDD and VSS included, must
then have the name, direction, layers and shapes of the same pin in release 1.0's abstract, which the NPU already
holds (``make handoff-reference`` writes it). Last, the check loads the three models in one multi-corner session
and compares the setup and hold of ``opa_data[0]``, ``res_ready`` and ``apb_psel`` and the clock to output of
``res_data[0]``, ``res_valid`` and ``fault`` with the flat netlists and parasitics at SS and FF, both sides timed
without derates. The tolerance is 3 ps or 0.5%, whichever is larger, since both come from the same timer,
netlists and parasitics and differ only by the models' table interpolation and the lumped pin loads.

In the hand-off run of release 1.1 all 788 pins matched release 1.0's abstract, and the largest differences
between the models and the flat netlists were:

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Corner
     - Arc
     - Model
     - Flat
   * - SS
     - ``res_valid`` early
     - 668.75 ps
     - 669.57 ps
   * - FF
     - ``res_valid`` late
     - 501.62 ps
     - 501.23 ps

Each of the check's bad inputs fails it for its own reason (``make handoff-check-bad``). An FF model written with
the derates left in, whose setup and hold arcs are derated and whose clock-to-output arcs are not, fails on every
setup and hold arc by 13.5 to 34.5 ps and passes on every clock-to-output arc.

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
     - 256.0 to 316.2 ps
   * - ``pclk``
     - 81.2 to 104.4 ps
     - 44.9 to 55.9 ps

The latency, the port slack, the power ratio and the check's figures come from the hand-off run of release 1.1,
``make handoff`` on the ECO's final database. All other figures in these notes come from the release 1.0 run,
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
     - +54.0 ps
     - +51.2 ps
     - +259.6 ps
     - +26.6 ps
   * - Operand handshake (``opa_ready``, ``opb_ready``, ``op_replay``)
     - out
     - +61.4 ps
     - +186.2 ps
     - +260.0 ps
     - +91.3 ps
   * - Result stream (``res_valid``, ``res_data``, ``res_first``, ``res_last``)
     - out
     - +46.1 ps
     - +76.0 ps
     - +215.8 ps
     - +24.4 ps
   * - ``res_ready``
     - in
     - +71.0 ps
     - +43.7 ps
     - +252.8 ps
     - +27.2 ps
   * - ``fault``
     - out
     - +135.7 ps
     - +118.2 ps
     - +291.2 ps
     - +41.7 ps
   * - APB requests
     - in
     - +4,312.9 ps
     - +244.8 ps
     - +5,107.6 ps
     - +15.8 ps
   * - APB responses
     - out
     - +4,900.0 ps
     - +270.1 ps
     - +5,391.9 ps
     - +25.6 ps

The thinnest is the hold of the APB inputs at FF, at ``apb_pstrb[1]``, where delay cells cover most of pclk's
200 ps hold uncertainty. The report is timed in the flow's own session with the kit's views as they are. In
release 1.0, sign-off, which corrects the kit's register views, put that path at +11.1 ps, the block's worst hold.
Of the core interfaces, the result stream's hold at FF (+24.4 ps) is the thinnest. The ECO took the setup slack at
SS of the result stream from +90.6 to +46.1 ps and of the operand handshake from +103.4 to +61.4 ps.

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
     - 2,172 to 2,191 flops (chain 18 holds release 1.1's 18 new flops)
     - south edge
   * - 20
     - ``pclk``
     - 52 flops
     - south edge

The chains shift at 100 MHz, the shift mode's period on both clocks. The lengths come from the scan shift
simulation of release 1.1's final netlists in its run (``make eco-own-checks``), which passed on all 21 chains. The four chains of the
top's own registers are shorter than the array's, since the array's chains run through whole tile rows.

Power
-----

On the sustained workload at the typical corner the block's standard cells take 197.0 mW and the three SRAMs 8.8
mW, from a simulation of the final netlists of both levels with their parasitics. In the hand-off run of release
1.1 this is the ECO's own power-ratio check, run on the ECO's top and bench. The sixteen tile copies take 177.8 mW
of that, from 10.88 mW (``u_tile_0_0``, northwest) to 11.35 mW (``u_tile_3_3``, southeast), rising towards the
south and east with the drains that each copy forwards. The top's own cells take 19.2 mW. With the array stalled
and the streams idle, the standard cells take 8.21 mW, 4.17% of full load, against a limit of 15%.

Release 1.0's sign-off figure for the same load window is 223.8 mW. It counts every tile at the busiest copy's
11.32 mW, and each SRAM at its Liberty power (about 2.9 mW) plus the 5.0 mW that the top's sign-off limits add to
every SRAM instance, 23.7 mW for the three. The figures leave out glitches, since the workload runs without
delays, and the SRAM's power rests on its typical view alone, so both are estimates.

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
  range of the other two. The derates' share on the input checks was measured on the same three inputs. No parent
  was routed to the pins.
