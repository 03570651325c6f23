Release 1.3
===========

Release 1.3 lays both levels out anew, closed with a 909 ps core clock in the frozen outlines, and is judged on
the same databases, netlists and GDS at 1.0 GHz (``mac_tile``, ``mac_engine``) and at 1.1 GHz (``mac_tile_1g1``,
``mac_engine_1g1``). On a fresh clone of commit ce7de9b with an empty build folder we ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8``. It built both levels from the RTL, ran the sign-off command on the four
configurations, the ECO stage's bad cases at both grades and the project's own checks. ``make handoff`` and
``make handoff-check-bad`` then ran on the same build from a checkout of 8239879, whose later commits change the
port slack report and the survivor tests and leave the layout's sources as they were.

.. code-block:: text

   SIGNOFF PASS mac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mac_tile_1g1: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mac_engine (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, ...
   SIGNOFF OPEN mac_engine_1g1 (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, ...
   OPEN  gatesim      22 of 24 items passed
         fail synth/test=apb_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL: read inside a core reset
         in test mode: pslverr 0, data 0x00000066

Both tiles are signed off. Both tops pass every check but the gate-level simulation of one bench run, which we
traced to the sign-off's simulator (below). Its four items stand as tool rows in ``signoff/pending``, with ``make
gate-test-mode`` in their place, so the tops' verdict is SIGNOFF OPEN and release 1.3 is not signed off at either
grade. Every own check passes at both grades, the top's hold buffers now at 7.43% of its cell area.
``runs/signoff.csv`` holds the four configurations' figures from this run.

This is the fourth release run of release 1.3. The run on eadfc0c failed the spare distance check at the top, the
run on 05e730a the top's hold-buffer share (9.88%), and the run on 1b455cd flat timing. The tile's final database
came out byte for byte the same in all four runs, and this run's top gave the same final timing, hold buffers and
flat timing as the build in the working folder from which the figures of the next sections come.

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
at 1000 and 909 ps and three seeds (``make gate-test-mode``), and fails with the same message on a copy of the
synthesized top whose AO22 takes 0 for the inverted pin (``make gate-test-mode-bad``):

.. code-block:: text

   gate-test-mode: synth 1g0 seed 1 passed ... final 1g1 seed 3 passed
   gate-test-mode: PASS
   gate-test-mode-bad: mac_engine.v 1g1 seed 1: BENCH FAIL: read inside a core reset in test mode: pslverr 0,
   data 0x00000066 [cycle 35464, 37596.294 ns]

Release 1.3's RTL change that came before (2fde465 to f7f2f41) gave the handshake outputs a reset synchronizer
of their own. The release run of 594a88c, which had a copy of the last stage instead, passed this run, so the
fault follows the netlist's shape and not the function. We changed nothing in the design for it.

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
   gate-test-mode: PASS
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
skew and flat timing). The release run took 131 min on 8 threads.

Hand-off
--------

``make handoff THREADS=4`` wrote the views of both grades on this run's build, with all 788 pins equal to release
1.2's abstract, and every bad input of ``make handoff-check-bad`` failed as it must. The hand-off check itself
fails at both grades on one arc of the 1,462: the slow model's setup arc of ``res_ready`` is 3.07 ps optimistic
against the flat netlists with the derates, where the check allows 2 ps. Every other arc is within 0.4 ps.

.. code-block:: text

   handoff-check 1g0: 788 pins with the names, directions, layers, shapes and order of
     tests/handoff/mac_engine_release_1.2.lef: PASS
   handoff-check 1g0: res        setup  slow     1 port, added +35.7 to +35.7, margin -3.07 (res_ready) to -3.07,
     optimistic by 3.07 ps at res_ready: FAIL
   res        res_ready        setup  slow       -171.20    -168.13    -203.82    -3.07  FAIL
   handoff-check 1g1: res        setup  slow     ... optimistic by 3.07 ps at res_ready: FAIL

On the build of the run on 1b455cd the same arc had a margin of -0.03 ps. Its worst path now runs through two
hold buffers into ``u_result_output.buffered[0]``, behind the new tree's trunks on M6 and M7. In a session like the
model's (the slow corner, the functional constraints without drivers, the final parasitics) with 15 ps ramps on
the inputs, the timer gives that path a setup requirement of -168.13 ps, the flat figure, while the model that
the router's model writer wrote in that session gives -171.20 ps at those ramps. The writer applies the
net-delay derates (the arc moves by 3.8 ps without them); we did not find which part of the path it misses. A
parent that times ``res_ready`` against this model should allow 3.1 ps more at SS.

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

- The sign-off's gate-level simulation of ``apb_reset`` on both tops (tool rows above). ``make gate-test-mode``
  runs that one bench run on both netlists in the four-state simulator; the other gate-level runs are sign-off's.
- The hand-off check fails on the slow model's setup arc of ``res_ready``, 3.07 ps optimistic against a tolerance
  of 2 ps, at both grades (section "Hand-off"). Its cause is not traced.
- Mutant survivors: sign-off's draw left #16 (the root gate's test enable, caught by the gating check) and #18
  (the handshake outputs' reset in test mode), which ``make survivors`` kills with a directed test. Seed 2's #8,
  #20 and #101 and seed 3's #4 stay open without a proof. A new directed test, ``core_reset_tb``, cuts tiles with
  minimum core resets at four points of a tile and shows each of them at work inside the design, yet no port
  differs (``tests/survivors``, section "Open survivors").
- The kit's DRC deck ran on its sampled windows, and its stock markers were counted and not judged.
- No test pattern was made, and no capture at speed exists (R58).
