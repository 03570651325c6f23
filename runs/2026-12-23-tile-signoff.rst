Sign-off of the tile
====================

``signoff run signoff/mac_tile.toml --record`` on the tile's routed database and GDS, built by
``make mac_tile-final`` from the RTL and flow of commit 3e9a5b6 (the tile's RTL and flow have not changed since
9370f04). The same run without ``--record`` had failed only its record check, because ``runs/signoff.csv`` held no
row yet.

::

    SIGNOFF PASS mac_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    PASS  slack        30 of 30 items passed
    PASS  rtl          6 of 6 items passed
            note: not a full proof: 432 of 15773 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 81 windows; --seed draws others
            note: 11187 markers lie in 8 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner (func and shift)
     - +21.8 ps
   * - Hold slack, fast corner
     - +15.5 ps
   * - Clock latency and skew
     - 217 ps, 9.9 ps
   * - Static IR drop
     - 0.14% (limit 1.0%)
   * - Power on the workload run
     - 7.05 mW (clock 2.49 mW)
   * - Cells (synthesis), placed instances
     - 24,845, 30,764
   * - Utilization after routing (cells, taps and fill over the core)
     - 73.7%

What the pass leaves out, from the report's notes: the RTL check proved all but 432 of 15,773 compare points (the
multipliers' product bits, which rest on random cycles); the DRC deck ran on 36 of 81 windows; ASAP7 has no
antenna rules and no LVS deck; power leaves out glitches; the IR drop is the tile's own, fed at its M5 pins. The
tile's timing views for the top were written from the same database.
