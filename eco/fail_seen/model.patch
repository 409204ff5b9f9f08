--- a/model/pdec_model/block.py
+++ b/model/pdec_model/block.py
@@ -62,6 +62,7 @@
 
         self.status.iterations = result.iterations
         self.status.passed = result.passed
+        self.status.fail_seen |= not result.passed
         self.status.dec_count += 1
         words = result.words
         return [(int(result.passed), int(w == len(words) - 1), word) for w, word in enumerate(words)]
--- a/model/pdec_model/ring.py
+++ b/model/pdec_model/ring.py
@@ -61,6 +61,7 @@
     iterations: int = 0
     passed: bool = False
     len_err: bool = False
+    fail_seen: bool = False
     lift_err: bool = False
     dec_count: int = 0
     burst_count: int = 0
@@ -68,7 +69,7 @@
 
     def registers(self):
         stat_dec = (self.iterations & 0x0F) | self.passed << 4 | self.len_err << 5
-        stat_dec |= self.lift_err << 7
+        stat_dec |= self.fail_seen << 6 | self.lift_err << 7
         return {
             STAT_FREQ: self.freq_out & 0xFF,
             STAT_FREQ + 1: (self.freq_out >> 8) & 0xFF,
