diff --git a/model/mac_model.py b/model/mac_model.py
--- a/model/mac_model.py
+++ b/model/mac_model.py
@@ -254,7 +254,7 @@
 
 # RETRY LIMIT
 LIMIT_MASK = 0xFF
-LIMIT_RESET = 0
+LIMIT_RESET = 16
 SINCE_CLEAR_MAX = 255
 SINCE_CLEAR_SHIFT = 16
 
@@ -273,7 +273,7 @@
 DEPTH_RESET = 64
 
 # RELEASE
-RELEASE = (1, 2, 0)
+RELEASE = (1, 2, 1)
 
 
 def revision_word(release):
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -449,7 +449,7 @@
 
 def test_retry_limit_register():
     engine = model.Engine()
-    assert engine.read_retry_limit() == 0
+    assert engine.read_retry_limit() == retry_limit_word(16, 0)
     engine.write_retry_limit(0xFFFF_FFFF)
     assert engine.read_retry_limit() == retry_limit_word(0xFF, 0)
     engine.write_retry_limit(0x1234_5678)
@@ -520,6 +520,7 @@
 
 def test_since_clear_saturates(tile, bad_tile):
     engine = model.Engine()
+    engine.write_retry_limit(0)
     for _ in range(model.SINCE_CLEAR_MAX):
         assert retried(engine, tile, bad_tile) == ("retry", "pass")
     assert engine.read_retry_limit() == retry_limit_word(0, 255)
@@ -544,13 +545,42 @@
     assert engine.read_fault() == 0b1001 and engine.read_retry_limit() == retry_limit_word(1, 1)
 
 
-def test_core_reset_clears_the_retry_limit(tile, bad_tile):
+def test_core_reset_restores_the_retry_limit(tile, bad_tile):
     engine = model.Engine()
     engine.write_retry_limit(1)
     retried(engine, tile, bad_tile)
     assert engine.read_fault() == 0b1001
     engine.core_reset()
-    assert engine.read_retry_limit() == 0 and engine.read_fault() == 0 and engine.retry_count == 0
+    assert engine.read_retry_limit() == retry_limit_word(16, 0) and engine.read_fault() == 0
+    assert engine.retry_count == 0
+    engine.write_retry_limit(0)
+    engine.core_reset()
+    assert engine.read_retry_limit() == retry_limit_word(16, 0)
+
+
+@pytest.mark.parametrize("limit", [0x00, 0x10, 0xEF, 0xFF])
+def test_limit_reads_back(limit):
+    engine = model.Engine()
+    assert not engine.write(model.RETRY_LIMIT_OFFSET, limit)
+    assert engine.read(model.RETRY_LIMIT_OFFSET) == (limit, False)
+
+
+def test_reset_limit_faults_at_the_sixteenth_retry(tile, bad_tile):
+    engine = model.Engine()
+    for _ in range(15):
+        assert retried(engine, tile, bad_tile) == ("retry", "pass")
+    assert engine.read_fault() == 0 and engine.read_retry_limit() == retry_limit_word(16, 15)
+    assert retried(engine, tile, bad_tile) == ("retry", "pass")
+    assert engine.read_fault() == 0b1001 and engine.read_retry_limit() == retry_limit_word(16, 16)
+    assert not engine.run_tile(tile).started
+
+
+def test_limit_of_0_turns_the_reset_limit_off(tile, bad_tile):
+    engine = model.Engine()
+    engine.write_retry_limit(0)
+    for _ in range(20):
+        assert retried(engine, tile, bad_tile) == ("retry", "pass")
+    assert engine.read_fault() == 0 and engine.read_retry_limit() == retry_limit_word(0, 20)
 
 
 # A write in cycle 0 is taken in the count cycle, which zeroes first and counts after. One in cycle 1 zeroes
@@ -655,14 +685,14 @@
 # REGISTER MAP AND RELEASES
 def test_revision_register():
     engine = model.Engine()
-    assert engine.read(model.REVISION_OFFSET) == (0x120, False)
+    assert engine.read(model.REVISION_OFFSET) == (0x121, False)
     engine.write(model.RETRY_LIMIT_OFFSET, 5)
     before = engine.__dict__.copy()
     for strobe in (0xF, 0x1, 0x0):
         assert engine.write(model.REVISION_OFFSET, 0xFFFF_FFFF, strobe)
-    assert engine.__dict__ == before and engine.read(model.REVISION_OFFSET) == (0x120, False)
+    assert engine.__dict__ == before and engine.read(model.REVISION_OFFSET) == (0x121, False)
     engine.core_reset()
-    assert engine.read(model.REVISION_OFFSET) == (0x120, False)
+    assert engine.read(model.REVISION_OFFSET) == (0x121, False)
 
 
 def test_access_rules():
