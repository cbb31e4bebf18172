diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index b251dc9..ba71aa0 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -309,6 +309,99 @@ def rounding(columns):
     return case
 
 
+# Saturation status
+
+UNIT_GATES = Gates(Gate(1, 0), Gate(1, 0), Gate(1, 0), Gate(1, 0))
+
+
+def quiet_layer(random, hidden, inputs):
+    # Keep every sum far inside the Q3.12 range at unit gates, so that only the planted sites clip
+    small = lambda shape: np.array([random.between(-2, 2) for _ in range(int(np.prod(shape)))],
+                                   dtype=np.int64).reshape(shape)
+    bias = lambda: [random.between(-2000, 2000) for _ in range(hidden)]
+    return Layer(hidden, inputs, small((hidden, inputs)), small((hidden, hidden)), small((hidden, inputs)),
+                 small((hidden, hidden)), small((hidden, inputs)), small((hidden, hidden)),
+                 bias(), bias(), bias(), bias())
+
+
+def plant_site(layer, neuron, gate, element, weight, bias):
+    # Make one gate sum of one neuron depend on one input element alone
+    inputs = {"r": ("Wr", "Ur"), "z": ("Wz", "Uz"), "nx": ("Wn",)}[gate]
+    for name in inputs:
+        getattr(layer, name)[neuron, :] = 0
+    getattr(layer, inputs[0])[neuron, element] = weight
+    getattr(layer, {"r": "br", "z": "bz", "nx": "bnx"}[gate])[neuron] = bias
+
+
+def site_frame(random, inputs, active, start, elements, clipping):
+    # Give each active row a value at every site element that stays in range, or clips where asked
+    rows = random_inputs(random, inputs, active)
+    for s in rows:
+        for element, (keep, clip) in elements.items():
+            low, high = clip if element in clipping.get(s, ()) else keep
+            rows[s][element] = random.between(low, high)
+    return Frame(active, start, rows)
+
+
+def check_flags(case, planned):
+    flags = case.build().saturation
+    if flags != planned:
+        raise ValueError(f"{case.name}: saturation flags {flags}, planned {planned}")
+    return case
+
+
+def clipping(columns):
+    # Plant three sites at H = X = 8: the first pass of neuron 0, the z sum of neuron 6, which only
+    # an active row's input keeps in range, and the nx sum of neuron 5
+    random = Random(13)
+    layer = quiet_layer(random, 8, 8)
+    plant_site(layer, 0, "r", 0, 127, 32667)
+    plant_site(layer, 6, "z", 1, 127, -40000)
+    plant_site(layer, 5, "nx", 3, 127, 32667)
+    elements = {0: ((-128, 0), (10, 127)), 1: ((60, 127), (60, 127)), 3: ((-128, 0), (10, 127))}
+    case = Case("clipping", columns, [layer], "saturation status, single sites, inactive rows, overlap")
+
+    # One row in one lane, inactive rows, then back-to-back steps with a clip in the first pass of the second
+    plan = [
+        (0xFF, 0xFF, {3: [3]}, {}, dict(gates=UNIT_GATES, check=True)),
+        (0x5A, 0x00, {}, {}, dict(sync=True, check=True)),
+        (0xFF, 0xA5, {}, {}, dict(sync=True)),
+        (0xFF, 0xFF, {4: [0]}, {}, dict(check=True)),
+        (0x01, 0x01, {0: [3]}, {0: 1}, dict(sync=True, check=True)),
+    ]
+    for active, start, clip, queues, options in plan:
+        case.add(site_frame(random, 8, active, start, elements, clip), queues=queues, **options)
+    return check_flags(case, [1, 0, 0, 1, 1])
+
+
+def clipedges(columns):
+    # Plant a site in group 0 that clips for any row whose input does not pull it back, inactive rows
+    # included, and carry a decoy image as segment 1 whose every sum clips
+    random = Random(14)
+    layer = quiet_layer(random, 16, 16)
+    plant_site(layer, 0, "r", 0, -128, 40000)
+    decoy = quiet_layer(random, 16, 16)
+    for name in ("br", "bz", "bnx", "bnh"):
+        setattr(decoy, name, [2**31 - 1] * 16)
+    elements = {0: ((60, 127), (-128, 40))}
+    case = Case("clipedges", columns, [layer, decoy], "saturation status at row set edges and restarts")
+
+    # Row 6 ends, then starts again clipping in group 0, then two steps for restarts. Row 7 is active in
+    # the first step only, which sets its count as every other case does.
+    plan = [
+        (0xFF, 0xFF, {}, dict(gates=UNIT_GATES, check=True)),
+        (0x7F, 0x00, {}, dict(sync=True)),
+        (0x3F, 0x00, {}, dict(check=True)),
+        (0x3F, 0x00, {}, dict(sync=True)),
+        (0x7F, 0x40, {6: [0]}, dict(check=True)),
+        (0x7F, 0x00, {}, dict(sync=True, check=True)),
+        (0x7F, 0x00, {2: [0]}, dict(sync=True, check=True)),
+    ]
+    for active, start, clip, options in plan:
+        case.add(site_frame(random, 16, active, start, elements, clip), **options)
+    return check_flags(case, [0, 0, 0, 0, 1, 0, 1])
+
+
 MERGED_SIZES = {3: (16, 8), 5: (16, 16), 6: (32, 16)}
 
 
@@ -318,7 +411,8 @@ def merged(columns):
                        note=f"H = {hidden}, X = {inputs}, last group runs r and z in one pass")
 
 
-CASES = [workload, small, x8h256, large, shortpass, utterances, sizechange, gatechange, corners, rounding, merged]
+CASES = [workload, small, x8h256, large, shortpass, utterances, sizechange, gatechange, corners, rounding, merged,
+         clipping, clipedges]
 
 
 def main():
