--- a/model/handari_model.py
+++ b/model/handari_model.py
@@ -13,7 +13,7 @@
 CELLS = 12
 POWER_LIMIT = (1 << 21) - 1
 RING_SAMPLES = 4096
-REVISION = 0x02
+REVISION = 0x12
 SECOND_SPACING = 32
 
 # Build the phasor tables
@@ -212,7 +212,9 @@
     else:
         found = result
         floor = result["floor"]
-        no_path = result["no_path"]
+
+        # Report no path after an overrun, whatever the sums hold
+        no_path = result["no_path"] or cell_result.overrun
     delay = hyp = power = index = 0
     edge = False
     width = 0
@@ -246,11 +248,11 @@
     return word0, word1, word2
 
 
-# Check masks for a report whose pass read overwritten samples
-OVERRUN_MASK0 = (0xF << 60) | (0xFF << 52) | (0xFFF << 40)
-OVERRUN_MASK1 = (0x1FFFF << 47) | (0xFF << 32) | (0x3F << 26) | (1 << 22) | (1 << 21)
-OVERRUN_MASK2 = 0x7F << 57
+# Check masks for a report whose pass read overwritten samples: saturated and the floor mean nothing
 FULL_MASK = (1 << 64) - 1
+OVERRUN_MASK0 = FULL_MASK
+OVERRUN_MASK1 = FULL_MASK & ~((1 << 24) | 0x1FFFFF)
+OVERRUN_MASK2 = FULL_MASK
 
 
 class ActiveSet:
