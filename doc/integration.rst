Integration notes for the MAC engine
====================================

The engine is handed to the NPU as one hard block, ``mac_engine``, which the NPU places eight times. Each copy is
the same layout of 411.696 x 421.2 um with the sixteen tiles and three SRAMs inside it. These notes cover release
1.3, one layout of both levels closed with a 909 ps core clock for sign-off at two speed grades: 1.0 GHz
(``clk`` at 1000 ps) and 1.1 GHz (909 ps). The grade belongs to the part and is set by the NPU's test, not by the
block. ``make handoff`` writes the views below from the top's own final database and copies them into
``build/handoff``, with their SHA-256 sums and the commit they came from. The ports and registers are specified in
the interface document, and the floorplan and clocking in the specification.

Release 1.3's hand-off and its check ran in its release run on 4c71513, and the README and the release notes give
their results. The figures in these notes come from the runs of releases 1.2 and 1.2.1, and each section names
its run.

Views
-----

One set of views serves both grades. The files whose names carry a grade (``1g0`` for 1.0 GHz, ``1g1`` for 1.1
GHz) are written once for each grade with that grade's core period, and the others are the same for both.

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
     - timing models at SS, FF and TT, written once for each corner, each in a session of its own corner from
       the extracted wires, with the libraries ``mac_engine_slow``, ``mac_engine_fast`` and
       ``mac_engine_typical``, the block's own derates in the setup and hold arcs and the clock-to-output arcs
       nominal
   * - ``mac_engine.func.1g0.sdc``, ``mac_engine.func.1g1.sdc``
     - the functional constraints of each grade as the block was signed off, written from the routed block
   * - ``mac_engine.shift.1g0.sdc``, ``mac_engine.shift.1g1.sdc``
     - the shift constraints of each grade, which differ only in the one-period bound on the paths between
       ``clk`` and ``pclk``
   * - ``mac_engine.clock_latency.rpt``
     - the latency from ``clk`` and ``pclk`` to the registers at SS and FF
   * - ``mac_engine.port_slack.1g0.rpt``, ``mac_engine.port_slack.1g1.rpt``
     - the worst setup and hold slack of each interface at SS and FF, at each grade's period
   * - ``mac_engine.v``, ``mac_tile.v``
     - the final netlists; the top instantiates ``mac_tile`` sixteen times
   * - ``mac_engine.spef``, ``mac_tile.spef``
     - the extracted parasitics of each level; every tile instance takes ``mac_tile.spef``
   * - ``mac_engine_power_ratio.1g0.txt``, ``mac_engine_power_ratio.1g1.txt``
     - the measured idle and full-load power of the standard cells and their ratio at each grade, the verdict
       lines of ``make power-ratio``, which runs the bench at the grade's period

The abstract, the three models and the latency report do not depend on the period. They are written once, at
909 ps, the period at which the flow closes the layout. Each grade's constraints are written in a folder of their
own, and the hand-off stops if the core clock written into them does not have the grade's period. ``make
handoff`` takes the power ratio from the project's own checks and fails if either grade's verdict is missing.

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
2. Set sign-off's global derates, as the functional constraints of either grade hold them: ``set_timing_derate
   -early 0.95`` and ``set_timing_derate -late 1.05``. Without ``-cell_check`` they derate cell and wire delays,
   so they scale the engine's clock-to-output arcs and leave its check arcs as written.
3. Put no other derate on the engine's cells. A ``-cell_check`` derate on them counts the block's derates twice,
   and a parent without derates gets clock-to-output arcs about 5% short.
4. Add no margin of its own on the engine's inputs for the block's derates, since the check arcs hold them.

In release 1.2.1's hand-off check below, the derates added 26.6 to 72.0 ps to the flat setup and hold figures of
the inputs at SS and 13.4 to 33.9 ps at FF, and the models carry that share. Release 1.1's models were nominal and
left it to the NPU's margin. The check arcs hold the block's 5%, whatever derate the parent sets, so a parent
that signs off with a larger one needs models written with it.

The router's model writer leaves out every path that runs from one output of a cell to another output of the
same cell, the CON to SN arc of the kit's full and half adders. After the writer, the same session times each
point of the setup and hold tables of every input port with such a path through those arcs, and the point takes
the larger figure (``flow/common/model_output_arcs.tcl``). In release 1.3 three inputs have such a path, and
only the rising setup table of ``res_ready`` rose, by up to 1.99 ps at SS (16 of its 64 points, release run on
4c71513). The tile has no port with such a path.

We carry the share in the models rather than in a file of margins for each pin that the parent's constraints
read. SDC has no command that adds a margin to one pin's check on a macro, so such a file would have to
annotate the checks of each of the eight instances in a timer's own commands, and a parent that left it out
would time optimistically without any warning. The models ask for nothing beyond the derates that the parent
sets for its own cells.

Hand-off check
--------------

``make handoff`` ends with a check that reads the views as a parent does (``make handoff-check``). It runs at
both grades, at 1000 ps and at 909 ps, each with that grade's functional constraints and in a folder of its own
(``build/handoff_check/1g0`` and ``build/handoff_check/1g1``), and fails if either grade fails. It places the
abstract as a fixed macro in a parent die from the kit's technology LEF and checks the pin sides, layers and
tracks, the M9 straps, the obstructions and the placement. Every pin of the abstract, VDD and VSS included, must
then have the name, direction, layers and shapes of the same pin in release 1.2's abstract, in the same order.
The NPU's floorplan is unchanged from release 1.2, so that abstract, which the NPU already holds, is the
reference. It is kept under ``tests/handoff`` with the script that rebuilds it from release 1.2's commit
(``make handoff-reference``, which compares the rebuilt abstract with the kept copy).

Last, the check times the parent with the three models in one multi-corner session and with the grade's hand-off
constraints' clocks, loads and global derates, as the recipe above sets them. It measures every bit of the
operand streams (``opa_*``, ``opb_*``), the result stream (``res_*``) and APB (``apb_*``), and ``op_replay`` and
``fault``, 738 ports in all: the setup and hold of each input and the late and early clock to output of each
output, at SS and FF. Each figure is compared with that of the final netlists of the top and the sixteen tiles,
with their parasitics and the constraints' derates. Both sides take a 15 ps ramp on every input, the hand-off
loads and no clock uncertainty. The margin of an arc is the parent's figure less the flat one for setup, hold and
late arrival, and the flat one less the parent's for early arrival, so a negative margin is optimistic. The check
fails if any margin is below -2 ps, which leaves room for the models' tables, or if an arc is timed on one side
only. No flat run is made at TT, and each clock-to-output figure of the TT model must lie between those of FF
and SS. The figures of every arc are written to ``timing.rpt`` in each grade's folder. Seven APB inputs
(``apb_penable``, ``apb_paddr[1:0]``, ``apb_pstrb[3]`` and ``apb_pprot``) reach no timed check on either side.

In the hand-off run of release 1.2.1 on a895761, at 1000 ps alone, all 788 pins matched release 1.2's abstract,
and the check passed with these least margins:

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Interface
     - Ports
     - SS
     - FF
   * - ``opa_*``
     - 194
     - -0.08 ps, ``opa_data[77]`` hold
     - -0.19 ps, ``opa_data[190]`` hold
   * - ``opb_*``
     - 194
     - -0.08 ps, ``opb_data[171]`` hold
     - -0.19 ps, ``opb_data[81]`` hold
   * - ``res_*``
     - 260
     - -0.07 ps, ``res_ready`` hold
     - -0.18 ps, ``res_ready`` hold
   * - ``apb_*``
     - 88
     - -0.06 ps, ``apb_psel`` hold
     - -0.17 ps, ``apb_pwdata[22]`` hold
   * - ``op_replay``
     - 1
     - +0.09 ps, late
     - -0.02 ps, late
   * - ``fault``
     - 1
     - +0.33 ps, late
     - +0.15 ps, late

No margin was above +3.9 ps. The derates added 26.6 to 72.0 ps to the flat setup and hold figures of the inputs
at SS and 13.4 to 33.9 ps at FF, which the models now carry. Release 1.3's figures at each grade are in the run
record of release 1.3.

Each of the check's bad inputs must fail it for its own reason (``make handoff-check-bad``, run after the
hand-off with the 1.1 GHz grade's constraints). Four change the abstract's pins and must fail the pin checks:
``res_data[0]`` moved to the north edge, ``res_data[0]`` moved along the east edge onto a free track, the shapes
of ``res_data[0]`` and ``res_data[1]`` swapped, and the pins listed in another order. Three change the models:
the three under one library name, an FF model whose clock-to-output delays of ``res_data[0]`` are scaled by 1.1,
which fails on its early arrival, and the three written without the derates, as release 1.1's were. In release
1.2.1's run the third failed every setup and hold arc at both corners and passed every clock-to-output arc. The
models as the writer leaves them are no bad input in release 1.3, since their worst arc, the SS setup of
``res_ready``, is at most 1.99 ps optimistic, inside the check's 2 ps.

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

``clk`` runs at 1.0 GHz or 1.1 GHz in functional mode, by the part's grade, and ``pclk`` at 100 MHz, asynchronous
to it. The APB bridge needs ``clk`` at least five times as fast as ``pclk`` in functional mode. Both run at 100 MHz
in scan shift. The clock trees are inside the block, and the timing models include them. The latency report lets
the NPU balance its clock tree to the engines. It does not depend on the period, so one report serves both grades.
These figures are release 1.2.1's:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Clock, rising edge
     - SS, 5% OCV
     - FF, 5% OCV
   * - ``clk``
     - 442.3 to 577.1 ps
     - 254.2 to 323.8 ps
   * - ``pclk``
     - 81.8 to 104.6 ps
     - 45.4 to 56.5 ps

Release 1.3's figures are in the run record of release 1.3.

The figures of releases 1.2 and 1.2.1 in these notes come from their release run, ``make signoff`` and ``make
handoff`` on a clean checkout of commit a895761, with the views written from release 1.2.1's final database at
1.0 GHz. The port budgets of the specification stand in the constraints, the same in picoseconds at both grades:
450 ps on the operand streams, 500 ps on the result stream, 550 ps on ``fault`` and 4.0 ns on APB, each way.
Within those budgets release 1.2.1's ports kept the following slack in the functional mode at 1000 ps
(``mac_engine.port_slack.rpt`` of that run):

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
     - +44.1 ps
     - +51.0 ps
     - +241.6 ps
     - +24.0 ps
   * - Operand handshake (``opa_ready``, ``opb_ready``, ``op_replay``)
     - out
     - +131.2 ps
     - +144.0 ps
     - +278.8 ps
     - +82.7 ps
   * - Result stream (``res_valid``, ``res_data``, ``res_first``, ``res_last``)
     - out
     - +34.2 ps
     - +70.6 ps
     - +208.9 ps
     - +25.8 ps
   * - ``res_ready``
     - in
     - +20.7 ps
     - +74.0 ps
     - +231.4 ps
     - +26.8 ps
   * - ``fault``
     - out
     - +143.6 ps
     - +105.3 ps
     - +285.3 ps
     - +45.4 ps
   * - APB requests
     - in
     - +4,326.1 ps
     - +243.3 ps
     - +5,118.6 ps
     - +14.6 ps
   * - APB responses
     - out
     - +4,630.6 ps
     - +268.1 ps
     - +5,264.4 ps
     - +21.7 ps

The thinnest was the hold of the APB inputs at FF, at ``apb_pstrb[0]``, where delay cells cover most of pclk's
200 ps hold uncertainty. The report is timed in the flow's own session with the kit's views as they are, and
sign-off put the block's worst hold, on that input, at +9.5 ps. Of the core interfaces, ``res_ready``'s setup at
SS (+20.7 ps) was the thinnest. The budgets keep their picoseconds at 909 ps, so at 1.1 GHz the core
interfaces have 91 ps less inside the block. Release 1.3's figures at each grade are in the run record of release
1.3.

Reset
-----

Both resets are asynchronous inputs. Inside the block each reaches the logic of the core clock through a
synchronizer, at a clock edge, and only the handshake outputs and ``apb_pready`` fall at once. ``rst_n`` must be
held for at least 4 ``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles and 4 ``clk`` cycles, and either
may come at any time. After a core reset CONTROL.enable is 0 and the array is flushed for 128 cycles
(STATUS.flushing). Software must then:

1. write DEPTH;
2. bring the operand source and the result sink to the same tile boundary;
3. set CONTROL.enable, which may be written during the flush and takes effect when it ends.

The engine then pulses ``op_replay`` once and raises the readies in the next cycle, and both streams restart at
beat 0 of that tile. The sink drops a tile that the reset cut short, and tiles checked but not yet sent are lost.
An APB access that reaches the core while the core reset is asserted ends with ``apb_pslverr`` and no effect. The
interface document gives the full rules.

An enabled engine starts the next tile at each verdict and then waits for its first beat, and clearing
``enable`` does not withdraw that tile. Software therefore changes DEPTH only while no tile has started: it clears
``enable`` before the verdict of a job's last tile, or ends a waiting tile with a core reset once
STATUS.\ ``sending`` is 0.

From release 1.2.1 a core reset sets RETRY_LIMIT.\ ``limit`` to 16, so a part whose software never writes it gets
the retry-limit cause at the 16th counted retry. Software that wants another limit, or none, writes RETRY_LIMIT
after every core reset and reads it back. REVISION at 0x020 gives the release (0x120 for release 1.2, 0x121 for
release 1.2.1, 0x130 for release 1.3), and releases 1.0 and 1.1 answer that address with ``apb_pslverr``. Both
grades of release 1.3 read 0x130, so software cannot read the grade from the block. The interface document gives
the rule, with a DEPTH marker, that tells a missing register from a core reset.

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
     - 5,112 flops
     - west edge in, east edge out, four for each tile row
   * - 16 to 19
     - ``clk``
     - 2,194 to 2,195 flops
     - south edge
   * - 20
     - ``pclk``
     - 52 flops
     - south edge

The chains shift at 100 MHz, the shift mode's period on both clocks and at both grades. The lengths, spare flops
included, come from the scan shift simulation of release 1.2's final netlists in the release run on a895761,
which passed on all 21 chains, as it did on release 1.2.1's (``make eco-own-checks``). The four chains of the
top's own registers are shorter than the array's, since the array's chains run through whole tile rows. Release
1.3's figures are in the run record of release 1.3.

Power
-----

The figures below are release 1.2.1's, at 1.0 GHz. The power-ratio check now runs the bench at each grade's
period, and the hand-off carries its verdict for each grade. Release 1.3's figures at each grade are in the run
record of release 1.3.

On the sustained workload at the typical corner the block's standard cells took 192.1 mW and the three SRAMs 8.8
mW, from a simulation of the final netlists of both levels with their parasitics (the power-ratio check of
release 1.2.1's top and bench). The sixteen tile copies took 172.5 mW of that, from 10.54 mW (``u_tile_0_0``,
northwest) to 11.03 mW (``u_tile_3_3``, southeast), rising towards the south and east with the drains that each
copy forwards. The top's own cells took 19.5 mW. With the array stalled and the streams idle, the standard cells
took 8.68 mW, 4.52% of full load, against a limit of 15%. The spare flops are clocked, and their clock pins are
part of the idle figure.

Sign-off's figure for the same load window was 219.1 mW. It counts every tile at the busiest copy's 11.00 mW, and
each SRAM at its Liberty power (about 2.9 mW) plus the 5.0 mW that the top's sign-off limits add to every SRAM
instance, 23.7 mW for the three. The figures leave out glitches, since the workload runs without delays, and the
SRAM's power rests on its typical view alone, so both are estimates.

Release 1.2.1's static IR drop at sign-off's 219.1 mW, so with about 7.9 mW for each SRAM against the
specification's 5 mW, was 1.47% on VDD and 1.53% on VSS at the top level, fed at the M9 straps, against its share
of 2.0%. Inside each tile, at the busiest copy's current, it was 0.22% on VDD and 0.23% on VSS, against 1.0%. The
specification's 3% per rail is shared between the levels, so the NPU's grid down to the engine's M9 straps had
about 1.2% left on each rail. Release 1.3's figures at each grade are in the run record of release 1.3.

Spare cells
-----------

Both levels carry spare cells for later metal-only fixes: 36 groups in each tile and 70 in the top, each of three
inverters, a buffer, two NAND2, two NOR2, an AOI21, an OAI21, an AO22 and a scan flop, with a tie cell that holds
their inputs low. They are named ``spare_<group>_<kind>_<n>``, their outputs are open, and the specification's
floorplan notes give where they stand. The spare flops are clocked and on the scan chains, so the chain lengths
above include them. Release 1.2.1 used one inverter and one NAND2 of the group beside the register file, and one
of the twelve ties of the other value that stand beside the REVISION ties (``spare_revision_<bit>``). Release 1.3
has that change in its RTL and new base layers, so none of its spares is used. The NPU's own checks should treat
the spares as the sign-off does: cells of the netlist whose outputs drive nothing.

What the hand-off leaves out
----------------------------

* The SRAM has typical views only, so the timing models' paths through it and its power are estimates.
* ASAP7 has no antenna rules. The abstract carries no antenna figures on the pins.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal to the cells' pins, and no transistor-level LVS was run.
* In release 1.2's sign-off the kit's DRC deck ran on sampled windows, 36 of the tile's 81 and 362 of the top's
  1,806. Markers in rules that stock blocks also break were counted (11,176 and 220,680) and not judged.
* The hand-off check compares every port of each interface with the flat derated netlists at SS and FF, and the
  typical model only against the range of the other two. No parent was routed to the pins.
* The hand-off check compares no arc of ``rst_n`` or ``presetn``. Both are asynchronous, and their paths inside the
  block are bounded by a maximum delay of one period without the clock latency, which the models' arcs for them
  were not compared with.
* Release 1.3 has new base layers, so test patterns made for release 1.2 or 1.2.1 do not fit its parts. Its
  patterns must come from its own netlist.
