APB bridge, register file and resets
====================================

The APB slave is split across the two clocks. The ``pclk`` domain holds only the bridge (``mac_apb_bridge``),
which takes a transfer, holds it in registers and returns the answer. Everything else sits in the core clock
domain: the core end of the bridge, which performs the access, and the register file (``mac_register_file``),
which holds the registers of the map in the Registers section of the interface description and the flop that
drives ``fault``. The two ends talk over a toggle handshake, with one two-flop synchronizer
(``mac_synchronizer``) in each direction.

Handshake
---------

We start a transfer at the first rising ``pclk`` edge with ``apb_psel`` high while the bridge is idle, which is
normally the edge that ends the setup phase. At that edge the bridge registers the word address, the direction,
the strobes and the write data, and flips its request toggle. These registers do not change again until the
acknowledge has come back, so the core end reads them directly as data qualified by the synchronized toggle.

The core end sees the request when the synchronized toggle differs from its acknowledge toggle. In that cycle it
drives ``access`` to the register file for one clk cycle, and at the next edge it registers the read data and the
error flag and flips the acknowledge toggle. Read data and error then stay unchanged until the next request, so
the ``pclk`` side copies them as qualified data once the acknowledge has crossed. One 32-bit ``pclk`` register
carries the write data in and the read data out, because the write data is no longer needed once the core has
acknowledged.

``apb_pready`` comes from a register and is high for exactly one cycle, always inside the access phase.
``apb_prdata`` and ``apb_pslverr`` come from registers too.

Cycle counts
~~~~~~~~~~~~

With ``clk`` at 1.0 ns and ``pclk`` at 10 ns every access, read or write, takes 5 ``pclk`` cycles: the setup
cycle and four access cycles, so three wait states. Back-to-back transfers need no idle cycle between them.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - ``pclk`` edge
     - ``clk`` edge
     - Event
   * - P0
     -
     - Setup phase ends. Request registered, request toggle flips
   * -
     - C1, C2
     - Request toggle passes the two synchronizer flops
   * -
     - C3
     - Register access. Read data, error and acknowledge toggle registered (C4 if the first flop resolves late)
   * - P1, P2
     -
     - Acknowledge toggle passes the two synchronizer flops
   * - P3
     -
     - Read data and error copied into the ``pclk`` registers, ready set
   * - P4
     -
     - The master samples ``apb_pready`` high and the transfer ends

The core end acts at the third ``clk`` edge after P0 (the fourth after a late resolution), between 2 and 4 ns
after P0. The acknowledge therefore reaches the first ``pclk`` synchronizer flop more than 5 ns before P1, and
the count does not depend on the phase between the clocks. A crossing path from the ``pclk`` request registers
to the core has at least two ``clk`` periods, so the crossing limit of 1.0 ns covers it.

A transfer whose setup phase falls in the first ``pclk`` cycle after ``presetn`` rises takes 6 cycles, because
the bridge is still held in reset for two edges. It takes the transfer up in its access phase.

We saw these counts in a unit simulation of the APB side (bridge, register file and the three reset
synchronizers) with ``clk`` at 998, 996 and 1,002 ps against ``pclk`` at 10 ns, so that the phase drifted by 20
to 40 ps a ``pclk`` cycle: 2,569 transfers of normal traffic per run, every one of 5 cycles, and 189 first
transfers after ``presetn``, every one of 6. That testbench is a scratch bench and not part of the repository.

Registers per domain
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Part
     - Registers
     - Clock
   * - Bridge, ``pclk`` side
     - 53
     - ``pclk``
   * - ``presetn`` synchronizer into ``pclk``
     - 2
     - ``pclk``
   * - Bridge, core end
     - 36
     - ``clk``
   * - Register file
     - 99
     - ``clk``
   * - ``rst_n`` and bridge reset synchronizers
     - 4
     - ``clk``

The ``pclk`` side holds the request toggle, the waiting and ready flags, the word address (10), direction,
strobes (4), data (32), the error flag and the two acknowledge synchronizer flops. A trial synthesis of the APB
side alone kept 52 of them, because no register uses byte 3 of the strobes. The ``pclk`` domain stays far below
its limit of about 100 registers, which matters because every ``pclk`` path needs about 200 ps of minimum delay.

Register file details
---------------------

The map and the access rules are those of the interface description. A few cases are decided in the RTL and
are stated here because the map does not fix them.

* A write to DEPTH is checked after the strobes are applied to bits 15:0. Strobes 3 and 2 alone never refuse a
  write, because they change no field.
* A write to FAULT with bit 0 set clears ``fault`` and both causes. A cause that arrives in the same cycle is
  kept, so ``fault`` stays high with that cause.
* A write to INJECT that covers byte 0 sets both arm bits from the data, even in the cycle in which an injection
  is made. Without byte 0 the injection clears its arm bit as usual.
* ``compare_lane`` is stored as written, 0 to 31. The check side decides what a lane above 23 does.
* STATUS.blocked is the ``fault`` flop itself.
* Counters wrap at 2^32. A counter read in the cycle it increments returns the old value.

Reset synchronizers
-------------------

``mac_reset_synchronizer`` clears two flops asynchronously when its input falls and releases its output at the
second rising clock edge after the input rises. These are the only asynchronously reset flops in the design.
Every other flop uses its domain's synchronizer output as a synchronous reset. In test mode the output follows
the reset pin directly, so that scan controls the reset and the asynchronous flops stay out of the chains.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 40

   * - Instance
     - Clock
     - Input
     - Resets
   * - ``u_core_reset_synchronizer``
     - ``clk``
     - ``rst_n``
     - Every core register, the register file included. Its output also gates the core's handshake outputs
   * - ``u_apb_reset_synchronizer``
     - ``pclk``
     - ``presetn``
     - The ``pclk`` side of the bridge. Its output also gates ``apb_pready``
   * - ``u_bridge_reset_synchronizer``
     - ``clk``
     - output of ``u_apb_reset_synchronizer``
     - The core end of the bridge

The core end is reset by ``presetn`` and never by ``rst_n``. Its synchronizer takes the ``pclk`` synchronizer's
output rather than the ``presetn`` pin, so the core end leaves reset only after the ``pclk`` side has been held
in reset for at least two ``pclk`` edges. Both ends are therefore idle, with both toggles at 0, whenever the core
end starts again.

What each reset clears
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone returns the register file to its reset values. The bridge carries on: a request that reaches the
core end while the core reset is asserted is answered with an error, read data 0 and no access to the register
file. Note that the core reset is asserted from the fall of ``rst_n`` until the second ``clk`` edge after it
rises, so an access in those two cycles is refused too. The first access after that is served normally. A write
that reached the register file before ``rst_n`` fell completes without an error and is then lost to the reset.
Because the core end keeps its toggle, no access is repeated when ``rst_n`` is released.

``presetn`` alone returns both ends of the bridge to idle and drops ``apb_pready`` at once, so the access in
progress is abandoned. If its request had already reached the core end, its write has taken effect. The register
file and the engine are not touched.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The Resets section of the interface description gives 4 ``clk`` cycles for ``rst_n`` and 4 ``pclk`` cycles for
``presetn``. For the APB side both are margins over what the design needs.

* ``rst_n`` must only be long enough to clear the synchronizer's flops. The synchronizer then holds the core
  reset until the second ``clk`` edge after the pin rises, so every synchronously reset core register sees at
  least two reset edges, whatever the pulse length.
* ``presetn`` must likewise only clear the ``pclk`` synchronizer. The ``pclk`` side then sees at least two reset
  edges, which clears its request toggle and flushes the acknowledge synchronizer, and the core end stays in
  reset until two ``clk`` edges after the ``pclk`` side is released, which flushes the request synchronizer.

The chained bridge reset is what makes short ``presetn`` pulses safe. With the core end's synchronizer fed from
the ``presetn`` pin, a pulse shorter than one ``pclk`` period can let the core end leave reset while the request
toggle still holds its old value, and the core end then repeats the last access. The unit simulation showed this
for pulses of 1 to 8 ns and not for 10 ns or more. With the chained reset the same pulses, 1 to 40 ns at eleven
phases each, caused no access.

Verification
------------

The unit simulation ran the three synchronizers, the bridge and the register file with ``clk`` at 998, 996 and
1,002 ps, so that the phase drifted as above, and at 1,000 ps with the edges aligned, three seeds each. It
checked the register file against a model of the register map after every ``clk`` edge and every answer against
the value at the moment of the access. It covered:

* reads and writes of every address from 0x000 to 0x01C with four data patterns and all 16 strobe patterns,
  unmapped addresses, writes to read-only registers and refused DEPTH writes,
* a FAULT clear meeting a mismatch and a parity error, INJECT writes meeting both injections, and a counter read
  meeting an increment,
* ``rst_n`` asserted in each ``pclk`` cycle of a read and a write at nine phases, and released so that the access
  fell in each ``clk`` cycle around the release, including the first one after it,
* ``presetn`` alone asserted in each ``pclk`` cycle of a read and a write at seven phases, for 4 and 5 cycles,
* both resets at their minimum lengths,
* an access in the first ``pclk`` cycle after every reset,
* no access at the core end without a transfer, and exactly one for every completed transfer.

Every run passed. The simulation models no metastability. A synchronizer flop that resolves late was seen only
where two clock edges coincided and the flop kept the old value. Counter wrapping and ``test_mode`` were not simulated.
