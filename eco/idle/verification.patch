--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -223,6 +223,10 @@
 ``+seed=2``                                        another ``clk_host`` phase.
 =================  =========  ========  =========  ============================================
 
+In release 1.5 both disabled_lane runs also carry the idle-pattern
+checks of section 3.2 after all of their earlier checks, which takes them
+to 460 us and 466 us of simulated time, so their watchdog is 600 us.
+
 ``make bench`` runs all fourteen in both simulators and fails if any run
 fails. The sign-off command takes at most twelve runs of a bench, so the
 bench lists in ``designs/chip.json`` and ``designs/lane.json`` leave out
@@ -392,6 +396,241 @@
 With the boundary at d + 12, a delivery up to six edges later than d + 5
 loads the same boundary and passes.
 
+3.2 Idle pattern (release 1.5)
+------------------------------
+
+IDLE of register TX_IDLE (Interface specification, section 6.2) is
+checked at the pins at the end of the disabled_lane run, at seeds 1 and 2,
+after every earlier check of that run, which stay as they were. No run is
+added, so the sign-off bench keeps its twelve runs.
+
+The checks follow every bit of all four lanes, from the first bit after
+the last release 1.4 check to the end of the run, against a schedule of
+levels: 0, the idle pattern, or a zero-input stream from a known b[0],
+each complemented where INVERT is set. A captured bit with an even index
+was sent on ``txN_data[0]``, so the pattern's bit is the index's lowest
+bit. Every TX_IDLE, TX_CTRL and CTRL write whose effect is checked is
+timed against the lane's grid as the INVERT writes of section 3.1 are, so
+it loads one known boundary k. The testbench then adds the change that the
+specification gives for it: TX_IDLE and TX_CTRL from b[64k - 105]; a RUN
+stop keeps b[64k - 105] as the last stream bit and sends the forced level
+from b[64k - 104]; a RUN start sends the forced level up to b[-1] and the
+zero-input stream from b[0], 105 bits after b[64k - 105] of the write's
+boundary. A playout start is found where a lane leaves its stream; its
+b[0] is the point of the lane's grid nearest 103 bits after that, and the
+lane must keep the old stream to b[-104], send the forced level from
+b[-103] to b[-1] and the zero-input stream afresh from b[0]. Any bit that
+differs fails the run with the bit, its place in the stream and the level
+that was due. The steps are these, on lanes 0 to 3, with INVERT set on
+lanes 1 and 3 in the first step and on every lane from the TX_CTRL step:
+
+===============================================  ==========================================
+Step (check name)                                What is compared
+===============================================  ==========================================
+IDLE set while streaming                         INVERT on lanes 1 and 3 at its bit, then
+                                                 IDLE on every lane while the zero-input
+                                                 streams run; no stream bit changes
+IDLE at a playout start                          the read side's first playout start after
+                                                 the last enable, 32 frames on, cuts every
+                                                 stream: old stream to b[-104], pattern
+                                                 (complemented on lanes 1 and 3) from b[-103]
+                                                 to b[-1], new stream from b[0]; the run
+                                                 fails if the start came before IDLE took
+                                                 effect
+IDLE at a RUN stop                               last stream bit b[64k - 105], pattern from
+                                                 b[64k - 104], on four lanes
+IDLE cleared while idle, and kept on the lanes   lanes 0 and 1 go from the pattern to 0 and
+not written                                      from its complement to 1 at b[64k - 105];
+                                                 lanes 2 and 3, which see the same address
+                                                 and data on the shared register bus, keep
+                                                 the pattern
+IDLE kept through writes of loop codes           NS_A1 to NS_C3 written on every lane at
+                                                 RUN 0 change no pin
+IDLE at a RUN start                              0 (lane 0), 1 (lane 1), the pattern (lane 2)
+                                                 and the complemented pattern (lane 3) up to
+                                                 b[-1], the stream of the written codes from
+                                                 b[0]
+IDLE changed while streaming                     IDLE set on lane 0 and cleared on lane 2
+                                                 while they stream; no stream bit changes
+RUN stop after IDLE changed while streaming      lane 0 stops into the pattern, lane 2 into
+                                                 0, lane 1 into 1 and lane 3 into the
+                                                 complemented pattern
+IDLE set while idle, IDLE cleared while idle     lane 1, with INVERT set, goes from 1 to the
+                                                 complemented pattern and back, each at its
+                                                 bit
+TX_CTRL written with 0xFFFF                      INVERT changes on lanes 0 and 2 at its bit;
+                                                 lane 2, with IDLE at 0, sends 1, not the
+                                                 pattern; IDLE stays on every lane
+IDLE kept through writes of other registers      CTRL (on lanes 0 and 3 alone, where bit 0
+                                                 at 0 keeps RUN at 0), CARRIER_EN,
+                                                 OVL_LIMIT, NCO_FREQ 0 to 3, NS_B to NS_C3,
+                                                 0x07, and the other addresses one bit away
+                                                 from 0x04 (0x05, 0x06, 0x0C, 0x24, 0x44,
+                                                 0x84), with bit 0 the opposite of each
+                                                 lane's IDLE and the other bits drawn,
+                                                 change no pin
+IDLE before a disable, IDLE after a disable and  lanes 0 and 3, with IDLE at 1, are
+enable, IDLE on lanes 1 and 2 while lanes 0 and  disabled: their pins must be 0 at every
+3 restart                                        ``clk_host`` edge for two frames, and after
+                                                 the enable 256 bits at RUN 0 must all be 0;
+                                                 lanes 1 and 2 keep their levels throughout
+===============================================  ==========================================
+
+The runs confirm the positions of the specification at every stop, start
+and change: at the playout start every lane left its stream at b[-103]
+at both seeds. With the reset codes the zero-input stream repeats every
+32 bits, so b[64k - 105] has the same value at every k, and in one of the
+two phases of the pairs it equals the pattern bit there. A select one
+cycle early would then pass every stop. The run therefore draws loop codes
+(at most 256 draws) whose stream has a quarter to three quarters ones and
+whose b[64k - 105] differs from the pattern bit at every k from 8 to 47 on
+every lane, and writes them before the RUN start. It counts the stops
+where the last stream bit differs from the pattern bit, the places where a
+select one cycle early would change a bit and those where one a cycle late
+would, and fails if any count is 0. At seed 1 the counts are 6, 12 and 6,
+at seed 2 they are 2, 6 and 6.
+
+The checks add about 100 us of simulated time to each disabled_lane run.
+The wall times below are from ``make bench`` on the patched tree, next to
+a run of the same command on the patched RTL with release 1.4's testbench
+earlier the same day. The machine was shared with other work (load
+average near 8), so the times vary by some tenths of a second between
+runs.
+
+===================  ===================  ===================  ==============
+Run                  Verilator, before    Verilator, after     four-state,
+                                                               before / after
+===================  ===================  ===================  ==============
+disabled_lane        2.0 s                2.7 s (3.3 s in an   0.9 / 1.0 s
+                                          earlier run)
+disabled_lane,       2.1 s                2.8 s (3.3 s)        0.9 / 0.8 s
+seed 2
+twelve sign-off      21.7 s               25.4 s (29.3 s)      9.5 / 8.0 s
+runs together
+===================  ===================  ===================  ==============
+
+The twelve sign-off runs stay under the 40 s that the sign-off command
+allows for them together.
+
+On the release 1.4 RTL the patched testbench fails disabled_lane in the
+idle checks alone, first with ``IDLE at a playout start: lane 0 sends 0 at
+bit 38933, b[-103], where the idle pattern is due from b[-103]``; every
+earlier check of the run passes.
+
+Each check was seen to fail on a deliberate test bug on the patched RTL.
+Each bug is a patch in ``eco/idle/faults``, whose first line says that it
+is a test bug and whose ``# check:`` lines name the checks that must fail.
+``make idle-bench-faults`` applies each to its own copy of the patched
+tree, makes the disabled_lane run at seed 1 in the four-state simulator,
+and fails unless every named check reports an error. Its run gave the
+first failing line of each named check below.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 16 34 50
+
+   * - Bad design
+     - Change
+     - Named checks and their first failing lines
+   * - ``select_early``
+     - the pattern selected from the shaper's ``running`` and ``clear``
+       terms as they stand, one cycle ahead of the bit that they mark
+     - ``IDLE at a RUN stop``: lane 0 sends 1 at bit 39763, b[727], where
+       the zero-input stream of the reset codes is due from b[512]
+
+       ``IDLE at a playout start``: lane 0 sends 0 at bit 39035, b[-1],
+       where the idle pattern is due from b[-103]
+   * - ``select_late``
+     - the pattern selected one cycle after the bit that the forced-zero
+       flag marks
+     - ``IDLE at a RUN start``: lane 2 sends 0 at bit 43964, b[0], where the
+       zero-input stream of the drawn codes is due from b[0]
+
+       ``IDLE at a playout start``: lane 0 sends 0 at bit 38933, b[-103],
+       where the idle pattern is due from b[-103]
+   * - ``wrong_pin``
+     - the pattern on the wrong pins, 1 on ``txN_data[0]`` and 0 on
+       ``txN_data[1]``
+     - ``IDLE at a playout start``: lane 0 sends 0 at bit 38933, b[-103],
+       where the idle pattern is due from b[-103]
+
+       ``IDLE at a RUN stop``: lane 0 sends 1 at bit 39764, b[728], where
+       the idle pattern is due from b[728]
+   * - ``pattern_uninverted``
+     - the polarity XOR ahead of the pattern select, so INVERT leaves the
+       pattern as it is
+     - ``IDLE at a playout start``: lane 1 sends 1 at bit 39987, b[-103],
+       where the complemented idle pattern is due from b[-103]
+
+       ``IDLE at a RUN stop``: lane 1 sends 0 at bit 40882, b[792], where
+       the complemented idle pattern is due from b[792]
+   * - ``strobe_only``
+     - the shadow IDLE loaded on the write strobe alone, so every write of
+       the lane loads its data bit 0
+     - ``TX_CTRL written with 0xFFFF``: lane 0 sends 0 at bit 42785,
+       b[2958], where the idle pattern is due from b[2957]
+
+       ``IDLE kept through writes of other registers``: lane 0 sends 1 at
+       bit 43795, b[3968], where the complemented idle pattern is due from
+       b[3725]
+   * - ``decode_only``
+     - the shadow IDLE loaded on the address decode alone, so it follows the
+       shared bus after a TX_IDLE write to any lane
+     - ``IDLE cleared while idle, and kept on the lanes not written``: lane
+       1 sends 1 at bit 41585, b[1495], where the complemented idle pattern
+       is due from b[1252]
+   * - ``decode_bit7``
+     - the decode of 0x04 without address bit 7, so a write to 0x84 loads IDLE
+     - ``IDLE kept through writes of other registers``: lane 0 sends 1 at
+       bit 49299, b[6615], where the complemented idle pattern is due from
+       b[3748]
+   * - ``active_every_cycle``
+     - the active IDLE loaded in every cycle instead of at the boundary
+     - ``IDLE cleared while idle, and kept on the lanes not written``: lane
+       0 sends 0 at bit 40525, b[1489], where the idle pattern is due from
+       b[1252]
+
+       ``IDLE set while idle``: lane 1 sends 0 at bit 45803, b[2001], where
+       1 is due from b[1764]
+   * - ``shadow_kept``
+     - the shadow IDLE without a reset (starting at 0), so it keeps its
+       value over a disable
+     - ``IDLE after a disable and enable``: lane 0 sends 124 ones in 256
+       bits at RUN 0, so IDLE was kept
+
+The strobe-alone design fails release 1.4's own checks of the run first
+(``disabled_lane round 0: RUN written with the enable: lane 1 differs from
+the zero-input stream in 260 of 512 bits``), since a CTRL write of 1 also
+sets IDLE, and the IDLE that earlier writes left on each lane differs from
+the testbench's from then on, so its failures in the idle checks come after
+that and are not the first sign of it. Each other design passes every
+release 1.4 check of the run and fails only idle checks.
+
+The checks leave these untested:
+
+- IDLE with the case streams, and the playout starts after a slip, a link
+  loss or ``rst_host_n``: the checks use zero-input streams and the read
+  side's first playout start after an enable only. Two starts in flight
+  at the noise shaper are not reached with IDLE at 1.
+- A noise-shaper overload reset with IDLE at 1: the specification says
+  that it changes no stream bit, but no check shows that the drawn codes
+  reach one.
+- IDLE loaded at the same boundary as RUN, a write in the boundary cycle
+  itself, and a write held for a lane's enable. The timed writes fix the
+  boundary but not the delivery edge, as in section 3.1.
+- ``rst_host_n`` and ``rst_dsm_n`` with IDLE at 1. A ``rst_dsm_n`` resets
+  the lanes as a disable does, and ``rst_host_n`` must keep IDLE, but
+  neither is run with IDLE set.
+- Fewer than four carriers per lane, for which the offsets are 16 bits
+  smaller for each carrier less.
+- Addresses other than the listed registers, 0x07 and the eight one bit
+  away from 0x04, of which 0x00 (CTRL) is written only on the two lanes
+  with IDLE at 1. A decode that also takes an address two or more bits
+  away would pass.
+- The bad designs were run in the four-state simulator at seed 1 only. The
+  mutation draw of the sign-off command and gate-level simulation were not
+  run on the patched design here.
+
 4. Seen to fail
 ===============
 
@@ -1216,3 +1455,32 @@
 mutation checks of its layouts, in runs lane_15 and chip_15 and again in
 the release run release_6, gave the same counts and the same survivors at
 both levels, so the triage of section 7.1 stands for release 1.4.
+
+8. Release 1.5
+==============
+
+The mutation checks of the idle-pattern ECO's configurations ran on the
+patched RTL and bench (section 3.2), in runs lane_16 and chip_16, the
+whole sign-offs of the ECO levels with ``--record``. Their figures are
+below, against release 1.4's run release_6.
+
+=====================  ==============  ==============  =====
+Draw                   release_6       release 1.5     Bar
+=====================  ==============  ==============  =====
+lane, all              25 of 30        25 of 30        26
+lane, control          18 of 20        18 of 20        14
+chip, all              25 of 30        25 of 30        26
+chip, control          16 of 20        16 of 20        14
+=====================  ==============  ==============  =====
+
+The survivors are release 1.4's: 0, 5, 8, 23 and 34 in the lane's draw
+(91 and 106 in its control draw), and 1, 6, 14, 16 and 25 in the chip's,
+where 16 is release 1.4's clock multiplexer mutant 15 drawn under the
+next number (92, 95, 97 and 100 in its control draw). The spread proofs of
+lane survivors 0, 5 and 8 again stop at the command's 12 s CPU limit, and
+those of chip survivors 1, 6 and 14 at its 27 s limit, so the triage of
+section 7.1 stands for release 1.5. Each draw holds one mutant in the new
+logic, and both are caught: the lane's 7 (the forced-zero flag's clear
+term inverted) by disabled_lane, and the chip's 15 (the chosen bit stuck
+at 1) by workload. Both rows stand in ``signoff/pending`` under the ECO
+configurations' names.
