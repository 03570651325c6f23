Release notes
=============

Release 1.3
-----------

Release 1.3 is new base layers of both levels, closed with a 909 ps core clock in the frozen outlines and judged on
one layout at 1.0 GHz and at 1.1 GHz. One silicon is sold as a 1.0 GHz and a 1.1 GHz part, and the grade is the
part's, set by the NPU's test. Release 1.2.1's change is in the sources, and REVISION reads 0x130 at both grades.
Releases 1.0 (86ab63c), 1.1 (ce70967) and 1.2 with 1.2.1 (82a0bb9) still build from their own commits with
``make signoff`` and ``make handoff``; 82a0bb9's sources hold release 1.2.1's patches in ``eco/``.

Release 1.3 is signed off at both grades. In its release run on 4c71513 (run record "Release 1.3: resets, INJECT
and the hold-buffer count") the sign-off command gave SIGNOFF PASS for ``mac_tile``, ``mac_tile_1g1``,
``mac_engine`` and ``mac_engine_1g1``, with no pending row, every own check passed at both grades, and the
hand-off check passed at both grades. The tile's layout is that of the earlier release runs of release 1.3. The
top's layout of the earlier release run on 92ddf7b (run record "Release 1.3") has the two RTL faults below and
must not be used.

Changes
~~~~~~~

* Two RTL changes, each from a timing report at 909 ps, with no latency or cycle count of the interface changed.
  The result output's injection flip takes ``inject_ready`` instead of ``load``, so ``res_ready`` reaches the output
  register's enables alone (it missed by 47.0 ps through the flip's XOR). The handshake outputs take a reset
  synchronizer of their own, cleared by ``rst_n`` with the core's (``res_valid`` missed its budget by 76.7 ps
  through the core reset's buffer tree).
* The tile's port budgets derived again for 909 ps: output 215 ps, input 575 ps, enable to root gate 370 ps and
  feedthrough 70 ps, the same at both grades (specification, Port budgets). The top's port budgets stay in ps.
* Sign-off configurations ``mac_tile_1g1`` and ``mac_engine_1g1`` with the grade's locked limits, the bench at
  909 ps from generated design descriptions (``make grades``), and the grade's top taking its tiles' power from
  the grade's tile run.
* The hand-off writes the functional SDC, port slack and power ratio of each grade, and checks the views at 1000
  and 909 ps against release 1.2's abstract, kept under ``tests/handoff``.
* The ECO stage has a configuration for each grade, and its bad cases run at both.
* Layout: SRAMs on clock buffers of their own beside a register leaf, delay cells for hold repair alone, and a last
  ECO on the routed design that holds the top's port paths 15 ps clear of setup and hold for flat timing.
* Spare cells at the top: the free grid squares beside the units' squares take groups too (74 groups), and each
  spare flop that legalization moved more than 4 um from its group goes back beside it, after the place stage,
  the tree and the repair before detailed routing.
* The top's clock trunks are routed on M6 and M7 and its leaves estimated on M3 and M4, so the tree that the
  builder balances stays balanced at global route. Hold buffers fell from 9.88% to 7.43% of the top's cell area,
  the clock latency at SS from 580.6 to 495.6 ps and the port skew from 32.6 to 13.5 ps.
* The last ECO holds the top's output ports 5 ps clear of hold without the common-path credit against the port
  delays' reference register.
* Flat timing reads the constraints again after the parasitics, and the port slack report times one corner a
  session.
* The bench drives ``rst_n``, ``presetn`` and ``test_mode`` from processes of its module (8f06935, below). With
  the pins written from a task of the bench class, the sign-off's two-state simulator computed a gate term shared
  by the core reset's AO22 only at time 0, and failed ``apb_reset`` on both netlists of the top.
* The timing models' setup and hold tables are timed again, after the router's model writer, for every input with
  a path through a cell's output-to-output arc, which the writer leaves out (22b7992). The SS setup arc of
  ``res_ready`` rose by up to 1.99 ps, and the tile's views are unchanged.
* A directed test kills mutant survivor #4 of seed 3 by clearing a drain slot's occupied tag from outside the
  south capture (7485ed0).
* Both resets reach the core clock's registers only at a clock edge (0956273). ``rst_n`` enters the core, and
  ``presetn`` the bridge's core end, through plain two-flop synchronizers, so the core reset is asserted at the
  second ``clk`` edge after ``rst_n`` falls. Only the handshake outputs and ``apb_pready`` still fall at once.
  Before, ``presetn`` falling inside the core end's access cycle could tear a register write, and ``rst_n`` a
  read's answer. The bridge's request passes three synchronizer flops, so an access reaches the core one ``clk``
  cycle later (C4) and still takes 5 ``pclk`` cycles.
* An INJECT write made at the edge of an injection, or at the edge before it, is no longer lost (0956273): each
  injection reports the generation of the arm it used, and the register file clears only the current arm.
* The interface states the clock ratio that the APB bridge needs: ``clk`` at least five times as fast as ``pclk``
  in functional mode, and ``presetn`` of at least 4 ``clk`` cycles besides 4 ``pclk`` cycles. With the core end's
  synchronized reset, a much slower ``clk`` can end the first transfer after ``presetn`` early or perform an
  abandoned write with data 0. Earlier releases' documents allowed any ratio.
* The hold-buffer check counts the hold ECO's delay cells and every other delay cell of the kit (834a06e).
* Directed tests of both races, with their bad cases, run in CI (``make races``).

The bench change against release 1.2.1's bench, as a diff of ``tb/mac_engine_tb.sv`` (0e7c97c to 8f06935):

.. code-block:: diff

   @@ -146,0 +147,24 @@ module mac_engine_tb;
   +  // RESETS AND TEST MODE
   +  // The tasks of the bench class set these, and a process of this module copies each to its pin. Verilator
   +  // 5.046 does not evaluate the design's logic again when a class task writes a pin, so a gate between
   +  // test_mode, rst_n and an asynchronous clear kept its value of time 0. It turns an always block that only
   +  // copies a variable into a continuous assignment, with the same fault, so each copy waits in a loop.
   +  logic rst_n_drive = 1'b1;
   +  logic presetn_drive = 1'b1;
   +  logic test_mode_drive = 1'b0;
   +
   +  initial forever begin
   +    @(rst_n_drive);
   +    rst_n = rst_n_drive;
   +  end
   +
   +  initial forever begin
   +    @(presetn_drive);
   +    presetn = presetn_drive;
   +  end
   +
   +  initial forever begin
   +    @(test_mode_drive);
   +    test_mode = test_mode_drive;
   +  end
   +
   @@ -890 +914 @@ module mac_engine_tb;
   -      while (apb_request || (!first && depth_write_pending && presetn && !in_core_reset)) @(posedge pclk);
   +      while (apb_request || (!first && depth_write_pending && presetn_drive && !in_core_reset)) @(posedge pclk);
   @@ -2022 +2046 @@ module mac_engine_tb;
   -        if (background_reads && presetn && rst_n) begin
   +        if (background_reads && presetn_drive && rst_n_drive) begin

The other 40 changed lines are the class's writes of the three pins, each now of its variable (``rst_n = 1'b0;``
becomes ``rst_n_drive = 1'b0;``) in the twelve tasks that drive them: ``power_on``, ``assert_core_reset``,
``core_reset_at``, ``revision_apb_reset``, ``run_core_reset``, ``apb_reset_case``, ``run_apb_reset``,
``test_mode_resets``, ``run_both_resets``, ``apb_reset_keeps_limit``, ``core_reset_at_count`` and
``core_reset_after_injection``. No check, stimulus, constant or cycle count
changed. In the release runs the bench's figures are those of the run on ce7de9b: line and branch coverage 99.8%
and 99.7%, mutants 28 of 30 and control mutants 20 of 20, and the power window (load from 818.5 to 5,228.5 ns and
idle from 5,600.5 to 7,600.5 ns at 1000 ps; 750.3, 4,763.4, 5,101.9 and 6,921.9 ns at 909 ps) unchanged.

Figures
~~~~~~~

From the release run on 4c71513, at 1000 and 909 ps:

* Setup at SS: tile +10.3 and +10.3 ps, top +113.8 and +22.8 ps. Hold at FF: tile +16.0 ps, top +9.9 ps.
* Flat timing with the 16 tiles: setup +108.2 and +17.2 ps, hold +10.0 ps at both.
* Power at full load: tile 11.02 and 12.10 mW, top 219.80 and 241.41 mW; static IR drop of the top 1.53% and 1.68%.
* SLVT share 9.37% (tile) and 3.59% (top); hold buffers 6.64% and 7.66% of cell area, every delay cell counted;
  tile utilization 74.5%.

Known limitations
~~~~~~~~~~~~~~~~~

* The top's hold buffers take 7.66% of its cell area against a limit under 8%, most of them on the operand
  inputs.
* The ECO stage's parity detour case was made for release 1.2's slack; see the run record.
* Mutant survivors #8, #20 and #101 of seed 2 and #3 of seed 3 stay open without a proof. A directed test shows
  each at work inside the design with no port changed (``tests/survivors``).
* A reset pulse shorter than the interface's minimum may go unseen by the core's logic while the handshake outputs
  drop for a cycle.
* The hand-off check compares no arc of ``rst_n`` or ``presetn``, whose paths inside the block are bounded by a
  maximum delay of one period.
* Release 1.2's limitations stand.

Release 1.2.1
-------------

Release 1.2.1 is the first metal-only ECO of release 1.2's routed top, at commit a895761. From the safety
concept, a part whose software never writes RETRY_LIMIT must still get the retry-limit cause: a core reset now
sets RETRY_LIMIT.\ ``limit`` to 16 instead of 0, and software can still write 0 to turn the cause off. REVISION
reads 0x121. Nothing else changes. The tile, its views and all sixteen copies are release 1.2's.

The change uses spare cells of release 1.2's base layers and changes metal and vias alone. Bit 0 of REVISION's
``step`` moved to the tie of the other value beside it, and ``limit`` bit 4 takes the core reset through an
inverter and a NAND2 of the spare group nearest the register file. No cell was added, removed, moved or resized,
and no repair added a buffer. The run record "Releases 1.2 and 1.2.1" gives the spares used, the nets changed and
the timing before and after.

Contents
~~~~~~~~

* The RTL, bench, model and document changes as patches in ``eco/``, applied by make to a copy of release 1.2's
  sources, which stay as they are.
* The spare patch (``flow/eco/spare_patch.py``): it moves each REVISION tie whose value the patched RTL's netlist
  changes to the tie beside it, finds for each register whose next state still differs a net that corrects it
  with one spare gate and an inverter, takes the nearest free spares, and checks the patched database against
  the patched netlist on 262,144 random patterns.
* The metal-only ECO stage (``flow/eco/metal.tcl``), which rewires the spares, reroutes only the touched nets and
  fails if any cell changed.
* The sign-off configuration ``signoff/mac_engine_eco.toml``, with the top's locked limits, a frozen table that
  keeps release 1.2's base layers, placement, clock tree, ports, pins, pin order and outline, and goals of no cell
  added, removed, moved or resized.
* The hand-off views of release 1.2.1, whose abstract has release 1.2's pins.

Figures
~~~~~~~

From the release run on a895761 (run record "Releases 1.2 and 1.2.1"):

* SIGNOFF PASS for ``mac_engine_eco`` (30 passed), with the frozen check's 0 changes to ports, pins, pin order,
  outline, base layers, placement and clock tree, and 0 cells added, removed, moved or resized.
* Equivalence with the patched RTL's netlist on every register and output; the bench, coverage (99.8% of lines,
  99.7% of branches) and mutants (29 of 30, 20 of 20) on the patched bench; gate-level runs on the ECO's netlist
  read REVISION 0x121.
* Six nets rerouted, 42 um more wire on M2 to M5, M6 and M7 unchanged. Setup and hold WNS unchanged in every mode
  and corner. Two endpoints lost more than 10 ps: ``limit`` bit 4 (-69.3 ps at SS, to +269.5 ps) and the bridge's
  read data bit 0 (-42.7 ps at SS, to +457.9 ps).
* Power 219.1 mW, IR drop 1.47% and 1.53%, as release 1.2.

Known limitations
~~~~~~~~~~~~~~~~~

* Release 1.2's limitations stand.
* Test patterns made for release 1.2 observe REVISION bit 0 and ``limit`` bit 4 and fail on release 1.2.1 parts.
  The NPU must make its patterns from release 1.2.1's netlist.
* Software that relied on ``limit`` 0 after a core reset gets a retry-limit fault at the 16th counted retry. It
  must write RETRY_LIMIT after every core reset, as the interface description says.

Release 1.2
-----------

Release 1.2 is a new base-layer implementation of both levels, at commit a895761. Release 1.1's retry limit is
part of the sources. The register file gains REVISION at 0x020, read-only, which reads 0x120 (``major`` 1,
``minor`` 2, ``step`` 0). Each of its twelve bits comes from a kit tie cell of its own, and a tie of the other
value stands beside each, so that any bit changes in metal. Both levels carry spare cells in their base layers:
36 groups in the tile and 70 at the top, each of three inverters, a buffer, two NAND2, two NOR2, an AOI21, an
OAI21, an AO22 and a scan flop with its own tie. The specification's floorplan notes derive their content, number
and spacing.

Releases 1.0 and 1.1 answer 0x020 with ``apb_pslverr``. Since a part in core reset answers every address so, the
interface description gives software a rule with a DEPTH marker that tells the two apart.

Contents
~~~~~~~~

* REVISION in the RTL (``mac_tie_cell``), the model, the specification and the interface description, with the
  rule for telling releases apart.
* The spare cells, made and placed by query after global placement (``flow/common/spares.tcl``), and the spare
  distance check (``make spare-distance``), which holds each level's units to a bound for each kind of spare.
* Hand-off timing models that carry the block's own derates in their check arcs, and a hand-off check that times
  a parent with sign-off's global derates against the flat derated netlists on every port of each interface.
* GDS files written with the commit's date, so that a rebuild of one commit gives the same bytes.
* Bench checks of REVISION under both resets, of the release rule with core resets inside it, and of
  RETRY_LIMIT against its reset value after every core reset; two mutant survivors killed.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.1
     - release 1.2
   * - Tile setup and hold WNS, worst corner
     - +20.7 ps, +16.0 ps
     - +21.8 ps, +16.5 ps
   * - Top setup WNS, func, SS / TT / FF
     - +53.5 / +177.9 / +230.2 ps
     - +38.8 / +166.0 / +225.5 ps
   * - Top hold WNS, func, SS / TT / FF
     - +31.6 / +18.9 / +11.4 ps
     - +28.0 / +16.4 / +9.5 ps
   * - Top setup and hold WNS, shift, worst corner
     - +150.9 ps, +11.5 ps
     - +70.1 ps, +10.6 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - Spare cells, tile and top
     - -
     - 1.05% and 1.60% of cell area
   * - Power at full load, typical corner
     - 223.8 mW
     - 219.1 mW
   * - IR drop VDD / VSS, top
     - 1.52% / 1.57%
     - 1.47% / 1.53%
   * - Cell area after routing, tile and top's own cells
     - 4,480.9 and 5,892.3 um2
     - 4,559.1 and 5,893.1 um2
   * - Mutants caught, top: all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Line and branch coverage
     - 99.8%, 99.3%
     - 99.8%, 99.7%

The run record "Releases 1.2 and 1.2.1" gives the rest, with the project's own checks.

Known limitations
~~~~~~~~~~~~~~~~~

* Release 1.1's limitations stand, apart from the nominal hand-off models.
* The top's setup slack at SS moves by tens of ps with small changes to its placement, and release 1.2's is
  14.7 ps thinner than release 1.1's.
* The top's spare flops are clocked by ``clk``. A fix in the ``pclk`` bridge can use spare gates only.
* Repair resized 32 of the top's 70 spare flops.

Building older releases
~~~~~~~~~~~~~~~~~~~~~~~

Each release builds from its own commit with the tools of this machine: ``git checkout 86ab63c`` (release 1.0) or
``git checkout ce70967`` (release 1.1), then ``make signoff`` and ``make handoff`` in a clean build folder. Release
1.1 builds release 1.0 first and makes its ECO on it.

Release 1.1
-----------

Release 1.1 of the MAC engine is commit ce70967. It adds a third fault cause, a limit on the retries counted since
the last clear, so that a part whose tiles often mismatch once and pass on their retry raises ``fault``. The
change is the register RETRY_LIMIT at 0x01C (``limit`` and the saturating count ``since_clear``, 8 bits each) and
FAULT bit 3 ``retry_limit``, in the top's register file. It was made as a functional ECO on release 1.0's routed
top, and the tile, its views and all sixteen copies are release 1.0's. The specification, the interface
description and the register table say which release has what.

The ECO is signed off. ``make signoff`` and ``make handoff`` on a clean checkout of ce70967 rebuilt release 1.0,
made the ECO on its routed top and gave SIGNOFF PASS for ``mac_tile``, ``mac_engine`` and ``mac_engine_eco``.
Every check of the project's own passed on both tops, and the hand-off check passed on release 1.1's views.
Nothing is pending. The run is recorded in the run record "Release 1.1 run: the retry-limit ECO".

Contents
~~~~~~~~

* The RTL, bench and model changes as patches in ``eco/``, applied by make to a copy of release 1.0's sources,
  which stay as they are. ``make`` still builds release 1.0's databases, netlists and parasitics byte for
  byte, and its GDS files differ only in their creation dates.
* The ECO as scripted stages: synthesis of the patched RTL, the copy of the changed registers' fan-in cones into
  the routed database with a sweep of dead gates, and placement, scan stitching, repair and incremental routing
  with every start cell in place (``make eco-final``).
* The sign-off configuration ``signoff/mac_engine_eco.toml``, with the top's locked limits, a frozen table on
  release 1.0's routed top and the ECO's own goals.
* The bench run ``retry_limit``, the model's tests of the new register, and the project's own checks on the ECO'd
  top (``make eco-own-checks``).
* The hand-off views of release 1.1 from the ECO's final database. Their abstract has release 1.0's pins, which
  the hand-off check now compares.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.0 top
     - release 1.1 top
   * - Setup WNS, func, SS / TT / FF
     - +57.9 / +197.5 / +249.4 ps
     - +53.5 / +177.9 / +230.2 ps
   * - Hold WNS, func, SS / TT / FF
     - +31.6 / +18.9 / +11.1 ps
     - +31.6 / +18.9 / +11.4 ps
   * - Setup and hold WNS, shift, worst corner
     - +150.7 ps, +11.5 ps
     - +150.9 ps, +11.5 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - Flat setup and hold WNS, func, SS / FF
     - +29.2 / +235.5 ps, +31.7 / +12.4 ps
     - +29.2 / +213.9 ps, +31.8 / +12.4 ps
   * - Cells added, removed, resized, moved by the ECO
     - -
     - 314, 51, 0, 0 (goal: at most 512 added, 0 moved)
   * - Power at full load, typical corner
     - 223.8 mW
     - 223.8 mW
   * - IR drop VDD / VSS
     - 1.52% / 1.57%
     - 1.52% / 1.57%
   * - Idle over full-load standard-cell power
     - 4.15%
     - 4.17%
   * - Cell area after routing (own cells)
     - 5,866.8 um2
     - 5,892.3 um2
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Line and branch coverage
     - 99.8%, 99.3%
     - 99.8%, 99.3%
   * - Checked tile period at K = 64
     - 210 cycles (limit 224)
     - 210 cycles

The tile's figures are release 1.0's.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* RETRY_LIMIT and the retry-limit fault cause. ``fault`` rises 81 cycles after the last handshake of the pass two
  whose retry reaches the limit, one cycle before that retry's ``op_replay``. An access to 0x01C no longer
  answers with ``apb_pslverr``.
* Every arc of the top's hand-off timing models is nominal, and the parent applies its own derates. The
  integration notes give what the block's derates add to its input checks, which the parent must cover.
* The hand-off check compares the abstract's pins with release 1.0's, and fails on a model that mixes derated
  and nominal arcs.
* The notes on power now give the cause of sign-off's SRAM share: the 5.0 mW that the limits add to each
  instance.

Known limitations
~~~~~~~~~~~~~~~~~

* Release 1.0's limitations stand, apart from the models' mixed derates.
* The ECO thinned some of the top's port paths at SS: the result stream's worst setup went from +90.6 to +46.1 ps
  and the operand handshake's from +103.4 to +61.4 ps, as the integration notes give them.
* The flag that a compare injection was made into the current tile is cleared by every verdict. Its clear by a
  retry verdict cannot be seen at the ports, since the next attempt's verdict clears it as well.

Release 1.0
-----------

Release 1.0 of the MAC engine is commit 86ab63c. It is the dual-pass, operand-swapped INT8 engine of the
specification: a 24 x 24 array of sixteen hardened 6 x 6 PE tiles, computing each output tile twice and checking
the copies, with three SRAMs of result buffer and an APB4 register file, at 1.0 GHz in the ASAP7 kit. The RTL is
frozen at commit 515e84c and the outlines at 80.46 um square for the tile and 411.696 x 421.2 um for the engine.

Both levels are signed off. ``make signoff`` and ``make handoff`` on a clean checkout of 86ab63c gave SIGNOFF
PASS for ``mac_tile`` and ``mac_engine``, and every check of the project's own passed. Nothing is pending. The run
is recorded in the run record "Release 1.0 run".

Contents
~~~~~~~~

* The RTL, the reference model with its tests, the top-level testbench, the directed stuck-drain test, and the
  gating check of the clock gates and operand registers.
* The constraints of each level in the functional and scan shift modes, and the flow that builds both levels
  from the RTL to GDS.
* The sign-off configuration of each level with the locked limits.
* The hand-off views that ``make handoff`` builds: the GDS with the tiles merged, the LEF abstract, timing models
  at SS, FF and TT under their own library names, the SDC of each mode, both levels' netlists and parasitics, the
  clock latency and port slack reports, and the measured power ratio. The integration notes describe them.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mac_tile``
     - ``mac_engine``
   * - Setup WNS, func, SS / TT / FF
     - +20.7 / +34.1 / +41.5 ps
     - +57.9 / +197.5 / +249.4 ps
   * - Hold WNS, func, SS / TT / FF
     - +36.5 / +26.6 / +16.0 ps
     - +31.6 / +18.9 / +11.1 ps
   * - Setup and hold WNS, shift, worst corner
     - +20.7 ps, +16.0 ps
     - +150.7 ps, +11.5 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - Flat setup and hold WNS, func, SS / FF
     - -
     - +29.2 / +235.5 ps, +31.7 / +12.4 ps
   * - Power at full load, typical corner
     - 11.32 mW
     - 223.8 mW
   * - IR drop VDD / VSS
     - 0.21% / 0.20%
     - 1.52% / 1.57%
   * - Idle over full-load standard-cell power
     - -
     - 4.15%
   * - Cell area after routing
     - 4,480.9 um2
     - 5,866.8 um2 (own cells)
   * - Mutants caught, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - Line and branch coverage
     - 100%, 100%
     - 99.8%, 99.3%
   * - Checked tile period at K = 64
     - -
     - 210 cycles (limit 224)

Changes since the hand-off run of df65912
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off power and IR drop now use the workload's full-load window and the busiest tile copy, which raised the
  tile's power from 7.11 to 11.32 mW and the top's IR drop from 0.99% to 1.57%.
* The placement of the top moves the ``inject_bit`` registers beside their decoder, which raised the flat setup
  WNS from +8.0 to +29.2 ps.
* The gating check catches a root clock gate left open and operand registers that load without a valid word, on
  the RTL and the final netlists.
* The timing models name their libraries by corner, and the hand-off check reads the views as a parent design.
* The layout pictures show the floorplan, the units and the pins.

Known limitations
~~~~~~~~~~~~~~~~~

* The kit's SRAM has typical views only and no layout. Its timing at SS and FF, its power and the IR drop near it
  are estimates, and its three instances are empty cells in the GDS. The memory's layout must be merged before
  tape-out.
* Sign-off's power counts every tile at the busiest copy, and each SRAM at its Liberty power (about 2.9 mW) plus
  the 5.0 mW that the top's limits add to it, so its 223.8 mW stands 8.8% above the simulation's 205.7 mW. The IR
  drop was therefore taken at about 7.9 mW per SRAM, above the specification's 5 mW. Release 1.0's notes gave
  the SRAM share as unexplained, and release 1.1 corrected them.
* The timing models' clock-to-output arcs carry no derate, while their setup and hold arcs carry 5%. Release
  1.1's models follow one convention.
* The thinnest margin is the APB inputs' hold at FF, +11.1 ps in sign-off.
* The sign-off mutation checks keep three survivors that no port shows. The gating check catches two of them
  outside sign-off, and the third, a PE's ``hold_pass`` inverted, changes only a power-up value that is never
  used. That reasoning comes from reading the RTL and was not proved.

Not checked
~~~~~~~~~~~

* ASAP7 has no antenna rules and no transistor-level LVS deck. Sign-off traced the GDS's metal to the pins.
* The DRC deck ran on sampled windows (36 of 81 in the tile, 362 of 1,806 in the top), and the markers in rules
  that stock blocks also break were not judged.
* The RTL's equivalence with the netlists rests on random cycles for 1 of 36,139 compare points at the top and
  432 of 15,773 in the tile.
* Glitch power, since the workload runs without delays. The gating check ran at the nominal period only.
* No parent design has routed to the engine's pins.
