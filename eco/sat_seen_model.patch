--- a/model/fjc_model.py
+++ b/model/fjc_model.py
@@ -160,7 +160,6 @@
         self.active = (0, 0)
         self.sync_q = 0
         self.word_q = 0
-        self.word_seen = False
         self.pointer = 0
         self.read_data = [0] * SAMPLES
         self.read_enable = 0
@@ -228,7 +227,7 @@
             self.sat_seen = False
         sums = [self.word_q + entry for entry in self.jitter_q]
         self.formed.append([form_delay(self.word_q, entry) for entry in self.jitter_q])
-        if self.word_seen and any(value < DELAY_MIN or value > DELAY_MAX for value in sums):
+        if any(value < DELAY_MIN or value > DELAY_MAX for value in sums):
             self.sat_seen = True
         if self.sync_q:
             self.strobe_seen = True
@@ -248,6 +247,5 @@
         self.sync_q = int(dly_sync)
         if dly_valid:
             self.word_q = to_signed(dly_word, WORD_BITS)
-            self.word_seen = True
 
         return outputs
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -75,14 +75,22 @@
         self.assertEqual(fjc.split_delay(0), (0, 0))
         self.assertEqual(fjc.split_delay(255), (0, 255))
 
-    def test_saturation_flag_needs_a_word(self):
+    def test_saturation_flag_without_a_word(self):
         table = [-512] * fjc.TABLE_ENTRIES
         model = fjc.PortModel(table)
-        model.configure(1, 0)
         run(model, [None] * 20)
         self.assertFalse(model.sat_seen)
-        run(model, [None] * 20, words={0: 0})
+        model.configure(1, 0)
+        run(model, [None] * 20)
+        self.assertTrue(model.sat_seen)
+        model.clear_sticky(saturation=True)
+        run(model, [None])
         self.assertTrue(model.sat_seen)
+        model.configure(0, 0)
+        run(model, [None] * 20)
+        model.clear_sticky(saturation=True)
+        run(model, [None] * 20)
+        self.assertFalse(model.sat_seen)
 
 
 class Ports(unittest.TestCase):
