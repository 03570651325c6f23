Port budgets
============

The array is sixteen copies of one hardened tile, so every signal between two processing
elements in neighbouring tiles crosses two tile edges and a 10 um channel with no cells in
it. We call that crossing a hop. It starts at a register in the sending tile and ends at a
register in the receiving tile, one clock later. The tile's constraints split the hop into
an output budget and an input budget, and each copy of the tile must meet both on its own.
All delays below count from the mean clock arrival at the tile's registers, as the
constraints do.

Quantities
----------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Symbol
     - Value
     - Meaning
   * - T
     - 1000 ps
     - Period of ``clk`` in functional mode
   * - U
     - 30 ps
     - Setup uncertainty of ``clk``
   * - U\ :sub:`h`
     - 10 ps
     - Hold uncertainty of ``clk``
   * - S
     - 60 ps
     - Skew between the mean arrivals of two neighbouring tiles
   * - W
     - 2 ps
     - Delay of 10 um of M4 or M5 across a channel, with the receiving pin
   * - t\ :sub:`out`
     -
     - Clock to output pin, inside the sending tile
   * - t\ :sub:`in`
     -
     - Input pin to the capturing register, setup included, inside the receiving tile

We allow 60 ps for S. The top's tree reaches the sixteen tile clock pins within about 30 ps
of each other, and the 5% derates, taken early on one side and late on the other, cost
another 30 ps on the roughly 300 ps of tree that two tiles do not share.

Setup
-----

A hop closes when

    t\ :sub:`out` + W + t\ :sub:`in` + S + U <= T.

The tile's constraints give an output delay D\ :sub:`out` and an input delay D\ :sub:`in`,
and the tile meets them when t\ :sub:`out` <= T - U - D\ :sub:`out` and
t\ :sub:`in` <= T - U - D\ :sub:`in`. Putting these into the hop gives

    D\ :sub:`out` + D\ :sub:`in` >= T - U + W + S = 1032 ps.

We set the sum to 1100 ps, which leaves 68 ps for what the estimates above miss. An output
comes straight from a register, so its clock-to-output (about 75 ps at the slow corner) and
a buffer are all that t\ :sub:`out` needs. An input passes the drain select, about eight
gate levels with fan-outs of 35, before it reaches its register. We therefore give the
input side most of the hop.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Budget
     - Delay in the constraints
     - Internal time
     - Meaning
   * - Lane outputs (``east_*``, ``south_*``, ``east_scan_out``)
     - T - 250 ps
     - 220 ps
     - t\ :sub:`out`
   * - Lane inputs (``west_*``, ``north_*``, ``west_scan_in``)
     - T - 650 ps
     - 620 ps
     - t\ :sub:`in`

In shift mode the same internal times hold at the 10 ns period, so the delays there are the
shift period less 250 ps and 650 ps.

Clock enable feedthrough
------------------------

The west strip registers four root clock enables for each tile row. Bit c enters tile
(r, 0) as ``west_clock_enable[c]`` and passes c tiles, each of which hands bits 3 to 1 of
its west port to bits 2 to 0 of its east port, before it reaches the root clock gate of
tile (r, c). The longest chain, for column 3, closes when

    t\ :sub:`src` + 3 (F + W) + W + t\ :sub:`en` + S + U <= T,

where F is the delay through one tile from ``west_clock_enable`` to ``east_clock_enable``,
t\ :sub:`src` is the top's clock-to-output of the enable register, and t\ :sub:`en` is the
time from ``west_clock_enable[0]`` to the root gate's enable pin, setup included. The root
gate is clocked ahead of the tile's registers by the tile's own clock tree, and t\ :sub:`en`
has to cover that too.

We hold t\ :sub:`src` to the tiles' output budget of 220 ps and give t\ :sub:`en` 440 ps.
That leaves

    F <= (1000 - 30 - 60 - 2 - 220 - 440) / 3 - 2 = 80.7 ps,

so the feedthrough is bounded at 80 ps. The constraints express it as port delays. All four
enable inputs get D\ :sub:`en` = T - 470 ps, which leaves t\ :sub:`en` = 440 ps, and the
enable outputs get T - U - F - D\ :sub:`en` = 360 ps, so that a path from an enable input
to an enable output meets setup only within 80 ps. Both ends of that path count from the
clock edge itself, not from the tile's registers, since a port-to-port path would otherwise be
charged the derates of the reference register's clock path, some tenth of the tree's latency.

The scan enable passes through the tile too, from ``west_scan_enable`` to ``east_scan_enable``.
It is held in both modes and changes only between shift and capture, at the test clock, so
we give its feedthrough 300 ps and its tree the 440 ps of the clock enables: the input delay
is T - 470 ps and the output delay T - U - 300 ps - (T - 470 ps) = 140 ps.

Hold
----

Both tiles see the same edge, so a hop keeps hold when

    t\ :sub:`out,min` + W + t\ :sub:`in,min` >= h + U\ :sub:`h` + S\ :sub:`h`,

with h the capturing flop's hold time and S\ :sub:`h` the skew between the tiles at the fast
corner. There the trees are about a third faster than at the slow corner, so we allow 40 ps:
30 ps from the top's tree and 10 ps from the derates. The minimum delays of the constraints
make each tile meet t\ :sub:`out,min` >= U\ :sub:`h` - D\ :sub:`out,min` and
t\ :sub:`in,min` >= h + U\ :sub:`h` - D\ :sub:`in,min`.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Budget
     - Minimum delay
     - What the tile must give
   * - Lane outputs
     - -20 ps
     - t\ :sub:`out,min` >= 30 ps, a clock-to-output and an inverter at the fast corner
   * - Lane inputs
     - -15 ps
     - t\ :sub:`in,min` >= h + 25 ps
   * - Enable inputs, ``west_scan_enable``
     - 0 ps
     - t\ :sub:`en,min` >= h + 10 ps
   * - Enable outputs, ``east_scan_enable``
     - 10 ps
     - F\ :sub:`min` >= 0 ps

The lanes then give 30 + 2 + 25 = 57 ps against the 50 ps that the hop needs. Most of the
lanes reach their registers through little or no logic, so every picosecond asked of the
inputs is paid in hold buffers on hundreds of bits. The enable
chain ends at a root gate whose clock comes ahead of the registers, so its hold is met with
room, and a feedthrough only has to be no faster than a wire.

Top level ports
---------------

The engine's own ports take the budgets of the specification's limits. Each is the
external part of the period, counted from the mean clock arrival of the port's clock.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Input max
     - Output max
     - Load
   * - ``opa_*``, ``opb_*``, ``op_replay``
     - ``clk``
     - 450 ps
     - 450 ps
     - 5 fF
   * - ``res_*``
     - ``clk``
     - 500 ps
     - 500 ps
     - 5 fF
   * - ``fault``
     - ``clk``
     -
     - 550 ps
     - 10 fF
   * - ``apb_*``
     - ``pclk``
     - 4.0 ns
     - 4.0 ns
     - 5 fF
   * - ``scan_in``, ``scan_out`` bits 19 to 0
     - ``clk``
     - 500 ps
     - 500 ps
     - 5 fF
   * - ``scan_in``, ``scan_out`` bit 20
     - ``pclk``
     - 4.0 ns
     - 4.0 ns
     - 5 fF
   * - every port in shift mode
     - own
     - 3.0 ns
     - 3.0 ns
     - 5 fF

Minimum delays are 0 ps. Every input is driven by a ``BUFx4_ASAP7_75t_R``. The resets
``rst_n`` and ``presetn`` are asynchronous in functional mode. Every path from either pin is
bounded to 1.0 ns, counted from the clock's source, with no hold check. That covers the
clears of the reset synchronizers and the assertion that reaches ``opa_ready``, ``opb_ready``,
``op_replay`` and ``res_valid`` through them, which also keeps those outputs' own budget. The
one exception is ``presetn`` to ``apb_pready``, which is not timed, since the APB master that
samples ``apb_pready`` is held in reset by the same pin. Every path between ``clk`` and
``pclk`` is bounded to 1.0 ns as well, with no hold check. In shift mode the resets reach the
logic directly and take the shift budget.
