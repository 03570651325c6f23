Release 1.3: resets, INJECT and the hold-buffer count
=====================================================

Release 1.3's top is laid out again with two RTL faults mended (0956273), and the hold-buffer check now counts
every delay cell (834a06e). The tile's RTL did not change, and its synthesized netlist, place, tree and route
databases, final odb, DEF, netlist and SPEF, and its four views have the sums of the release runs on ce7de9b to
92ddf7b (run record "Release 1.3"). On a fresh clone of 4c71513 with an empty build folder we ran
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` (141 min), and then ``make handoff THREADS=4`` and
``make handoff-check-bad THREADS=4`` on the same build. The hand-off check passed at both grades, with every arc
from -0.14 to +0.85 ps against flat timing. Of its eight bad inputs, seven failed as they must. The eighth, the
models as the router's writer leaves them, passed: on this layout the writer's omission of output-to-output arcs
makes the SS setup arc of ``res_ready`` at most 1.99 ps optimistic, inside the check's 2 ps, where it was 3.07 ps
on the earlier top. 0713a05 drops it from the bad inputs, and the remaining seven failed again on this build.

.. code-block:: text

   SIGNOFF PASS mac_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mac_tile_1g1: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mac_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mac_engine_1g1: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   mac_engine      PASS  gatesim      24 of 24 items passed, 292 s
   eco-cases: every bad patch was refused where it must be: PASS
   eco-own-checks: own-checks: PASS
   signoff: every step passed

The clone stood outside the project's own folder, where the sign-off command finds no locked limits, so
``lock`` was not applicable in the run. We ran ``signoff run --only lock`` for the four configurations in the
project's checkout at the same commit, and each passed 2 of 2 items. ``runs/signoff.csv`` holds the run's figures.

The faults
----------

``presetn`` and ``rst_n`` are asserted asynchronously. Their synchronizers' asynchronous clear reached, within a
``clk`` cycle, registers that the reset does not clear. A structural walk of the flattened RTL with ``test_mode``
at 0 (a scratch Yosys script over the design's JSON, not kept) listed, in the fan-out of ``presetn`` through
``bridge_reset_n``, ``pending`` and ``access``, the register file's ``enable``, ``depth``, ``fault`` and causes,
``retry_limit``, ``since_clear``, the arm bits, ``compare_lane`` and ``output_bit``, and the core end's answer
registers. In the fan-out of ``rst_n`` it listed the answer registers and the output register's enable, through
``res_valid``. Commit 0956273 takes both resets into the core clock through plain two-flop synchronizers, so the
core reset is asserted at the second ``clk`` edge after ``rst_n`` falls and released, as before, at the second
edge after it rises. Only the handshake outputs and ``apb_pready`` still fall at once. Because ``presetn`` also
clears the request toggle at the next ``pclk`` edge, which may follow at once, the request now passes three
flops, so that the reset always reaches the core end first. After the change the same walk finds only the
synchronizers' first stages, the output copy's flops and the ``pclk`` registers that ``presetn`` clears.

An INJECT write performed at the edge of an injection, or at the edge before it, was lost. Each side sees the arm
a cycle late and reports an injection a cycle after it, and the register file cleared the arm at that report
whatever had been written since. From 0956273 each byte-0 write toggles a generation bit, each report carries the
generation that its injection used, and only a current arm is cleared.

The directed tests in ``tests/races`` show both (a2864da). On 1c2963a every run fails:

.. code-block:: text

   RACE_INJECT FAIL output: W - X = 0: the rewritten arm was lost, the beat at W+219 inverted nothing
   RACE_INJECT FAIL compare: W - X = -1: the rewritten arm was lost, the row at W+2 inverted nothing
   RACE_RESET FAIL write: pending changed at 3714.550 ns, 0.050 ns after the clk edge
   RACE_RESET FAIL read: core_reset changed at 3815.550 ns, 0.050 ns after the clk edge

On 0956273 and later every run passes, and each bad case fails as its make include says. The sign-off's control
draw on the mended RTL left one new survivor, #100 (the ``pclk`` synchronizer's first stage stuck at 1), which
the race test's ``write`` run kills, since the first transfer after ``presetn`` then takes 5 ``pclk`` cycles
instead of 6.

The release run on 0956273
--------------------------

The first release run of the mended RTL failed at the tile:

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed, 1165 s
           fail synth/test=workload: fails from ones: %Error: mac_stream_scheduler.sv:313: Assertion failed in
           mac_engine_tb.dut.u_stream_scheduler.replay_alone: 'assert' failed.

The tile's configuration simulates the top in RTL, with its assertions, around the tile's netlists. From an
all-ones start the core's registers hold ones until the synchronized core reset reaches them at the third ``clk``
edge, while ``disable iff (core_reset)`` had relied on the asynchronous assertion to cut the first attempts. The
ports were gated by ``rst_n`` at once throughout. The bench now turns the design's assertions on only after
power-on has held both resets for two ``pclk`` periods (4c71513), and the check passed 22 of 22 items on that
run's build. We stopped the run there. On its build the top's crossings check failed once, 10 of 11, because the
entry of scheme "other" still named ``rst_n``, which now reaches the core only through its two listed
synchronizers. It names ``presetn`` alone from 095d76d.

Results
-------

Figures at 1000 ps and 909 ps, from sign-off and the own checks. The run on 92ddf7b is release 1.3's earlier
release run (run record "Release 1.3"), whose tile is this one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 92ddf7b
     - 4c71513
   * - Top setup at SS, func (ps)
     - +109.0, +18.0
     - +113.8, +22.8
   * - Top setup at TT and FF, func (ps)
     - +220.5 and +256.9, +129.5 and +165.9
     - +221.6 and +265.9, +130.6 and +174.9
   * - Top hold at SS, TT and FF (ps)
     - +20.3, +12.8, +7.1
     - +20.9, +13.4, +9.9
   * - Tile setup at SS, hold at FF (ps)
     - +10.3, +16.0
     - +10.3, +16.0
   * - Flat setup, hold (ps)
     - +101.2 and +10.2, +3.7
     - +108.2 and +17.2, +10.0
   * - Top power at full load, TT (mW)
     - 219.57, 241.17
     - 219.80, 241.41
   * - Top static IR drop
     - 1.53%, 1.68%
     - 1.53%, 1.68%
   * - Hold buffers, tile and top
     - 5.96%, 7.43% (repair's buffers only)
     - 6.64%, 7.66% (every delay cell)
   * - SLVT share, tile and top
     - 9.37%, 4.03%
     - 9.37%, 3.59%
   * - Idle over full-load power
     - 4.60%, 4.55%
     - 4.57%, 4.52%
   * - Clock skew across all tiles' registers
     - 53.1 ps
     - 32.3 ps
   * - Mutants, top (all, control)
     - 28 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - Line and branch coverage, top
     - 99.8%, 99.7%
     - 99.8%, 99.7%
   * - Hand-off check, every arc against flat timing
     - -0.34 to +0.95 ps
     - -0.14 to +0.85 ps

The top's worst hold path at every corner now starts at the core reset synchronizer's last flop, which drives
the synchronous resets, at +9.9 ps at FF. The top's own cells went from 17,444 to 17,000 after synthesis, and its
standard-cell area after routing from 6,158.8 to 6,216.9 um2. The hold buffers, counted by the new check, take
7.66% of the top's cell area: 7,052 from hold repair, 11 from the hold ECO and 56 other delay cells on ports and
rebuffered nets. With the old count the same layout held 7,052 cells in hold buffers, against 6,702 on the layout
of ce7de9b. The tile's share is 6.64%, of which 0.68 points are delay cells on its ports and rebuffered nets that the old
count left out.

Not run or not checked
----------------------

* No simulation has delays, so a write or read torn by a reset cannot appear in one. The race test checks that
  the enables and the answer's inputs change only at clock edges.
* Pulses of either reset shorter than the interface's minimum were not simulated.
* The race tests run at 1.0 ns only, and their compare case places the injection on row 0 of a train only.
* The trial metal step in ``tests/eco_trial`` was made for release 1.3's first layout and was not run on this one.
