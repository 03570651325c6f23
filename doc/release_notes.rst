Release notes
=============

Release 1.0
-----------

Release 1.0 of the MAC engine is commit 86ab63c. It is the dual-pass, operand-swapped INT8 engine of the
specification: a 24 x 24 array of sixteen hardened 6 x 6 PE tiles, computing each output tile twice and checking
the copies, with three SRAMs of result buffer and an APB4 register file, at 1.0 GHz in the ASAP7 kit. The RTL is
frozen at commit 515e84c and the outlines at 80.46 um square for the tile and 411.696 x 421.2 um for the engine.

Both levels are signed off. ``make signoff`` and ``make handoff`` on a clean checkout of 86ab63c gave SIGNOFF
PASS for ``mac_tile`` and ``mac_engine``, and every check of the project's own passed. Nothing is pending. The run
is recorded in the run record "Release 1.0 run".

Contents
~~~~~~~~

* The RTL, the reference model with its tests, the top-level testbench, the directed stuck-drain test, and the
  gating check of the clock gates and operand registers.
* The constraints of each level in the functional and scan shift modes, and the flow that builds both levels
  from the RTL to GDS.
* The sign-off configuration of each level with the locked limits.
* The hand-off views that ``make handoff`` builds: the GDS with the tiles merged, the LEF abstract, timing models
  at SS, FF and TT under their own library names, the SDC of each mode, both levels' netlists and parasitics, the
  clock latency and port slack reports, and the measured power ratio. The integration notes describe them.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mac_tile``
     - ``mac_engine``
   * - Setup WNS, func, SS / TT / FF
     - +20.7 / +34.1 / +41.5 ps
     - +57.9 / +197.5 / +249.4 ps
   * - Hold WNS, func, SS / TT / FF
     - +36.5 / +26.6 / +16.0 ps
     - +31.6 / +18.9 / +11.1 ps
   * - Setup and hold WNS, shift, worst corner
     - +20.7 ps, +16.0 ps
     - +150.7 ps, +11.5 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - Flat setup and hold WNS, func, SS / FF
     - -
     - +29.2 / +235.5 ps, +31.7 / +12.4 ps
   * - Power at full load, typical corner
     - 11.32 mW
     - 223.8 mW
   * - IR drop VDD / VSS
     - 0.21% / 0.20%
     - 1.52% / 1.57%
   * - Idle over full-load standard-cell power
     - -
     - 4.15%
   * - Cell area after routing
     - 4,480.9 um2
     - 5,866.8 um2 (own cells)
   * - Mutants caught, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - Line and branch coverage
     - 100%, 100%
     - 99.8%, 99.3%
   * - Checked tile period at K = 64
     - -
     - 210 cycles (limit 224)

Changes since the hand-off run of df65912
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off power and IR drop now use the workload's full-load window and the busiest tile copy, which raised the
  tile's power from 7.11 to 11.32 mW and the top's IR drop from 0.99% to 1.57%.
* The placement of the top moves the ``inject_bit`` registers beside their decoder, which raised the flat setup
  WNS from +8.0 to +29.2 ps.
* The gating check catches a root clock gate left open and operand registers that load without a valid word, on
  the RTL and the final netlists.
* The timing models name their libraries by corner, and the hand-off check reads the views as a parent design.
* The layout pictures show the floorplan, the units and the pins.

Known limitations
~~~~~~~~~~~~~~~~~

* The kit's SRAM has typical views only and no layout. Its timing at SS and FF, its power and the IR drop near it
  are estimates, and its three instances are empty cells in the GDS. The memory's layout must be merged before
  tape-out.
* Sign-off's power counts every tile at the busiest copy and gives the SRAMs more power than the flat simulation,
  so its 223.8 mW stands 8.8% above the simulation's 205.7 mW.
* The timing models' clock-to-output arcs carry no derate, while their setup and hold arcs carry 5%.
* The thinnest margin is the APB inputs' hold at FF, +11.1 ps in sign-off.
* The sign-off mutation checks keep three survivors that no port shows. The gating check catches two of them
  outside sign-off, and the third, a PE's ``hold_pass`` inverted, changes only a power-up value that is never
  used. That reasoning comes from reading the RTL and was not proved.

Not checked
~~~~~~~~~~~

* ASAP7 has no antenna rules and no transistor-level LVS deck. Sign-off traced the GDS's metal to the pins.
* The DRC deck ran on sampled windows (36 of 81 in the tile, 362 of 1,806 in the top), and the markers in rules
  that stock blocks also break were not judged.
* The RTL's equivalence with the netlists rests on random cycles for 1 of 36,139 compare points at the top and
  432 of 15,773 in the tile.
* Glitch power, since the workload runs without delays. The gating check ran at the nominal period only.
* No parent design has routed to the engine's pins.
