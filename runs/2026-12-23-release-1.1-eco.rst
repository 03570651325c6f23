Release 1.1 run: the retry-limit ECO
====================================

Release 1.1 adds RETRY_LIMIT and the retry-limit fault cause to the top as a functional ECO on release 1.0's
routed database. On a fresh clone of commit ce70967 with an empty build folder we ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` and then ``make handoff THREADS=8``. The run rebuilt release 1.0 from its own
RTL and scripts, made the ECO on its routed top, and signed off all three configurations. Every own check passed
on release 1.0 and on the ECO'd top, and the hand-off check passed on release 1.1's views.

.. code-block:: text

   SIGNOFF PASS mac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mac_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mac_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       6 of 6 items passed          ports, pins, pin_order, outline, placement: 0 changes
   PASS  goals        4 of 4 items passed          cells_moved 0 (at most 0), cells_added 314 (at most 512)
   PASS  equiv        6 of 6 items passed          8767 of 8767 registers against the patched RTL's netlist
   PASS  mutants      2 of 2 items passed          29 of 30, 20 of 20 (patched bench and RTL)

Release 1.0 stays as it was. The final database, DEF, netlist and parasitics of both levels are byte for byte
those that a build of commit 86ab63c gives on this machine, and so are both GDS files apart from the creation
dates in their library and structure headers.

How the ECO is made
-------------------

The RTL, bench and model changes are patches in ``eco/``, applied by ``make eco-sources`` to a copy under
``build/eco/src``. The patched RTL is synthesized with release 1.0's script and settings (17,522 cells against
17,310). ``flow/eco/cone_patch.py`` then simulates the routed start and the patched netlist side by side, with
65,536 random patterns on every input and register, and finds the registers whose next state differs: the 18
new ones, the fault flop, the APB bridge's error flag and 16 bits of its read data. It copies their fan-in cones
from the patched netlist (238 gates), adds the 18 registers as scan flops, and sweeps the 51 start gates that
drive nothing afterwards. The same comparison against release 1.0's own synthesized netlist sizes the change as
synthesized at 256 cells, so the goal on cells added is 512.

The ECO stage (``flow/eco/apply.tcl``) reads release 1.0's routed top, locks every start cell, applies the patch,
places the new cells at the mean of their pins and legalizes them, puts the 18 flops ahead of the fault flop on
its ``clk`` chain, and routes the new and changed nets incrementally. Repair, with every start cell and
unchanged net held, then buffered 55 nets (57 buffers), resized 17 new cells and added 1 hold buffer, and the
router ended with no violation both times. The final stage of the flow runs on the result as on any routed top.

.. code-block:: text

   eco: 18 registers joined the chain ahead of u_register_file.fault$_DFF_P_
   [INFO RSZ-0038] Inserted 57 buffers in 55 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 314 cells added, 51 removed, 430 nets rerouted

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Change
     - ECO stage
     - Sign-off ``frozen``
   * - Cells added
     - 314
     - 314
   * - Cells removed
     - 51
     - 51 (all listed under ``except``)
   * - Cells resized
     - -
     - 0
   * - Cells moved
     - -
     - 0
   * - Nets rerouted
     - 430 (wires destroyed and routed again)
     - 665 (any wire changed)

The 314 cells are the 238 copied gates, the 18 registers, and the 58 buffers of repair. The layout picture
``runs/mac_engine_eco_layout.png`` draws the start's cells dimmed and the added ones in yellow. They sit at the
south edge under the APB pins, beside the register file, with the repair buffers along the nets they drive.

Timing before and after
-----------------------

Sign-off, extracted wires, propagated clocks, 5% derates. No path failed in either release, so every TNS is 0.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Top
     - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - release 1.0
     - func
     - +57.9 ps
     - +197.5 ps
     - +249.4 ps
     - +31.6 ps
     - +18.9 ps
     - +11.1 ps
   * - ECO
     - func
     - +53.5 ps
     - +177.9 ps
     - +230.2 ps
     - +31.6 ps
     - +18.9 ps
     - +11.4 ps
   * - release 1.0
     - shift
     - +150.7 ps
     - +452.4 ps
     - +613.1 ps
     - +31.6 ps
     - +18.9 ps
     - +11.5 ps
   * - ECO
     - shift
     - +150.9 ps
     - +452.5 ps
     - +611.7 ps
     - +31.6 ps
     - +18.9 ps
     - +11.5 ps

The worst setup path at SS is release 1.0's, ``u_south_capture.present[0]`` to
``u_check_scheduler.memory_row[1]``, 4.4 ps thinner. The worst output path, from the core reset synchronizer to
``res_valid``, lost 39 ps at SS (+126.6 to +87.3 ps) and about 20 ps at TT and FF, which makes it the worst
setup at those corners. Both paths end in start cells that the ECO did not touch, so the loss comes from the new
loads and buffers on nets that they share with the patch. We did not trace which load took the time.

The flow's own final report gives the same picture:

.. code-block:: text

   release 1.0  slow       setup WNS 54.9 ps, TNS 0.0 ps; hold WNS 32.9 ps, TNS 0.0 ps
   release 1.0  fast       setup WNS 237.3 ps, TNS 0.0 ps; hold WNS 12.4 ps, TNS 0.0 ps
   release 1.0  shift_slow setup WNS 146.4 ps, TNS 0.0 ps; hold WNS 32.9 ps, TNS 0.0 ps
   release 1.0  shift_fast setup WNS 611.2 ps, TNS 0.0 ps; hold WNS 12.4 ps, TNS 0.0 ps
   ECO          slow       setup WNS 46.1 ps, TNS 0.0 ps; hold WNS 32.9 ps, TNS 0.0 ps
   ECO          fast       setup WNS 215.8 ps, TNS 0.0 ps; hold WNS 12.4 ps, TNS 0.0 ps
   ECO          shift_slow setup WNS 146.9 ps, TNS 0.0 ps; hold WNS 32.9 ps, TNS 0.0 ps
   ECO          shift_fast setup WNS 605.1 ps, TNS 0.0 ps; hold WNS 12.4 ps, TNS 0.0 ps

Flat timing of the ECO'd top with its sixteen tile netlists and each copy's parasitics:

.. code-block:: text

   release 1.0  func   slow  setup WNS    29.2 ps, TNS       0.0 ps; hold WNS    31.7 ps, TNS       0.0 ps
   release 1.0  shift  slow  setup WNS   146.4 ps, TNS       0.0 ps; hold WNS    32.2 ps, TNS       0.0 ps
   release 1.0  func   fast  setup WNS   235.5 ps, TNS       0.0 ps; hold WNS    12.4 ps, TNS       0.0 ps
   release 1.0  shift  fast  setup WNS   611.2 ps, TNS       0.0 ps; hold WNS    12.4 ps, TNS       0.0 ps
   ECO          func   slow  setup WNS    29.2 ps, TNS       0.0 ps; hold WNS    31.8 ps, TNS       0.0 ps
   ECO          shift  slow  setup WNS   146.9 ps, TNS       0.0 ps; hold WNS    32.2 ps, TNS       0.0 ps
   ECO          func   fast  setup WNS   213.9 ps, TNS       0.0 ps; hold WNS    12.4 ps, TNS       0.0 ps
   ECO          shift  fast  setup WNS   605.1 ps, TNS       0.0 ps; hold WNS    12.4 ps, TNS       0.0 ps
   drivers with loads but no parasitics 0, with parasitics in part 0, outputs that drive nothing 871

Time
----

On 8 threads, the rebuild of both levels from the RTL to GDS took 5 min 53 s, 4 min 3 s of it the top, while
the continuous integration ran beside it. The ECO took 44 s from the patched sources to its GDS: synthesis of
the patched RTL 4 s, the netlist dumps and the cone copy 10 s, the ECO stage 17 s, the final stage 6 s and the
GDS merge 7 s. In the sign-off of the ECO, the DRC deck alone took 1,411 s.

Layout, power and tests
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.0 top
     - ECO
   * - Cells at synthesis
     - 17,310
     - 17,522 (patched RTL)
   * - Placed cells, cell area after routing
     - 34,755, 5,866.8 um2
     - 35,018, 5,892.3 um2
   * - Wire length
     - 634,566 um
     - 638,658 um
   * - Router violations, DRC deck (stock-rule markers, not judged)
     - 0, 0 (220,680)
     - 0, 0 (220,807)
   * - Power at full load, typical corner
     - 223.8 mW
     - 223.8 mW
   * - IR drop VDD, VSS
     - 1.517%, 1.571%
     - 1.517%, 1.571%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Line and branch coverage
     - 99.8%, 99.3%
     - 99.8%, 99.3%
   * - Checked tile period at K = 64
     - 210 cycles
     - 210 cycles

The power and IR figures count each SRAM at its Liberty power plus the 5.0 mW that the limits add, about 7.9 mW
an instance. The ECO's bench is release 1.0's with the run ``retry_limit`` added and the unmapped-address check
moved from 0x01C to 0x024. It passed in the sign-off's bench and on the synthesized and final netlists from
three random starts and from all ones (``gatesim``, 24 of 24). The surviving mutant is release 1.0's, the test
enable of a tile's root clock gate stuck at 1, which only the gating check sees.

The project's own checks on the ECO'd top (``make eco-own-checks``, inside ``make signoff``), with the patched
bench where they simulate, passed. The gating check passed all six runs, three on the patched RTL and three on
the final netlists. The ECO's 18 flops made chain 18 of the top 2,191 flops long, against 2,173 in release 1.0.

.. code-block:: text

   x-after-reset: 0 unknown samples of 9 control outputs after both resets, limit 0: PASS
   hold-buffers mac_engine: 6.15% of standard-cell area, limit under 8%: PASS
   slvt-share mac_engine: 3.51% of cells are SLVT, limit at most 25%: PASS
   utilization mac_engine: final 9.5% of the free core, limit at most 75%: PASS
   channel-widths mac_engine: widest channel 9.828 um, limit at most 10 um: PASS
   power-ratio: load window, standard cells 197.007 mW (sequential 69.938, combinational 59.369, clock 67.700), macros 8.757 mW
   power-ratio: idle standard-cell power 4.17% of full load, typical corner, limit under 15%: PASS
   gating: netlist/core_reset, root gates of 16 tiles, 256208 enabled edges, 0 edges in 67056 disabled cycles, ...: PASS
   scan-shift mac_engine chain 18: length 2191, polarity inverted: PASS
   scan-shift mac_engine: 21 of 21 chains pass: PASS
   spread across all tiles' registers 38.1 ps, limit 100 ps: PASS
   eco-own-checks: own-checks: PASS
   eco-own-checks: gating-check: PASS
   eco-own-checks: scan-shift: PASS
   eco-own-checks: clock-skew: PASS
   eco-own-checks: flat-timing: PASS

Hand-off
--------

``make handoff`` wrote release 1.1's 13 views, the power ratio measured on the ECO'd top and the commit into
``build/handoff`` with their SHA-256 sums, and ``make handoff-check`` passed. All 788 pins of the abstract have
the names, directions, layers and shapes of release 1.0's. The three models, whose arcs are all nominal, agree
with the flat netlists timed without derates within 0.82 ps at SS and FF, against a tolerance of 3 ps or 0.5%.

.. code-block:: text

   handoff-check: 788 pins with the names, directions, layers and shapes of build/mac_engine/views/mac_engine.lef: PASS
   handoff-check: res_valid early      slow        668.75     669.57      -0.82     3.35  PASS
   handoff-check: the abstract in a parent and against the reference, and the models against the flat netlists, within 3 ps or 0.5%, whichever is larger: PASS

``make handoff-check-bad``, run after it on the same build, saw the check fail on each of its five bad inputs
for its own reason: a result pin moved north, two result pins' shapes swapped, the three models under one
library name, an FF model whose clock-to-output arcs were scaled by 1.1, and an FF model written with the
derates kept, whose setup and hold arcs are derated and whose clock-to-output arcs are not.

The ECO thinned the result stream's and the operand handshake's port slack at SS (``res_valid`` +90.6 to +46.1
ps, ``opb_ready`` +103.4 to +61.4 ps), the same outputs whose paths from the core reset synchronizer are named
above. The integration notes give the new port slack.

What was not checked
--------------------

* The cone copy finds the changed registers by random simulation. A register whose difference those patterns
  missed would be left out of the patch; sign-off's equivalence of the ECO'd netlist with the patched RTL's
  netlist, proved for every register and output, would then fail, and it passed.
* The flag that a compare injection was made is cleared by every verdict. Its clear by a retry verdict cannot be
  seen at the ports, since the verdict of the following attempt clears it too, so a mutant there would survive.
* The DRC deck ran on 362 of the top's 1,806 windows, and the kit has no antenna rules and no transistor-level
  LVS deck, as in release 1.0.
