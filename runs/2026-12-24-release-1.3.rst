Release 1.3
===========

Release 1.3 lays both levels out anew, closed with a 909 ps core clock in the frozen outlines, and is judged on
the same databases, netlists and GDS at 1.0 GHz (``mac_tile``, ``mac_engine``) and at 1.1 GHz (``mac_tile_1g1``,
``mac_engine_1g1``). On a fresh clone of commit 05e730a with an empty build folder we ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8``. It built both levels from the RTL, ran the sign-off command on the four
configurations, the ECO stage's bad cases at both grades and the project's own checks. The run was stopped during
``eco-own-checks``. The layout's sources at the release commit equal those of 05e730a (commit beee649 restores
them after a later attempt), so these figures stand for the release.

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
grade. One own check fails as well: the top's hold buffers take 9.88% of its cell area, against a limit under 8%.
``runs/signoff.csv`` holds the four configurations' figures from this run.

This is the second of three release runs of release 1.3. The first, on eadfc0c, failed the spare distance check
at the top. The third, on 1b455cd, passed the hold-buffer share but failed flat timing (section "Spare cells and
the top's hold buffers"). The tile's final database came out byte for byte the same in all three runs. The tops
of the runs on 05e730a and 1b455cd equalled, byte for byte in their DEF, builds of the same sources in the working
folder.

Spare cells and the top's hold buffers
--------------------------------------

In the run on eadfc0c the APB bridge's output buffer of ``apb_prdata`` on the south edge stood 35.3 um from the
nearest free spare flop, against the control units' bound of 32 um. Legalization after repair had left group 3's
flop at (147.26, 14.04), 13 um east of its group, in the crowded strip along the south edge.

- **05e730a.** After the place stage's last legalization, every spare flop that stands more than 4 um from its
  group's tie goes back to the free sites nearest to it (three flops moved, one of them 36 um). With only that, a
  stream scheduler buffer in the west strip stood 32.05 um from a free flop: repair had put it into a grid square
  that held no unit cell at global placement and so had no group. The free squares beside the units' squares now
  take groups too (6 more, 74 in all). The spare distance check passed, with the farthest control cell 30.0 um
  from a spare. The top's hold buffers rose from 7.45% to 9.88% of its cell area. The tree builder had built
  another tree (247 leaf buffers against 441, latency 459 to 691 ps against 372 to 623 ps), which clocked the
  south and east captures later against the tiles: the delay cells in front of them rose from 1,533 to 3,152.
- **1b455cd.** The flops went to the middle of their group's other cells instead of to the tie. The tree came out
  at 405 to 638 ps, the hold buffers at 7.94% and the farthest control cell at 30.2 um, and both tops again gave
  SIGNOFF OPEN on the gate-level simulation alone. But flat timing failed: setup at 909 ps by 10.6 ps at SS, and
  hold at FF by 0.2 ps at both grades. A hold miss in the assembled array is worse than a hold-buffer share over
  its limit, so commit beee649 returned to 05e730a's layout.

.. code-block:: text

   spare-distance mac_engine: control flop 29.57 um from output11711 of u_apb_bridge at (120.39 0.14)
     to spare_2_flop_0 at (105.95 15.26), bound 32.00 um: PASS
   hold-buffers mac_engine: 8771 hold buffers, 605.74 um2 of 6131.69 um2 in 38642 cells
   hold-buffers mac_engine: 9.88% of standard-cell area, limit under 8%: FAIL

The hold-buffer share and the flat margins follow the tree that the builder makes for a given placement: 7.45%,
9.88% and 7.94% in the three runs. We have no structural fix yet for the captures' clocking against the tiles,
which sets both.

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
     - 100.6
     - 9.6
   * - Setup, func, TT
     - 35.0
     - 23.8
     - 23.8
     - 166.0
     - 206.0
     - 115.0
   * - Setup, func, FF
     - 42.3
     - 31.2
     - 31.2
     - 225.5
     - 265.6
     - 174.6
   * - Setup, shift, SS
     - 21.8
     - 10.3
     - 10.3
     - 70.1
     - 163.4
     - 72.4
   * - Hold, func, SS / TT / FF
     - 35.1 / 26.1 / 16.5
     - 34.0 / 24.4 / 16.0
     - 34.0 / 24.4 / 16.0
     - 28.0 / 16.4 / 9.5
     - 23.3 / 13.2 / 7.8
     - 23.3 / 13.2 / 7.8
   * - Hold, shift, FF
     - 16.5
     - 16.0
     - 16.0
     - 10.6
     - 7.8
     - 7.8
   * - Flat, setup SS / hold FF
     - 
     - 
     - 
     - +11.2 / +10.5
     - +96.6 / +8.1
     - +5.6 / +8.1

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
- **Top, setup +9.6 ps at SS:** the core reset synchronizer's last stage into the east capture's ``occupied[9]``.
  In the run on eadfc0c the worst was ``opb_data[120]`` into ``b_entry`` (+15.3 ps), the operand inputs against
  their 450 ps budget, behind hold delay cells that hold at FF asks for with the registers clocked after the mean.
- **Top, hold +7.8 ps at FF:** the result output's scan path, ``inverted_data[243]`` into ``inverted_data[242]``.
- **Flat, setup +5.6 ps and hold +8.1 ps:** from ``make flat-timing`` in the release run. Flat timing counts the
  port budgets from the mean over all registers, the tiles' included, which lies later at SS than the top's own;
  the last ECO holds the top's port paths 15 ps clear for that (eadfc0c). The run's log gives the worst slack of
  each mode and corner, not its path.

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
     - 220.13 mW
     - 241.77 mW
   * - Static IR drop, tile / top
     - 0.23% / 1.53%
     - 0.27% / 1.53%
     - 0.29% / 1.68%
   * - Idle over full-load standard-cell power
     - 4.52%
     - 4.99%
     - 4.94%
   * - Synthesized cells, tile / top
     - 24,845 / 17,550
     - 24,693 / 17,444
     - the same
   * - Placed cells, tile / top
     - 31,738 / 35,229
     - 31,227 / 38,642
     - the same
   * - Cell area, tile / top
     - 4,559 / 5,893 um2
     - 4,537 / 6,132 um2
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
     - 33,139 / 4,417 / 1,086 (SLVT 2.81%)
     - the same
   * - Hold buffers, tile / top
     - 6.02% / 5.14%
     - 5.96% / 9.88% (limit under 8%)
     - the same
   * - Skew across all tiles' registers
     - 51.2 ps
     - 48.3 ps
     - the same
   * - Top's clock latency at SS, sign-off's skew and port skew
     - 495.7, 60.0, 16.6 ps
     - 580.6, 55.7, 32.6 ps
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
5.14% in release 1.2 to 7.45% in the run on eadfc0c: the operand and result ports carry their hold delay at the
inputs of the registers behind them, since the top's registers are clocked after the mean at FF. In this run's
tree the captures came later still against the tiles, and the share reached 9.88%.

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
   hold-buffers mac_tile: 5.96% / mac_engine: 9.88% of standard-cell area, limit under 8%: PASS / FAIL
   slvt-share mac_tile: 9.37% / mac_engine: 2.81% of cells are SLVT, limit at most 25%: PASS
   utilization mac_tile: final 74.5% of the free core, limit at most 75%: PASS
   channel-widths mac_engine: widest channel 9.828 um, limit at most 10 um: PASS
   power-ratio 1g0: idle standard-cell power 4.99% of full load, typical corner, bench period 1 ns: PASS
   power-ratio 1g1: idle standard-cell power 4.94% of full load, typical corner, bench period 0.909 ns: PASS
   gate-test-mode: PASS
   gating: rtl and netlist, workload, random1 and core_reset, 0 faults: PASS
   spare-distance mac_tile: bound array 18.00 um: PASS
   spare-distance mac_engine: control flop 29.57 um ... bound 32.00 um: PASS
   scan-shift mac_tile: 4 of 4 chains pass: PASS
   scan-shift mac_engine: 21 of 21 chains pass: PASS
   spread across all tiles' registers 48.3 ps, limit 100 ps: PASS
   flat-timing 1g0: PASS (setup +96.6 ps, hold +8.1 ps)
   flat-timing 1g1: PASS (setup +5.6 ps, hold +8.1 ps)

The top's hold-buffer share fails (section "Spare cells and the top's hold buffers"). The run was stopped during
``eco-own-checks``, the own checks on the ECO stage's top, after its own checks had repeated the figures above.
With no patch in ``eco/`` that top's DEF and netlist equal the released ones (``eco: final mac_engine.def equals
the released top's``).

Hand-off
--------

``make handoff`` was not run on this run's build. On the build of the run on 1b455cd, whose top has the same spare
groups and another tree, ``make handoff THREADS=4`` wrote the views of both grades and the hand-off check passed at
both, with all 788 pins equal to release 1.2's abstract, and ``make handoff-check-bad`` failed on each of its bad
inputs, as it must. The port slack report comes from the project's own script in one session of both corners. In
the run on eadfc0c it read the handshake outputs at +2.0 ps where sign-off read +61.9 ps. We did not trace the
difference further.

ECO stage
---------

With no patch in ``eco/`` the stage's top is the released one, and ``eco-signoff`` has nothing to judge. The bad
cases ran at both grades:

.. code-block:: text

   eco-cases clock_sink_moved 1g0: frozen clock_tree fail, 1 changes: u_comparator.row_parity[1]$_DFF_P_ ..., as expected: PASS
   eco-cases clock_sink_moved 1g1: frozen clock_tree fail, 1 changes: ..., as expected: PASS
   eco-cases parity_detour 1g0: slack setup/func/SS pass, 0.037965 ns (at least 0), u_east_capture.held[107]$_DFFE_PP_/QN
     to u_comparator.row_parity[0]$_DFF_P_/D, as expected: PASS
   eco-cases parity_detour 1g1: slack setup/func/SS fail, -0.053035 ns (at least 0), ... 1 of 26827 endpoints miss,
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
- The top's hold-buffer share, 9.88% against a limit under 8%, fails, and it swings with the tree from run to run.
- Mutant survivors: sign-off's draw left #16 (the root gate's test enable, caught by the gating check) and #18
  (the handshake outputs' reset in test mode), which ``make survivors`` kills with a directed test. Seed 2's
  #8, #20 and #101 and seed 3's #4 stay open without a proof (``tests/survivors``).
- ``eco-own-checks`` did not finish, and ``make handoff`` was not run on this layout (above).
- The kit's DRC deck ran on its sampled windows, and its stock markers were counted and not judged.
- No test pattern was made, and no capture at speed exists (R58).
