# =============================================================================
# model.patch
# Gray-mapped dibit in the output words
# =============================================================================

--- a/model/psd_model.py
+++ b/model/psd_model.py
@@ -388,7 +388,15 @@
     return SectorTrace(first_pair, corrected, branches, survivors, winners, best, words)
 
 
+def port_bits(digit):
+    """det_bits of a decided digit: bit 1 as decided, bit 0 the XOR of both bits."""
+    return digit ^ (digit >> 1)
+
+
 def sector_words(equalized, first_pair, config, word_count, read_points=ReadPoints()):
     """Output words of pairs first_pair to first_pair + word_count - 1."""
     trace = run_sector(equalized, first_pair, config, word_count + OUTPUT_WORD, read_points)
-    return trace.words, trace
+
+    # The trace keeps the decided digits, which offpath_pairs compares with states
+    words = [(port_bits(bits), first, second) for bits, first, second in trace.words]
+    return words, trace
