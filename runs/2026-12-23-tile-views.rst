The top on the tile's true views
================================

A clean build in a fresh checkout stopped at the top's synthesis: the tile's abstract and its slow and fast timing
views were missing. Each of the three view sessions had written the typical view, because the kit file's loop
over corners reused the variable that held the view's corner. The top's earlier runs had read views left in the
build folder from a run of the tile before its prefix tree was rewritten.

The view script now keeps the corner under a name of its own and stops when a view is missing. The tile's views
were written again and the top was rebuilt on them from synthesis to the routed GDS (``make mac_engine-final``,
3 minutes).

.. list-table::
   :header-rows: 1

   * - Top
     - Old tile views (9d8de6f)
     - True tile views (9370f04)
   * - Placed setup WNS, slow corner
     - +73.4 ps
     - +47.2 ps
   * - Routed setup WNS, slow corner
     - +17.1 ps
     - +13.2 ps
   * - Routed hold WNS, fast corner
     - +15.0 ps
     - +14.4 ps
   * - Hold buffers after the tree
     - 2,573
     - 2,861
   * - Tree latency and skew over the tiles' pins and the top's registers
     - 460 to 756 ps, 296 ps
     - 357 to 644 ps, 287 ps

The placed hold figure at the slow corner (-154 ps on the APB inputs) is the placement's estimate before hold
repair; the pclk hold uncertainty of 200 ps needs that much delay, which the tree stage adds. The skew is over the
specification's 100 ps and stays open.
