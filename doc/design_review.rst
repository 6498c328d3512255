..
   ===========================================================================
   design_review.rst   Findings against the plan and their fixes
   ===========================================================================

==============================
Hawksbill-DSM: Design Review
==============================

The plan was reviewed against the requirements alone before design work
began, by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across the partition edge and the corners,
the clock and power plans and the design's own hazards. A second reading
of the plan and the requirements added three cases (R1 to R3). The chip's
first whole sign-off run, after the RTL freeze, added two more (S1, S2).
The Release Notes list every RTL change after the freeze with the report
that called for it. Every
finding is listed below with its failing case, its severity, the fix now
in the plan or the specification, and the test or run that covers it.

The transmit-polarity change, made after release 1.0 as an ECO on the
released layouts, was reviewed once in the same way. Its plan (the plan's
section on the transmit-polarity change) was read against the released
design and its documents, which gave five more cases (E1 to E5).

The lane power recovery of release 1.2 (the plan's section on lane power
recovery) was reviewed once more against the requirements, the released
design and its documents, which gave cases P1 to P5.

The sign-off plan of release 1.3 (the plan's section on sign-off at every
level) was reviewed against the requirements and the sign-off command's
description of its mutation check, which gave cases V1 to V5.

The plan of release 1.4 (the plan's section on the lane at its specified
utilisation, with spare cells) was read against the requirements, the
lane's and the chip's floorplan scripts, the flow's constraint checks and
the sign-off command's description, which gave cases W1 to W3.

The plan of release 1.5 (the plan's section on the idle pattern as a
metal-only change) was read against the lane's register, shaper and
output RTL, the spare cell script, release 1.1's ECO and the sign-off
command's description of its frozen check, which gave cases X1 to X4.
Release 1.6 folds that change into the sources, and the checks named for
X1 to X4 run there on the lane and chip configurations.

The plan of release 1.6 (the plan's section on the speed grades) was read
against the requirements and sections 1 to 16 of the plan, in ordinary
operation, at limits, resets and mode changes and against the budgets,
which gave cases Y1 to Y4.

1. Findings
===========

The findings are these. A cover entry names a testbench run (``+test=``),
a script, or a sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - An inverted-clock ``tx_clk`` register with "2 for setup, 1 for
       hold" under SDC defaults checks 20.345 ns setup and +4.069 ns hold
       against a true 12.207 ns and -4.069 ns. Hold repair then adds about
       5 ns at the fast corner and the receiver's setup fails.
     - high
     - No falling edge. ``tx_clk`` rises on the ``clk_dsm`` edge that
       updates the data. ``set_multicycle_path 2 -setup -start`` and
       ``1 -hold -start`` from ``clk_dsm`` to each ``clk_tx``, with
       relations of 16.276 ns and 0 ns.
     - Testbench assertion on every ``tx`` pin (all runs); bounded and
       unbounded proofs on ``tx_pack`` and the whole lane (formal/);
       relations on the eight data pins in the chip's flat timing.
   * - D2
     - The input pad falls 0.55 to 1.7 ns later than it rises. A register
       on the inverted clock lands at 5.2 ns or later, beyond the 0.6 ns
       lane skew and, at a slow pin transition, the 5.9 ns insertion limit.
     - high
     - Every register uses the rising edge. The SDC states the
       ``clk_dsm`` pin transition.
     - Insertion and skew script at every corner.
   * - D3
     - With the lanes disabled the sequencer holds their resets, and a 0
       shifting through a synchroniser or sequencer register asserts a
       reset in mid-shift.
     - high
     - In test mode every reset wrapper takes its reset from its domain's
       reset pin.
     - Scan shift simulation through every chain, lanes disabled and
       enabled.
   * - D4
     - After an odd number of writes both toggles are 1. A reset of one
       domain clears its toggle, and the other side applies the held
       write again into a freshly reset domain.
     - high
     - Both halves of the bridge are cleared by either domain's reset,
       each synchronised into the other domain. A write in flight at
       ``rst_dsm_n`` is lost. At ``rst_host_n`` the write at the head of
       the queue is applied whole, the spine passing it on within 4
       ``clk_dsm`` cycles of the fall, or lost, and the writes behind it
       are lost.
     - ``+test=reset_sweep`` and ``+test=reset_host``, ``+test=reset_dsm``.
   * - D5
     - A link loss of L frames leaves the playout distance at 32 - L. A
       host reset alone moves the Gray pointer by several codes in one
       step.
     - medium
     - A stream-valid bit crosses beside the Gray pointer and reaches the
       read side before the pointer step of the frame that set it. Its
       fall is a slip and playout restarts at the playout point. Both
       pointers are cleared by either domain's reset.
     - ``+test=link_loss``, ``+test=reset_host`` and
       ``+test=pointer_sweep``.
   * - D6
     - A write to a disabled lane either blocks the queue behind it or is
       lost silently.
     - medium
     - The sequencer reports ready for each lane. A write to an enabled
       lane waits for ready, a write to a disabled lane completes and is
       discarded, and lane registers reset at every enable.
     - ``+test=disabled_lane``.
   * - D7
     - ``sg13g2_IOPadOut16mA`` allows 2.10 pF at the slow corner and gives
       about 3.1 ns of transition into the 8 pF board load.
     - medium
     - All twelve ``tx`` pads are ``sg13g2_IOPadOut30mA``. Their pad pins
       are held to the SDC's 8 pF.
     - Electrical check of the chip's sign-off.
   * - D8
     - TopMetal1 is vertical, so a horizontal clock branch on it shorts
       every spine strap.
     - low
     - The trunk runs up the channel on TopMetal1 and the branches on
       Metal5 over the two-port SRAMs, on tracks kept free of straps.
     - Trunk plan (planned against achieved latency) and chip routing.
   * - D9
     - With 1.5 ns minimum input delay, slow-corner hold allows at most
       about 1.34 ns from the ``clk_host`` pad to the host input
       registers, the test clock multiplexer included.
     - low
     - At most 1.2 ns from the ``clk_host`` pad to the host input
       registers at the slow corner.
     - Host input hold in the chip's sign-off at both corners; insertion
       script.
   * - R1
     - A reset of one domain clears, asynchronously, registers that feed
       running logic in the other domain. ``reg_bus`` can capture a bridge
       strobe while the held data clears, and switch running lanes off.
       Simulation and timing analysis both pass.
     - high
     - The other domain receives each reset through a synchroniser and
       uses it as a synchronous clear. The bridge's held data has no
       reset, and its request toggle clears one stage after the
       receiving side does.
     - ``+test=reset_sweep`` (resets swept over every cycle of a
       handshake) and ``+test=pointer_sweep`` (over the pointer
       crossing); ``+test=reset_dsm``; crossings check.
   * - R2
     - Two packets in one gap finish 3 ``clk_host`` cycles apart, while
       the bridge still carries the first. The second is dropped or
       overwrites the first's held data.
     - medium
     - A write queue of four entries in the host domain. Each write is
       applied within 16 ``clk_host`` cycles at the head of the queue,
       so the queue drains well before the next gap.
     - ``+test=disabled_lane`` (two packets per gap, lane writes in the
       gap of their enable).
   * - R3
     - A re-enabled lane finds its old pointers 32 apart and replays
       samples from before the disable. After a missed ``host_sof`` the
       distance can settle at 33.
     - medium
     - On entering FILL the read pointer is loaded once from the
       synchronised write pointer, and playout starts when exactly 32 new
       samples have been written.
     - ``+test=lane_restart`` and ``+test=link_loss``.
   * - S1
     - A lane disabled from power-up has its clock gate closed during
       reset, so its registers can clear only through their asynchronous
       reset. Gate-level simulation from a random start state (sign-off
       check gatesim, seed 2) began with the sequencer's lane reset
       already low: the lane's reset never fell, and ``tx3_clk`` kept its
       start value of 1. In silicon the clear acts on the level, but the
       lane's state then rests on one path alone.
     - medium
     - Every lane gate is open while ``rst_dsm_n`` is asserted, so each
       lane takes its reset with its clock running. A gate closes in the
       first cycle after the release unless its lane is enabled.
     - gatesim from three random starts and all ones, both netlists;
       every testbench run.
   * - S2
     - Synthesis merged the test-mode reset selects into AND-OR logic
       that joins each raw reset pin to its synchronised reset, so with
       ``test_mode`` held at 0 the pin still reached every register of
       its domain and the lanes' ``rst_n`` pins. The crossings check
       rejected the reset scheme (869 endpoints).
     - medium
     - Each test-mode reset select is a kit multiplexer kept as an
       instance (``reset_mux``), in the reset synchronisers of both
       levels and on the lanes' resets.
     - crossings check, both modes.
   * - E1
     - The lane's abstract blocks Metal2 to Metal5 only where the lane has
       shapes, and the chip routes its signals on the free tracks over the
       lanes. An ECO that routes every net of a new cell afresh can put
       lane wires on those tracks, near the pin edge where chip wires reach
       the Metal4 pins. Under a frozen chip wire that is a short or spacing
       fault in any of the four copies, which only chip DRC and LVS show,
       at the end.
     - high
     - The lane ECO reads the chip's released wires over all four lane
       instances, mapped into the lane's frame (two of them mirrored), and
       routes only new and changed connections around them. It stops if a
       new lane shape touches one.
     - The lane ECO script's own stop on a touched chip wire, seen to fail
       once; DRC and LVS of the chip's ECO layout.
   * - E2
     - The equivalence check compares the final netlist with the
       synthesised one, and gate simulation runs the testbench on it.
       Against the release 1.0 netlist the two new flops have no
       counterpart and the earlier-bit register of ``tx_pack`` takes a
       different next state, so both checks fail.
     - high
     - The patched RTL is synthesised by the release synthesis script, and
       both ECO configurations name that netlist.
     - Equivalence, RTL and gate-simulation checks of both ECO
       configurations (``signoff/lane_invert.toml``,
       ``signoff/chip_invert.toml``).
   * - E3
     - Nearly every leaf of the lane's scan-enable tree (381 buffers for
       2,652 scan enables and 6 gate test pins) drives 8 loads, the kit's
       fanout limit, and the clock leaves stand at 8 as well. Two new scan
       flops on the nearest leaves give a fanout of 9 or 10, which the
       timing repair does not check and the sign-off electrical check
       fails.
     - high
     - The ECO finds drivers with spare fanout by query and adds a leaf
       buffer where none has room. It stops on any fanout, slew or
       capacitance violation. The new flops are clocked from the ungated
       lane clock of the other lane registers.
     - Electrical and clock checks of the lane's sign-off on the ECO
       layout; the ECO script's own stop on fanout, slew or capacitance
       violations.
   * - E4
     - The pending file lists the whole-design mutation bar under the chip
       configuration's name. The ECO changes none of the six survivors'
       logic, so the chip's ECO configuration fails on that bar and
       ``make signoff`` fails.
     - medium
     - The pending file lists the bar under the chip ECO configuration's
       name too, with its figure and reasons. New survivors of a changed
       draw get better tests.
     - The pending row under the chip ECO configuration's name, run in the
       clean-checkout ``make signoff``.
   * - E5
     - With INVERT as bit 1 of CTRL, every CTRL write would set it. Host
       software that configures a lane and then writes CTRL = 0x0001 to
       set RUN would load INVERT = 0 at the same boundary, so a board with
       a swapped pair would get the whole stream uninverted.
     - medium
     - INVERT is bit 0 of a register of its own, TX_CTRL at the free
       address 0x03, so a CTRL write never touches it.
     - The workload run (INVERT on lanes 1 and 3, then CTRL = 0x0001) and
       the disabled_lane run (a CTRL write with INVERT set), which check
       that the pins stay complemented.
   * - P1
     - The bench is frozen with release 1.1's expected data. A group or
       stage enable that also appears in its registers' next-state logic
       changes no pin when it is stuck open, so a mutant there survives,
       and three such survivors fail the lane's mutation bars (26 and 14).
     - high
     - Every new group loads only through its clock gate: the registers'
       next state holds no copy of the enable. Checks at the pins may be
       added in bench files of their own, with no force and no change to
       the runs or their data.
     - The lane's and chip's mutation checks on release 1.2.
   * - P2
     - Suppressing a halfband SRAM read for a disabled carrier would leave
       the next stage's history wrong, so the first samples after CARRIER_EN
       returns to 0xF would differ from release 1.1. The bench never changes
       CARRIER_EN on a running lane, so it would pass.
     - high
     - No SRAM access changes. Only the write-data register beside each
       SRAM is gated, and it loads in exactly the cycle of its write.
     - Equivalence of the netlists to the RTL, and the bench on RTL and
       netlists, of release 1.2.
   * - P3
     - A chain hop from an ungated register to a neighbour under a new gate
       sees the gate's delay as skew in shift mode. The flow's repair steps
       timed only the functional constraints, so a shift hold miss would
       first show at sign-off.
     - high
     - The chains are ordered gate group by gate group, and every repair
       step (clock tree, global route, post-route) times the scan paths
       with scan_en free, so hold is repaired in both modes at the fast
       corner.
     - The flow's timing reports in both modes at the fast corner, the scan
       shift check, and the lane's sign-off timing in shift mode.
   * - P4
     - Sign-off gives the lane 23.75 mW over the whole workload run, and the
       project's full-load report 41.6 mW on the load window (SRAMs 3.7 and
       5.6 mW). A target on one figure alone could not show that the chip's
       power fell in the hand-off report.
     - high
     - Both methods are reconciled on release 1.1, and the target is 20%
       below release 1.1 by both, each measured the same way on both
       releases.
     - The Power document's tables of release 1.1 and 1.2 from both
       methods.
   * - P5
     - The kit's clock gate has one drive strength. A new gate driving
       several buffers or a long wire exceeds the 0.20 ns clock-path limit,
       which sign-off leaves to the project's own script.
     - medium
     - Each new gate is placed at the centre of its registers, the tree
       aims at 0.15 ns, and the views stage stops on any clock pin over
       0.20 ns at each corner.
     - The flow's clock transition check at every corner and the own
       clock-slew script on release 1.2.
   * - V1
     - The sign-off bench already has twelve runs, the most that the bench
       check allows, and a catch by an extra bench does not count at a
       release, so stimulus that a survivor needs had no counted place.
     - high
     - New stimulus and checks go into existing runs, after their data and
       checks, and the twelve runs stay within their 40 seconds. No extra
       bench is counted.
     - The bench check of run release_5 (twelve runs) and the mutation runs
       of run record mutation_1, in which the new reset check catches the
       lane's control mutant 97.
   * - V2
     - Which of lane mutants 0 and 35 survives changed between runs, since
       the proof that sets mutant 0 aside ends close to its time limit.
     - high
     - The lane and chip configurations set ``patience`` to twice the
       slowest proof time seen, with the times as the reason. The command
       was seen not to apply it to the mutation proofs, so the row stays
       open under the command (Verification, section 7.3).
     - Run record mutation_1 (proof times at patience 1, 3 and 10) and the
       CI run time.
   * - V3
     - The plan counted on proofs for mutants whose difference lies on an
       SRAM's pins, which the proof cuts out, and misread the rule that sets
       aside a mutant shown only by a clock gate's test pin.
     - medium
     - Each survivor is triaged from the check's own files: proof result,
       where the difference appears and under which inputs. No proof time
       is spent on a macro-pin mutant, and the inserted inputs stay as
       they are.
     - The triage table of Verification, section 7.1.
   * - V4
     - The top's share of the shift-mode reset bound was to be read on the
       rising edge, while the chip bounds the assertion, whose pad delay is
       up to 1.7 ns longer, so a lane tree could pass its own check and miss
       the chip's 8 ns.
     - medium
     - The lane bounds ``rst_n`` at 8 ns less the top's falling share, read
       through the pad and the reset selects at the slow corner with OCV as
       the largest of the four lanes (4.139 ns, rounded to 4.15 ns), and
       the flat chip check stays.
     - Lane sign-off timing in shift mode, the ``reset_share`` check and
       the flat chip timing in shift mode, in run release_5.
   * - V5
     - An INVERT write crosses the configuration bridge, whose synchroniser
       can take it one ``clk_dsm`` cycle later, so an exact check of a write
       whose window covers a sample boundary would fail a correct design.
     - medium
     - The specification states the boundary from the packet's last word
       with that spread, and the bench places each INVERT write so that its
       window lies clear of a boundary before it checks the exact bit.
     - The INVERT checks of workload, lane_restart and disabled_lane, each
       seen to fail on a design that loads INVERT one boundary late
       (Verification, section 4).
   * - W1
     - A spare flip-flop with its clock pin tied to a constant is an
       unclocked register to the timer, which stops the flow's constraint
       checks at placement, and a later sequential fix would need a new
       clock route from leaves already at their fanout limit of 8.
     - high
     - Each spare flip-flop has its data and reset tied and its clock pin
       on the ungated clock of its domain ahead of the tree (the lane's
       clock port, and in the top the root of most of the registers
       around it), so the tree builder counts it in fanout, slew and skew.
     - The flow's constraint checks at every stage of runs lane_14 and
       chip_14, the ``spares`` own check (spare clocks), and the clock
       checks of the sign-off command and the own scripts in run
       release_6.
   * - W2
     - 52% of the cells alone gives 192 rows by 2,268 sites, and a
       floorplan check that reads only the synthesized netlist reads 51.49%
       in the outline with spares and fails a 51.5% floor. The chip's
       height is set by its west pads, not by the lanes, so a die-area goal
       typed from a guessed figure would fail.
     - medium
     - The floorplan derives the outline with the spare groups counted and
       the floorplan check counts the placed lane's spares. The chip's
       height is stated as pad-limited, and both die-area goals are taken
       from the floorplan reports.
     - The lane floorplan check, seen to fail on release 1.3's outline and
       on a layout without spares (run lane_14), and the goals check at
       both levels in run release_6.
   * - W3
     - The record check holds a run's main figures within 2% of
       runs/signoff.csv. The lane's area falls by about 5% and the chip's
       by about 2%, so a release run against release 1.3's record fails at
       both levels.
     - medium
     - Both levels are run with ``--record`` on the release 1.4 layouts and
       the record is committed before the release run.
     - The record check in run release_6.
   * - X1
     - Since release 1.2 the bus's write strobe reaches the shadow
       registers only as the enable of their shared clock gate, with the
       field picked by address inside the gated block, so no net holds the
       strobe and a field decode together. The bus's address and data
       lines are shared by the four lanes and held after every write, so a
       spare flip-flop loaded on the decode alone takes another lane's
       write, and one loaded on the strobe alone takes a CTRL write.
     - high
     - The shadow ``IDLE`` loads through a spare multiplexer selected by
       the write strobe and the register's own decode, both built from
       spare gates on the write and address registers, and the RTL patch
       writes the register with the same enable on the ungated clock.
     - The ECO netlist's equivalence with the patched RTL (``make
       lane-idle-equiv`` and the sign-off ``equiv`` and ``rtl`` checks of
       ``lane_idle``), and the disabled_lane checks that writes of
       another lane, of TX_CTRL with 0xFFFF and of every other register
       leave ``IDLE`` as it is, seen to fail on a decode alone, a strobe
       alone and a decode without address bit 7 (``make
       idle-bench-faults``).
   * - X2
     - ``bit_out`` takes ``running && decision && !clear``, and ``clear``
       follows ``run_next``, so the bit that enters ``tx_pack`` one cycle
       after RUN falls is still a live decision, b[64k - 105]. A select on
       ``IDLE`` and ``clear`` or RUN replaces it with the pattern in about
       half of all stops.
     - medium
     - The pattern is selected on a forced-zero flag registered beside
       ``bit_out`` from the same ``running`` and ``clear`` terms.
     - The disabled_lane check of the last stream bit and the first
       pattern bit at a RUN stop, seen to fail on a select one cycle early
       and on the pattern on the wrong pins.
   * - X3
     - A pattern that replaces only the zeros of RUN 0 ends at the
       boundary where RUN rises, and the shaper then forces zeros until
       b[0], 105 bits for four carriers, and again after every playout
       start that cuts a stream. That constant level comes just before the
       stream.
     - medium
     - The pattern fills every forced zero of the shaper, from the same
       flag as X2, and the interface specification gives the first and
       last pattern bits at a RUN start, a stop and a playout start.
     - The disabled_lane checks of the pattern up to b[-1] at a RUN start
       and at a playout start, with ``INVERT`` at 0 and 1, seen to fail on
       a select one cycle late and early and on a pattern that ``INVERT``
       does not complement.
   * - X4
     - A release 1.4 host that writes 0x0003 or 0xFFFF to ``TX_CTRL`` to
       set ``INVERT`` is correct, since unlisted fields are ignored on
       write. With ``IDLE`` in bit 1 of ``TX_CTRL`` the same write makes a
       dark lane at RUN 0 send light at a mean of one half.
     - medium
     - ``IDLE`` has a register of its own, ``TX_IDLE`` at the free address
       0x04.
     - The disabled_lane check that a write of 0xFFFF to ``TX_CTRL`` and
       writes of every other register leave ``IDLE`` at its value, seen to
       fail on a strobe alone, and every release 1.4 case run unchanged on
       the ECO (the sign-off ``bench`` and ``gatesim`` checks of
       ``lane_idle`` and ``chip_idle`` in run release_7).
   * - Y1
     - A top register launches ``tx_phase`` or a register-bus write at
       4.6 ns of insertion and a lane register captures it at 4.2 ns, with
       about 0.9 ns shared to the root. At 153.6 MHz with 5% OCV the flat
       path leaves 5.51 ns for clock-to-output, wires and setup. Budgets
       of half the period on each side let the two internal parts take
       6.01 ns together, so parts that each meet their own level fail flat
       by 0.5 ns.
     - medium
     - The split is derived from the flat path in the plan's section on
       the speed grades: 5.110 ns for both internal parts, 2.550 ns each,
       and 3.710 ns of external delay on every lane port, counted from the
       port registers' mean clock arrival.
     - The flat timing script at 153.6 MHz in both modes at the slow and
       fast corners, and the lane's sign-off ``timing`` and ``sdc`` checks
       with the derived budgets (runs lane_17, chip_17 and release_8).
   * - Y2
     - 23.75 mW is release 1.2's goal scaled by 1.25, not a measured
       figure. Pipeline ranks, a second loop adder and larger cells all add
       energy per cycle, and nothing in the plan counts them.
     - medium
     - The plan states release 1.5's measured lane power (17.700 mW at
       122.88 MHz, 22.13 mW at the same energy per cycle at 153.6 MHz), so
       the grade's additions share about 1.6 mW, and the plan's section on
       the speed grades counts each addition against it.
     - The lane's sign-off power goal of 23.75 mW at 153.6 MHz (runs
       lane_17 and release_8).
   * - Y3
     - The requirements centre every stream at 30.72 MHz. A cycle-exact
       fs/4 upmix at 153.6 MHz puts it at 38.4 MHz, and the same NCO
       words place a carrier set to +2.6 MHz at +3.25 MHz, outside the
       +/-3 MHz composite.
     - medium
     - The 153.6 MHz grade's stream is centred at 38.4 MHz for remote
       units at that frequency, and the host writes the grade's own words
       (0.8 times those of the 122.88 MHz grade for the same offset). The
       interface specification gives the rates and the words of both
       grades.
     - The interface specification's sections on the speed grades and the
       carrier frequency words, and the model test that a word computed
       for each grade places its carrier at the stated offset, seen to
       fail on a word computed for the wrong grade (``make model-test``).
   * - Y4
     - If the bench's periods were fixed, the gate-level runs would never
       see 6.51 ns and the power's workload would take the activity of a
       slower clock.
     - low
     - None in the bench, which takes ``+period_ns`` from the sign-off
       command. The design descriptions give 6.500 and 13.000 ns, 0.15%
       faster than the grade, because the bench's throughput check fails
       on its own rounding at 6.510 ns (plan, section 17.1), and the own
       power reports run it at 6.510 ns.
     - The first line of each sign-off bench log, which prints the clock
       periods of its run, quoted in the record of run release_8.
