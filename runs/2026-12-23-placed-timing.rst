Placed and routed timing of both levels
=======================================

Both levels were taken from the RTL of commit 1a0aa77 with the flow of commit 9d8de6f through placement, clock
tree, routing and extraction (``make mac_tile-final mac_engine-final``). The top places the routed tile's abstract
and timing views. The issue's target was a placed WNS no worse than -50 ps at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed setup WNS
     - Routed setup WNS (SS)
     - Routed hold WNS (FF)
     - Router violations
   * - mac_tile
     - +8.9 ps
     - +4.8 ps
     - +14.2 ps
     - 0
   * - mac_engine
     - +73.4 ps
     - +17.1 ps
     - +15.0 ps
     - 0

Worst placed paths
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Slack
   * - mac_tile
     - ``west_clock_enable[2]`` to ``east_clock_enable[1]``, the feedthrough against its 80 ps bound
     - +8.9 ps
   * - mac_tile
     - a PE's operand register to ``pe.product[14]``, the multiplier
     - +22.9 ps
   * - mac_tile
     - register to ``east_a[46]``
     - +33.9 ps
   * - mac_engine
     - ``u_stream_scheduler.b_ready`` to ``scan_out[16]``, a chain end in functional mode
     - +73.4 ps
   * - mac_engine
     - ``opa_valid`` to ``u_stream_scheduler.a_ready``
     - +74.7 ps

Earlier runs of the top missed by 13 ps on a chain end to ``scan_out[16]`` until the top's chains were laid out as
loops back to the south edge, and by 8.5 ps after the tree on ``presetn`` into the bridge through the
synchronizer's clear, which the constraints then bounded from the pin.

What the runs show and leave open
---------------------------------

* The tile's tree has 237 to 245 ps of latency and 8 ps of skew. The top's tree to the tiles' clock pins and its
  own registers spans 460 to 756 ps, 296 ps of skew, against the specification's 100 ps across all tiles'
  registers. The top's tree is not balanced yet.
* The top placed with 2,573 hold buffers, mostly on the APB inputs, whose 200 ps hold uncertainty needs that much
  minimum delay.
* The SRAM has only a typical Liberty view, derated in the constraints; its figures are estimates.
* No full sign-off run was made; the flow's own timing is quoted here.
