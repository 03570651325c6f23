Release notes
=============

Release 1.1
-----------

Release 1.1 of the MAC engine is commit ce70967. It adds a third fault cause, a limit on the retries counted since
the last clear, so that a part whose tiles often mismatch once and pass on their retry raises ``fault``. The
change is the register RETRY_LIMIT at 0x01C (``limit`` and the saturating count ``since_clear``, 8 bits each) and
FAULT bit 3 ``retry_limit``, in the top's register file. It was made as a functional ECO on release 1.0's routed
top, and the tile, its views and all sixteen copies are release 1.0's. The specification, the interface
description and the register table say which release has what.

The ECO is signed off. ``make signoff`` and ``make handoff`` on a clean checkout of ce70967 rebuilt release 1.0,
made the ECO on its routed top and gave SIGNOFF PASS for ``mac_tile``, ``mac_engine`` and ``mac_engine_eco``.
Every check of the project's own passed on both tops, and the hand-off check passed on release 1.1's views.
Nothing is pending. The run is recorded in the run record "Release 1.1 run: the retry-limit ECO".

Contents
~~~~~~~~

* The RTL, bench and model changes as patches in ``eco/``, applied by make to a copy of release 1.0's sources,
  which stay as they are. ``make`` still builds release 1.0's databases, netlists and parasitics byte for
  byte, and its GDS files differ only in their creation dates.
* The ECO as scripted stages: synthesis of the patched RTL, the copy of the changed registers' fan-in cones into
  the routed database with a sweep of dead gates, and placement, scan stitching, repair and incremental routing
  with every start cell in place (``make eco-final``).
* The sign-off configuration ``signoff/mac_engine_eco.toml``, with the top's locked limits, a frozen table on
  release 1.0's routed top and the ECO's own goals.
* The bench run ``retry_limit``, the model's tests of the new register, and the project's own checks on the ECO'd
  top (``make eco-own-checks``).
* The hand-off views of release 1.1 from the ECO's final database. Their abstract has release 1.0's pins, which
  the hand-off check now compares.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.0 top
     - release 1.1 top
   * - Setup WNS, func, SS / TT / FF
     - +57.9 / +197.5 / +249.4 ps
     - +53.5 / +177.9 / +230.2 ps
   * - Hold WNS, func, SS / TT / FF
     - +31.6 / +18.9 / +11.1 ps
     - +31.6 / +18.9 / +11.4 ps
   * - Setup and hold WNS, shift, worst corner
     - +150.7 ps, +11.5 ps
     - +150.9 ps, +11.5 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - Flat setup and hold WNS, func, SS / FF
     - +29.2 / +235.5 ps, +31.7 / +12.4 ps
     - +29.2 / +213.9 ps, +31.8 / +12.4 ps
   * - Cells added, removed, resized, moved by the ECO
     - -
     - 314, 51, 0, 0 (goal: at most 512 added, 0 moved)
   * - Power at full load, typical corner
     - 223.8 mW
     - 223.8 mW
   * - IR drop VDD / VSS
     - 1.52% / 1.57%
     - 1.52% / 1.57%
   * - Idle over full-load standard-cell power
     - 4.15%
     - 4.17%
   * - Cell area after routing (own cells)
     - 5,866.8 um2
     - 5,892.3 um2
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Line and branch coverage
     - 99.8%, 99.3%
     - 99.8%, 99.3%
   * - Checked tile period at K = 64
     - 210 cycles (limit 224)
     - 210 cycles

The tile's figures are release 1.0's.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* RETRY_LIMIT and the retry-limit fault cause. ``fault`` rises 81 cycles after the last handshake of the pass two
  whose retry reaches the limit, one cycle before that retry's ``op_replay``. An access to 0x01C no longer
  answers with ``apb_pslverr``.
* Every arc of the top's hand-off timing models is nominal, and the parent applies its own derates. The
  integration notes give what the block's derates add to its input checks, which the parent must cover.
* The hand-off check compares the abstract's pins with release 1.0's, and fails on a model that mixes derated
  and nominal arcs.
* The notes on power now give the cause of sign-off's SRAM share: the 5.0 mW that the limits add to each
  instance.

Known limitations
~~~~~~~~~~~~~~~~~

* Release 1.0's limitations stand, apart from the models' mixed derates.
* The ECO thinned some of the top's port paths at SS: the result stream's worst setup went from +90.6 to +46.1 ps
  and the operand handshake's from +103.4 to +61.4 ps, as the integration notes give them.
* The flag that a compare injection was made into the current tile is cleared by every verdict. Its clear by a
  retry verdict cannot be seen at the ports, since the next attempt's verdict clears it as well.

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
* Sign-off's power counts every tile at the busiest copy, and each SRAM at its Liberty power (about 2.9 mW) plus
  the 5.0 mW that the top's limits add to it, so its 223.8 mW stands 8.8% above the simulation's 205.7 mW. The IR
  drop was therefore taken at about 7.9 mW per SRAM, above the specification's 5 mW. Release 1.0's notes gave
  the SRAM share as unexplained, and release 1.1 corrected them.
* The timing models' clock-to-output arcs carry no derate, while their setup and hold arcs carry 5%. Release
  1.1's models follow one convention.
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
