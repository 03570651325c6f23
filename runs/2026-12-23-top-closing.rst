Closing the top after its first clean gate-level run
====================================================

The top's sign-off run on the layout of 46a2a9f (``signoff run signoff/mac_engine.toml --record``, 25 minutes)
passed 28 checks, gate-level simulation, power and IR drop among them, and failed two:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 7 pins over; worst u_south_capture.held[262]$_DFFE_PP_/D 0.3508 ns (at most 0.32),
           hold21246/Y 0.3496 ns (at most 0.32)
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row mac_engine:record: remove the row

The flat timing of the same layout (``make flat-timing``) missed hold at the slow corner:

.. code-block:: text

   func   slow  setup WNS     1.2 ps, TNS       0.0 ps; hold WNS    -3.2 ps, TNS      -6.9 ps
   res_ready -> u_result_output.inverted_data[41]/D   -3.2 ps (and [39] -2.0, [36] -1.7)

We found three causes and fixed each in the flow.

* Since hold is repaired on the extracted wires alone, nothing buffered the long wires behind the new delay cells.
  The route stage now runs ``repair_design`` after that repair, and repairs hold once more behind it.
* Flat timing counts the port budgets from the register nearest the mean arrival over all registers, the tiles'
  81,216 included, while the block's own run sees each tile as one register at its clock pin. The flat origin is
  the earlier one, so input hold and output setup are tighter there. ``res_ready`` reaches 268 result registers
  through one buffer tree, and its fastest branch was 3.2 ps short. The top now puts one delay cell behind the
  port buffer of ``res_ready`` (``port_delay_cells`` in the top's setup), kept from repair.
* With that cell the flat run passed hold but missed setup by 34.1 ps on ``scan_out[19]`` in the functional mode,
  whose budget is the result stream's 500 ps. The top's four ``clk`` chains run out and back from the south edge
  in bands by width, but all their ports stood together at x = 133 to 138 um, so chain 19 crossed 250 um of the
  die from its last flop in the southeast corner. Each chain's ports now stand under the middle of its band.

.. list-table::
   :header-rows: 1

   * - Top layout
     - 46a2a9f
     - With the three fixes
   * - Sign-off slack, setup / hold (all modes and corners)
     - +42.4 / +6.0 ps
     - +22.6 / +8.9 ps (``--only electrical,slack``)
   * - Slew at the slow corner
     - 7 pins over 320 ps
     - none
   * - Flat timing, slow corner, setup / hold
     - +1.2 / -3.2 ps
     - +8.0 / +27.6 ps
   * - Flat timing, fast corner, setup / hold
     - +206.6 / +8.1 ps
     - +211.3 / +10.5 ps
   * - Hold buffers
     - 7.71%
     - 7.00%
   * - Scan shift, 21 chains
     - pass
     - pass

The tile was built again with the same flow changes. Its layout changed, so its sign-off and the top's full run
were repeated on the final layouts by ``make signoff`` (next record).
