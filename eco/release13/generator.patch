diff -ru a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -402,6 +402,21 @@
     return check_flags(case, [0, 0, 0, 0, 1, 0, 1])
 
 
+# Step end
+
+def stepend(columns):
+    # Plant a clip in the nx sum of neuron 5, which the step's second-to-last pass gives, and end row 0
+    # in the step in which row 1 starts on an empty queue
+    random = Random(15)
+    layer = quiet_layer(random, 8, 8)
+    plant_site(layer, 5, "nx", 3, 127, 32667)
+    elements = {3: ((-128, 0), (10, 127))}
+    case = Case("stepend", columns, [layer], "one step end with END, QUEUE_EMPTY, SATURATED and both counts")
+    case.add(site_frame(random, 8, 0x03, 0x03, elements, {}), gates=UNIT_GATES, queues={0: 2, 1: 2}, check=True)
+    case.add(site_frame(random, 8, 0x03, 0x02, elements, {0: [3]}), sync=True, check=True)
+    return check_flags(case, [0, 1])
+
+
 MERGED_SIZES = {3: (16, 8), 5: (16, 16), 6: (32, 16)}
 
 
@@ -412,7 +427,7 @@
 
 
 CASES = [workload, small, x8h256, large, shortpass, utterances, sizechange, gatechange, corners, rounding, merged,
-         clipping, clipedges]
+         clipping, clipedges, stepend]
 
 
 def main():
