Power and IR drop at full load
==============================

Up to commit df65912 sign-off gave the tile 7.11 mW and the top 152.5 mW, while the flat simulation of the same
workload on the final netlists gave 206 mW for the block. Both IR analyses ran at the lower current. Two things
made the difference:

* Window. Sign-off took the activity of the whole workload run, 8,596.5 ns with its start-up and the 2,000
  idle cycles at its end. The flat simulation takes the sustained load window that the bench prints, 4,410 ns
  from ``load_start_ns`` to ``load_end_ns``.
* Copy. The tile's activity came from ``dut.u_tile_0_0``, the northwest copy, which forwards no other tile's
  drains in either pass.

Both sign-off configurations now set ``[power]`` to the load window, and the tile's activity comes from
``u_tile_3_3``. The southeast copy carries both passes' drains out of the array, and the flat simulation puts it
highest. The power-ratio check writes each copy's power and fails when the tile's sign-off copy is not the
busiest one. Its bad case names ``u_tile_0_0`` and fails.

Power of each tile copy
-----------------------

Standard-cell power of each copy in the load window at the typical corner, from the flat simulation of the final
netlists of both levels with their parasitics (``make power-ratio`` in the release run of commit 86ab63c). Rows
are tile rows from the north, columns tile columns from the west, in mW.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * -
     - column 0
     - column 1
     - column 2
     - column 3
   * - row 0
     - 10.877
     - 10.965
     - 11.044
     - 11.094
   * - row 1
     - 10.956
     - 11.025
     - 11.115
     - 11.193
   * - row 2
     - 11.039
     - 11.122
     - 11.190
     - 11.276
   * - row 3
     - 11.088
     - 11.198
     - 11.269
     - 11.347

Power rises by 0.05 to 0.1 mW a tile towards the south and the east, as the drains that a copy forwards grow.
The sixteen copies take 177.8 mW together, and the top's own cells 19.2 mW of the 197.0 mW of standard cells.
The three SRAMs take 8.8 mW on their typical view.

Sign-off before and after
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - df65912 (whole run, u_tile_0_0)
     - 86ab63c (load window, u_tile_3_3)
   * - Tile power
     - 7.11 mW
     - 11.32 mW
   * - Tile IR drop, VDD and VSS (share 1.0%)
     - 0.14%
     - 0.210%, 0.199%
   * - Top power
     - 152.5 mW
     - 223.8 mW
   * - Top IR drop, VDD and VSS (share 2.0%)
     - 0.98%, 0.99%
     - 1.517%, 1.571%

The tile's sign-off power, 11.32 mW, agrees with the flat simulation's 11.347 mW for the same copy within 0.3%.
The worst drops sit at the tiles' clock leaves (``clkbuf_leaf_23`` in the tile) and over ``u_tile_1_3`` and
``u_tile_2_0`` at the top. Both levels pass, and the grids were not changed.

Sign-off against the flat simulation
------------------------------------

Sign-off's 223.8 mW is 8.8% above the flat simulation's 205.7 mW (197.0 mW of standard cells and 8.8 mW of SRAM).
It counts every tile at the busiest copy's 11.32 mW, 181.1 mW together against the flat 177.8 mW. The top's own
cells agree (18.9 mW in sign-off, 19.2 mW flat). The rest, about 15 mW, is the SRAMs: sign-off's macro power
less the sixteen tiles leaves 23.7 mW for the three instances, against the 8.8 mW that the router's power report
gives them in the flat run. Both rest on the SRAM's typical Liberty view alone, with no layout.

Correction, made with release 1.1: the cause is known. The sign-off manual (layout, power) says that
``macro_mw`` is added to each instance's own power, and the top's limits add 5.0 mW to each SRAM. The sign-off
power report of this run (``power/instances.tsv``) gives the three SRAMs 2.941, 2.896 and 2.906 mW from their
Liberty view, 8.74 mW together, which agrees with the flat run's 8.8 mW. With 3 x 5.0 mW added that is 23.74 mW,
and the report's ``macro_power_mw`` of 204.863 mW is the sixteen tiles' 181.12 mW plus exactly that. The IR
analysis therefore ran at about 7.9 mW per SRAM, above the 5 mW per SRAM that the specification takes for it, so
its drop is on the safe side.
