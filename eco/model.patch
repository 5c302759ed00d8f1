--- a/model/README.rst
+++ b/model/README.rst
@@ -41,6 +41,12 @@
 tx_tready low, under which admission is exact (a late frame at the head still
 leaves).
 
+A BOUNDS write to a queue that holds no frame loads the bounds and clears the
+queue's refusal flag (STATUS bit 4 + q). A write to a queue whose frames the
+held egress keeps stored is refused: the bounds stay and the flag is set. With
+the egress free, or with only late frames stored, the queue may already be
+empty, and the write raises ``AmbiguousOutcome``.
+
 Case files
 ----------
 
@@ -246,8 +252,8 @@
 - A frame cut by an overflow marker or eth_in_reset before it is classified is
   a runt (RUNT_DROPS). A frame cut after its 128th line has already been
   truncated (TRUNCATED, 2,048 bytes) and is not a cut frame.
-- The region of a queue is its base line to its limit line inclusive, and a
-  limit below the base is not supported.
+- The region of a queue is its base line to its limit line inclusive. A limit
+  below the base leaves no lines, so the queue admits nothing.
 - A one-line frame is posted with its final length and error flag, because its
   post and its write-back fall in the same cycle. The store is written once.
 - A post bypasses into the context only when the context and the prefetch
--- a/model/chinaberry_model.py
+++ b/model/chinaberry_model.py
@@ -202,6 +202,7 @@
         self.numerology_field = 0
         self.base = [256 * q for q in range(QUEUES)]
         self.limit = [256 * q + 255 for q in range(QUEUES)]
+        self.refused = [False] * QUEUES
         self.window = {1: 14, 2: 14}
         self.entries = [Entry() for _ in range(TABLE_DEPTH)]
         self.counters = {address: 0 for address in COUNTER_NAMES}
@@ -224,11 +225,14 @@
         elif BOUNDS <= address < BOUNDS + QUEUES:
             queue = address - BOUNDS
             if self.queues[queue].frames:
-                raise AmbiguousOutcome(f"bounds of queue {queue} written while it holds frames")
+                # Only a held egress keeps a frame surely stored, and a late frame leaves even then.
+                if not self.egress_held or all(frame.late for frame in self.queues[queue].frames):
+                    raise AmbiguousOutcome(f"bounds of queue {queue} written while it may hold frames")
+                self.refused[queue] = True
+                return
             self.base[queue] = data & 0x3FF
             self.limit[queue] = data >> 16 & 0x3FF
-            if self.limit[queue] < self.base[queue]:
-                raise ValueError("limit line below base line")
+            self.refused[queue] = False
             self.queues[queue].write_line = self.base[queue]
         elif address in (DEADLINE_U, DEADLINE_LPU):
             self._require_quiet_uplane("DEADLINE")
@@ -256,7 +260,10 @@
         if address == CONFIG:
             return self.numerology_field
         if address == STATUS:
-            return sum(1 << q for q in range(QUEUES) if self.queues[q].frames)
+            status = 0
+            for queue in range(QUEUES):
+                status |= (bool(self.queues[queue].frames) << queue) | (self.refused[queue] << (4 + queue))
+            return status
         if BOUNDS <= address < BOUNDS + QUEUES:
             queue = address - BOUNDS
             return self.limit[queue] << 16 | self.base[queue]
@@ -300,7 +307,8 @@
     # admission
 
     def region_size(self, queue):
-        return self.limit[queue] - self.base[queue] + 1
+        """Lines of the region, none when the limit is below the base."""
+        return max(self.limit[queue] - self.base[queue] + 1, 0)
 
     def _admission(self, queue):
         held = self.queues[queue].frames
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -198,6 +198,60 @@
     assert model.receive(header() + bytes(50)).kind == cm.SENT
 
 
+def test_bounds_refused_while_held():
+    model = model_with_entry(queue=1)
+    model.hold_egress(True)
+    model.receive(header() + bytes(50))
+    model.receive(ecpri())
+    model.write_register(cm.BOUNDS + 3, 1000 << 16 | 800)
+    model.write_register(cm.BOUNDS + 2, 700 << 16 | 600)
+    assert model.read_register(cm.BOUNDS + 3) == 1023 << 16 | 768
+    assert model.read_register(cm.BOUNDS + 2) == 700 << 16 | 600
+    assert model.read_register(cm.STATUS) == 0x8A
+    model.write_register(cm.BOUNDS + 1, 511 << 16 | 256)
+    assert model.read_register(cm.STATUS) == 0xAA
+    model.write_register(cm.STATUS, 0)
+    model.write_register(cm.RX_FRAMES + 3, 0)
+    assert model.read_register(cm.STATUS) == 0xAA
+
+    model.release_oldest(3)
+    assert model.read_register(cm.STATUS) == 0xA2
+    model.write_register(cm.BOUNDS + 3, 1000 << 16 | 800)
+    assert model.read_register(cm.BOUNDS + 3) == 1000 << 16 | 800
+    assert model.read_register(cm.STATUS) == 0x22
+    assert model.receive(header()).kind == cm.SENT
+    assert model.start_lines(3) == [800]
+
+    model.reset()
+    assert model.read_register(cm.STATUS) == 0
+
+
+def test_bounds_write_that_depends_on_timing():
+    model = cm.ChinaberryModel()
+    model.receive(header())
+    try:
+        model.write_register(cm.BOUNDS + 3, 1000 << 16 | 800)
+    except cm.AmbiguousOutcome:
+        pass
+    else:
+        raise AssertionError("the outcome should depend on whether the frame has left")
+    model.drain()
+    model.write_register(cm.BOUNDS + 3, 1000 << 16 | 800)
+    assert model.read_register(cm.STATUS) == 0
+
+
+def test_limit_at_or_below_base():
+    model = cm.ChinaberryModel()
+    for base, limit in ((900, 800), (512, 511), (400, 400)):
+        model.write_register(cm.BOUNDS + 3, limit << 16 | base)
+        assert model.read_register(cm.BOUNDS + 3) == limit << 16 | base
+        assert model.receive(header()).kind == cm.FULL
+    assert model.read_register(cm.FULL_DROPS + 3) == 3
+    assert model.read_register(cm.RX_FRAMES + 3) == 0
+    model.write_register(cm.BOUNDS + 3, 1023 << 16 | 768)
+    assert model.receive(header()).kind == cm.SENT
+
+
 def test_registers():
     model = cm.ChinaberryModel()
     assert model.read_register(cm.ID) == 0x43424648
