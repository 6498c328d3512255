--- a/model/lane.py
+++ b/model/lane.py
@@ -16,6 +16,7 @@
 CTRL = 0x00
 CARRIER_EN = 0x01
 OVL_LIMIT = 0x02
+TX_CTRL = 0x03
 NCO_FREQ = 0x08
 NS_B = 0x10
 NS_A1 = 0x11
@@ -27,11 +28,14 @@
     "NS_C1": NS_C1, "NS_C2": NS_C1 + 1, "NS_C3": NS_C1 + 2,
 }
 
-FIELD_MASKS = {CTRL: 0x1, CARRIER_EN: 0xF, OVL_LIMIT: 0xFF}
+FIELD_MASKS = {CTRL: 0x1, CARRIER_EN: 0xF, OVL_LIMIT: 0xFF, TX_CTRL: 0x1}
+
+# INVERT loaded at boundary k reaches bits from 64k - INVERT_OFFSET on
+INVERT_OFFSET = 105 - 16 * (4 - LANE_CARRIERS)
 
 
 def reset_registers():
-    registers = {CTRL: 0, CARRIER_EN: 0xF, OVL_LIMIT: 0x20}
+    registers = {CTRL: 0, CARRIER_EN: 0xF, OVL_LIMIT: 0x20, TX_CTRL: 0}
     for c in range(LANE_CARRIERS):
         registers[NCO_FREQ + c] = 0
     for name, address in NOISE_SHAPER_ADDRESSES.items():
@@ -72,5 +76,22 @@
     composite = carrier_composite(carrier_samples, registers, clamps)
     w = cic.interpolate(composite, count)
     r = upmix.upmix(w)
-    return noise_shaper.run(r, noise_shaper_codes(registers), registers[OVL_LIMIT], record)
+    bits = noise_shaper.run(r, noise_shaper_codes(registers), registers[OVL_LIMIT], record)
+    return invert_bits(bits, [], registers[TX_CTRL])
+
+
+def first_inverted_bit(boundary):
+    # boundary k counts from the stream start's own boundary, k = 0
+    return SAMPLE_CYCLES * boundary - INVERT_OFFSET
+
+
+def invert_bits(bits, changes, invert=0):
+    # changes: (boundary, INVERT) in boundary order; invert holds before them
+    sent = []
+    pending = list(changes)
+    for n, bit in enumerate(bits):
+        while pending and first_inverted_bit(pending[0][0]) <= n:
+            invert = pending.pop(0)[1] & 1
+        sent.append(bit ^ invert)
+    return sent
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -183,6 +183,41 @@
     assert lane.reset_registers()[lane.NS_B] == coefficients.NOISE_SHAPER_RESET["NS_B"]
 
 
+def test_invert_register():
+    registers = lane.reset_registers()
+    assert registers[lane.TX_CTRL] == 0
+    lane.write_register(registers, lane.TX_CTRL, 0xFFFF)
+    assert registers[lane.TX_CTRL] == 1
+    lane.write_register(registers, lane.CTRL, 0x0001)
+    lane.write_register(registers, lane.CTRL, 0x0000)
+    assert registers[lane.TX_CTRL] == 1 and registers[lane.CTRL] == 0
+    lane.write_register(registers, lane.TX_CTRL, 0x0002)
+    assert registers[lane.TX_CTRL] == 0
+    assert lane.reset_registers()[lane.TX_CTRL] == 0
+
+
+def test_invert_stream():
+    registers = lane.reset_registers()
+    registers[lane.CARRIER_EN] = 0x1
+    samples = [[(700, -300)] * 64] + [[(0, 0)] * 64] * 3
+    plain = lane.lane_bits(samples, registers, 1024)
+    lane.write_register(registers, lane.TX_CTRL, 1)
+    assert lane.lane_bits(samples, registers, 1024) == [1 - bit for bit in plain]
+
+
+def test_invert_boundary():
+    bits = [int(n % 3 == 0) for n in range(600)]
+    assert lane.first_inverted_bit(2) == 23
+    sent = lane.invert_bits(bits, [(2, 1), (5, 0), (6, 1)])
+    changed = [n for n in range(len(bits)) if sent[n] != bits[n]]
+    assert changed == list(range(23, 215)) + list(range(279, 600))
+    assert all(lane.first_inverted_bit(k) % 64 == 23 for k in range(1, 8))
+
+    # a change at the start's own boundary covers the whole stream
+    assert lane.invert_bits(bits, [(0, 1)]) == [1 - bit for bit in bits]
+    assert lane.invert_bits(bits, [(3, 1)], invert=1) == [1 - bit for bit in bits]
+
+
 def commit_times(period, frames, offset=10):
     return [offset + math.floor(period * n) for n in range(frames)]
 
