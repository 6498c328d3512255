--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -246,6 +246,8 @@
 0x01       CARRIER_EN     [3:0]   0xF       bit c adds local carrier c to the composite
 0x02       OVL_LIMIT      [7:0]   0x20      noise-shaper overload count; 0 disables
 0x03       TX_CTRL        [0]     0         INVERT: 1 complements the output bits
+0x04       TX_IDLE        [0]     0         IDLE: 1 sends forced zeros as the idle pattern
+                                            (release 1.5 only)
 0x08 + c   NCO_FREQ       [15:0]  0x0000    carrier c frequency word, two's complement
 0x10       NS_B           [11:0]  datapath  noise-shaper input coefficient
 0x11..14   NS_A1..NS_A4   [11:0]  datapath  noise-shaper feedback coefficients
@@ -253,6 +255,8 @@
 =========  =============  ======  ========  ======================================
 
 Writes to addresses of carriers at or above ``LANE_CARRIERS`` are ignored.
+TX_IDLE exists from release 1.5 on; in earlier releases address 0x04 is
+not listed, and a write to it is ignored.
 The coefficient code and its reset values are given in the datapath
 specification.
 
@@ -271,7 +275,8 @@
 While RUN is 1, lane N produces one bit per ``clk_dsm`` cycle. Each pair
 of bits, the earlier on ``txN_data[0]`` and the later on
 ``txN_data[1]``, is sent in one ``clk_tx`` cycle. While RUN is 0 the lane
-sends 0 on both data pins, or 1 while INVERT is set (section 6.1).
+sends 0 on both data pins, or 1 while INVERT is set (section 6.1), or, in
+release 1.5, the idle pattern while IDLE is set (section 6.2).
 ``txN_clk`` runs whenever lane N is enabled, and is 0 while it is
 disabled. The data pins change only on the rising edge of ``txN_clk``.
 
@@ -336,6 +341,95 @@
 straddles it carries the old level on ``txN_data[0]`` and the new level on
 ``txN_data[1]``.
 
+6.2 Idle pattern (release 1.5)
+------------------------------
+
+This section and register TX_IDLE belong to release 1.5 only.
+
+IDLE (register TX_IDLE) serves boards whose laser drivers are AC-coupled,
+or whose bias loop follows the mean optical power. A lane that is enabled
+but not streaming sends a constant level, which moves the bias, while a
+running stream has a mean of about one half. With IDLE set, the lane sends
+a pattern of that mean instead.
+
+The noise shaper forces its output bit to zero while it is cleared or not
+running. These forced zeros are:
+
+- every bit sent while RUN is 0;
+- the bits before b[0] of every stream, after a RUN start and after a
+  playout start (section 7.1);
+- the gap after a playout start that cuts a running stream, b[-103] to
+  b[-1] of the new stream;
+- every bit after the last stream bit of a RUN stop.
+
+Every other bit is a decision of the loop: a stream bit, b[0] onward,
+overload resets included. While the active IDLE is 1, every forced zero is
+sent as the idle pattern, which puts 0 on ``txN_data[0]`` and 1 on
+``txN_data[1]``, so the fiber carries 0, 1, 0, 1 at 122.88 Mb/s. A pattern
+bit is fixed by the pin that carries it, not by its place in a stream.
+While INVERT is also 1 the pattern is complemented, as every bit is
+(section 6.1), and the lane sends 1 on ``txN_data[0]`` and 0 on
+``txN_data[1]``. No stream bit depends on IDLE. With IDLE at 0 the lane
+behaves as in release 1.4: forced zeros are sent as 0, or as 1 while
+INVERT is 1. A disabled lane sends 0 on both data pins, whatever IDLE and
+INVERT held. ``txN_clk``, the throughput, the latency and the output timing
+of section 2 are the same with IDLE at 0 and at 1.
+
+TX_IDLE is a register of its own, for the reason that TX_CTRL is one: the
+registers are write-only and unlisted fields are ignored on write, so a
+write of CTRL or TX_CTRL, with any value, leaves IDLE as it is. Only a
+write of TX_IDLE to that lane loads it. Like every lane register, IDLE
+returns to 0 whenever the lane is disabled, and it must be written again
+after each enable.
+
+Bits are counted as in section 6.1, from b[0] of a stream, with the sample
+boundaries of its start numbered k = 0, 1, 2 and so on. With four carriers
+per lane the first and last pattern bits are these:
+
+======================================  ===================================
+Event                                   Bits at the pins
+======================================  ===================================
+RUN start (boundary 0)                  forced zeros up to b[-1], which
+                                        continue those of RUN 0; b[0] is
+                                        the first stream bit
+RUN stop loaded at boundary k           last stream bit b[64k - 105]; first
+                                        pattern bit b[64k - 104]
+playout start that cuts a running       last bit of the old stream b[-104];
+stream (boundary 0 of the new stream)   pattern bits b[-103] to b[-1]; b[0]
+                                        is the first bit of the new stream
+change of the active IDLE loaded at     applies from b[64k - 105] on, to
+boundary k                              the forced zeros among those bits
+======================================  ===================================
+
+The offsets are 16 bits smaller for each carrier less, as in section 6.1.
+The last stream bit of a stop is the first bit that a change of INVERT
+loaded at the same boundary reaches. The edge that loads RUN = 0 into the
+active copy also clears the noise shaper, whose output register takes its
+last decision at that edge, and the output registers take that decision
+one edge later as b[64k - 105]. A playout start reaches the shaper one
+cycle later, through its registered restart, so the old stream keeps one
+bit more, b[-104], and the gap is 103 bits long (0.84 us).
+
+Because 64k - 105 is odd, the last stream bit of a stop is on the other
+pin than b[0], and the first pattern bit on the same pin as b[0]. With
+INVERT at 0: when b[0] is sent on ``txN_data[0]``, the stop's last pair
+carries the last stream bit on ``txN_data[1]``, and the first pattern bit
+is the 0 of the next pair; when b[0] is sent on ``txN_data[1]``, the last
+stream bit is on ``txN_data[0]`` and the first pattern bit, a 1, completes
+its pair. At a playout start the old stream's last bit b[-104] is on the
+same pin as b[0], and the first pattern bit b[-103] on the other.
+
+A change of the active IDLE takes effect at the same bit as a change of
+INVERT loaded at the same boundary (section 6.1), and a write of TX_IDLE
+delivered at a fixed time (section 4.2) loads at the boundary given there.
+A change loaded while the lane streams changes no bit until the next
+forced zeros, at the next stop or playout start. While RUN is 0 the change
+takes effect at the same point after the boundary, and a pair that
+straddles it carries the old level on ``txN_data[0]`` and the new one on
+``txN_data[1]``. The pattern and the constant level of RUN 0 agree on
+``txN_data[0]``, so a change of IDLE at RUN 0 is seen on ``txN_data[1]``
+alone.
+
 7. Operation
 ============
 
