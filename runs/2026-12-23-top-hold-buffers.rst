Hold buffers at the top
=======================

The top's hold buffers took 9.4% of its standard-cell area (600 um2 in 8,710 cells named holdN), against the
specification's limit of under 8%. Hold was repaired three times: after the clock tree with a margin of 10 ps, at
global route with 20 ps, and on the extracted wires with 5 ps. The routed worst hold slack at the fast corner was
+17.1 ps, but most repaired endpoints sat 25 to 50 ps above zero, so most of the buffers were not needed.

The cause shows on one tile drain bit. At global route the estimate puts the clock of the capture register 35 ps
later against the tile's clock pin than the extraction does, while the tile's clock-to-output (177 ps at the fast
corner) comes from its timing view and does not move. Repair at that stage therefore pads every path from a tile
into the top, and the skew lines and capture registers behind clock gates in the same way.

.. code-block:: text

   u_tile_3_1/clk -> u_south_capture.held[334]/D, fast corner, before hold repair
   global route   launch 211.6 ps, capture 393.5 ps, slack   +5.0 ps
   extracted      launch 180.8 ps, capture 327.7 ps, slack  +28.4 ps

We made the margins of each stage a setting of the block and measured three choices on the top (``make
mac_engine-final``, 2.5 to 3.5 minutes each). The tile keeps its margins.

.. list-table::
   :header-rows: 1

   * - Hold repair margins (tree, global route, extracted)
     - Hold buffers
     - Share of cell area
     - Routed setup / hold WNS
   * - 10, 20, 5 ps
     - 8,710
     - 9.4%
     - +49.4 / +17.1 ps
   * - 0, 5, 5 ps
     - 6,801
     - 8.22%
     - +52.7 / +11.1 ps
   * - none, 5, 5 ps
     - 7,395
     - 8.64%
     - +58.3 / +11.1 ps
   * - none, none, 5 ps
     - 5,054
     - 6.11%
     - +46.4 / +11.2 ps

The last row is the flow's setting now. The top's sign-off run on that layout then found ``res_ready`` wired
straight into logic, because a setup repair had taken its port buffer out. The nets between the ports and their
buffers are now kept from repair at both levels. The rebuilt top has 7.71% of hold buffers: the operand entry
registers, which sit behind clock gates about 45 ps after the mean arrival that the port budgets count from,
took 133 um2 of delay cells where 46 um2 had served while the port buffers themselves could turn into delay
cells. Routed setup and hold WNS are then +21.1 and +8.1 ps. The router found no violations after the extracted round. The APB paths
still need most of pclk's 200 ps hold uncertainty in delay cells (five HB cells on ``apb_pwdata``), and the SRAM
inputs their 55 ps of hold. Sign-off figures for this layout are in the top's sign-off record.
