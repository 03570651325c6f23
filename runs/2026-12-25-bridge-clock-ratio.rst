APB bridge clock ratio
======================

Since 0956273 the bridge's core end takes ``presetn`` through a plain two-flop synchronizer in ``clk``, up to
three ``clk`` edges after the ``pclk`` side. The interface still said that the handshake works with ``clk`` slower
than ``pclk``. With a much slower ``clk`` two steps of the ``pclk`` side act before the core end does:

* ``presetn`` after P0 clears the shared data register at the next ``pclk`` edge, while a pending write still
  takes its data from it, so the write is performed with data 0;
* after a short ``presetn`` the first transfer compares its request toggle with the core end's old acknowledge and
  ends before it has reached the core end.

At 1.0 GHz and 1.1 GHz against 100 MHz neither can happen. The RTL therefore stays as it is, and b18491d states
the limits in the interface description: ``clk`` at least five times as fast as ``pclk`` in functional mode, and
``presetn`` of at least 4 ``clk`` cycles besides 4 ``pclk`` cycles. The specification's section Clock ratio derives
both cases from the ratio. The reasons of two crossing entries of the top changed with it, and no layout was run.

Scratch runs
------------

A scratch copy of the race test of the core end's reset took the ``clk`` period and the ``pclk`` half period as
parameters, and ran in the simulator on the RTL of b18491d, which is that of 4c71513. The copy is not kept.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 62

   * - ``clk`` (ns)
     - ``pclk`` (ns)
     - Ratio
     - Result
   * - 1.0
     - 10.02
     - 10
     - write run passes, 74 transfers of 5 cycles and 15 of 6, as the committed test
   * - 2.0
     - 10.04
     - 5
     - write and read runs pass, the same counts in the write run
   * - 2.5
     - 10.05
     - 4
     - write and read runs pass
   * - 13
     - 10
     - 0.77
     - write run fails: RETRY_LIMIT reads 0 after abandoned writes of 0x0f
   * - 25
     - 10
     - 0.4
     - write run fails: RETRY_LIMIT reads 0, and readbacks after ``presetn`` end after 3 or 4 cycles
   * - 41.003
     - 10
     - 0.24
     - write run as at 25 ns; read run fails on its access lengths (18 to 20 cycles)

.. code-block:: text

   RACE_RESET 89 whole transfers, 74 of 5 pclk cycles, 15 of 6 pclk cycles, setup phases ending at 48 of 50 phases of pclk to clk
   RACE_RESET PASSED
   RACE_RESET FAIL write: RETRY_LIMIT write, presetn at 50.0%: RETRY_LIMIT reads 0, neither 10 nor f
   RACE_RESET FAIL write: a transfer to 01c took 3 pclk cycles, expected 5

The first two lines are from the run at 2.0 ns, the last two from the run at 25 ns. The simulation has no delays,
so the run at a ratio of four passes too. The limit of five keeps one ``clk`` period for the flops' delays and a
late resolution. The committed race test runs at a ratio of ten only.

Sign-off
--------

On a clone of b18491d, with the build folder of 4c71513's release run, the sign-off command ran the two top
configurations in full with their new crossing reasons, one after the other (no ``--record``, 38 and 35 min on 8
cores).

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 152 s
   SIGNOFF PASS mac_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  crossings    11 of 11 items passed, 221 s
   SIGNOFF PASS mac_engine_1g1: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup at SS was +113.8 ps at 1000 ps and +22.8 ps at 909 ps, hold at FF +9.9 ps, mutants 29 of 30 and 19 of 20,
and coverage 99.8% of lines and 99.7% of branches, the release run's figures. ``lock`` was not applicable outside the project's folder, and
``signoff run --only lock`` passed 2 of 2 items for each of the four configurations in the checkout. The tile's
configurations and the own checks were not run again, since none of their inputs changed.
