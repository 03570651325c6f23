diff --git a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -14,9 +14,11 @@
 What is seen at the ports and registers is specified in the interface document. This document covers how the
 engine works, its schedule, floorplan and clocking.
 
-Release 1.2 is the design as built from the RTL. Both levels are laid out anew for it, with the outlines, pins
-and targets of release 1.0. Its behaviour is that of release 1.1, the retry limit included, plus the REVISION
-register, and both levels carry spare cells in their base layers so that later fixes can be made in metal alone.
+Release 1.2.1 is the design as built from the RTL. Release 1.2 laid both levels out anew, with the outlines,
+pins and targets of release 1.0, and its behaviour is that of release 1.1, the retry limit included, plus the
+REVISION register. Both levels carry spare cells in their base layers so that fixes can be made in metal alone.
+Release 1.2.1 is the first such fix, on release 1.2's routed top: a core reset sets RETRY_LIMIT.\ ``limit`` to
+16 instead of 0, and REVISION reads 0x121.
 
 .. list-table::
    :header-rows: 1
@@ -1137,12 +1139,13 @@
 
 RETRY_LIMIT, added in release 1.1, is held in four registers of the register file: ``limit`` (8 bits),
 ``since_clear`` (8 bits), the ``retry_limit`` cause and a flag that a compare injection was made into the current
-tile. All four are reset by the core reset only. The flag is set by ``compare_injected`` and cleared by the
-verdict of the attempt, whatever it is. The verdict arrives at least two cycles after the injection into the last
-pass-two row, and the next pass two starts long after it, so the flag is read in the verdict cycle of the
-attempt that it belongs to. An injection into a retry sets the flag too, and that retry's verdict, a pass or
-a fault, clears it again before any other retry is counted. The check scheduler passes a fault verdict
-to the register file for this, beside the pass and retry verdicts that the counters take.
+tile. All four are reset by the core reset only, ``limit`` to 16 from release 1.2.1 on and the others to 0. The
+flag is set by ``compare_injected`` and cleared by the verdict of the attempt, whatever it is. The verdict arrives
+at least two cycles after the injection into the last pass-two row, and the next pass two starts long after it, so
+the flag is read in the verdict cycle of the attempt that it belongs to. An injection into a retry sets the flag
+too, and that retry's verdict, a pass or a fault, clears it again before any other retry is counted. The check
+scheduler passes a fault verdict to the register file for this, beside the pass and retry verdicts that the
+counters take.
 
 In each cycle the count is first zeroed if a write of 1 to FAULT bit 0 or a write to RETRY_LIMIT with byte 0
 is made, and a retry without the flag then adds one unless the count after any zeroing is 255. A core reset holds
@@ -1188,6 +1191,24 @@
 
 The twelve swap runs were scratch runs and are not kept as a target. The routed netlist was not checked.
 
+Release 1.2.1
+-------------
+
+The safety concept asks that a part whose software never writes RETRY_LIMIT still has the retry-limit cause.
+From release 1.2.1 on a core reset therefore sets ``limit`` to 16 instead of 0, so that such a part faults at the
+16th counted retry. Software can still write 0 to turn the cause off, and ``since_clear`` and the cause still
+reset to 0. The interface description's Retry limit section gives what software must do about it.
+
+The change is made in metal on release 1.2's routed top. No cell is added, removed, moved or resized, and only
+spare cells and the wires and vias to them change.
+
+* ``limit`` at 0 and at 16 differ in bit 4 alone. The data input of that bit's flop becomes the OR of its old
+  data net with the core reset, built from a spare NOR2 and a spare inverter near the register file, so the
+  flop loads 1 at every edge while the core reset is asserted. The flop's clock is not gated, and the bit keeps
+  its polarity, so the equivalence checker pairs it with the patched RTL as before.
+* REVISION's bit 0 moves from its TIELO cell to the TIEHI beside it, as the Revision section describes, and
+  REVISION reads 0x121.
+
 Handshake
 ---------
 
diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -5,7 +5,7 @@
 Everything except the APB slave is synchronous to ``clk``. The APB slave is synchronous to ``pclk``, which is
 asynchronous to ``clk``. Widths below are for ``PE_SIDE`` = 6, an array side of 24.
 
-This description is of release 1.2. Releases 1.0 and 1.1 have the same ports, and where they differ the text
+This description is of release 1.2.1. Releases 1.0 to 1.2 have the same ports, and where they differ the text
 and the register map name the release that added a register, field or cause.
 
 Ports
@@ -212,8 +212,15 @@
 which a compare injection was made is counted by RETRY_COUNT but not by ``since_clear``, so a periodic self-test
 of the comparator never adds up to a fault. An injection into the retry's own pass two has no effect on the
 count, since that retry was counted before. Two writes zero ``since_clear``: a write of 1 to FAULT bit 0, and
-any write to RETRY_LIMIT that covers byte 0 (``apb_pstrb[0]`` high). A core reset sets ``limit``,
-``since_clear`` and ``retry_limit`` to 0, and no retry is counted while it lasts.
+any write to RETRY_LIMIT that covers byte 0 (``apb_pstrb[0]`` high). A core reset sets ``limit`` to 16 (0
+before release 1.2.1) and ``since_clear`` and ``retry_limit`` to 0, and no retry is counted while it lasts.
+
+The reset value of 16 comes from the safety concept: a part whose software never writes RETRY_LIMIT still has
+the retry-limit cause, and faults at the 16th retry counted since the core reset or since the count was last
+zeroed. Software can still write 0 to turn the cause off. Tests and software that assumed a limit of 0 after a
+core reset must write RETRY_LIMIT again after every core reset, because a reset of the core alone brings 16
+back. A write that a core reset refuses with ``apb_pslverr`` has no effect, so software checks the error or
+reads the limit back.
 
 The count has no time window. A retry stays in ``since_clear`` until one of the two writes zeroes it, however
 long ago it came, so rare transient retries add up to a fault in the end. Software that wants a limit on the rate
@@ -302,17 +309,18 @@
    * - 0x01C
      - RETRY_LIMIT
      - RW
-     - 0
+     - 16
      - 1.1
-     - Bits 7:0 ``limit``, the retries that raise ``fault``, 0 for never. Bits 23:16 ``since_clear``,
-       read-only, the retries counted since the count was last zeroed, saturating at 255
+     - Bits 7:0 ``limit``, the retries that raise ``fault``, 0 for never, reset to 16 from release 1.2.1 on
+       and to 0 in releases 1.1 and 1.2. Bits 23:16 ``since_clear``, read-only, the retries counted since the
+       count was last zeroed, saturating at 255
    * - 0x020
      - REVISION
      - RO
-     - 0x120
+     - 0x121
      - 1.2
      - Bits 11:8 ``major``, bits 7:4 ``minor``, bits 3:0 ``step``, the release of the part. ``step`` counts
-       the metal-only changes and is 0 in a release with new base layers
+       the metal-only changes and is 0 in a release with new base layers. Release 1.2 reads 0x120
 
 Any other address, and a write to a read-only register, completes with ``apb_pslverr`` and no effect. Reads of
 fields not listed return 0, and writes to read-only fields of a read-write register are ignored. A release
