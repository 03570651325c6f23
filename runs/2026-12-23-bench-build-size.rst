Size of the bench's simulation build
====================================

The first full bench run through sign-off (``signoff run signoff/mac_engine.toml --only bench``) took 758 s, of
which the runs themselves took under a second each. The rest was the C++ build of the Verilator model, 93 MB of
C++ in 110 files:

* 52 MB from the bench's sequence tasks, which the simulator copied into every place they were called;
* 40 MB from the PE, whose code the simulator kept once for each of its 576 instances, because the bit-level
  Sklansky tree made the module too large to inline.

Fix
---

* The bench keeps its timed tasks in one class, so they are called, not copied.
* The accumulator's prefix tree is written one word a level (Kogge-Stone), and the PE and the adder are marked
  for inlining in simulation. A Yosys SAT proof showed the new adder equal to ``augend + addend``.

.. list-table::
   :header-rows: 1

   * - Build
     - Engine alone
     - Engine and bench
     - Bench check
   * - Sklansky, bit by bit, not inlined (the PE of commit 01f1ade)
     - 43 MB
     - 93 MB
     - 758 s
   * - Kogge-Stone on words, inlined (commit 7c0d201 and later)
     - 8.9 MB
     - 11 MB
     - 27 s

The Kogge-Stone tree costs about 30 cells a PE more than the Sklansky one in synthesis. Both meet 1.0 GHz at the
slow corner, because the multiplier and not the adder sets the PE's longest path.
