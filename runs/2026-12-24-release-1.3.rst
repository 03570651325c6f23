Release 1.3
===========

Release 1.3 lays both levels out anew, closed with a 909 ps core clock in the frozen outlines, and is judged on
the same databases, netlists and GDS at 1.0 GHz (``mac_tile``, ``mac_engine``) and at 1.1 GHz (``mac_tile_1g1``,
``mac_engine_1g1``). Its release run is that of commit 92ddf7b, which repeats the run on 8f495e5, the first with
the fixes below. On a fresh clone of each with an empty build folder we ran
``make signoff SIGNOFF_FLAGS=--record THREADS=8``, which built both levels from the RTL, ran the sign-off command
on the four configurations, the ECO stage's bad cases at both grades and the project's own checks, and then
``make handoff THREADS=4`` and ``make handoff-check-bad THREADS=4`` on the same build.

.. code-block:: text

   SIGNOFF PASS mac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mac_tile_1g1: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mac_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mac_engine_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   mac_engine      PASS  gatesim      24 of 24 items passed, 226 s
   mac_engine_1g1  PASS  gatesim      24 of 24 items passed, 230 s
   eco-cases: every bad patch was refused where it must be: PASS
   signoff: every step passed

Both runs gave these lines. All four configurations are signed off with no item pending (``signoff/pending`` went in b2a6626). ``runs/signoff.csv`` holds their figures
from this run. Since the run on ce7de9b, 8f06935 changed how the bench drives the resets and ``test_mode`` (section
"The bench's reset drive"), 7485ed0 added a directed test for a mutant survivor, 22b7992 times again the model
tables that the router's model writer gets wrong (section "The hand-off model's res_ready arc"), and b2a6626
removed the pending rows and the four-state stand-in for them. After 8f495e5, cf0d754 folded two loops of the
hand-off's bad cases into one make function and 92ddf7b gave the directed benches one shared include file. No
source of either layout changed, and the layout is ce7de9b's byte for byte. The release runs on ce7de9b, 8f495e5
and 92ddf7b were all made with the same thread count from a fresh clone:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - File
     - SHA-256, first 16 digits
     - Equal in the three runs
   * - ``mac_tile/synth/mac_tile.v``
     - ``8411402bd37027c4``
     - yes
   * - ``mac_tile/2_place.odb``
     - ``fc3c119627e861f1``
     - yes
   * - ``mac_tile/4_cts.odb``
     - ``45dd129f58d87b90``
     - yes
   * - ``mac_tile/5_route.odb``
     - ``eda6ba203a1e4c4b``
     - yes
   * - ``mac_tile/5_route.spef``
     - ``2d7b41b922e41313``
     - yes
   * - ``mac_tile/final/mac_tile.odb``
     - ``4a30dff03ea5813d``
     - yes
   * - ``mac_tile/final/mac_tile.def``
     - ``befd28a29ccfde2b``
     - yes
   * - ``mac_tile/final/mac_tile.v``
     - ``be47cc208ff3115a``
     - yes
   * - ``mac_tile/final/mac_tile.spef``
     - ``aca446b3529e8be0``
     - yes
   * - ``mac_tile/views/mac_tile.lef``
     - ``92ad98273d1e170a``
     - yes
   * - ``mac_tile/views/mac_tile_slow.lib``
     - ``115bd4c38d7a49e1``
     - yes
   * - ``mac_tile/views/mac_tile_fast.lib``
     - ``432df4caaae55ea4``
     - yes
   * - ``mac_tile/views/mac_tile_typical.lib``
     - ``5959e1ae4e2cb7cc``
     - yes
   * - ``mac_engine/synth/mac_engine.v``
     - ``058daa5e9e395fc7``
     - yes
   * - ``mac_engine/2_place.odb``
     - ``ec44527040d201e9``
     - yes
   * - ``mac_engine/4_cts.odb``
     - ``cca5c5624d17fb76``
     - yes
   * - ``mac_engine/5_route.odb``
     - ``87580d2319bfcefa``
     - yes
   * - ``mac_engine/final/mac_engine.odb``
     - ``557de2a11fd93b0b``
     - yes
   * - ``mac_engine/final/mac_engine.def``
     - ``843ece4776c5ba8f``
     - yes
   * - ``mac_engine/final/mac_engine.v``
     - ``e286134a0b697301``
     - yes
   * - ``mac_engine/final/mac_engine.spef``
     - ``a8f84d747c5bf25e``
     - yes

The GDS of both levels carry the commit's date and differ for that alone. Every figure of sign-off's reports for
the four configurations equals that of the run on ce7de9b except the RTL simulation's run time, so the sections
from "Spare cells" to "ECO stage", written from the run on ce7de9b, give this run's figures too. The hand-off's
figures are this run's.

This is the fifth release run of release 1.3. The run on eadfc0c failed the spare distance check at the top, the
run on 05e730a the top's hold-buffer share (9.88%), the run on 1b455cd flat timing, and the run on ce7de9b the
sign-off's gate-level simulation of ``apb_reset`` on both tops and the hand-off check on one arc.

The bench's reset drive
-----------------------

The sign-off's gate-level simulation of ``apb_reset`` failed on both netlists of the top at both grades in every
run of release 1.3 up to ce7de9b (section "The gate-level simulation" below). The cause lies in the sign-off's
two-state simulator, and the bench held its trigger: the tasks of the bench class wrote ``rst_n``, ``presetn`` and
``test_mode``, which reach the core reset's AO22 and the reset synchronizers' asynchronous clears with no clock
edge between.

We cut a case down from the routed netlist of the failing run and built it with the simulator and the options of
the sign-off's own command file for that run (``--timing --x-initial unique --x-assign unique -DFUNCTIONAL``, the
C++ at ``-O1``, ``+verilator+rand+reset+2``). It holds the AO22 (``_27663_``), the one other gate that shares its
``test_mode & ~rst_n`` term (``_27029_``, the handshake outputs' reset mux) and the synchronizer's second stage.
In the netlist the AO22 reaches no asynchronous clear, since its 420 loads are synchronous resets and the APB read
path, so the case adds one flop cleared by it, written as the sign-off's flattened netlist writes its flops. The
kit's cell models come from the sign-off's own ``models.sv``. Its lines, from the flattened netlist:

.. code-block:: verilog

   assign n_so857 = (((((((((~n_so22 & n_so22) & ~n_so20) | ((~n_so22 & n_so22) & n_so856))
                    | ((~n_so22 & n_so856) & ~n_so20)) | ((~n_so22 & n_so856) & n_so856))
                    | ((~n_so20 & n_so22) & ~n_so20)) | ((~n_so20 & n_so22) & n_so856))
                    | ((~n_so20 & n_so856) & ~n_so20)) | ((~n_so20 & n_so856) & n_so856));  // _27029_
   assign n_so2144 = ((n_so22 & ~n_so20) | (n_so2143 & ~n_so22));                             // _27663_
   always @(posedge n_so7 or negedge n_so20 or posedge so_power_on)                           // stages[1]
     if (~n_so20) _s27154_0 <= 1'b0; else _s27154_0 <= ~n_so9087;
   assign n_so2143 = ~_s27154_0;
   always @(posedge n_so7 or posedge n_so2144 or posedge so_power_on)                         // added
     if (n_so2144) _s90001_0 <= 1'b0; else _s90001_0 <= 1'b1;

Here ``n_so20`` is ``rst_n``, ``n_so22`` is ``test_mode`` and ``n_so9087`` is tied low. The case's bench runs a
free clock from a process of its module and drives ``rst_n`` and ``test_mode`` from a static task of a class, as
the bench did, through seven steps. Without ``_27029_`` the optimizer keeps the AO22 whole and the case passes, so
the sharing is part of the fault. Each style below drives the same pins through the same steps; the table gives
the core reset and the added flop at the two steps where ``test_mode`` is 1 and ``rst_n`` is 0, which must read 1
and 0:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - How the pins are driven
     - Two-state simulator (sign-off's)
     - Four-state simulator
   * - Static task of a class (release 1.2.1's bench)
     - 0 and 1, missed
     - 1 and 0
   * - A task of the module, called from the class
     - 0 and 1, missed
     - 1 and 0
   * - Nonblocking assignment from the class task
     - 0 and 1, missed
     - 1 and 0
   * - A virtual interface in a class object, or a method of a class object
     - 0 and 1, missed
     - 1 and 0
   * - ``assign`` from variables that the class sets
     - 0 and 1, missed
     - 1 and 0
   * - ``always @(a or b)`` copying variables that the class sets
     - pins never change, missed
     - 1 and 0
   * - ``initial`` of the module writing the pins itself
     - 1 and 0
     - 1 and 0
   * - ``always @(event)`` copying, the class setting variables and the event
     - 1 and 0
     - 1 and 0
   * - A loop in an ``initial`` of the module that waits on each variable the class sets and copies it
       (the bench from 8f06935)
     - 1 and 0
     - 1 and 0

The four-state simulator gives the right value in every style and at every step. In the two-state simulator's
C++ the shared term ``~rst_n & test_mode`` is assigned only in the settle function at time 0 when a class writes
the pins; the AO22 is then computed again at each flop trigger from that stale term. Where a process of the module
writes the pins, the term is assigned in the function that runs when that process resumes. A simple ``always``
that copies a variable is turned into combinational logic and keeps the fault, and in the case the pins never
changed at all. The case, its builds and its outputs are not kept in the project.

Commit 8f06935 changes the bench in this one respect. The class's tasks set ``rst_n_drive``, ``presetn_drive`` and
``test_mode_drive``, three ``initial`` loops of the module copy each to its pin in the same time step, and the two
stimulus decisions of the class that read ``presetn`` and ``rst_n`` (an APB transfer's wait for a pending DEPTH
write, and the background reads) read the class's own variables, as they read the pins it had just written
before. ``scan_en`` is written by no task and stays at its declared 0. No check, stimulus, constant or cycle count
changed. Rebuilt with the sign-off's own command lines on ce7de9b's netlists, ``apb_reset`` passed from all four
starts on both netlists at 1000 and 909 ps, with the reset window of the RTL run (37,714.212 ns of 38,042.500 ns
at 1000 ps), where release 1.2.1's bench failed all sixteen. The sign-off's own check then passed, by
``signoff run ... --only gatesim`` on ce7de9b's build:

.. code-block:: text

   mac_engine          PASS  gatesim      24 of 24 items passed, 131 s
   mac_engine_1g1      PASS  gatesim      24 of 24 items passed, 116 s
   mac_engine_eco      PASS  gatesim      24 of 24 items passed, 111 s
   mac_engine_eco_1g1  PASS  gatesim      24 of 24 items passed, 120 s
           note: nothing fails under the pending row mac_engine:gatesim:synth/test=apb_reset in signoff 1.6d:
           remove the row if its fault is mended

The ECO stage's configurations ran on that build's ECO folder (no patch) with its copy of the bench brought to
8f06935's. The eight tool rows and the four-state stand-in for them (``make gate-test-mode``) went in b2a6626, with
``signoff/pending`` itself.

The hand-off model's res_ready arc
----------------------------------

On ce7de9b's layout the slow model's setup arc of ``res_ready`` was 3.07 ps optimistic against flat timing at both
grades. We timed the top in the model's own session (the final database, the functional constraints read without
drivers, then the parasitics, the slow corner, zero input delay and no clock uncertainty, as the writer times it)
at the table's points, against the model's tables:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ramps, clock and data (ps)
     - Timer, rising
     - Model, rising
     - Timer, falling
     - Model, falling
   * - 0, 0
     - -181.70
     - -181.70
     - -168.00
     - -171.06
   * - 10, 10
     - -181.64
     - -181.66
     - -168.23
     - -171.30
   * - 20, 20
     - -181.30
     - -181.31
     - -168.03
     - -171.10

The rising table matches, so the derates on cells and nets, the clock path with its common-path credit (none,
since the data start at a port) and the setup check are folded in as the timer has them, and the order in which
the session reads the constraints and the parasitics gives the flat figure. The falling table is 3.05 to 3.08 ps
low at every point, so the input ramp and the port's buffer (``input11670``, shared by every path) are not the
term either. The timer's worst falling path ends at ``u_result_output.buffered[0]`` through the full adder
``_31574_`` (``FAx1``) from CI to CON and then from CON to SN, an arc from one output of the cell to another. The
next path takes the adder's CI to SN arc and times exactly the model's figure:

.. code-block:: text

   -168.00  buffered[0]/D : ... _31573_/Y _31574_/CI _31574_/CON _31574_/SN _31575_/B ... hold34367/Y
   -171.06  buffered[0]/D : ... _31573_/Y _31574_/CI _31574_/SN _31575_/B ... hold34367/Y

The router's model writer leaves out every path through an output-to-output arc. In the kit only ``FAx1`` and
``HAxp5`` have one (CON to SN). The top has 316 such cells, and four input ports have a path through one:
``opa_valid``, ``opb_valid``, ``res_ready`` and ``rst_n``. No output port has one.

Commit 22b7992 adds ``flow/common/model_output_arcs.tcl`` to the session after the writer. For each such input
port it times every point of each setup and hold table through those arcs alone, as the writer times a point, and
a point takes the larger of that figure and the writer's. Only the falling setup tables of ``res_ready`` rose, at
SS by 3.05 to 3.08 ps and at TT by 2.06 to 2.09 ps. At FF that table's figures through the arcs lie 2.2 to 3.0 ps
below the writer's, and in every other table 4.0 to 101.1 ps below, so nothing else moved. ``rst_n``'s paths
through the arcs lie under its maximum-delay exception and are not timed against the clock, so its table stays as
written; the hand-off check does not compare the reset ports. With the new models the hand-off check passed on
ce7de9b's build at both grades (``res_ready`` setup at SS +0.00 ps), and its eighth bad case, the models as the
writer left them, failed on that arc (-3.07 ps). The script stops the views if an output port has such a path,
since it times only setup and hold tables again; no design has shown that case.

The tile has 1,065 full and half adders and no port with a path through one. Its three models and its abstract,
written again with the script on ce7de9b's final database, equal that run's views byte for byte, so the top's
synthesis, layout and sign-off read the same tile views as before.

Spare cells
-----------

In the run on eadfc0c the APB bridge's output buffer of ``apb_prdata`` on the south edge stood 35.3 um from the
nearest free spare flop, against the control units' bound of 32 um, because legalization after repair had left
group 3's flop 13 um east of its group. From 05e730a on, every spare flop that stands more than 4 um from its
group's tie after the place stage goes back to the free sites nearest to it, and the free grid squares beside the
units' squares take groups too (74 in all). The run on 05e730a passed the check (control cells at most 30.0 um
from a spare). It also put 9.88% of the top's cell area into hold buffers, and the run on 1b455cd, with the flops
centred on their groups instead, gave 7.94% but missed flat timing (setup at 909 ps by 10.6 ps at SS, hold at FF
by 0.2 ps). Commit beee649 returned to 05e730a's layout, and the next section gives the cause and the fix.

.. code-block:: text

   spare-distance mac_engine: control flop 30.81 um from rebuffer7966 of u_stream_scheduler at (0.76 118.12)
     to spare_27_flop_0 at (18.60 105.17), bound 32.00 um: PASS
   spare-distance mac_engine: farthest 39.50 um (feeders inv), bounds control 32.00 um, feeders 45.00 um: PASS
   hold-buffers mac_engine: 6702 hold buffers, 457.32 um2 of 6158.84 um2 in 37287 cells
   hold-buffers mac_engine: 7.43% of standard-cell area, limit under 8%: PASS

The top's clock tree and hold buffers
-------------------------------------

The release runs on eadfc0c, 05e730a and 1b455cd put 7.45%, 9.88% and 7.94% of the top's cell area into hold
buffers, against a limit under 8%, and the share followed the tree that the builder made for each placement. We
traced it on 05e730a's build. Hold repair ran on the extracted wires and found 2,123 endpoints, at worst
-192.7 ps. At global route 2,606 endpoints missed hold at FF: the operand inputs into ``u_operand_input`` (768),
the south capture into the result SRAMs (258), ``res_ready`` into the result output (214), and the tiles into the
south and east captures (about 750).

The tree builder had balanced the top's registers to within 10 ps on its own estimates (715 to 725 ps at SS), but
at global route they spread from 673 to 745 ps (5% to 95%), with the captures, the result output and the result
buffer 50 ps after the skew lines and the operand input. Two trunks towards the captures ran mostly on M2 to M4
and came out 20 ps slower each, and the leaves, routed on M2 to M4 as well, were estimated on M7:

.. code-block:: text

   clknet_7_9_0_clk    stage 55.2 -> 77.4 ps   M2 32 um, M3 54 um, M4 56 um, M5 22 um, M6 32 um, M7 11 um
   clknet_8_10_0_clk   stage 54.3 -> 74.2 ps
   leaf nets           M2 2.6 mm, M3 5.4 mm, M4 4.0 mm, M5 to M7 1.5 mm

Commit e808316 routes the top's clock trunks on M6 and M7 from the tree on (``set_routing_layers -clock``, which
takes the nets that reach no register or macro clock pin) and estimates the leaves with M3 and M4. Placement
keeps the signal range, and its database is unchanged. At global route the registers now spread from 551 to
573 ps and the misses at FF fall to 1,574 endpoints. The same commit holds the spare flops beside their groups
after the tree too, since the tree's legalization moved group 3's flop 10.7 um and left an APB output buffer
34.2 um from a free flop, and it holds the top's output ports 5 ps clear of hold without the common-path credit
against the port delays' reference register. That credit moves with the register that lies nearest the mean:
``res_data[221]`` met hold by 23.6 ps with 27.1 ps of credit at the route stage, by 7.5 ps with 10.5 ps at the
final stage, and missed flat timing by 3.1 ps with 6.8 ps.

Flat timing had read its constraints before the parasitics, so its port delays counted from a tile register whose
arrival on the extracted wires lay 16.5 ps after the mean at FF (4863489 reads them again after the parasitics).
The old tree clocked the top's registers after the tiles' (in the mean by 3.4 ps at FF and 9.2 ps at SS), which
hid that bias on the outputs. The new tree clocks them 4.3 ps before the mean over all 90,584 registers at FF and
3.2 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Top, release runs
     - 05e730a
     - ce7de9b
   * - Registers at global route, SS, 5% to 95%
     - 673 to 745 ps
     - 551 to 573 ps
   * - Hold misses at global route, FF
     - 2,606 endpoints
     - 1,574 endpoints
   * - Hold buffers, share of cell area
     - 8,771, 9.88%
     - 6,702, 7.43%
   * - Clock latency at SS, sign-off's skew and port skew
     - 580.6, 55.7, 32.6 ps
     - 495.6, 39.3, 13.5 ps
   * - Setup at SS, 909 ps, top alone and flat
     - +9.6, +5.6 ps
     - +18.0, +10.2 ps
   * - Hold at FF, top alone and flat
     - +7.8, +8.1 ps
     - +7.1, +3.7 ps

The flat figures of the run on 05e730a came from the flat check before 4863489.

The gate-level simulation
-------------------------

``apb_reset`` ends with a test-mode section: with ``test_mode`` at 1, ``rst_n`` low reaches the logic directly, and
a register read inside it must be refused. On both netlists of the top, at both grades and from every start, the
sign-off's simulator answered the read with DEPTH's old value (0x66) and no error. The same run passes on the RTL
in the same check.

We rebuilt the sign-off's flattened synthesis netlist with probes. At 37,573 ns ``test_mode`` is 1, ``rst_n`` is 0
and the synchronizer's second stage is 0 (its inverted output 1), so the AO22 that forms the core reset,
``test_mode & ~rst_n | ~stages[1] & ~test_mode``, must give 1. The simulator kept it at 0, also after the end of
the time step, and had already dropped it to 0 at 37,393 ns with no input changing. The bench drives both pins
from a task of its test class, the case in which this simulator was seen to miss events before (run record "The
top's gate-level simulation"). The bench is locked for this release and was not changed.

The sign-off command was then updated to version 1.6d, and we ran the check again on the run on eadfc0c's build
and in the later runs. It fails the same two items with the same message at both grades. Its flattened netlist,
rebuilt with probes, again shows the core reset falling from 1 to 0 at the ``clk`` edge at 37,392.5 ns with
``test_mode`` at 1 and ``rst_n`` at 0, no input of the AO22 changing, and staying 0 after ``rst_n`` falls again at
37,572.5 ns. Verilator's lint of the same sources with its UNOPTFLAT warning turned on reports no combinational
loop. The probe builds are not part of the project.

In the C++ that the sign-off's two-state compiler wrote for that probe build, the term ``test_mode & ~rst_n`` is
split out by its optimizer and shared with other gates, and it is assigned only in the initial settle function,
never in the code that runs at each event. The AO22 thus keeps that term's value of time 0 (0, since
``test_mode`` starts low) for the whole run, which is exactly the failure. The run on ce7de9b fails the same two
items with the same message at both grades.

The same run on the synthesized and the routed top, with the kit's cell models, passes in the four-state simulator
at 1000 and 909 ps and three seeds (``make gate-test-mode``, removed with the tool rows in b2a6626), and fails with
the same message on a copy of the synthesized top whose AO22 takes 0 for the inverted pin:

.. code-block:: text

   gate-test-mode: synth 1g0 seed 1 passed ... final 1g1 seed 3 passed
   gate-test-mode-bad: mac_engine.v 1g1 seed 1: BENCH FAIL: read inside a core reset in test mode: pslverr 0,
   data 0x00000066 [cycle 35464, 37596.294 ns]

Release 1.3's RTL change that came before (2fde465 to f7f2f41) gave the handshake outputs a reset synchronizer
of their own. The release run of 594a88c, which had a copy of the last stage instead, passed this run, so the
fault follows the netlist's shape and not the function. We changed nothing in the design for it. From 8f06935
the bench drives the resets and ``test_mode`` from processes of its module, and the check passes on every netlist
(section "The bench's reset drive").

Timing
------

Slack in ps from sign-off, setup at each corner and hold, in the functional and shift modes. Release 1.2 is its
release run on a895761 at 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Slack (ps)
     - Tile 1.2, 1000
     - Tile 1.3, 1000
     - Tile 1.3, 909
     - Top 1.2, 1000
     - Top 1.3, 1000
     - Top 1.3, 909
   * - Setup, func, SS
     - 21.8
     - 10.3
     - 10.3
     - 38.8
     - 109.0
     - 18.0
   * - Setup, func, TT
     - 35.0
     - 23.8
     - 23.8
     - 166.0
     - 220.5
     - 129.5
   * - Setup, func, FF
     - 42.3
     - 31.2
     - 31.2
     - 225.5
     - 256.9
     - 165.9
   * - Setup, shift, SS
     - 21.8
     - 10.3
     - 10.3
     - 70.1
     - 165.2
     - 74.2
   * - Hold, func, SS / TT / FF
     - 35.1 / 26.1 / 16.5
     - 34.0 / 24.4 / 16.0
     - 34.0 / 24.4 / 16.0
     - 28.0 / 16.4 / 9.5
     - 20.3 / 12.8 / 7.1
     - 20.3 / 12.8 / 7.1
   * - Hold, shift, FF
     - 16.5
     - 16.0
     - 16.0
     - 10.6
     - 7.1
     - 7.1
   * - Flat, setup SS / hold FF
     - 
     - 
     - 
     - +11.2 / +10.5
     - +101.2 / +3.7
     - +10.2 / +3.7

The tile's setup does not move with the period: its worst paths run between its ports and registers, whose
internal times (output 215 ps, input 575 ps, enable to root gate 370 ps, feedthrough 70 ps) are fixed in ps at
both grades. The flat figures come from ``make flat-timing`` on the release run's build.

What holds each level's worst paths at 909 ps:

- **Tile, setup +10.3 ps at SS:** the clock-enable feedthrough ``west_clock_enable[2]`` to
  ``east_clock_enable[1]`` against its 70 ps. Next come the north drain inputs into ``pe.drain`` (+21.1 ps against
  their 575 ps) and the multiplier, ``pe.b`` to ``pe.product`` (+22.1 ps): a carry chain of eleven full adders
  behind an HB1 delay cell of 48 ps on the launching register, which hold repair put there for the
  ``pe.b`` shift path to the next row.
- **Tile, hold +16.0 ps at FF:** a scan path, ``pe.control[1]`` into the next PE's ``accumulator[23]`` scan input.
- **Top, setup +18.0 ps at SS:** ``opa_data[65]`` into ``u_operand_input.a_entry[0][65]``, the operand inputs
  against their 450 ps budget, behind the delay cells that hold at FF asks for (input delay 0 from the reference
  register, with the timing derates on about 300 ps of clock tree). In the run on 05e730a the worst was the core
  reset synchronizer into the east capture's ``occupied[9]`` (+9.6 ps).
- **Top, hold +7.1 ps at FF:** the east capture's scan path, ``occupied[3]`` into ``occupied[2]``.
- **Flat, setup +10.2 ps and hold +3.7 ps:** from ``make flat-timing`` in the release run. The worst hold is
  ``res_valid`` from ``u_result_output.output_valid``, an output port held 5 ps clear of hold without the
  common-path credit at the top (section "The top's clock tree and hold buffers").

Power, IR drop and cells
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Figure
     - Release 1.2, 1000
     - Release 1.3, 1000
     - Release 1.3, 909
   * - Tile power at full load (TT)
     - 11.00 mW
     - 11.02 mW
     - 12.10 mW
   * - Top power at full load (TT), tiles included
     - 219.07 mW
     - 219.57 mW
     - 241.17 mW
   * - Static IR drop, tile / top
     - 0.23% / 1.53%
     - 0.27% / 1.53%
     - 0.29% / 1.68%
   * - Idle over full-load standard-cell power
     - 4.52%
     - 4.60%
     - 4.55%
   * - Synthesized cells, tile / top
     - 24,845 / 17,550
     - 24,693 / 17,444
     - the same
   * - Placed cells, tile / top
     - 31,738 / 35,229
     - 31,227 / 37,287
     - the same
   * - Cell area, tile / top
     - 4,559 / 5,893 um2
     - 4,537 / 6,159 um2
     - the same
   * - Tile utilization (own check)
     - 74.8%
     - 74.5%
     - the same
   * - RVT / LVT / SLVT cells, tile
     - 25,890 / 3,780 / 2,068 (SLVT 6.52%)
     - 22,643 / 5,658 / 2,926 (SLVT 9.37%)
     - the same
   * - RVT / LVT / SLVT cells, top
     - 30,137 / 3,948 / 1,144 (SLVT 3.25%)
     - 31,796 / 3,987 / 1,504 (SLVT 4.03%)
     - the same
   * - Hold buffers, tile / top
     - 6.02% / 5.14%
     - 5.96% / 7.43%
     - the same
   * - Skew across all tiles' registers
     - 51.2 ps
     - 53.1 ps
     - the same
   * - Top's clock latency at SS, sign-off's skew and port skew
     - 495.7, 60.0, 16.6 ps
     - 495.6, 39.3, 13.5 ps
     - the same
   * - Spare groups, tile / top
     - 36 / 70
     - 36 / 74
     - the same
   * - Widest channel
     - 9.828 um
     - 9.828 um
     - the same

Each grade's top counts the tiles at the power of the same grade's tile run, and sign-off's own power check adds
5.0 mW to each SRAM at 1.0 GHz and 5.5 mW at 1.1 GHz, as the two limits say. The top's hold buffers rose from
5.14% in release 1.2 to 7.45% and 9.88% in the runs on eadfc0c and 05e730a, and fell to 7.43% with the clock
trunks on M6 and M7. The operand inputs still carry most of them (768 endpoints at global route): their input
delay is 0 from the reference register, and the timing derates of 0.95 and 1.05 on about 300 ps of clock tree at
FF leave a register clocked at the mean some 30 ps short of hold. The trunks on M6 and M7 also cut the top's clock
latency at SS by 85 ps and sign-off's port skew from 32.6 to 13.5 ps. Repair sized 40 of the 74 spare flops up
(``SDFHx2`` to ``SDFHx4``), against 32 in the run on 05e730a.

RTL changes
-----------

No latency or cycle count of the interface changed, and the locked bench passes on the RTL at both grades
(sign-off's bench, 16 of 16 runs at each grade).

- **Result output's injection flip (2fde465).** Release 1.2 at 909 ps missed setup from ``res_ready`` into
  ``inverted_data`` by 47.0 ps. The flip was formed from ``load``, so ``res_ready`` reached all 256 data inputs
  through its XOR. The flip now takes ``inject_ready`` and reaches the registers' enables alone.
- **Reset synchronizer of the handshake outputs (2fde465, f7f2f41).** Release 1.2's ``res_valid`` missed its
  output budget at 909 ps by 76.7 ps through the core reset's buffer tree. The handshake outputs now take a
  synchronizer of their own, cleared by ``rst_n`` together with the core's. A copy of the core synchronizer's last
  stage, fed by its first stage (2fde465), failed sign-off's crossing check, which wants the first stage to feed
  the second alone.

Flow changes
------------

- Synthesis aims at 95% of 909 ps and prices the low-threshold cells by area alone (35df209).
- The tile's port budgets are derived again for 909 ps and hold at both grades (specification, Port budgets).
- The port-delay reference register is chosen again on extracted wires (2302e17).
- The HB delay cells serve hold repair alone: slew and setup repair had used them as buffers on SRAM read paths,
  50 to 106 ps each at SS (f7f2f41).
- Each SRAM takes a clock buffer of its own beside the driver of a register leaf that its read data reaches
  (b5688d9). Hung on the leaf net itself, an SRAM put its 25 fF clock pin and 37 um of wire behind one BUFx4 with
  a spare flop, whose clock slew read 84.6 ps at TT against 60 ps and whose port skew 62.3 ps against 45.5 ps.
- The last ECO on the routed design repairs setup once more, puts delay cells before endpoints that hold repair
  left, and holds the top's port paths 15 ps clear of both setup and hold, since flat timing counts the budgets
  from another mean (7c98ffb, eadfc0c). It took six delay cells out of operand paths whose hold had 55 to 66 ps to
  spare at FF.
- The top's clock trunks are routed on M6 and M7 from the tree on, and the leaves are estimated on M3 and M4. The
  spare flops go back beside their groups after the tree and before detailed routing too, and the last ECO holds
  the output ports 5 ps clear of hold without the common-path credit (e808316, section "The top's clock tree and
  hold buffers").
- Flat timing reads the constraints again after the parasitics (4863489), and the port slack report of the
  hand-off times one corner a session with the constraints read on the extracted wires (cac7fb2).

Release 1.2 at 909 ps
---------------------

Before any change, release 1.2's routed databases were timed with the new constraints at 909 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Path
     - Slack
     - What holds it
   * - tile, ``pe.b`` to ``pe.product``
     - -65.2
     - the multiplier's carry chain of full adders, and the launching register clocked 42 ps after the capturing one
   * - top, ``res_valid`` output
     - -76.7
     - the core reset's buffer tree between the synchronizer and the output gate
   * - top, ``res_ready`` to ``inverted_data``
     - -47.0
     - the injection flip formed from ``load``, a delay cell behind the port buffer (28 ps) and hold delay cells at
       the registers
   * - top, ``presetn`` to ``access_write_data`` (bound 909 ps)
     - -71.9
     - four to five hold delay cells (about 450 ps) at each ``pclk`` data input, which the 200 ps hold uncertainty of
       ``pclk`` asks for
   * - top shift mode, ``access_write_data`` to ``since_clear`` (bound 909 ps)
     - -30.9
     - three hold delay cells (313 ps) on the output net of ``access_write_data``, shared by its own hold path and
       the crossing

The last row is the 80.8 ps that release 1.2 lost against release 1.1 in the shift mode. Release 1.2's skew across
the tiles (51.2 ps) came from the depth at which the tree builder hung each tile's clock pin: ``u_tile_2_1``'s pin
sat one level deeper than the others and arrived 20 to 35 ps after them. The spare flop that the latency report
names as latest, ``spare_60_flop_0``, sits alone on a leaf in the channel below that tile and sets the top's own
latency range, not the spread across the tiles. In release 1.3 the shift mode's worst setup at SS is +91.7 ps at
909 ps, on the same kind of path into ``output_bit``.

Own checks
----------

.. code-block:: text

   x-after-reset: 0 unknown samples of 9 control outputs after both resets, limit 0: PASS
   hold-buffers mac_tile: 5.96% / mac_engine: 7.43% of standard-cell area, limit under 8%: PASS
   slvt-share mac_tile: 9.37% / mac_engine: 4.03% of cells are SLVT, limit at most 25%: PASS
   utilization mac_tile: final 74.5% of the free core, limit at most 75%: PASS
   channel-widths mac_engine: widest channel 9.828 um, limit at most 10 um: PASS
   power-ratio 1g0: idle standard-cell power 4.60% of full load, typical corner, bench period 1 ns: PASS
   power-ratio 1g1: idle standard-cell power 4.55% of full load, typical corner, bench period 0.909 ns: PASS
   gating: rtl and netlist, workload, random1 and core_reset, 0 faults: PASS
   spare-distance mac_tile: farthest 14.31 um (array flop), bound 18.00 um: PASS
   spare-distance mac_engine: farthest 39.50 um (feeders inv), bounds control 32.00 um, feeders 45.00 um: PASS
   scan-shift mac_tile: 4 of 4 chains pass: PASS
   scan-shift mac_engine: 21 of 21 chains pass: PASS
   spread across all tiles' registers 53.1 ps, limit 100 ps: PASS
   flat-timing 1g0: PASS (setup +101.2 ps, hold +3.7 ps)
   flat-timing 1g1: PASS (setup +10.2 ps, hold +3.7 ps)

``eco-own-checks`` repeated every own check on the ECO stage's top, which with no patch in ``eco/`` is the released
one, and each passed (``eco-own-checks: own-checks: PASS``, and the same for the gating check, scan shift, clock
skew and flat timing). The release run on ce7de9b took 131 min on 8 threads, the one on 8f495e5 118 min and the one on 92ddf7b
120 min, with the same own-check lines.

Hand-off
--------

``make handoff THREADS=4`` wrote the views of both grades on the builds of the runs on 8f495e5 and 92ddf7b, and
``make handoff-check-bad`` followed, with the same lines in both. All 788 pins equal release 1.2's abstract, every arc of every port lies within -0.34
ps (``opb_valid``, setup at FF) and +0.95 ps of the flat derated netlists at both grades, and all eight bad inputs
failed as they must, the models as the writer left them on the SS setup arc of ``res_ready``:

.. code-block:: text

   handoff-check 1g0: 788 pins with the names, directions, layers, shapes and order of
     tests/handoff/mac_engine_release_1.2.lef: PASS
   handoff-check 1g0: res        setup  slow     1 port, added +35.7 to +35.7, margin +0.00 (res_ready) to +0.00: PASS
   handoff-check 1g0: the abstract in a parent and against the reference, and the models with the derates against
     the flat netlists with the derates, no arc more than 2 ps optimistic: PASS
   handoff-check 1g1: ... no arc more than 2 ps optimistic: PASS
   handoff-check 1g1: res        setup  slow     1 port, ... margin -3.07 (res_ready) to -3.07, optimistic by 3.07 ps
     at res_ready: FAIL                                    (bad input: the models as written)
   handoff-check 1g1: failed on its bad input, as it must

In the run on ce7de9b the check failed on that arc at both grades (-3.07 ps). Section "The hand-off model's
res_ready arc" gives the cause and the fix, and the views' script reported the same tables raised in this run.

The port slack report now times one corner a session with the constraints read on the extracted wires (cac7fb2).
At 909 ps it reads the operand inputs at +14.3 ps at SS (sign-off +18.0 ps, ``opa_data[65]``), the result stream's
outputs at +53.0 ps (sign-off +64.7 ps, ``res_valid``) and the APB responses' hold at +18.6 ps at FF (sign-off
+21.8 ps, ``apb_prdata[13]``). Before, with both corners in one session, it read the handshake outputs at +2.0 ps
where sign-off read +61.9 ps (run on eadfc0c). The rest of the difference comes from the register that each
session takes as the reference of the port delays, which we did not trace further.

ECO stage
---------

With no patch in ``eco/`` the stage's top is the released one, and ``eco-signoff`` has nothing to judge. The bad
cases ran at both grades:

.. code-block:: text

   eco-cases clock_sink_moved 1g0: frozen clock_tree fail, 1 changes: u_comparator.row_parity[1]$_DFF_P_ ..., as expected: PASS
   eco-cases clock_sink_moved 1g1: frozen clock_tree fail, 1 changes: ..., as expected: PASS
   eco-cases parity_detour 1g0: slack setup/func/SS pass, 0.075541 ns (at least 0), u_east_capture.held[96]$_DFFE_PP_/QN
     to u_comparator.row_parity[0]$_DFF_P_/D, as expected: PASS
   eco-cases parity_detour 1g1: slack setup/func/SS fail, -0.015459 ns (at least 0), ... 1 of 26827 endpoints miss,
     as expected: PASS
   eco-cases: every bad patch was refused where it must be: PASS

The detour case reaches the nearest spare group at least 60 um away (ee253fa, 25eff83); on release 1.2's slack a
41 um detour had served. A trial metal fix of release 1.2.1's kind is kept in ``tests/eco_trial`` with its results:
it cost 71.0 ps on the register it corrected, left 222.9 ps of setup there at 909 ps, and failed sign-off only on
the gate-level simulation's tool items and on release 1.2.1's recorded ECO figures.

Not run or not judged
---------------------

- The hand-off check compares no arc of ``rst_n`` or ``presetn``. ``rst_n``'s paths through the adders'
  output-to-output arcs lie under its maximum-delay exception, and its model arc stays as the writer wrote it.
- Mutant survivors: seed 3's #4 is now killed by the south occupied test (7485ed0), which clears a drain slot's
  occupied tag in PE (23, 0) from the bench. Seed 2's #8, #20 and #101 stay open without a proof; the core reset
  test shows each at work inside the design, yet no port differs (``tests/survivors``, section "Open
  survivors").
- The minimal case of the simulator fault is quoted above and not kept. The ECO trial of ``tests/eco_trial`` was
  not run again with the new bench.
- The kit's DRC deck ran on its sampled windows, and its stock markers were counted and not judged.
- No test pattern was made, and no capture at speed exists (R58).
