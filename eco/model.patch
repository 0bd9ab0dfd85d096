--- a/model/slc_model.py
+++ b/model/slc_model.py
@@ -49,11 +49,26 @@
 STATUS_SATURATED = 1 << 2
 STATUS_REFUSED = 1 << 3
 STATUS_CLIPPED = 1 << 4
-STATUS_MODELLED = STATUS_SINGULAR | STATUS_SATURATED | STATUS_REFUSED | STATUS_CLIPPED
+# Sticky clip flag of partition p at bit 12 + p, set with CLIPPED
+STATUS_CLIP_FLAG = 12
+STATUS_CLIP_FLAGS = 0xF << STATUS_CLIP_FLAG
+STATUS_MODELLED = STATUS_SINGULAR | STATUS_SATURATED | STATUS_REFUSED | STATUS_CLIPPED | STATUS_CLIP_FLAGS
+
+# ID bits 7:4, counting changes made after the base masks
+REVISION = 1
 
 COVARIANCE_PAIRS = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]
 
 
+def clip_flag(partition):
+    return 1 << (STATUS_CLIP_FLAG + partition)
+
+
+def id_value(columns):
+    """ID: "SLC", the revision and the MAC columns less one."""
+    return 0x534C4300 | (REVISION << 4) | (columns - 1)
+
+
 # Number formats
 
 def round_shift(value, shift):
@@ -273,7 +288,8 @@
       weight_sram[partition]            512 words of 64 bits
       covariance_sram[partition][bank]  512 words of 64 bits (bank 0 = A, 1 = B)
       coefficient_sram[partition]       512 words of 32 bits
-      status, status_maybe              sticky STATUS bits (SINGULAR, SATURATED, REFUSED, CLIPPED)
+      status, status_maybe              sticky STATUS bits (SINGULAR, SATURATED, REFUSED, CLIPPED and
+                                        the clip flags)
       integrations, solves              IntegrationRecord and SolveRecord lists
       running, integration              processing state and the last integration processed
 
@@ -576,7 +592,7 @@
             outputs.append((out_re, out_im))
 
         if clipped:
-            self.status |= STATUS_CLIPPED
+            self.status |= STATUS_CLIPPED | clip_flag(partition)
         return ChannelSample(self.frame_count - 1, self.run_count, integration, index, channel,
                              partition, local, first, bank, cancel, beams, outputs, clipped)
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -132,7 +132,7 @@
         assert sample.clipped
         assert model.covariance(0, sample.channel)[0] == (2047 * 2047 + 2048 * 2048, 0)
         assert model.covariance(0, sample.channel)[10] == (2047 * 2047 + 2048 * 2048, 0)
-    assert model.status & m.STATUS_CLIPPED
+    assert model.status == m.STATUS_CLIPPED | m.STATUS_CLIP_FLAGS
 
 
 def test_no_clip_flag_in_range():
@@ -147,6 +147,37 @@
     assert model.status == 0
 
 
+def test_clip_flag_of_each_partition():
+    weights = [[[[(127, 0)] * 32 for _ in range(12)] for _ in range(4)] for _ in range(4)]
+    model = loaded_model(CountingSolver(), weights, beam_shift=0, coef_shift=0, out_shift=8)
+    model.write_run(1)
+    for channel in (8, 13, 22, 31):
+        frame = [[(0, 0)] * 32 for _ in range(32)]
+        frame[channel] = [(127, -128)] * 32
+        model.clear_status(m.STATUS_CLIPPED | m.STATUS_CLIP_FLAGS)
+        samples = model.frame(frame)
+        assert [sample.channel for sample in samples if sample.clipped] == [channel]
+        assert model.status == m.STATUS_CLIPPED | m.clip_flag(m.channel_place(channel)[0])
+
+
+def test_clip_flags_clear_apart():
+    weights = [[[[(127, 0)] * 32 for _ in range(12)] for _ in range(4)] for _ in range(4)]
+    model = loaded_model(CountingSolver(), weights, beam_shift=0, coef_shift=0, out_shift=8)
+    model.write_run(1)
+    model.frame([[(127, -128)] * 32 for _ in range(32)])
+    model.clear_status(m.clip_flag(1))
+    assert model.status == m.STATUS_CLIPPED | m.clip_flag(0) | m.clip_flag(2) | m.clip_flag(3)
+    model.clear_status(m.STATUS_CLIPPED | m.clip_flag(1))
+    assert model.status == m.clip_flag(0) | m.clip_flag(2) | m.clip_flag(3)
+    model.clear_status(m.STATUS_CLIP_FLAGS)
+    assert model.status == 0
+
+
+def test_id_revision():
+    assert m.id_value(2) == 0x534C4311
+    assert m.id_value(4) == 0x534C4313
+
+
 # Channel mapping and data path
 
 def test_channel_to_partition_and_pair():
