diff --git a/model/mac_model.py b/model/mac_model.py
--- a/model/mac_model.py
+++ b/model/mac_model.py
@@ -252,16 +252,28 @@ def rows_from_signed(result):
 # CHECK SCHEDULER
 Outcome = namedtuple("Outcome", "started verdicts beats fault")
 
+# RETRY LIMIT
+LIMIT_MASK = 0xFF
+SINCE_CLEAR_MAX = 255
+SINCE_CLEAR_SHIFT = 16
+
 
 class Engine:
-    """Comparator, check scheduler, injections and result output, one tile at a time."""
+    """Comparator, check scheduler, injections, result output and fault registers, one tile at a time."""
 
     def __init__(self, fault=None, invert=True):
         self.stuck = fault
         self.invert = invert
+        self.core_reset()
+
+    def core_reset(self):
         self.fault = False
         self.mismatch = False
         self.parity = False
+        self.retry_limit = False
+        self.limit = 0
+        self.since_clear = 0
+        self.injected = False
         self.tile_count = 0
         self.retry_count = 0
         self.compare_arm = False
@@ -270,6 +282,53 @@ class Engine:
         self.output_bit = 0
         self.attempt_index = 0
 
+    # REGISTERS
+    def read_fault(self):
+        return int(self.fault) | self.mismatch << 1 | self.parity << 2 | self.retry_limit << 3
+
+    def read_retry_limit(self):
+        return self.limit | self.since_clear << SINCE_CLEAR_SHIFT
+
+    def write_retry_limit(self, data, strobe=0xF):
+        self.register_cycle(("retry_limit", data, strobe))
+
+    def register_cycle(self, write=None, verdict=None, mismatch=False, parity=False):
+        """One clock edge of the fault flop, its causes and RETRY_LIMIT.
+
+        write is the register write taken in this cycle, as (register, data, strobe) with register "fault"
+        or "retry_limit". verdict is the verdict of the attempt if the verdict register holds it in this
+        cycle, and mismatch and parity are the fault pulses of the cycle.
+        """
+        clear = False
+        rewrite = False
+        if write is not None:
+            register, data, strobe = write
+            if register == "fault":
+                clear = bool(strobe & 1 and data & 1)
+            elif register == "retry_limit":
+                rewrite = bool(strobe & 1)
+            else:
+                raise ValueError("no register %s here" % register)
+        zeroed = clear or rewrite
+
+        # The compare sees the count of this cycle, before the edge
+        reached = self.limit != 0 and self.since_clear >= self.limit and not zeroed
+
+        count = 0 if zeroed else self.since_clear
+        if verdict == "retry" and not self.injected and count < SINCE_CLEAR_MAX:
+            count += 1
+        self.since_clear = count
+        if verdict is not None:
+            self.injected = False
+        if rewrite:
+            self.limit = data & LIMIT_MASK
+
+        # A cause found in the cycle of a clear is kept
+        self.fault = self.fault and not clear or mismatch or parity or reached
+        self.mismatch = self.mismatch and not clear or mismatch
+        self.parity = self.parity and not clear or parity
+        self.retry_limit = self.retry_limit and not clear or reached
+
     def write_inject(self, compare_arm=False, compare_lane=0, output_arm=False, output_bit=0):
         if not 0 <= compare_lane < ARRAY_SIDE or not 0 <= output_bit < BEAT_BITS:
             raise ValueError("injection field out of range")
@@ -279,9 +338,7 @@ class Engine:
         self.output_bit = output_bit
 
     def clear_fault(self):
-        self.fault = False
-        self.mismatch = False
-        self.parity = False
+        self.register_cycle(("fault", 1, 0xF))
 
     def start_tile(self):
         """A new tile starts only while fault is low."""
@@ -290,26 +347,43 @@ class Engine:
         self.attempt_index = 0
         return True
 
-    def attempt(self, first_tile, second_tile=None):
-        """Pass one and pass two of one attempt; returns the verdict and the beats sent."""
+    def attempt(self, first_tile, second_tile=None, writes=None):
+        """Pass one and pass two of one attempt; returns the verdict and the beats sent.
+
+        writes optionally maps a cycle to a register write taken in it, as register_cycle takes it. Cycle 0
+        is the verdict cycle, in which a retry is counted, and cycle 1 the one in which the limit compare
+        sees the new count. Writes in earlier cycles are taken before the verdict, in order.
+        """
         if second_tile is None:
             second_tile = first_tile
+        writes = writes or {}
         rows_one = pass_rows(first_tile, PASS_ONE, self.stuck, self.invert)
         rows_two = [list(row) for row in pass_rows(second_tile, PASS_TWO, self.stuck, self.invert)]
-        # the injection takes the next pass-two row, row 0 of this pass
+        # the injection takes the next pass-two row, row 0 of this pass, and makes bit 0 differ
         if self.compare_arm:
-            rows_two[0][self.compare_lane] ^= 1
+            lane = self.compare_lane
+            rows_two[0][lane] = rows_two[0][lane] & ~1 | ~rows_one[0][lane] & 1
             self.compare_arm = False
+            self.injected = True
         if not mismatched_rows(rows_one, rows_two):
-            self.tile_count = to_word(self.tile_count + 1)
-            return "pass", self._send(rows_one, rows_two)
-        if self.attempt_index == 0:
+            verdict = "pass"
+        elif self.attempt_index == 0:
+            verdict = "retry"
             self.attempt_index = 1
             self.retry_count = to_word(self.retry_count + 1)
-            return "retry", []
-        self.fault = True
-        self.mismatch = True
-        return "fault", []
+        else:
+            verdict = "fault"
+
+        for cycle in sorted(cycle for cycle in writes if cycle < 0):
+            self.register_cycle(writes[cycle])
+        self.register_cycle(writes.get(0), verdict, mismatch=verdict == "fault")
+        for cycle in range(1, max([1] + list(writes)) + 1):
+            self.register_cycle(writes.get(cycle))
+
+        if verdict == "pass":
+            self.tile_count = to_word(self.tile_count + 1)
+            return verdict, self._send(rows_one, rows_two)
+        return verdict, []
 
     def run_tile(self, tile, attempts=None):
         """Both passes, the retry and the verdicts of one tile.
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -426,6 +426,232 @@ def test_without_inversion_a_wrong_tile_is_sent():
     assert outcome.beats != model.result_beats(model.rows_from_signed(tile.result()))
 
 
+# RETRY LIMIT
+LIMIT_WRITE = ("retry_limit", 1, 0xF)
+CLEAR = ("fault", 1, 0xF)
+
+
+def retry_limit_word(limit, since_clear):
+    return limit | since_clear << 16
+
+
+def retried(engine, tile, bad, writes=None):
+    """A tile whose first pass two differs; the verdicts of both attempts."""
+    assert engine.start_tile()
+    first = engine.attempt(tile, bad, writes)[0]
+    return first, engine.attempt(tile)[0]
+
+
+@pytest.fixture(scope="module")
+def bad_tile(tile):
+    return changed(tile)
+
+
+def test_retry_limit_register():
+    engine = model.Engine()
+    assert engine.read_retry_limit() == 0
+    engine.write_retry_limit(0xFFFF_FFFF)
+    assert engine.read_retry_limit() == retry_limit_word(0xFF, 0)
+    engine.write_retry_limit(0x1234_5678)
+    assert engine.read_retry_limit() == retry_limit_word(0x78, 0)
+    engine.write_retry_limit(0, strobe=0xE)
+    assert engine.read_retry_limit() == retry_limit_word(0x78, 0)
+
+
+def test_retry_limit_fault_before_the_retry(tile, bad_tile):
+    engine = model.Engine()
+    engine.write_retry_limit(1)
+    assert engine.start_tile()
+    assert engine.attempt(tile, bad_tile)[0] == "retry"
+    assert engine.read_fault() == 0b1001 and engine.read_retry_limit() == retry_limit_word(1, 1)
+
+    # The retry runs to its verdict and is sent, the next tile waits for the clear
+    verdict, beats = engine.attempt(tile)
+    assert verdict == "pass" and beats == model.result_beats(model.rows_from_signed(tile.result()))
+    assert not engine.run_tile(tile).started
+    engine.clear_fault()
+    assert engine.read_fault() == 0 and engine.read_retry_limit() == retry_limit_word(1, 0)
+    assert engine.run_tile(tile).verdicts == ["pass"] and engine.read_fault() == 0
+
+
+def test_injected_retries_are_not_counted(tile):
+    engine = model.Engine()
+    engine.write_retry_limit(2)
+    for lane in (0, 11, 23):
+        engine.write_inject(compare_arm=True, compare_lane=lane)
+        assert engine.run_tile(tile).verdicts == ["retry", "pass"]
+    assert engine.retry_count == 3 and engine.read_retry_limit() == retry_limit_word(2, 0)
+    assert engine.read_fault() == 0
+
+
+def test_injection_on_a_real_difference_still_mismatches(tile):
+    # C[0][0] is A[0][0], and pass two differs from pass one in its bit 0 alone, which an inversion would undo
+    b = [[1 if (k, j) == (0, 0) else 0 if 0 in (k, j) else value for j, value in enumerate(row)]
+         for k, row in enumerate(tile.b)]
+    a = [list(row) for row in tile.a]
+    a[0][0] ^= 1
+    clean = model.Tile(tile.a, b)
+    bad = model.Tile(a, b)
+    differences = [(n, c, one ^ two) for n, (row_one, row_two) in enumerate(zip(model.pass_rows(clean, PASS_ONE),
+                                                                              model.pass_rows(bad, PASS_TWO)))
+                   for c, (one, two) in enumerate(zip(row_one, row_two)) if one != two]
+    assert differences == [(0, 0, 1)]
+    engine = model.Engine()
+    engine.write_retry_limit(1)
+    engine.write_inject(compare_arm=True, compare_lane=0)
+    assert engine.start_tile()
+    assert engine.attempt(clean, bad)[0] == "retry"
+
+    # The retry follows an injected pass two, so it is not counted
+    assert engine.attempt(clean)[0] == "pass"
+    assert engine.read_retry_limit() == retry_limit_word(1, 0) and engine.read_fault() == 0
+
+
+def test_limit_rewrite_keeps_a_mismatch_fault(tile, bad_tile):
+    engine = model.Engine()
+    engine.write_retry_limit(3)
+    assert engine.run_tile(tile, [(tile, bad_tile)] * 2).verdicts == ["retry", "fault"]
+    assert engine.read_fault() == 0b0011 and engine.read_retry_limit() == retry_limit_word(3, 1)
+    engine.write_retry_limit(0x00AB_0000, strobe=0x4)
+    assert engine.read_retry_limit() == retry_limit_word(3, 1)
+    engine.write_retry_limit(3)
+    assert engine.read_fault() == 0b0011 and engine.read_retry_limit() == retry_limit_word(3, 0)
+
+
+def test_since_clear_saturates(tile, bad_tile):
+    engine = model.Engine()
+    for _ in range(model.SINCE_CLEAR_MAX):
+        assert retried(engine, tile, bad_tile) == ("retry", "pass")
+    assert engine.read_retry_limit() == retry_limit_word(0, 255)
+    assert retried(engine, tile, bad_tile) == ("retry", "pass")
+    assert engine.read_retry_limit() == retry_limit_word(0, 255)
+    assert engine.retry_count == 256 and engine.read_fault() == 0
+
+
+def test_injection_into_a_faulting_retry(tile, bad_tile):
+    engine = model.Engine()
+    engine.write_retry_limit(1)
+    engine.write_inject(compare_arm=True, compare_lane=4)
+    assert engine.start_tile()
+    assert engine.attempt(tile)[0] == "retry"
+    engine.write_inject(compare_arm=True, compare_lane=9)
+    assert engine.attempt(tile)[0] == "fault"
+    assert engine.read_fault() == 0b0011 and engine.since_clear == 0
+    engine.clear_fault()
+
+    # The fault verdict took the injection flag away, so the next real retry counts
+    assert retried(engine, tile, bad_tile) == ("retry", "pass")
+    assert engine.read_fault() == 0b1001 and engine.read_retry_limit() == retry_limit_word(1, 1)
+
+
+def test_core_reset_clears_the_retry_limit(tile, bad_tile):
+    engine = model.Engine()
+    engine.write_retry_limit(1)
+    retried(engine, tile, bad_tile)
+    assert engine.read_fault() == 0b1001
+    engine.core_reset()
+    assert engine.read_retry_limit() == 0 and engine.read_fault() == 0 and engine.retry_count == 0
+
+
+# A write in cycle 0 is taken in the count cycle, which zeroes first and counts after. One in cycle 1 zeroes
+# the count that the compare sees, and later ones come after the fault.
+@pytest.mark.parametrize("cycle, since_clear, fault", [
+    (-3, 1, True), (-1, 1, True), (0, 1, True), (1, 0, False), (2, 0, True), (4, 0, True)])
+def test_limit_rewrite_around_the_count(tile, bad_tile, cycle, since_clear, fault):
+    engine = model.Engine()
+    engine.write_retry_limit(1)
+    assert engine.start_tile()
+    assert engine.attempt(tile, bad_tile, {cycle: LIMIT_WRITE})[0] == "retry"
+    assert engine.since_clear == since_clear and engine.fault == fault and engine.retry_limit == fault
+
+
+# A clear in the compare cycle is the one that leaves neither a count nor a fault. A later one clears the
+# fault that was set just before it.
+@pytest.mark.parametrize("cycle, since_clear, bits", [(-1, 1, 0b1001), (0, 1, 0b1001), (1, 0, 0), (2, 0, 0)])
+def test_clear_around_the_count(tile, bad_tile, cycle, since_clear, bits):
+    engine = model.Engine()
+    engine.write_retry_limit(1)
+    assert engine.start_tile()
+    assert engine.attempt(tile, bad_tile, {cycle: CLEAR})[0] == "retry"
+    assert engine.read_fault() == bits and engine.read_retry_limit() == retry_limit_word(1, since_clear)
+
+
+def test_write_without_byte_0_in_the_compare_cycle(tile, bad_tile):
+    engine = model.Engine()
+    engine.write_retry_limit(1)
+    assert engine.start_tile()
+    assert engine.attempt(tile, bad_tile, {1: ("retry_limit", 0, 0xE)})[0] == "retry"
+    assert engine.read_fault() == 0b1001 and engine.read_retry_limit() == retry_limit_word(1, 1)
+
+
+def test_rewrite_in_the_count_cycle_of_a_saturated_count(tile, bad_tile):
+    engine = model.Engine()
+    engine.since_clear = model.SINCE_CLEAR_MAX
+    assert engine.start_tile()
+    assert engine.attempt(tile, bad_tile, {0: ("retry_limit", 0, 0xF)})[0] == "retry"
+    assert engine.read_retry_limit() == retry_limit_word(0, 1)
+
+
+@pytest.mark.parametrize("cycle, bits", [(-1, 0b0101), (0, 0b0101), (1, 0b0000)])
+def test_clear_around_a_parity_error_at_the_limit(tile, bad_tile, cycle, bits):
+    engine = model.Engine()
+    engine.write_retry_limit(1)
+    retried(engine, tile, bad_tile)
+    assert engine.read_fault() == 0b1001
+    for step in (-1, 0, 1):
+        engine.register_cycle(CLEAR if step == cycle else None, parity=step == 0)
+    assert engine.read_fault() == bits
+
+
+def test_retry_limit_and_parity_in_one_cycle():
+    engine = model.Engine()
+    engine.write_retry_limit(1)
+    engine.since_clear = 1
+    engine.register_cycle(parity=True)
+    assert engine.read_fault() == 0b1101
+
+
+# The retry is counted in cycle 0 and compared in cycle 1, and a parity pulse comes in cycle 1 + offset. fault
+# is high from the cycle after the earlier of the two.
+@pytest.mark.parametrize("offset", [-1, 0, 1])
+def test_parity_around_a_retry_limit_fault(offset):
+    engine = model.Engine()
+    engine.write_retry_limit(1)
+    high = []
+    for cycle in range(-1, 4):
+        engine.register_cycle(verdict="retry" if cycle == 0 else None, parity=cycle == 1 + offset)
+        high.append(engine.fault)
+    assert high.index(True) - 1 == min(1, 1 + offset) and all(high[high.index(True):])
+    assert engine.read_fault() == 0b1101 and engine.read_retry_limit() == retry_limit_word(1, 1)
+
+
+def test_retry_limit_then_a_failed_retry(tile, bad_tile):
+    engine = model.Engine()
+    engine.write_retry_limit(1)
+    assert engine.start_tile()
+    assert engine.attempt(tile, bad_tile)[0] == "retry"
+    assert engine.read_fault() == 0b1001
+    assert engine.attempt(tile, bad_tile)[0] == "fault"
+    assert engine.read_fault() == 0b1011 and engine.read_retry_limit() == retry_limit_word(1, 1)
+    engine.register_cycle(("fault", 0xE, 0xF))
+    engine.register_cycle(("fault", 1, 0xE))
+    assert engine.read_fault() == 0b1011 and engine.read_retry_limit() == retry_limit_word(1, 1)
+    engine.clear_fault()
+    assert engine.read_fault() == 0 and engine.read_retry_limit() == retry_limit_word(1, 0)
+
+
+def test_largest_limit(tile, bad_tile):
+    engine = model.Engine()
+    engine.write_retry_limit(model.SINCE_CLEAR_MAX)
+    for _ in range(model.SINCE_CLEAR_MAX - 1):
+        assert retried(engine, tile, bad_tile) == ("retry", "pass")
+    assert engine.read_fault() == 0 and engine.read_retry_limit() == retry_limit_word(255, 254)
+    assert retried(engine, tile, bad_tile) == ("retry", "pass")
+    assert engine.read_fault() == 0b1001 and engine.read_retry_limit() == retry_limit_word(255, 255)
+    engine.clear_fault()
+    assert engine.read_fault() == 0 and engine.read_retry_limit() == retry_limit_word(255, 0)
+
+
 # TEST VECTORS
 def read_vectors(lines):
     """Tiles of the vector file as (index, depth, A beats, B beats, result beats)."""
