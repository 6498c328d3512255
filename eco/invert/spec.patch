--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -18,6 +18,11 @@
 finding is listed below with its failing case, its severity, the fix now
 in the plan or the specification, and the test or run that covers it.
 
+The transmit-polarity change, made after release 1.0 as an ECO on the
+released layouts, was reviewed once in the same way. Its plan (the plan's
+section on the transmit-polarity change) was read against the released
+design and its documents, which gave five more cases (E1 to E5).
+
 1. Findings
 ===========
 
@@ -170,3 +175,66 @@
        instance (``reset_mux``), in the reset synchronisers of both
        levels and on the lanes' resets.
      - crossings check, both modes.
+   * - E1
+     - The lane's abstract blocks Metal2 to Metal5 only where the lane has
+       shapes, and the chip routes its signals on the free tracks over the
+       lanes. An ECO that routes every net of a new cell afresh can put
+       lane wires on those tracks, near the pin edge where chip wires reach
+       the Metal4 pins. Under a frozen chip wire that is a short or spacing
+       fault in any of the four copies, which only chip DRC and LVS show,
+       at the end.
+     - high
+     - The lane ECO reads the chip's released wires over all four lane
+       instances, mapped into the lane's frame (two of them mirrored), and
+       routes only new and changed connections around them. It stops if a
+       new lane shape touches one.
+     - The lane ECO script's own stop on a touched chip wire, seen to fail
+       once; DRC and LVS of the chip's ECO layout.
+   * - E2
+     - The equivalence check compares the final netlist with the
+       synthesised one, and gate simulation runs the testbench on it.
+       Against the release 1.0 netlist the two new flops have no
+       counterpart and the earlier-bit register of ``tx_pack`` takes a
+       different next state, so both checks fail.
+     - high
+     - The patched RTL is synthesised by the release synthesis script, and
+       both ECO configurations name that netlist.
+     - Equivalence, RTL and gate-simulation checks of both ECO
+       configurations (``signoff/lane_invert.toml``,
+       ``signoff/chip_invert.toml``).
+   * - E3
+     - Nearly every leaf of the lane's scan-enable tree (381 buffers for
+       2,652 scan enables and 6 gate test pins) drives 8 loads, the kit's
+       fanout limit, and the clock leaves stand at 8 as well. Two new scan
+       flops on the nearest leaves give a fanout of 9 or 10, which the
+       timing repair does not check and the sign-off electrical check
+       fails.
+     - high
+     - The ECO finds drivers with spare fanout by query and adds a leaf
+       buffer where none has room. It stops on any fanout, slew or
+       capacitance violation. The new flops are clocked from the ungated
+       lane clock of the other lane registers.
+     - Electrical and clock checks of the lane's sign-off on the ECO
+       layout; the ECO script's own stop on fanout, slew or capacitance
+       violations.
+   * - E4
+     - The pending file lists the whole-design mutation bar under the chip
+       configuration's name. The ECO changes none of the six survivors'
+       logic, so the chip's ECO configuration fails on that bar and
+       ``make signoff`` fails.
+     - medium
+     - The pending file lists the bar under the chip ECO configuration's
+       name too, with its figure and reasons. New survivors of a changed
+       draw get better tests.
+     - The pending row under the chip ECO configuration's name, run in the
+       clean-checkout ``make signoff``.
+   * - E5
+     - With INVERT as bit 1 of CTRL, every CTRL write would set it. Host
+       software that configures a lane and then writes CTRL = 0x0001 to
+       set RUN would load INVERT = 0 at the same boundary, so a board with
+       a swapped pair would get the whole stream uninverted.
+     - medium
+     - INVERT is bit 0 of a register of its own, TX_CTRL at the free
+       address 0x03, so a CTRL write never touches it.
+     - Testbench check that sets INVERT, writes CTRL and checks that the
+       pins stay complemented.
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
+after the active copy has loaded.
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
 
