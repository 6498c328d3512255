--- a/model/lane.py
+++ b/model/lane.py
@@ -17,6 +17,7 @@
 CARRIER_EN = 0x01
 OVL_LIMIT = 0x02
 TX_CTRL = 0x03
+TX_IDLE = 0x04
 NCO_FREQ = 0x08
 NS_B = 0x10
 NS_A1 = 0x11
@@ -28,14 +29,20 @@
     "NS_C1": NS_C1, "NS_C2": NS_C1 + 1, "NS_C3": NS_C1 + 2,
 }
 
-FIELD_MASKS = {CTRL: 0x1, CARRIER_EN: 0xF, OVL_LIMIT: 0xFF, TX_CTRL: 0x1}
+FIELD_MASKS = {CTRL: 0x1, CARRIER_EN: 0xF, OVL_LIMIT: 0xFF, TX_CTRL: 0x1, TX_IDLE: 0x1}
 
 # INVERT loaded at boundary k reaches bits from 64k - INVERT_OFFSET on
 INVERT_OFFSET = 105 - 16 * (4 - LANE_CARRIERS)
 
+# Release 1.5: IDLE loaded at boundary k reaches bits from 64k - INVERT_OFFSET
+# on, as INVERT does. A RUN stop loaded at boundary k keeps b[64k -
+# INVERT_OFFSET] as the last stream bit, and a playout start that cuts a
+# running stream forces b[-PLAYOUT_GAP] to b[-1] to zero.
+PLAYOUT_GAP = INVERT_OFFSET - 2
+
 
 def reset_registers():
-    registers = {CTRL: 0, CARRIER_EN: 0xF, OVL_LIMIT: 0x20, TX_CTRL: 0}
+    registers = {CTRL: 0, CARRIER_EN: 0xF, OVL_LIMIT: 0x20, TX_CTRL: 0, TX_IDLE: 0}
     for c in range(LANE_CARRIERS):
         registers[NCO_FREQ + c] = 0
     for name, address in NOISE_SHAPER_ADDRESSES.items():
@@ -95,3 +102,43 @@
         sent.append(bit ^ invert)
     return sent
 
+
+def last_stream_bit(boundary):
+    # last decided bit of a stream whose RUN stop is loaded at boundary k
+    return SAMPLE_CYCLES * boundary - INVERT_OFFSET
+
+
+def pattern_bit(n, first_pin=0):
+    # the idle pattern puts 0 on txN_data[0] and 1 on txN_data[1];
+    # first_pin is the pin that carries b[0]
+    return (n + first_pin) & 1
+
+
+def sent_bits(bits, forced, first=0, first_pin=0, idle_changes=(), invert_changes=(), idle=0, invert=0):
+    # Pin bits for b[first] onward. bits[i] is b[first + i] and forced[i] is
+    # true where the noise shaper forces that bit to zero. changes:
+    # (boundary, value) in boundary order, applied as INVERT's are.
+    sent = []
+    idle_pending = list(idle_changes)
+    invert_pending = list(invert_changes)
+    for i, bit in enumerate(bits):
+        n = first + i
+        while idle_pending and first_inverted_bit(idle_pending[0][0]) <= n:
+            idle = idle_pending.pop(0)[1] & 1
+        while invert_pending and first_inverted_bit(invert_pending[0][0]) <= n:
+            invert = invert_pending.pop(0)[1] & 1
+        if forced[i]:
+            bit = pattern_bit(n, first_pin) if idle else 0
+        sent.append(bit ^ invert)
+    return sent
+
+
+def stream_forced(bits, before, stop=None, after=0):
+    # before forced zeros ahead of b[0], the stream up to the last bit of a
+    # RUN stop loaded at boundary stop (or whole), then after forced zeros;
+    # returns the bits and the forced flags from b[-before] on
+    if stop is not None:
+        bits = bits[:last_stream_bit(stop) + 1]
+    padded = [0] * before + list(bits) + [0] * after
+    forced = [True] * before + [False] * len(bits) + [True] * after
+    return padded, forced
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -218,6 +218,83 @@
     assert lane.invert_bits(bits, [(3, 1)], invert=1) == [1 - bit for bit in bits]
 
 
+def test_idle_register():
+    registers = lane.reset_registers()
+    assert registers[lane.TX_IDLE] == 0 and lane.TX_IDLE == 0x04
+    lane.write_register(registers, lane.TX_CTRL, 0xFFFF)
+    assert registers[lane.TX_IDLE] == 0 and registers[lane.TX_CTRL] == 1
+    lane.write_register(registers, lane.TX_IDLE, 0xFFFF)
+    assert registers[lane.TX_IDLE] == 1
+    others = [address for address in registers if address != lane.TX_IDLE]
+    for address in others:
+        lane.write_register(registers, address, 0xFFFE)
+    assert registers[lane.TX_IDLE] == 1
+    lane.write_register(registers, lane.TX_IDLE, 0x0002)
+    assert registers[lane.TX_IDLE] == 0
+    assert lane.reset_registers()[lane.TX_IDLE] == 0
+
+
+def test_idle_keeps_stream():
+    registers = lane.reset_registers()
+    registers[lane.CARRIER_EN] = 0x1
+    samples = [[(700, -300)] * 64] + [[(0, 0)] * 64] * 3
+    plain = lane.lane_bits(samples, registers, 1024)
+    lane.write_register(registers, lane.TX_IDLE, 1)
+    assert lane.lane_bits(samples, registers, 1024) == plain
+
+
+def test_idle_pattern():
+    assert [lane.pattern_bit(n) for n in range(-3, 3)] == [1, 0, 1, 0, 1, 0]
+    assert [lane.pattern_bit(n, 1) for n in range(0, 4)] == [1, 0, 1, 0]
+    bits = [int(n % 3 == 0) for n in range(600)]
+
+    # IDLE 0 is release 1.4: forced bits are 0, or 1 with INVERT
+    padded, forced = lane.stream_forced(bits, lane.INVERT_OFFSET, stop=5, after=40)
+    assert lane.sent_bits(padded, forced, -lane.INVERT_OFFSET) == padded
+    assert lane.sent_bits(padded, forced, -lane.INVERT_OFFSET, invert=1) == [1 - bit for bit in padded]
+
+    # IDLE 1 at a RUN start and stop: pattern up to b[-1], the stream from
+    # b[0] to b[64k - 105], the pattern from b[64k - 104]
+    first = -lane.INVERT_OFFSET
+    sent = lane.sent_bits(padded, forced, first, idle=1)
+    last = lane.last_stream_bit(5)
+    assert last == 215
+    for i, bit in enumerate(sent):
+        n = first + i
+        expected = lane.pattern_bit(n) if n < 0 or n > last else bits[n]
+        assert bit == expected
+    assert lane.sent_bits(padded, forced, first, idle=1, invert=1) == [1 - bit for bit in sent]
+    assert lane.sent_bits(padded, forced, first, first_pin=1, idle=1)[:4] == [0, 1, 0, 1]
+
+
+def test_idle_changes():
+    bits = [int(n % 3 == 0) for n in range(300)]
+    first = -lane.INVERT_OFFSET
+    padded, forced = lane.stream_forced(bits, lane.INVERT_OFFSET, stop=3, after=200)
+    stop = lane.last_stream_bit(3) + 1
+
+    # a change loaded while streaming shows only in forced bits after the stop
+    sent = lane.sent_bits(padded, forced, first, idle_changes=[(2, 1)])
+    assert sent[:stop - first] == padded[:stop - first]
+    assert sent[stop - first:] == [lane.pattern_bit(n) for n in range(stop, stop + 200)]
+
+    # while idle, a change takes effect at b[64k - 105], as INVERT's does
+    sent = lane.sent_bits(padded, forced, first, idle_changes=[(4, 1), (6, 0)], idle=0)
+    changed = [first + i for i in range(len(sent)) if sent[i] != padded[i]]
+    assert all(lane.first_inverted_bit(4) <= n < lane.first_inverted_bit(6) for n in changed)
+    assert changed[0] == lane.first_inverted_bit(4) and changed[-1] == lane.first_inverted_bit(6) - 2
+
+    # a playout start that cuts a stream forces b[-103] to b[-1]
+    assert lane.PLAYOUT_GAP == 103
+    old = [1] * 50
+    new = [1] * 50
+    playout = old + [0] * lane.PLAYOUT_GAP + new
+    flags = [False] * 50 + [True] * lane.PLAYOUT_GAP + [False] * 50
+    sent = lane.sent_bits(playout, flags, -50 - lane.PLAYOUT_GAP, idle=1)
+    assert sent[50:50 + lane.PLAYOUT_GAP] == [lane.pattern_bit(n) for n in range(-lane.PLAYOUT_GAP, 0)]
+    assert sent[:50] == old and sent[-50:] == new
+
+
 def commit_times(period, frames, offset=10):
     return [offset + math.floor(period * n) for n in range(frames)]
 
