--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -290,6 +290,52 @@
                           phase of the sample period
 ========================  ====================================================
 
+3.1 Transmit polarity
+---------------------
+
+INVERT of register TX_CTRL is checked at the pins inside three of the
+existing runs, so the sign-off bench keeps its twelve runs. The checks are
+listed below. Each change of INVERT must take effect exactly at bit
+b[64k - 105] of its stream (Interface specification, section 6.1), and
+within one sample period and 32 ``clk_host`` cycles of the write.
+
+=============  ===============================================================
+Run            Checks
+=============  ===============================================================
+workload       Lanes 1 and 3 get INVERT and then a CTRL write of 0x0001. Their
+               streams must equal the complement of the model's, and
+               ``lane_bits_per_cycle`` counts the complemented bits that
+               agree.
+lane_restart   INVERT is set while lane 2 plays. Every bit around the change
+               is checked against the expected stream, the pins stay at 0
+               while the lane is off, and the first 107 bits after the
+               enable must be 0, since the enable clears INVERT.
+disabled_lane  TX_CTRL writes to disabled lanes, and those queued ahead of
+               an enable, are discarded. On every lane INVERT is set and
+               cleared at RUN 0 and at RUN 1, against the zero-input stream.
+               A CTRL write must leave it set, RUN 0 with INVERT set must
+               send 1 on both pins, and a disable and enable must clear it.
+=============  ===============================================================
+
+On the released RTL with the patched testbench, the workload,
+lane_restart and disabled_lane runs fail in both simulators, for example
+``lane_restart: INVERT set while lane 2 plays: lane 2 pins never follow
+INVERT = 1`` and ``RUN at 0 with INVERT set: lane 0 sends 0 ones in 256
+bits, expected 256``. The checks that a disable and enable clears INVERT
+and that a write to a disabled lane is discarded cannot fail there, since
+that RTL never inverts. They were seen to fail on a patched RTL without
+the reset of either INVERT register, and on a testbench that sends the
+queued TX_CTRL write after the enable. A copy whose active INVERT loads in
+every cycle failed at ``b[1288], 49 bits after b[64k - 105]``, and one
+with the XOR on the later bit of a pair only failed the workload stream.
+
+The time bound is loose, because the delay of a configuration write is
+not specified to the cycle. A design that loaded INVERT one boundary late
+would still change at a bit b[64k - 105] and pass. The pair that straddles
+a change at RUN 0 occurs only at seed 2, which ``make bench`` runs and the
+sign-off bench leaves out. INVERT kept across a ``rst_host_n`` alone is not
+tested.
+
 4. Seen to fail
 ===============
 
@@ -687,3 +733,22 @@
 synchroniser, and the specification gives no cycle for the pins' clear
 after it, so no test at the pins within the specification tells the two
 apart.
+
+5.4 Transmit-polarity ECO
+-------------------------
+
+The sign-off configurations of the ECO draw mutants from the patched
+design. At the chip the whole design's draw caught 24 of 30, with the same
+six survivors as release 1.0 (8, 13, 14, 24, 25 and 30, section 5.2).
+The draw moved by one mutant: number 22 is now ``bit_sent`` inverted in
+lane 1, which is new logic and was caught. The control draw caught 17 of
+20, with survivors 93, 100 and 105 as before, and gained number 107, the
+decode of address 0x03 stuck at 1 in lane 3, which the reset_dsm run
+caught. The lane's own draw caught 28 of 30 (survivors 7 and 22 as
+before) and 16 of 20 of its control draw (bar 14). Its new control
+survivor, 91, leaves the ``cic`` comb step uncleared. Its proof was set
+aside within its time limit in the released run and ran out of that limit
+on the patched lane, and section 5.3 gives why no pin shows it. No mutant
+in the new logic survived at either level. Coverage of ``lane_regs`` and
+``tx_pack`` is full at both levels.
+
