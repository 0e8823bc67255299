# =============================================================================
# model.patch
# Symmetric clip of the delivered samples
# =============================================================================

--- a/model/psd_model.py
+++ b/model/psd_model.py
@@ -180,6 +180,11 @@
     return sat((interpolant * gain) >> 7, 8)
 
 
+def symmetric_clip(sample):
+    """Corrected sample as the delay delivers it, with -128 sent as -127."""
+    return max(-127, int(sample))
+
+
 def branch_values(first, second, expected_first, expected_second):
     error_first = first - expected_first
     error_second = second - expected_second
@@ -383,7 +388,8 @@
             path = int(history[best[index]])
             source_state = 4 * history_word(path, 15) + history_word(path, 14)
             samples = corrected[index - OUTPUT_WORD, source_state]
-            words.append((history_word(path, OUTPUT_WORD), int(samples[0]), int(samples[1])))
+            words.append((history_word(path, OUTPUT_WORD), symmetric_clip(samples[0]),
+                          symmetric_clip(samples[1])))
 
     return SectorTrace(first_pair, corrected, branches, survivors, winners, best, words)
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -851,7 +851,7 @@
                 for c in range(model.DIGITS)])
         slot = index - 23
         if slot in corrected and reaches(slot, index):
-            outputs_corrected[index] = corrected[slot]
+            outputs_corrected[index] = [model.symmetric_clip(value) for value in corrected[slot]]
 
         # survivor load and update, the load first
         load = index - 1
