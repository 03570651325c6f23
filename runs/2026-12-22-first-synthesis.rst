First synthesis of the tile
===========================

The tile was synthesized at full size, 6 x 6 PEs, from the RTL of commit 01f1ade, at the slow corner with all
three thresholds and clock gates inferred from the register enables.

::

    mac_tile: 23803 cells, 5076 of them registers, area 3542.6
    864 inferred clock gates (ICGx1) and the root gate (ICGx4)

The plan counted about 27,000 cells a tile. With ``PE_SIDE`` = 5 the tile would hold 25 PEs instead of 36, about
17,000 cells, so 6 stays the nearest and was kept.

The tile was sized from this count at 58% utilization: a core of 78.30 um square (290 rows of 1,450 sites), 57.8%
full, with a 1.08 um margin to a die of 80.46 um. The plan's estimate of 84 um assumed 108 um2 a PE, and the
synthesis gave 98 um2.

After the accumulator's prefix tree was rewritten on whole words (see the bench build record), the tile
synthesizes to 24,845 cells and 3,676.9 um2, 60% of the same core at the floorplan. The floorplan was kept.
