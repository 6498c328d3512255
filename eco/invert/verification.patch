--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -290,6 +290,87 @@
                           phase of the sample period
 ========================  ====================================================
 
+3.1 Transmit polarity
+---------------------
+
+INVERT of register TX_CTRL is checked at the pins inside four of the
+existing runs, so the sign-off bench keeps its twelve runs. The testbench
+takes its time reference from the host pins alone. A TX_CTRL write can
+reach the lane no earlier than the first ``clk_dsm`` edge after the
+``clk_host`` edge that samples its CRC word, and no later than 16
+``clk_host`` cycles after it reaches the head of the write queue
+(Interface specification, section 4.2), that is 16 cycles after its CRC
+word or after the delivery bound of the packet ahead of it in the same
+gap. The shadow takes the write one edge after the lane's input register,
+and the active copy loads at the next boundary (sections 5.3 and 6.1). The
+change must appear at b[64k - 105] of a boundary k that some edge in this
+window allows. The window spans 32 to 58 ``clk_dsm`` cycles, so either one
+k is allowed and is matched exactly, or two neighbouring k are allowed and
+either is accepted. The checks are listed below.
+
+=============  ===============================================================
+Run            Checks
+=============  ===============================================================
+workload       Lanes 1 and 3 get INVERT and then a CTRL write of 0x0001. Their
+               streams must equal the complement of the model's, and
+               ``lane_bits_per_cycle`` counts the complemented bits that
+               agree.
+reset_host     INVERT is set on lanes 1 and 3 while they play, at its bit.
+               After ``rst_host_n`` alone, lane 1's stream must restart
+               complemented, and lane 3, at RUN 0, must send only ones.
+lane_restart   INVERT is set while lane 2 plays, at its bit. The pins
+               stay at 0 while the lane is off, and the first 107 bits after
+               the enable must be 0, since the enable clears INVERT.
+disabled_lane  TX_CTRL writes to disabled lanes, and those queued ahead of
+               an enable, are discarded. On every lane INVERT is set and
+               cleared at RUN 0 and at RUN 1, each at its bit. A CTRL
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
+active INVERT loaded two boundaries late        ``lane 2 changes polarity at b[1431], 159 cycles
+                                                after the write's first possible edge, not at
+                                                b[1303] or b[1367]``, in lane_restart
+``rst_host_n`` clears both INVERT copies        ``lane 3 sends 256 zeros in 256 bits at RUN 0
+                                                after rst_host_n``
+``rst_dsm_n`` released in the same phase        ``of the changes at RUN 0, 0 fell inside a pair
+                                                and 12 between two; both are needed``
+active INVERT loaded in every cycle             ``changes polarity at b[1288], 49 bits after
+                                                b[64k - 105]``
+XOR on the later bit of a pair only             the workload stream is not found
+==============================================  ==================================================
+
+The rows other than the first come from an earlier version of these
+checks, which took its time reference inside the design, and were not run
+again with this one. Each lane's sample boundaries keep a fixed phase to
+the host link's gaps, so in every run of the sign-off seeds the window of
+every write crosses a boundary and two k are accepted. The patched RTL
+changes at the earlier k in all of them. A design that loads the active
+INVERT one boundary late therefore changes at the later k and passes
+every run; it would fail only for a write whose window holds no boundary,
+and the host link's gaps give no such write. A design that loads one
+boundary early can differ only for a write taken in the boundary cycle
+itself, and no write of the testbench is. The workload run checks the
+complemented stream but not the bit at which the change took effect.
+
 4. Seen to fail
 ===============
 
@@ -687,3 +768,22 @@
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
