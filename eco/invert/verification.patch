--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -290,6 +290,76 @@
                           phase of the sample period
 ========================  ====================================================
 
+3.1 Transmit polarity
+---------------------
+
+INVERT of register TX_CTRL is checked at the pins inside four of the
+existing runs, so the sign-off bench keeps its twelve runs. The checks are
+listed below. The testbench notes the clock edge at which each lane's
+input register takes a TX_CTRL write, from the lane's configuration port,
+and uses it as a time reference only. The shadow loads one edge later, the
+write reaches the active copy at the first boundary taken at that edge or
+later, and the change must then appear at the pins exactly at bit
+b[64k - 105] of that boundary k (Interface specification, section 6.1).
+
+=============  ===============================================================
+Run            Checks
+=============  ===============================================================
+workload       Lanes 1 and 3 get INVERT and then a CTRL write of 0x0001. Their
+               streams must equal the complement of the model's, and
+               ``lane_bits_per_cycle`` counts the complemented bits that
+               agree.
+reset_host     INVERT is set on lanes 1 and 3 while they play, at its exact
+               bit. After ``rst_host_n`` alone, lane 1's stream must restart
+               complemented, and lane 3, at RUN 0, must send only ones.
+lane_restart   INVERT is set while lane 2 plays, at its exact bit. The pins
+               stay at 0 while the lane is off, and the first 107 bits after
+               the enable must be 0, since the enable clears INVERT.
+disabled_lane  TX_CTRL writes to disabled lanes, and those queued ahead of
+               an enable, are discarded. On every lane INVERT is set and
+               cleared at RUN 0 and at RUN 1, each at its exact bit. A CTRL
+               write must leave it set, RUN 0 with INVERT set must send 1 on
+               both pins, and a disable and enable must clear it. A
+               ``rst_dsm_n`` released in the other phase of the divider then
+               moves the pairs against the sample grid, and the run fails
+               unless the changes at RUN 0 include one inside a pair and one
+               between two pairs.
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
+queued TX_CTRL write after the enable. Further bad inputs and their first
+failing lines are listed below.
+
+==============================================  ==================================================
+Bad input                                       Failure
+==============================================  ==================================================
+active INVERT loaded one boundary late          ``lane 2 changes polarity at b[1367], 83 cycles
+                                                after the write reached the lane, not at b[1303]
+                                                (k = 22)``, in disabled_lane, lane_restart and
+                                                reset_host
+``rst_host_n`` clears both INVERT copies        ``lane 3 sends 256 zeros in 256 bits at RUN 0
+                                                after rst_host_n``
+``rst_dsm_n`` released in the same phase        ``of the changes at RUN 0, 0 fell inside a pair
+                                                and 12 between two; both are needed``
+active INVERT loaded in every cycle             ``changes polarity at b[1288], 49 bits after
+                                                b[64k - 105]``
+XOR on the later bit of a pair only             the workload stream is not found
+==============================================  ==================================================
+
+A design that loads INVERT one boundary early can differ only for a write
+that reaches the lane in the boundary cycle itself. No write of the
+testbench does, since writes reach a lane 3, 8 or 16 cycles before a
+boundary, offsets that the host link's gaps and the lane enable fix, so
+such a design passes. The workload run checks the complemented stream
+but not the bit at which its change took effect.
+
 4. Seen to fail
 ===============
 
@@ -687,3 +757,22 @@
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
