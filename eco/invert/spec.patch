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
 
@@ -170,3 +175,67 @@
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
+     - The workload run (INVERT on lanes 1 and 3, then CTRL = 0x0001) and
+       the disabled_lane run (a CTRL write with INVERT set), which check
+       that the pins stay complemented.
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
 
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -949,3 +949,80 @@
        (``u_clock_ctrl.u_dsm_reset_sync``,
        ``u_clock_ctrl.u_host_reset_sync``,
        ``u_laneN.u_lane_clocks.u_reset_sync``)
+
+12. Transmit polarity change (release 1.1)
+==========================================
+
+Boards that wire a lane's laser-driver data pair with swapped polarity
+need that lane's bits complemented at the chip. The change is made as an
+ECO on the layouts of release 1.0. The released RTL, constraints and
+layout scripts are kept, so that release 1.0 still builds, and the change
+is a set of patches in ``eco/invert`` that make applies to a copy, with a
+script on each level's released routed database.
+
+12.1 Function
+-------------
+
+Each lane gains the register TX_CTRL at the free address 0x03, whose bit 0
+is INVERT (Interface specification, section 6.1). It is a register of its
+own, so that host software of release 1.0, which writes CTRL to set RUN,
+never clears it. Like every lane register it has a shadow and an active
+copy, the active copy loads at a sample boundary, and both return to 0
+while the lane is disabled. The active INVERT is XORed with the bit where
+it enters ``tx_pack``, ahead of both the earlier-bit register and the data
+registers, so the data pins stay on registers and the output relations of
+section 5 are unchanged.
+
+12.2 Lane ECO
+-------------
+
+The lane gains two scan flops (shadow and active INVERT), the decode of
+address 0x03 with the write strobe, the boundary select, two multiplexers
+and the XOR, 11 cells in all. The ECO script finds the registers that these
+read by name in the released database and places each new cell in place of
+fill cells whose widths add up to its own, beside the registers that it
+reads, so no released cell moves. The two flops are clocked from the
+ungated lane clock of the register slave, never from a stage gate, so the
+active copy loads while RUN is 0.
+
+The lane's clock leaves and its scan-enable tree were built to the kit's
+fanout limit of 8, so the script takes each new clock, scan-enable, reset
+and data load from a driver that has room for it, found by query, and adds
+a leaf buffer on the parent net where no leaf within 60 um has room. The
+two flops join chain 0 of the lane after the register-slave flop nearest
+to them, which makes that chain two bits longer, and the chain table is
+written again.
+
+The chip routes its own signals on free Metal2 to Metal5 tracks over the
+lanes. The script reads the chip's released wires over all four lane
+instances, maps them into the lane's frame (lanes 0 and 1 are mirrored
+about the x axis) and makes them routing obstructions while only the new
+and changed nets are routed. A check then compares every lane shape that
+the ECO added with those chip wires and stops on any that comes within the
+layer's spacing of one, unless the chip wire lands on a pin of that same
+net. Timing is repaired on extracted parasitics, in functional mode at the
+slow and fast corners and in scan shift at the fast corner, with the 0.1 ns
+hold margin of the release's repair stage. Repair may only add buffers,
+which also take the place of fill. The script stops on router markers,
+antennas, open nets and any slew, capacitance or fanout violation.
+
+12.3 Chip ECO
+-------------
+
+The chip's top is not touched. Its released routed layout is read with the
+ECO lane's abstract, and the top keeps its netlist, clock tree, placement,
+wiring, pins and outline. The lane's pins, pin order and outline are kept,
+so the chip's routes to them are unchanged. The GDS is merged again with
+the new lane GDS, which carries its own fill.
+
+12.4 Sign-off
+-------------
+
+Each level's ECO has a sign-off configuration of its own, which includes
+the level's locked limits and names the patched RTL, the netlist that the
+release synthesis script gives for it, and the ECO layout. Its frozen
+table compares the ECO layout with the released one. The lane keeps every
+released cell in place, with its pins, pin order and outline, and adds at
+most 40 cells, buffers included. The chip keeps its whole top. The lane
+must give ``SIGNOFF PASS``, and the chip must pass or stay open only on the
+whole design's mutation bar, which the ECO does not touch.
