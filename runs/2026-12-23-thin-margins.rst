Thinnest margins of the top
===========================

At commit df65912 the two thinnest figures of the block were +8.0 ps of flat setup slack at SS and +8.9 ps of
the top's sign-off hold slack at FF. We read both paths in the reports of that run before changing anything.
Neither starts at ``res_ready``, although that port's 268-register fanout behind one delay cell was the first
suspect.

* Setup, +8.0 ps at SS, in the flow's final report and in the flat timing alike: from
  ``u_result_output.inject_bit[1]`` to ``u_result_output.inverted_data[138]``. The path is the fault-injection
  decoder (``1 << inject_bit`` over the 256 data bits). Global placement had put the eight ``inject_bit``
  registers between their source, the register file at the south, and the decoder at the east edge, from
  x = 118 to 350 um, with the decoder at x = 400 um. The path crossed the die through eight buffers (440 ps of
  the 880 ps data path), and the launch register's clock came 78 ps after the capture register's.
* Hold, +8.9 ps at FF in sign-off: from ``apb_pstrb[0]`` to ``u_apb_bridge.access_strobe[0]``, through five
  delay cells that cover most of pclk's 200 ps hold uncertainty. The ``res_ready`` hold path into
  ``u_result_output.outstanding[0]`` had been the worst one (+6.0 ps) in an earlier layout, before the
  hold-buffer rework, and was no longer among the worst at df65912.

.. code-block:: text

   df65912, flow final report, slow corner
   u_result_output.inject_bit[1]$_DFF_P_/CLK   582.0 ps (clock network)
   rebuffer62 ... load_slew25851 -> rebuffer68  8 buffers, 663.7 -> 1101.5 ps
   u_result_output.inverted_data[138]/D        1464.1 ps arrival, capture clock 504.0 ps
   slack                                         +8.0 ps

Changes
-------

Two attempts were run on the top (``make mac_engine-final`` at 8 threads, 2 to 3 minutes each), the tile
unchanged:

1. A setup margin of 20 ps for the last repair on the extracted wires, and pclk's hold uncertainty raised from
   200 to 215 ps for the hold repair alone. The setup repair found nothing to size on a wire-dominated path and
   was taken back by the repair itself, and the netlist changes from the hold repair moved the detailed routes.
   The decoder paths ended at -14.2 ps at SS. Not kept.
2. The placement ECO of the top moves the ``inject_bit`` registers to the mean place of the registers that they
   reach, before repair and legalization (``registers_beside_loads`` in the top's settings). Their own input is
   a static setting of the register file with a whole cycle to arrive. Kept in commit c22ed8a.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - df65912
     - attempt 1
     - attempt 2
   * - Flow setup WNS, SS
     - +8.0 ps
     - -14.2 ps
     - +54.9 ps
   * - Flow hold WNS, FF
     - +10.5 ps
     - +10.5 ps
     - +12.4 ps
   * - Flat setup WNS, func, SS
     - +8.0 ps
     - not run
     - +29.2 ps
   * - Flat hold WNS, func, FF
     - +10.5 ps
     - not run
     - +12.4 ps
   * - Hold buffers of the top
     - 7.00%
     - not run
     - 6.18%
   * - SLVT share of the top
     - 2.98%
     - not run
     - 3.50%

The flat figures of attempt 2 come from ``make flat-timing`` on that layout. The APB hold paths were left as
they are: after attempt 2 the flow's session puts ``apb_pstrb[1]`` at +15.3 ps of hold at FF, and raising pclk's
hold uncertainty for the repair alone is the change that cost attempt 1 its setup. The sign-off figures of the
kept layout are in the release record.
