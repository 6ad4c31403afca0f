--- a/model/bia_model.py
+++ b/model/bia_model.py
@@ -108,6 +108,7 @@
         self.scan_register = 0
         self.origin_min = 0
         self.saturated = False
+        self.dropped = False
         self.drop_beat = 0
         self.drop_x = 0
         self.drop_y = 0
@@ -137,6 +138,8 @@
         elif address == STATUS:
             if data & 1:
                 self.saturated = False
+            if data & 8:
+                self.dropped = False
         elif address == DROP_BEAT:
             self.drop_beat = 0
         elif address == DROP_X:
@@ -164,7 +167,7 @@
         if address == ORIGIN_MIN:
             return self.origin_min
         if address == STATUS:
-            return int(self.saturated) | (int(self.scan is not None) << 1)
+            return int(self.saturated) | (int(self.scan is not None) << 1) | (int(self.dropped) << 3)
         if address == DROP_BEAT:
             return self.drop_beat
         if address == DROP_X:
@@ -246,6 +249,7 @@
 
         if beat.beamlet >= 16 * self.lanes:
             self.drop_beat = min(COUNTER_MAX, self.drop_beat + 1)
+            self.dropped = True
         else:
             self.run(beat, scan_config)
 
@@ -288,8 +292,10 @@
                     column, row = x + j, y + k
                     if not 0 <= column < WINDOW_COLUMNS:
                         self.drop_x = min(COUNTER_MAX, self.drop_x + 1)
+                        self.dropped = True
                     elif row < low or row > high or row < 0 or row < scan.base:
                         self.drop_y = min(COUNTER_MAX, self.drop_y + 1)
+                        self.dropped = True
                     else:
                         self.accumulate(row, column, pixel, weight)
 
--- a/model/test_bia_model.py
+++ b/model/test_bia_model.py
@@ -214,6 +214,68 @@
         self.assertEqual(slice_model.read(model.DROP_BEAT), 0)
 
 
+class Dropped(unittest.TestCase):
+    def setUp(self):
+        self.model = SliceModel()
+        self.model.write(model.SCAN, scan_register(8, 1))
+        self.model.write(model.ORIGIN_MIN, 6)
+
+    def status(self):
+        return self.model.read(model.STATUS)
+
+    def test_set_by_a_drop_for_x_alone(self):
+        configure(self.model, 0, 50, 6)
+        self.assertEqual(self.status(), 0)
+        self.model.process([beat(0, 0, 50, last=True)])
+        self.assertEqual((self.model.drop_beat, self.model.drop_x, self.model.drop_y), (0, 2, 0))
+        self.assertEqual(self.status(), 8)
+
+    def test_set_by_a_drop_for_y_alone(self):
+        self.model.write(model.SCAN, scan_register(8, 1, warp=True))
+        configure(self.model, 0, 0, 6, cw=1)
+        table_word(self.model, 0, 0, point(0, -512), point(0, -512))
+        table_word(self.model, 0, 1, point(0, -512), point(0, -512))
+        self.model.process([beat(0, 0, 10, last=True)])
+        self.assertEqual((self.model.drop_beat, self.model.drop_x, self.model.drop_y), (0, 0, 16))
+        self.assertEqual(self.status(), 8)
+
+    def test_set_by_a_beat_dropped_for_its_beamlet(self):
+        slice_model = SliceModel(lanes=1)
+        slice_model.process([beat(20, 0, 10, last=True)])
+        self.assertEqual((slice_model.drop_beat, slice_model.drop_x, slice_model.drop_y), (1, 0, 0))
+        self.assertEqual(slice_model.read(model.STATUS), 8)
+
+    def test_held_until_a_write_of_bit_3(self):
+        configure(self.model, 0, 50, 6)
+        configure(self.model, 1, 0, 6)
+        self.model.process([beat(0, 0, 50, last=True), beat(1, 0, 60, last=True)])
+        self.assertEqual(self.status(), 8)
+        for address, data in ((model.STATUS, 0), (model.STATUS, 1), (model.STATUS, 0xFFFFFFF7), (model.DROP_X, 0)):
+            self.model.write(address, data)
+            self.assertEqual(self.status(), 8)
+        self.assertEqual(self.model.drop_x, 0)
+        self.model.write(model.STATUS, 8)
+        self.assertEqual(self.status(), 0)
+
+    def test_saturated_and_dropped_clear_apart(self):
+        for beamlet in range(18):
+            configure(self.model, beamlet, 0 if beamlet < 17 else 60, 6)
+        self.model.process([beat(b, 0, 255, last=(b == 17)) for b in range(18)])
+        self.assertEqual(self.status(), 9)
+        self.model.write(model.STATUS, 8)
+        self.assertEqual(self.status(), 1)
+        self.model.process([beat(17, 0, 255, last=True)])
+        self.model.write(model.STATUS, 1)
+        self.assertEqual(self.status(), 8)
+
+    def test_set_with_the_counter_saturated(self):
+        configure(self.model, 0, 60, 6)
+        self.model.drop_x = model.COUNTER_MAX
+        self.model.process([beat(0, 0, 50, last=True)])
+        self.assertEqual(self.model.read(model.DROP_X), model.COUNTER_MAX)
+        self.assertEqual(self.status(), 8)
+
+
 class Workload(unittest.TestCase):
     def test_every_footprint_has_four_pixels(self):
         slice_model = SliceModel()
