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

Each model is written from the extracted wires with sign-off's derates in place, the 5% on every cell and wire
delay and the SRAM's own. The timer folds them into the setup and hold arcs, so that each of these holds the
block's derated input paths and clock tree as the flat netlists time them at sign-off. It leaves the
clock-to-output arcs nominal, each with a late table and an early one (the group with an ``sdf_cond``), and the
parent's own delay derates then scale them as a whole. A parent that times the engine by the following recipe
gets an answer no more optimistic than the flat netlists with sign-off's derates, and needs no figure from
these notes:

1. Read the three models, each into the corner of its name (``mac_engine_slow``, ``mac_engine_fast`` and
   ``mac_engine_typical``).
2. Set sign-off's global derates, as ``mac_engine.func.sdc`` holds them: ``set_timing_derate -early 0.95`` and
   ``set_timing_derate -late 1.05``. Without ``-cell_check`` they derate cell and wire delays, so they scale the
   engine's clock-to-output arcs and leave its check arcs as written.
3. Put no other derate on the engine's cells. A ``-cell_check`` derate on them counts the block's derates twice,
   and a parent without derates gets clock-to-output arcs about 5% short.
4. Add no margin of its own on the engine's inputs for the block's derates, since the check arcs hold them.

In the hand-off check's run below, the derates add 26.5 to 66.2 ps to the flat setup and hold figures of the
inputs at SS and 13.7 to 31.2 ps at FF, and the models carry that share. Release 1.1's models were nominal and
left it to the NPU's margin. The check arcs hold the block's 5%, whatever derate the parent sets, so a parent
that signs off with a larger one needs models written with it.

We carry the share in the models rather than in a file of margins for each pin that the parent's constraints
read. SDC has no command that adds a margin to one pin's check on a macro, so such a file would have to
annotate the checks of each of the eight instances in a timer's own commands, and a parent that left it out
would time optimistically without any warning. The models ask for nothing beyond the derates that the parent
sets for its own cells.

Hand-off check
--------------

``make handoff`` ends with a check that reads the views as a parent does (``make handoff-check``). It places the
abstract as a fixed macro in a parent die from the kit's technology LEF and checks the pin sides, layers and
tracks, the M9 straps, the obstructions and the placement. Every pin of the abstract, VDD and VSS included, must
then have the name, direction, layers and shapes of the same pin in release 1.0's abstract, which the NPU already
holds (``make handoff-reference`` writes it).

Last, the check times the parent with the three models in one multi-corner session and with the hand-off
constraints' clocks, loads and global derates, as the recipe above sets them. It measures every bit of the
operand streams (``opa_*``, ``opb_*``), the result stream (``res_*``) and APB (``apb_*``), and ``op_replay`` and
``fault``, 738 ports in all: the setup and hold of each input and the late and early clock to output of each
output, at SS and FF. Each figure is compared with that of the final netlists of the top and the sixteen tiles,
with their parasitics and the constraints' derates. Both sides take a 15 ps ramp on every input, the hand-off
loads and no clock uncertainty. The margin of an arc is the parent's figure less the flat one for setup, hold and
late arrival, and the flat one less the parent's for early arrival, so a negative margin is optimistic. The check
fails if any margin is below -2 ps, which leaves room for the models' tables, or if an arc is timed on one side
only. No flat run is made at TT, and each clock-to-output figure of the TT model must lie between those of FF
and SS. The figures of every arc are written to ``timing.rpt`` in the check's folder. Seven APB inputs
(``apb_penable``, ``apb_paddr[1:0]``, ``apb_pstrb[3]`` and ``apb_pprot``) reach no timed check on either side.

We ran the check on views written by these scripts from release 1.0's top as the flow builds it at commit
b8bc3a9 (``make handoff-check HANDOFF_TOP=build/mac_engine``). The ECO's top was not built for that run, and its
reference abstract was the views' own, so its pin comparison proved nothing. It passed in 20 s on four threads,
with these least margins:

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Interface
     - Ports
     - SS
     - FF
   * - ``opa_*``
     - 194
     - -1.43 ps, ``opa_valid`` setup
     - -1.35 ps, ``opa_valid`` setup
   * - ``opb_*``
     - 194
     - -0.05 ps, ``opb_data[82]`` hold
     - -0.12 ps, ``opb_data[163]`` hold
   * - ``res_*``
     - 260
     - -0.05 ps, ``res_ready`` hold
     - -0.11 ps, ``res_ready`` hold
   * - ``apb_*``
     - 88
     - -0.05 ps, ``apb_pwdata[27]`` hold
     - -0.16 ps, ``apb_paddr[6]`` hold
   * - ``op_replay``
     - 1
     - +0.03 ps, late
     - +0.08 ps, late
   * - ``fault``
     - 1
     - +0.38 ps, late
     - +0.25 ps, late

No margin was above +3.2 ps. The nominal models show the same -1.4 ps at ``opa_valid``, so it does not come from
the derates.

Each of the check's bad inputs fails it for its own reason (``make handoff-check-bad``, 104 s in the same run).
The three models written without the derates, as release 1.1's were, fail every setup and hold arc at both
corners, optimistic by 12.7 to 66.2 ps, and pass every clock-to-output arc. An FF model whose clock-to-output
delays of ``res_data[0]`` are scaled by 1.1 fails on its early arrival, optimistic by 33.8 ps.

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
