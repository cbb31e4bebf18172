diff --git a/model/casefiles.py b/model/casefiles.py
index 49e5046..3f414c4 100644
--- a/model/casefiles.py
+++ b/model/casefiles.py
@@ -45,7 +45,7 @@ class Case:
         engine = Engine(self.layers[0])
         segment = 0
         gates = None
-        frames, expected, steps = [], [], []
+        frames, expected, steps, saturation = [], [], [], []
         for index, record in enumerate(self.records):
             layer = self.layers[record.segment]
 
@@ -67,6 +67,7 @@ class Case:
             state = engine.step(record.frame, gates)
             frames += words
             expected += state
+            saturation.append(int(engine.saturated))
 
             # Take the register expectations
             counters = engine.counters
@@ -94,6 +95,7 @@ class Case:
         self.frames = frames
         self.expected = expected
         self.steps = steps
+        self.saturation = saturation
         return self
 
     def config(self):
@@ -122,6 +124,7 @@ class Case:
             "frames": (self.frames, 16),
             "steps": (self.steps, 8),
             "expect": (self.expected, 16),
+            "saturation": (self.saturation, 8),
         }
         sizes = {}
         for kind, (words, digits) in files.items():
@@ -151,6 +154,8 @@ def verify(prefix):
     steps = read_hex(prefix + ".steps.hex")
     expected = read_hex(prefix + ".expect.hex")
     columns, segments, count = config[0], config[1], config[2]
+    side = Path(prefix + ".saturation.hex")
+    saturation = read_hex(side) if side.exists() else None
 
     # Decode the layers from the stream images
     layers = []
@@ -160,6 +165,10 @@ def verify(prefix):
         layers.append(decode_stream(weights[position:position + words], H, X, columns))
         position += words
     failures = 0 if position == len(weights) else 1
+    if saturation is not None and len(saturation) != count:
+        print("verify: the saturation file does not hold one word per frame")
+        saturation = None
+        failures += 1
 
     # Replay every frame
     engine = Engine(layers[0])
@@ -187,6 +196,9 @@ def verify(prefix):
             print(f"verify: frame {index}: state words differ")
             failures += 1
         expect_position += record[3]
+        if saturation is not None and saturation[index] != int(engine.saturated):
+            print(f"verify: frame {index}: saturation flag differs")
+            failures += 1
         if flags & CHECK:
             counters = engine.counters
             got = [counters.irq_status(), counters.queue_status(), counters.step_count]
diff --git a/model/gru_model.py b/model/gru_model.py
index acfa103..68e4611 100644
--- a/model/gru_model.py
+++ b/model/gru_model.py
@@ -44,6 +44,11 @@ def requant(acc, bias, scale, shift):
     return sat16(rhe((acc + bias) * scale, shift))
 
 
+def clipped(acc, bias, scale, shift):
+    value = rhe((acc + bias) * scale, shift)
+    return value != sat16(value)
+
+
 def pwl(q, base, slope):
     segment = (q >> 11) + 16
     offset = q - (segment - 16) * 2048
@@ -387,6 +392,7 @@ class Engine:
         self.state = [[0] * layer.hidden for _ in range(ROWS)]
         self.counters = Counters()
         self.defined = False
+        self.saturated = False
 
     def resize(self, layer):
         # Treat the state as stale after a size change, so every row must start again
@@ -399,6 +405,7 @@ class Engine:
         # Return the state-out words of one frame, or [] for an idle step
         layer = self.layer
         H, X = layer.hidden, layer.inputs
+        self.saturated = False
         if frame.active == 0:
             return []
 
@@ -424,6 +431,12 @@ class Engine:
         acc_nx = x @ layer.Wn.T
         acc_nh = a @ layer.Un.T
 
+        # Saturation status, from the active rows only
+        sums = ((acc_r, layer.br, gates.r), (acc_z, layer.bz, gates.z),
+                (acc_nx, layer.bnx, gates.nx), (acc_nh, layer.bnh, gates.nh))
+        self.saturated = any(clipped(int(acc[s, j]), bias[j], gate.scale, gate.shift)
+                             for acc, bias, gate in sums for s in frame.rows() for j in range(H))
+
         # Gate unit
         new = [[0] * H for _ in range(ROWS)]
         for s in frame.rows():
@@ -459,6 +472,9 @@ def selfcheck():
     expect("C=4 H=128 merged", has_merged_group(128, 4), False)
     expect("sigmoid table ends", (tables.SIGMOID_BASE[0], tables.SIGMOID_BASE[16]), (5, 8192))
     expect("tanh table ends", (tables.TANH_BASE[0], tables.TANH_BASE[16]), (-16384, 0))
+    expect("clip edges", [clipped(v, 0, 1, 0) for v in (32767, 32768, -32768, -32769)], [False, True, False, True])
+    expect("clip after rounding", [clipped(v, 0, 1, 1) for v in (65533, 65534, 65535, -65537, -65538)],
+           [False, False, True, False, True])
     for columns in range(3, 7):
         expect(f"C={columns} within limit at 128",
                step_cycles(128, 128, columns) <= step_limit(columns), True)
