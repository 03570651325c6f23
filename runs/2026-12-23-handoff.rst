Hand-off views of the engine
============================

The requirements hand the engine to the NPU as GDS, LEF, netlist and a timing model per corner, with the measured
power ratio, and the Makefile must build those views. Until commit 2152bb6 it built them only for the tile, as the
top's macro. ``make handoff`` now builds the engine's own views from its routed database and collects them in
``build/handoff``.

The top's timing models are written like the tile's, from constraints without input drivers, so the top's SDC
took the same ``block_views`` guard around ``set_driving_cell``. That changed the SDC's content, so the top was
rebuilt from synthesis. The synthesized netlist and every database, DEF, netlist and SPEF of the top came out
with the same SHA-256 as before, so the layout did not change.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` and then ``make handoff THREADS=8`` ran in a fresh clone of
commit df65912 with an empty build folder, in 44 minutes together.

.. code-block:: text

   SIGNOFF PASS mac_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mac_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   power-ratio: idle standard-cell power 4.37% of full load, typical corner, limit under 15%: PASS
   scan-shift mac_engine: 21 of 21 chains pass: PASS
   spread across all tiles' registers 39.1 ps, limit 100 ps: PASS
   func   slow  setup WNS     8.0 ps, TNS       0.0 ps; hold WNS    27.6 ps, TNS       0.0 ps
   func   fast  setup WNS   211.3 ps, TNS       0.0 ps; hold WNS    10.5 ps, TNS       0.0 ps
   hand-off: 12 views and the power ratio in build/handoff

Every figure of the sign-off reports and of the own checks equals that of the release run at 1c24021, and
``runs/signoff.csv`` came out unchanged. The final DEF and netlist of both levels equal those of the working
build. The GDS files differ only in the dates of their library and structure records; every other record is
the same.

Checks of the views
-------------------

* The three Liberty models differ by corner. The clock-to-output arc of ``res_data[0]`` at the smallest load and
  slew is 642.3 ps in the slow model, 463.0 ps in the typical one and 359.7 ps in the fast one, so no corner
  took another's delays.
* OpenSTA read the handed-off netlist, SPEF and functional SDC of the working build, whose views equal the
  run's, with the kit's SS Liberty, the SRAM's view and the tile's slow model, and without the flow's procedures.
  It gave setup +8.0 ps and hold +27.6 ps, TNS 0, the same as the flow's final report at that corner.
* OpenROAD read all three models. They share the library name ``mac_engine``, so a timer loads one a corner.

.. list-table::
   :header-rows: 1

   * - Clock latency, rising edge
     - SS, 5% OCV
     - FF, 5% OCV
   * - ``clk``
     - 490.5 to 601.2 ps
     - 283.6 to 343.5 ps
   * - ``pclk``
     - 81.0 to 104.1 ps
     - 44.8 to 55.9 ps

Not checked
-----------

* No parent design has read the engine's LEF abstract. The tile's abstract, written by the same command, serves
  the top.
* The power figures of the hand-off come from the flat simulation (197.2 mW of standard cells and 8.8 mW of SRAM
  at full load), while sign-off's IR analysis drew its current from sign-off's 152.5 mW, which counts each tile
  at the power of its own bench run. The IR drop at the higher current was later run at full load from the
  busiest tile copy: 1.52% on VDD and 1.57% on VSS at the top, 0.21% and 0.20% in the tile (record "Power and
  IR drop at full load", release 1.0 run on commit 86ab63c).
* The kit's SRAM has no layout, so its three instances are empty cells in the GDS.
