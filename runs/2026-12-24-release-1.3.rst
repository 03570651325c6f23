Release 1.3
===========

Release 1.3 lays both levels out anew, closed with a 909 ps core clock in the frozen outlines, and is judged on
the same databases, netlists and GDS at 1.0 GHz (``mac_tile``, ``mac_engine``) and at 1.1 GHz (``mac_tile_1g1``,
``mac_engine_1g1``). On a fresh clone of commit eadfc0c with an empty build folder we ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8``. It built both levels from the RTL, ran the sign-off command on the four
configurations, the ECO stage's bad cases at both grades and the project's own checks.

.. code-block:: text

   SIGNOFF PASS mac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mac_tile_1g1: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mac_engine (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, ...
   SIGNOFF FAIL mac_engine_1g1 (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, ...
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=apb_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL: read inside a core reset
         in test mode: pslverr 0, data 0x00000066

Both tiles are signed off. Both tops pass every check but the gate-level simulation of one bench run, which we
traced to the sign-off's simulator (below). Its four items stand as tool rows in ``signoff/pending`` from commit
f3429ec, with ``make gate-test-mode`` in their place. The tops' sign-off, run again on the same build with
``--record`` after that commit, gave:

.. code-block:: text

   SIGNOFF OPEN mac_engine (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, ...
   SIGNOFF OPEN mac_engine_1g1 (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, ...

Release 1.3 is therefore not signed off at either grade. ``runs/signoff.csv`` holds the four configurations'
figures from these runs.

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
     - 106.3
     - 15.3
   * - Setup, func, TT
     - 35.0
     - 23.8
     - 23.8
     - 166.0
     - 213.4
     - 122.4
   * - Setup, func, FF
     - 42.3
     - 31.2
     - 31.2
     - 225.5
     - 269.1
     - 178.1
   * - Setup, shift, SS
     - 21.8
     - 10.3
     - 10.3
     - 70.1
     - 182.7
     - 91.7
   * - Hold, func, SS / TT / FF
     - 35.1 / 26.1 / 16.5
     - 34.0 / 24.4 / 16.0
     - 34.0 / 24.4 / 16.0
     - 28.0 / 16.4 / 9.5
     - 26.0 / 16.0 / 8.7
     - 26.0 / 16.0 / 8.7
   * - Hold, shift, FF
     - 16.5
     - 16.0
     - 16.0
     - 10.6
     - 8.7
     - 8.7
   * - Flat, setup SS / hold FF
     - 
     - 
     - 
     - +11.2 / +10.5
     - +92.8 / +6.6
     - +1.8 / +6.6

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
- **Top, setup +15.3 ps at SS:** ``opb_data[120]`` into ``b_entry``, the operand inputs against their 450 ps
  budget. The port buffer came out of hold repair as an HB2 and three more delay cells follow it (about 300 ps at
  SS), which hold at FF asks for with the registers clocked after the mean there. Next are ``res_ready`` into the
  result output's registers (+31.4 ps in the flat run) and the handshake outputs from their reset synchronizer
  (+61.9 ps).
- **Top, hold +8.7 ps at FF:** the east capture's scan path, ``held[421]`` into ``held[418]``.
- **Flat, setup +1.8 ps at SS:** the same operand path. Flat timing counts the budget from the mean over all
  90,633 registers, 566.0 ps at the reference pin against 555.8 ps in the top alone, since the tiles' registers
  come later at SS than the top's own. The last ECO holds port paths 15 ps clear of setup for that (eadfc0c).
- **Flat, hold +6.6 ps at FF:** ``inverted_data[50]`` to ``res_data[50]``.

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
     - 241.78 mW
   * - Static IR drop, tile / top
     - 0.23% / 1.53%
     - 0.27% / 1.53%
     - 0.29% / 1.68%
   * - Idle over full-load standard-cell power
     - 4.52%
     - 4.86%
     - 4.81%
   * - Synthesized cells, tile / top
     - 24,845 / 17,550
     - 24,693 / 17,444
     - the same
   * - Placed cells, tile / top
     - 31,738 / 35,229
     - 31,227 / 37,323
     - the same
   * - Cell area, tile / top
     - 4,559 / 5,893 um2
     - 4,537 / 6,247 um2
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
     - 31,420 / 3,872 / 2,031 (SLVT 5.44%)
     - the same
   * - Hold buffers, tile / top
     - 6.02% / 5.14%
     - 5.96% / 7.45%
     - the same
   * - Skew across all tiles' registers
     - 51.2 ps
     - 58.8 ps
     - the same
   * - Top's clock latency at SS, sign-off's skew and port skew
     - 495.7, 60.0, 16.6 ps
     - 514.6, 50.6, 31.5 ps
     - the same
   * - Spare groups, tile / top
     - 36 / 70
     - 36 / 69
     - the same
   * - Widest channel
     - 9.828 um
     - 9.828 um
     - the same

Each grade's top counts the tiles at the power of the same grade's tile run, and sign-off's own power check adds
5.0 mW to each SRAM at 1.0 GHz and 5.5 mW at 1.1 GHz, as the two limits say. The top's hold buffers rose from
5.14% to 7.45% of its cell area: the operand and result ports now carry their hold delay at the inputs of the
registers behind them, since the top's registers are clocked after the mean at FF.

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
   hold-buffers mac_tile: 5.96% / mac_engine: 7.45% of standard-cell area, limit under 8%: PASS
   slvt-share mac_tile: 9.37% / mac_engine: 5.44% of cells are SLVT, limit at most 25%: PASS
   utilization mac_tile: final 74.5% of the free core, limit at most 75%: PASS
   channel-widths mac_engine: widest channel 9.828 um, limit at most 10 um: PASS
   power-ratio 1g0: idle standard-cell power 4.86% of full load, typical corner, bench period 1 ns: PASS
   power-ratio 1g1: idle standard-cell power 4.81% of full load, typical corner, bench period 0.909 ns: PASS
   gate-test-mode: PASS
   gating: rtl and netlist, workload, random1 and core_reset, 0 faults: PASS
   spare-distance mac_tile: farthest 14.31 um (array flop), bounds array 18.00 um: PASS
   spare-distance mac_engine: control flop 35.32 um from output11725 of u_apb_bridge at (126.17 0.14)
     to spare_2_flop_0 at (106.25 15.53), bound 32.00 um: FAIL
   scan-shift mac_tile: 4 of 4 chains pass: PASS
   scan-shift mac_engine: trace: ... g_output_copy.output_stages[0]$_DFF_PN0_, which has no scan input, is on no chain
   scan-shift mac_engine: 21 of 21 chains pass: FAIL
   spread across all tiles' registers 58.8 ps, limit 100 ps: PASS
   flat-timing 1g0: PASS
   flat-timing 1g1: PASS

Two own checks failed:

- **Spare distance at the top.** The APB bridge's output buffer of ``apb_prdata`` on the south edge is 35.3 um from
  the nearest free spare flop, against the control units' bound of 32 um. Its own group (3) has its point 23 um
  away, but legalization after repair left that group's flop at (147.26, 14.04), 13 um east of the group's
  inverter, in the crowded strip along the south edge. The layout was not changed for it in this release; holding
  each group's flop beside its group through legalization is the fix to try.
- **Scan shift at the top.** All 21 chains shifted with their traced lengths, but the trace stopped on the two
  flops of the handshake outputs' new reset synchronizer, which have an asynchronous clear and no scan twin, like
  the core synchronizer's that the check already keeps off the chains. Commit 8a45cde adds them to that list,
  and ``make scan-shift`` on the release run's build then passed:

  .. code-block:: text

     scan-shift mac_tile: 4 of 4 chains pass: PASS
     scan-shift mac_engine chain 0: length 5112, polarity direct: PASS
     scan-shift mac_engine chain 16: length 2194, polarity direct: PASS
     scan-shift mac_engine chain 20: length 52, polarity direct: PASS
     scan-shift mac_engine: 21 of 21 chains pass: PASS

The release run was stopped during ``eco-own-checks``, the own checks on the ECO stage's top. With no patch in
``eco/`` that top's DEF and netlist equal the released ones (``eco: final mac_engine.def equals the released
top's``), and its checks repeat the ones above.

Hand-off
--------

``make handoff THREADS=4`` on the release run's build wrote 18 files, with the functional and shift SDC, the port
slack and the power ratio of each grade, and the hand-off check passed at both grades. ``make
handoff-check-bad`` then failed on all seven of its bad inputs, as it must.

.. code-block:: text

   handoff-check 1g0: 788 pins with the names, directions, layers, shapes and order of
     tests/handoff/mac_engine_release_1.2.lef: PASS
   handoff-check 1g1: 788 pins with the names, directions, layers, shapes and order of
     tests/handoff/mac_engine_release_1.2.lef: PASS
   handoff-check 1g1: apb        hold   fast    54 ports, 7 without paths, added +12.9 to +15.4,
     margin -0.14 (apb_pstrb[0]) to +0.00: PASS
   handoff-check 1g1: the abstract in a parent and against the reference, and the models with the derates
     against the flat netlists with the derates, no arc more than 2 ps optimistic: PASS

The port slack report at 909 ps (``mac_engine.port_slack.1g1.rpt``), from the project's own script in one session
of both corners:

.. code-block:: text

   operand streams    in  slow    setup     9.2 ps at opb_data[120]    hold    58.2 ps at opa_valid
   operand handshake  out slow    setup     2.0 ps at opa_ready        hold   192.1 ps at opa_ready
   result stream      out slow    setup    11.5 ps at res_valid        hold    61.2 ps at res_data[50]
   result stream      out fast    setup   155.9 ps at res_valid        hold    12.0 ps at res_data[50]
   result ready       in  slow    setup    10.4 ps at res_ready        hold    31.5 ps at res_ready
   fault              out slow    setup    55.1 ps at fault            hold    98.4 ps at fault

These are thinner than sign-off's figures for the same ports (+61.9 ps on the handshake outputs at SS), since
the script times both corners in one session, whose reference register for the port delays is a compromise
between them. We did not trace the difference further.

ECO stage
---------

With no patch in ``eco/`` the stage's top is the released one, and ``eco-signoff`` has nothing to judge. The bad
cases ran at both grades:

.. code-block:: text

   eco-cases clock_sink_moved 1g0: frozen clock_tree fail, 1 changes: u_comparator.row_parity[1]$_DFF_P_ ..., as expected: PASS
   eco-cases clock_sink_moved 1g1: frozen clock_tree fail, 1 changes: ..., as expected: PASS
   eco-cases parity_detour 1g0: slack setup/func/SS pass, 0.10632 ns, as expected: PASS
   eco-cases parity_detour 1g1: slack setup/func/SS pass, 0.015316 ns ..., not fail at u_comparator.row_parity[0]: FAIL

The detour case was made for release 1.2's slack. On release 1.3 the register has 152.1 ps at 909 ps, and its 41 um
detour cost 109.4 ps, so the case still met 909 ps (+42.7 ps). Commits ee253fa and 25eff83 made the detour reach
the nearest group at least 60 um away. At 82.5 um (a 75 um floor) it cost 272 ps and missed 1000 ps too. At the 60
um floor it reached a group 67.1 um away, and ``make eco-cases`` on the release run's build gave:

.. code-block:: text

   eco-cases parity_detour 1g0: slack setup/func/SS pass, 0.077667 ns (at least 0),
     u_east_capture.held[10]$_DFFE_PP_/QN to u_comparator.row_parity[0]$_DFF_P_/D, as expected: PASS
   eco-cases parity_detour 1g1: slack setup/func/SS fail, -0.013333 ns (at least 0), ... 1 of 26822
     endpoints miss, by 0.01333 ns, as expected: PASS
   eco-cases: every bad patch was refused where it must be: PASS

The case's margin at 909 ps is 13 ps, and it follows this layout's slack: another layout may need the distance
set again.

Not run or not judged
---------------------

- The sign-off's gate-level simulation of ``apb_reset`` on both tops (tool rows above). ``make gate-test-mode``
  runs that one bench run on both netlists in the four-state simulator; the other gate-level runs are sign-off's.
- Mutant survivors: sign-off's draw left #16 (the root gate's test enable, caught by the gating check) and #18
  (the handshake outputs' reset in test mode), which ``make survivors`` now kills with a directed test. Seed 2's
  #8, #20 and #101 and seed 3's #4 stay open without a proof (``tests/survivors``).
- Flat timing at 909 ps keeps +1.8 ps on the operand inputs. The top alone holds them 15 ps clear, and the offset
  between the two means was 10 ps on this layout; another layout may need more.
- The kit's DRC deck ran on its sampled windows, and its stock markers were counted and not judged.
- No rebuild of eadfc0c was compared byte for byte in this release; release 1.2's rebuild was.
- The trial fix of R59 (a metal fix of release 1.2.1's kind signed off at both grades) was not run.
- No test pattern was made, and no capture at speed exists (R58).
