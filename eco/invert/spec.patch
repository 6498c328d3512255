--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -236,6 +236,7 @@
 0x00       CTRL           [0]     0         RUN: 1 runs the datapath
 0x01       CARRIER_EN     [3:0]   0xF       bit c adds local carrier c to the composite
 0x02       OVL_LIMIT      [7:0]   0x20      noise-shaper overload count; 0 disables
+0x03       TX_CTRL        [0]     0         INVERT: 1 complements the output bits
 0x08 + c   NCO_FREQ       [15:0]  0x0000    carrier c frequency word, two's complement
 0x10       NS_B           [11:0]  datapath  noise-shaper input coefficient
 0x11..14   NS_A1..NS_A4   [11:0]  datapath  noise-shaper feedback coefficients
@@ -261,9 +262,9 @@
 While RUN is 1, lane N produces one bit per ``clk_dsm`` cycle. Each pair
 of bits, the earlier on ``txN_data[0]`` and the later on
 ``txN_data[1]``, is sent in one ``clk_tx`` cycle. While RUN is 0 the lane
-sends 0 on both data pins. ``txN_clk`` runs whenever lane N is enabled,
-and is 0 while it is disabled. The data pins change only on the rising
-edge of ``txN_clk``.
+sends 0 on both data pins, or 1 while INVERT is set (section 6.1).
+``txN_clk`` runs whenever lane N is enabled, and is 0 while it is
+disabled. The data pins change only on the rising edge of ``txN_clk``.
 
 The bit stream of a lane starts afresh at every playout start (section
 7.1): the lane clears its datapath state, and the bits from that point are
@@ -271,6 +272,52 @@
 point, after a fixed latency. The throughput is one bit per lane every
 ``clk_dsm`` cycle and one sample per carrier every 64 cycles.
 
+6.1 Transmit polarity
+---------------------
+
+INVERT (register TX_CTRL) serves boards that wire a lane's laser-driver
+data pair with swapped polarity. While the active INVERT is 1, every bit
+that the lane sends is the complement of the bit that it would send with
+INVERT at 0. The zeros sent while RUN is 0 are complemented too, so an
+enabled lane at RUN 0 with INVERT at 1 sends 1 on both data pins. A
+disabled lane sends 0 on both data pins, whatever INVERT held.
+``txN_clk``, the throughput, the latency and the output timing of section
+2 are the same for either polarity.
+
+TX_CTRL is a register of its own, so a write of CTRL leaves INVERT as it
+is. Like every lane register, INVERT returns to 0 whenever the lane is
+disabled, and it must be written again after each enable.
+
+The active INVERT is loaded at a sample boundary, as every lane register
+is (section 5.3), and a write in the cycle of a boundary reaches the
+active copy at the next boundary. A change takes effect at a fixed bit of
+the stream. Bits are counted from the start of the stream, which is a
+playout start or the boundary at which RUN became 1, and b[0] is the
+first bit of the new stream. Sample boundaries fall every 64 ``clk_dsm``
+cycles from the boundary of that start and are numbered k = 0, 1, 2 and
+so on. A change loaded at boundary k applies from bit b[64k - 105] on,
+and every earlier bit keeps the old polarity. The polarity of a running
+stream therefore changes only between b[n - 1] and b[n] with
+n = 64k - 105, which is n = 23 modulo 64. A change loaded at the start's
+own boundary (k = 0) applies to b[0] and to every bit after it.
+
+The offset of 105 bits holds for four carriers per lane and is 16 bits
+smaller for each carrier less. It is the lane's latency of 107 cycles from
+the sample with ``in_first`` at its port to the stream's first bit at the
+output registers (datapath specification, section 3), less the two cycles
+that the boundary sample takes to load the active copy. The first bit with
+the new polarity is thus the first bit that the output registers take
+after the boundary.
+
+Because 64k - 105 is odd, the pin that carries b[0] decides whether a
+pair straddles the change. When b[0] is sent on ``txN_data[0]``, one
+``clk_tx`` cycle sends b[n - 1] with the old polarity on ``txN_data[0]``
+and b[n] with the new polarity on ``txN_data[1]``. When b[0] is sent on
+``txN_data[1]``, the change falls between two pairs. While RUN is 0 the
+change takes effect at the same point after the boundary, and a pair that
+straddles it carries the old level on ``txN_data[0]`` and the new level on
+``txN_data[1]``.
+
 7. Operation
 ============
 
