diff --git a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -175,7 +175,11 @@ class Delivery:
 
 @dataclass
 class Raw:
-    """Lines sent as given, with the outcome for the write bank given too."""
+    """Lines sent as given, with the outcome for the write bank given too.
+
+    Each line is (start, beats), or (start, beats, delivery) to take the
+    gaps and the pause of that delivery.
+    """
     lines: list
     complete: bool = False
     pixels: list = None
@@ -728,8 +732,8 @@ class Simulation:
         self.banks[n][self.write_bank[n]] = bank
         delivery = ref.deliveries.get(n, Delivery() if layer.enable and length else Delivery("none"))
         if isinstance(delivery, Raw):
-            for start, beats in delivery.lines:
-                self.send(n, start, beats, Delivery())
+            for start, beats, *paced in delivery.lines:
+                self.send(n, start, beats, paced[0] if paced else Delivery())
             bank.complete = delivery.complete
             bank.pixels = delivery.pixels
             bank.word_count = length // 2
@@ -1413,6 +1417,73 @@ def run_equal_depth():
     return sc
 
 
+WORDS = SMALL // 2
+ONE = (1, 1, 1, 1)
+SEVERAL = (2, 3, 5, 8)
+
+
+def glass_layers():
+    """Four full-frame layers, each nearer than the one before, so that every layer shows at every pixel."""
+    return [full_frame((4000 - 1000 * n) << 15) for n in range(LAYERS)]
+
+
+def glass_pixels(rng, length):
+    """Bright translucent pixels over a dark matte, so that a lost beat of any layer changes the output."""
+    return [(rng.randint(600, 940), rng.randint(64, 960), rng.randint(300, 500)) for _ in range(length)]
+
+
+def run_pauses():
+    sc = Scenario("pauses", 53, SMALL + 512)
+    active = make_set(SMALL, 4, glass_layers(), matte=(100, 600, 400, 1023))
+    sc.line(start(sc, active))
+    sc.field(4)
+
+    def paused(cycles, at=None, kind="normal", beats=(WORDS,) * LAYERS):
+        """Every layer's line, paused for cycles[n] before beat `at`, or before TLAST when at is None."""
+        return {n: Delivery(kind, beats=beats[n], pause_at=beats[n] - 1 if at is None else at,
+                            pause_cycles=cycles[n], pixels=glass_pixels(sc.rng, 2 * beats[n]))
+                for n in range(LAYERS)}
+
+    # Each layer's stream stops before its last beat, first on lines that
+    # fill the bank, where the bank then lacks one word, then on short lines,
+    # and before the TUSER beat of the next field. prepare() refuses a paused
+    # line whose TLAST comes within 80 cycles of the next line start, which
+    # keeps every pause clear of the port deadline.
+    short_beats = (40, WORDS - 1, 51, 20)
+    sc.field(4, deliveries={0: paused(ONE), 1: paused(SEVERAL), 2: paused(ONE, kind="short", beats=short_beats),
+                            3: paused(SEVERAL, at=0)})
+
+    # Short lines paused for several cycles, pauses before the second beat of
+    # a line and of a field, whose TUSER stays at the head through the pause,
+    # and long lines that stop before the bank's last word.
+    long_beats = (WORDS + 1, 70, 66, 90)
+    sc.field(4, deliveries={0: paused(SEVERAL, kind="short", beats=short_beats), 1: paused(ONE, at=1),
+                            2: paused(ONE, at=WORDS - 1, kind="long", beats=long_beats), 3: paused(SEVERAL, at=1)})
+    sc.check_status(sc.refs[-1].cycle + 300)
+    sc.clear_status()
+
+    # Lines 2 and 3 and the next field's line 0 follow each other at the port
+    # with a pause after each TLAST, and wait there for their headers.
+    sc.field(4)
+    queued = sc.refs[-3].cycle + 1 + ENGINE_LEAD
+    for n in range(LAYERS):
+        video = [glass_pixels(sc.rng, SMALL) for _ in range(3)]
+        sc.refs[-3].deliveries[n] = Raw([
+            (queued, model.line_beats(video[0], 2)),
+            (queued, model.line_beats(video[1], 3), Delivery(pause_at=0, pause_cycles=ONE[n])),
+            (queued, model.line_beats(video[2], 0), Delivery(pause_at=0, pause_cycles=SEVERAL[n])),
+        ], complete=True, pixels=video[0])
+        sc.refs[-2].deliveries[n] = Raw([], complete=True, pixels=video[1])
+        sc.refs[-1].deliveries[n] = Raw([], complete=True, pixels=video[2])
+
+    # every node's ID, then the status of the run
+    sc.field(4)
+    check_layer_ids(sc, sc.refs[-4].cycle + 60)
+    sc.field(4, deliveries={3: NONE})
+    sc.check_status(sc.refs[-1].cycle + 300)
+    return sc
+
+
 RUNS = {
     "workload": run_workload,
     "reset_clk": run_reset_clk,
@@ -1423,6 +1494,7 @@ RUNS = {
     "matte": run_matte,
     "reset_test": run_reset_test,
     "equal_depth": run_equal_depth,
+    "pauses": run_pauses,
 }
 
 
diff --git a/model/dcb_model.py b/model/dcb_model.py
--- a/model/dcb_model.py
+++ b/model/dcb_model.py
@@ -40,7 +40,7 @@ REG_LAYER_BASE = 0x10
 
 # identification values
 ID_TOP_WEST = 0x0DCB0000
-ID_LAYER = 0x0DCB1001
+ID_LAYER = 0x0DCB1002
 ID_TOP_EAST = 0x0DCB5000
 
 # node 0 status bits
diff --git a/model/test_dcb_model.py b/model/test_dcb_model.py
--- a/model/test_dcb_model.py
+++ b/model/test_dcb_model.py
@@ -501,7 +501,7 @@ def test_register_map():
 
 def test_node_ids():
     assert [m.node_id(node) for node in range(m.NODES)] == \
-        [0x0DCB0003, 0x0DCB1001, 0x0DCB1001, 0x0DCB1001, 0x0DCB1001, 0x0DCB5000]
+        [0x0DCB0003, 0x0DCB1002, 0x0DCB1002, 0x0DCB1002, 0x0DCB1002, 0x0DCB5000]
     assert m.node_id(0, 4) == 0x0DCB0004
 
 
