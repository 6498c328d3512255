..
   ===========================================================================
   verification.rst   Chip testbench, its runs and mutation results
   ===========================================================================

==============================
Hawksbill-DSM: Chip Testbench
==============================

The chip is verified by one self-checking testbench, ``tb/chip_tb.sv``,
written from the interface and datapath specifications. It drives the
chip's pins and reads only its pins. It does not reach inside the design,
use DPI or write files. Its stimulus and expected bit streams come from
the stored cases in ``tests/cases``, which the reference model generates,
and it computes the zero-input streams of the noise shaper itself from the
loop equations and the coefficient codes. Every run is repeated in
Verilator, with two-state registers, and in the four-state simulator, in
which every register starts unknown (``make bench``). The sign-off command
repeats the runs in Verilator with random register start values.

1. Method
=========

The host link driver plays stored case frames, idle words, frames with
missing words, frames cut short and zero-sample frames from a list of
segments, and places the testbench's own packets in free gaps, at most
two to a gap. Host words change 4.0 ns after the rising edge of
``clk_host``. ``clk_host`` is exactly twice the ``clk_dsm`` period, with a
phase drawn for each run and seed and kept 0.3 ns away from every
``clk_dsm`` edge, so each seed meets the crossings at another phase. The
slip and drift runs then move ``clk_host`` off that ratio (section 1.1).

Each lane's bit pair is read at the falling ``clk_dsm`` edge inside the
high phase of its ``txN_clk``. A playout start is found where the
captured bits agree with one of four expected streams, which start on the
first to the fourth whole frame after the lane was enabled, since the
testbench does not use the commit and synchroniser delays that the
interface specification gives (sections 3.3 and 7.1). From that point a
window of bits must agree exactly and span exactly as many ``clk_dsm``
cycles. The numbers that the checks use are listed below.

==========================================  ==============================
Rule                                        Value
==========================================  ==============================
bits compared to find a playout start       1,024, or the window if shorter
first played frame after the enable         first to fourth whole frame
playout latency after the frame's commit    2,091 to 2,219 ``clk_dsm``
                                            cycles (31 frames and 107
                                            cycles, plus two frames for
                                            the sample boundary and the
                                            delays that it does not use)
later starts against the run's first start  within one frame (64 cycles)
zero-input stream compared                  512 to 2,048 bits from the
                                            first 1 after RUN is set
playout latency after the 32nd frame's      107 cycles to 107 cycles, a
commit, slip and drift runs                 sample period and one
                                            ``clk_host`` frame (32 of its
                                            cycles)
first wrong bit after a slip, lanes 0       64 to 447 bits after the first
and 1                                       bit of the frame at the read
                                            pointer (124 to 280 seen over
                                            40 seeds)
case samples of lanes 2 and 3 in the        from at most four frames after
buffer at a slip                            the frame at the read pointer
bounds on the commit delay D                widened by one ``clk_dsm``
                                            cycle each
commits in a drift window                   in each of the 32 two-cycle
                                            phases of the sample period
``clk_dsm`` period in test mode             40 ns (25 MHz)
first ``txN_clk`` rise in test mode after   first or second ``clk_dsm``
the lanes leave reset                       rise, then a change on every
                                            rise for 32 rises
codes drawn for OVL_LIMIT 255               count falls from above 64,
                                            then reaches 255 before bit
                                            1,024, and at least 64 of
                                            2,048 bits differ from
                                            OVL_LIMIT 0
==========================================  ==============================

In test mode no synchroniser stands between the reset pins and the lanes,
and the divider and each lane's ``txN_clk`` register leave reset on the
same ``clk_dsm`` edge, so ``txN_clk`` first rises on the second edge. The
testbench accepts the first edge too. The interface specification gives
no such latency for test mode, so this rule is the testbench's own. The
check needs the divider and the ``txN_clk`` registers to keep their
function while ``scan_en`` is 1, as the specification states, so a
netlist that stitches them into a scan chain fails it. The lane's routed
netlist has its ``txN_clk`` register in a chain, and reset_sweep fails
there on all four lanes.

1.1 Clock offsets
-----------------

The slip and drift runs configure the lanes at 2:1 and then run
``clk_host`` off half the ``clk_dsm`` rate by the offset ``+host_ppm``, in
parts per million (480,000 for slip and 20,000 for drift unless given).
An expected stream covers 64 frames from a start, so the offsets are
chosen to make a playout slip, or sweep a whole sample period, inside one
stream. They are far above any board's offset and test the read side's
rules, not a clock budget.

In the slip run ``clk_host`` runs 48% fast for three slips above 56 and
then 48% slow for three below 8, so a playout slips after about 52
frames. Lanes 0 and 1 play the workload case again from every start.
Lanes 2 and 3 carry zero frames from the second start on, but case
samples in the frames that the buffer holds unplayed at a slip. Zero
samples in FILL then continue their zero-input stream, and a sample read
from the buffer breaks it.

The testbench predicts each slip from the commits that it has sent, by the
rules of the interface specification (section 7.1), and places the case's
first candidate frame one frame before the predicted restart, so that the
four candidates cover a restart from one frame early to two late. The
testbench does not use the delay from a frame's last sample to its commit
at the read side, which the interface specification bounds in sections 3.3
and 7.1, and the delay from a sample boundary to the pins is not specified,
so the checks use their sum D, which every start and slip bounds. A start must
come at the first sample boundary after the commit of its 32nd frame. A
slip above 56 must come at the commit of the frame before the restart
frame, in the sample period of the frame 57 before it. A slip below 8 must
come in the cycle after the boundary at which the read pointer reaches the
frame 7 before the restart frame. At each ``clk_host`` setting all these
bounds must overlap. At seed 1 they leave D between 1,067.0 and 1,200.5 ns
with ``clk_host`` fast and between 1,403.3 and 1,611.7 ns with it slow.

In the drift run ``clk_host`` runs 2% fast, so the commits move 1.3
cycles a frame against the sample boundaries and meet every cycle of the
sample period within one expected stream, without a slip. The link is
then lost for four frames, the case is sent again, and the run repeats
with ``clk_host`` 2% slow.

2. Runs
=======

The fourteen runs are listed below with their simulated time and the
wall time that Verilator gives for each in ``make bench-verilator`` on
the testbench of release 1.3, 20.3 s for all fourteen on this machine
while mutation runs shared it. Each run has a watchdog that fails it when
it runs past its limit.

=================  =========  ========  =========  ============================================
Run                Simulated  Run time  Watchdog   Checks
=================  =========  ========  =========  ============================================
workload           64 us      0.31 s    120 us     All four lanes play the workload case bit for
                                                   bit over 4,096 bits, one agreeing bit per
                                                   ``clk_dsm`` cycle (``lane_bits_per_cycle``),
                                                   at a latency inside the window.
idle               36 us      0.13 s    60 us      With the host link up and every lane
                                                   disabled, no ``txN_clk`` edge is seen and
                                                   every ``tx`` pin stays low.
reset_host         83 us      0.40 s    200 us     ``rst_host_n`` alone in mid-traffic ends just
                                                   before a ``host_sof``, whose frame is
                                                   ignored. LANE_EN and RUN are kept, the lanes
                                                   send zero-input bits, the first CTRL write
                                                   lands and playout restarts at the same
                                                   latency.
reset_dsm          69 us      0.32 s    200 us     ``rst_dsm_n`` alone in mid-traffic clears
                                                   every pin at its fall and holds it low. A LANE_EN header sampled in
                                                   the first cycle after the release lands, and
                                                   playout restarts at the same latency.
reset_sweep        607 us     2.48 s    1.5 ms     81 resets of 200 ns, of one domain or both,
                                                   start in each ``clk_dsm`` cycle of a LANE_EN
                                                   transfer, the first from the simulator's
                                                   start state. LANE_EN then holds the old or
                                                   the new value after ``rst_host_n`` and 0
                                                   after ``rst_dsm_n``, no write is replayed
                                                   and the next write lands. Before the
                                                   sweep, test mode is entered with every
                                                   lane disabled and both resets are pulsed
                                                   in it. Each ``txN_clk`` must run at half
                                                   the ``clk_dsm`` rate from the second rise
                                                   on both times, and every ``tx`` pin must
                                                   be known. Both resets then return the
                                                   chip to ``func`` with every lane off.
pointer_sweep      2.10 ms    9.34 s    3 ms       64 resets of 200 ns start in each of the 48
                                                   ``clk_dsm`` cycles after a frame's last
                                                   sample while every lane plays. Playout
                                                   restarts on new frames at the same latency.
link_loss          106 us     0.46 s    250 us     15 packets with a bad CRC, header or data,
                                                   cut short, behind a junk word, or to an
                                                   unknown target or address change nothing.
                                                   The link is then lost for 3 to 8 frames, and
                                                   later two frames of 26 words put
                                                   ``host_sof`` early. Each time playout
                                                   restarts at the same latency and never on a
                                                   frame that lost a sample.
disabled_lane      460 us     2.7 s     600 us     Writes to disabled lanes are discarded. The
                                                   run covers an enable behind a queued write,
                                                   RUN in the enable's gap, two lane writes in
                                                   one gap, OVL_LIMIT 0 on every lane, random
                                                   loop codes and OVL_LIMIT against the
                                                   testbench's own loop, OVL_LIMIT 255 on every
                                                   lane with codes that take the count to its
                                                   ceiling, and LANE_EN off and on, or on and
                                                   off, in one gap. Then, for each
                                                   lane, ``rst_dsm_n`` falls while every lane
                                                   is ready, and LANE_EN and a write to that
                                                   lane follow in one gap. The idle checks of
                                                   section 3.2 end the run.
lane_restart       76 us      0.33 s    250 us     Lane 2 is disabled while it plays and enabled
                                                   again. It sends 0 until RUN, the zero-input
                                                   stream until playout, and then new frames
                                                   only.
overload           57 us      0.24 s    150 us     Lane 2 plays the overload case, with the
                                                   saturation and overload resets that the model
                                                   gives over 4,096 bits.
slip               340 us     1.43 s    1 ms       ``clk_host`` runs 48% fast for three slips
                                                   above 56, then 48% slow for three below 8.
                                                   Each playout restarts on the frame that the
                                                   interface specification gives for its slip,
                                                   on the sample grid, 32 frames after its first
                                                   frame's commit, and at times that one commit
                                                   delay explains. Lanes 0 and 1 play every frame
                                                   before the slip bit for bit, and lanes 2 and 3
                                                   follow the zero-input stream through FILL
                                                   while the buffer holds case samples.
drift              118 us     0.51 s    400 us     ``clk_host`` runs 2% fast, and after a link
                                                   loss 2% slow. Each time every lane plays
                                                   4,096 bits bit for bit without a slip, while
                                                   the commits meet every two-cycle phase of the
                                                   sample period.
disabled_lane      466 us     2.8 s     600 us     As above, with another lane order, other
``+seed=2``                                        codes and another ``clk_host`` phase.
link_loss          106 us     0.48 s    250 us     As above, with another outage length and
``+seed=2``                                        another ``clk_host`` phase.
=================  =========  ========  =========  ============================================

The times of the two disabled_lane runs are from the ``make bench``
measurement of section 3.2, with the idle checks, on a shared machine.
The idle checks left every other run as it was, so their times are still
those of release 1.3's testbench.

``make bench`` runs all fourteen in both simulators and fails if any run
fails. The sign-off command takes at most twelve runs of a bench, so the
bench lists in ``designs/chip.json`` and ``designs/lane.json`` leave out
the two runs at seed 2. ``make bench-verilator-RUN`` repeats one run,
with ``RUN`` written as ``disabled_lane@2`` for a seed, and
``BENCH_BUILD`` moves the build folder. A run passes when it exits with 0
and the last verdict line of its log is ``BENCH PASS``.

3. Checks at the pins
=====================

Each lane's pins are watched by ``tb/tx_checker.sv`` from the first reset
on, except while ``rst_dsm_n`` is low and for 4 cycles after it. While the
testbench drives ``test_mode`` to 1 only ``pins_known`` stays on, since the
others describe functional mode and fail there (``disabled_pins_low`` was
seen to fire with them left on). Its properties are listed below. Every
failure is counted, and a count above 0 ends the run with ``BENCH FAIL``
even in a simulator that goes on after a failed assertion.

========================  ====================================================
Check                     Statement
========================  ====================================================
``data_on_clock_rise``    ``txN_data`` changes only in the cycle in which
                          ``txN_clk`` rises, or falls to 00 as the lane stops
``clock_high_one_cycle``  ``txN_clk`` is high for one ``clk_dsm`` cycle
``clock_low_one_cycle``   ``txN_clk`` of an enabled, settled lane is low for
                          one cycle
``disabled_pins_low``     a disabled lane holds ``txN_clk`` and ``txN_data``
                          at 0
``pins_known``            no ``tx`` pin is unknown after the first reset
edge times                every pin change falls in the time step of a
                          ``clk_dsm`` rise, every data change in that of a
                          ``txN_clk`` rise
========================  ====================================================

The slip and drift runs add the checks below on the captured bits, with
the rules of section 1 and the method of section 1.1. Their failures are
counted in the same way.

========================  ====================================================
Check                     Statement
========================  ====================================================
start on the grid         every playout start falls on the 64-cycle sample
                          grid of the run's first start
start latency             a start follows the commit of its 32nd frame within
                          the window of section 1
one commit delay          the bounds that the starts and slips under one
                          ``clk_host`` setting put on D overlap
frames before the slip    lanes 0 and 1 follow their expected stream, in as
                          many cycles as bits, for every frame before the
                          frame at the read pointer, and leave it within the
                          window of section 1
zero samples in FILL      lanes 2 and 3 follow the zero-input stream from one
                          start to the next and send 0 in the 64 cycles
                          before each start
case samples unplayed     lanes 2 and 3 had case samples in the buffer from
                          at most four frames after the frame at the read
                          pointer, so that the check above can fail
lanes agree               the lanes that play the case start on the same
                          candidate in the same cycle
last start                lanes 0 and 1 follow their stream, and lanes 2 and
                          3 the zero-input stream, for 1,024 bits after the
                          last start of the slip run
drift window              every lane plays 4,096 bits bit for bit in as many
                          cycles, while the commits meet every two-cycle
                          phase of the sample period
========================  ====================================================

3.1 Transmit polarity
---------------------

INVERT of register TX_CTRL is checked at the pins inside four of the
existing runs, so the sign-off bench keeps its twelve runs. The testbench
takes its time reference from the host pins alone. Every TX_CTRL write
whose change is checked goes alone in a gap, to a lane that is ready and
whose sample grid is known from an earlier stream since its enable. It
therefore finds the write queue empty with no write in flight, and the
lane takes it at ``clk_dsm`` edge d + 4 or d + 5 (Interface specification,
section 4.2). The testbench places the boundaries from the stream's first
bit b[0], which the output registers take 107 cycles after the sample of
boundary 0 and which the capture times one cycle later. The packet's three
words are moved later within the gap to the position that brings the next
boundary soonest after d + 5 while keeping every boundary at least 4 edges
away from d + 5. The five positions of the packet step by two edges, so
one of them always qualifies. Both delivery edges then load the same
boundary k, and the change must appear at exactly b[64k - 105] (section
6.1). With the clocks of the sign-off runs the lanes' boundaries keep a
fixed phase to the gaps. Every write then ends on slot 31, its boundary
falls at edge d + 12, and a change at the expected bit shows that the
write was taken between d - 52 and d + 11.

One write cannot be placed so. In the disabled_lane run, after
``rst_dsm_n`` released in the other divider phase, the write to lane 0
shares the gap of the LANE_EN write and waits for the lane to be ready,
and the specification gives no fixed time for it. Its change is judged
against a window. The write reaches the lane no earlier than the first
``clk_dsm`` edge after its CRC word, and no later than 16 ``clk_host``
cycles after the delivery bound of the LANE_EN write ahead of it (section
4.2). The shadow takes the write one edge after the lane's input
register, and the active copy loads at the next boundary (sections 5.3 and
6.1). The window spans 32 to 58 ``clk_dsm`` cycles, so a change at either
of two neighbouring k is accepted for this write. The checks are listed
below.

=============  ===============================================================
Run            Checks
=============  ===============================================================
workload       INVERT is set on lanes 1 and 3, at its bit, while they send
               the zero-input stream that the case's RUN starts, and a CTRL
               write of 0x0001 follows before playout. Their streams must
               equal the complement of the model's, and
               ``lane_bits_per_cycle`` counts the complemented bits that
               agree.
reset_host     INVERT is set on lanes 1 and 3 while they play, at its bit.
               After ``rst_host_n`` alone, lane 1's stream must restart
               complemented, and lane 3, at RUN 0, must send only ones.
lane_restart   INVERT is set while lane 2 plays, at its bit. The pins
               stay at 0 while the lane is off, and the first 107 bits after
               the enable must be 0, since the enable clears INVERT.
disabled_lane  TX_CTRL writes to disabled lanes, and those queued ahead of
               an enable, are discarded. On every lane INVERT is set and
               cleared at RUN 0 and at RUN 1, each at its bit. At RUN 0 the
               grid is that of the lane's last zero-input stream. A CTRL
               write must leave INVERT set, RUN 0 with INVERT set must send 1
               on both pins, and a disable and enable must clear it. A
               ``rst_dsm_n`` released in the other phase of the divider then
               moves the pairs against the sample grid. Lane 0 is written
               in the gap of the enable, and lanes 1 to 3 at RUN 0 after a
               zero-input stream of their own. The run fails unless the
               changes at RUN 0 include one inside a pair and one between
               two pairs.
=============  ===============================================================

On the released RTL with the patched testbench, the workload,
lane_restart and disabled_lane runs fail in both simulators, for example
``lane_restart: INVERT set while lane 2 plays: lane 2 pins never follow
INVERT = 1`` and ``RUN at 0 with INVERT set: lane 0 sends 0 ones in 256
bits, expected 256``. The checks that a disable and enable clears INVERT
and that a write to a disabled lane is discarded cannot fail there, since
that RTL never inverts. They were seen to fail on a patched RTL without
the reset of either INVERT register, and on a testbench that sends the
queued TX_CTRL write after the enable. Further bad inputs and their first
failing lines are listed below.

==============================================  ==================================================
Bad input                                       Failure
==============================================  ==================================================
active INVERT loaded two boundaries late        ``lane 2 changes polarity at b[1431], 128 bits
                                                from b[1303] (k = 22), the only bit for a write
                                                taken at edge d + 4 or d + 5``, in lane_restart
``rst_host_n`` clears both INVERT copies        ``lane 3 sends 256 zeros in 256 bits at RUN 0
                                                after rst_host_n``
``rst_dsm_n`` released in the same phase        ``of the changes at RUN 0, 0 fell inside a pair
                                                and 12 between two; both are needed``
active INVERT loaded in every cycle             ``changes polarity at b[1288], 49 bits after
                                                b[64k - 105]``
XOR on the later bit of a pair only             the workload stream is not found
==============================================  ==================================================

The rows other than the first come from earlier versions of these checks
and were not run again with this one. A design that loads the active
INVERT one boundary late fails every run with a timed write (section 4).
It still passes the check of lane 0's write in the gap of the enable,
which accepts the later k. A design that loads one boundary early can
differ only for a write taken in the boundary cycle itself, and no write
of the testbench is. The checks fix the boundary, not the delivery edge.
With the boundary at d + 12, a delivery up to six edges later than d + 5
loads the same boundary and passes.

3.2 Idle pattern
----------------

IDLE of register TX_IDLE (Interface specification, section 6.2) is
checked at the pins at the end of the disabled_lane run, at seeds 1 and 2,
after every other check of that run. They need no run of their own, so
the sign-off bench keeps its twelve runs.

The checks follow every bit of all four lanes, from the first bit after
the run's other checks to the end of the run, against a schedule of
levels: 0, the idle pattern, or a zero-input stream from a known b[0],
each complemented where INVERT is set. A captured bit with an even index
was sent on ``txN_data[0]``, so the pattern's bit is the index's lowest
bit. Every TX_IDLE, TX_CTRL and CTRL write whose effect is checked is
timed against the lane's grid as the INVERT writes of section 3.1 are, so
it loads one known boundary k. The testbench then adds the change that the
specification gives for it: TX_IDLE and TX_CTRL from b[64k - 105]; a RUN
stop keeps b[64k - 105] as the last stream bit and sends the forced level
from b[64k - 104]; a RUN start sends the forced level up to b[-1] and the
zero-input stream from b[0], 105 bits after b[64k - 105] of the write's
boundary. A playout start is found where a lane leaves its stream; its
b[0] is the point of the lane's grid nearest 103 bits after that, and the
lane must keep the old stream to b[-104], send the forced level from
b[-103] to b[-1] and the zero-input stream afresh from b[0]. Any bit that
differs fails the run with the bit, its place in the stream and the level
that was due. The steps are these, on lanes 0 to 3, with INVERT set on
lanes 1 and 3 in the first step and on every lane from the TX_CTRL step:

===============================================  ==========================================
Step (check name)                                What is compared
===============================================  ==========================================
IDLE set while streaming                         INVERT on lanes 1 and 3 at its bit, then
                                                 IDLE on every lane while the zero-input
                                                 streams run; no stream bit changes
IDLE at a playout start                          the read side's first playout start after
                                                 the last enable, 32 frames on, cuts every
                                                 stream: old stream to b[-104], pattern
                                                 (complemented on lanes 1 and 3) from b[-103]
                                                 to b[-1], new stream from b[0]; the run
                                                 fails if the start came before IDLE took
                                                 effect
IDLE at a RUN stop                               last stream bit b[64k - 105], pattern from
                                                 b[64k - 104], on four lanes
IDLE cleared while idle, and kept on the lanes   lanes 0 and 1 go from the pattern to 0 and
not written                                      from its complement to 1 at b[64k - 105];
                                                 lanes 2 and 3, which see the same address
                                                 and data on the shared register bus, keep
                                                 the pattern
IDLE kept through writes of loop codes           NS_A1 to NS_C3 written on every lane at
                                                 RUN 0 change no pin
IDLE at a RUN start                              0 (lane 0), 1 (lane 1), the pattern (lane 2)
                                                 and the complemented pattern (lane 3) up to
                                                 b[-1], the stream of the written codes from
                                                 b[0]
IDLE changed while streaming                     IDLE set on lane 0 and cleared on lane 2
                                                 while they stream; no stream bit changes
RUN stop after IDLE changed while streaming      lane 0 stops into the pattern, lane 2 into
                                                 0, lane 1 into 1 and lane 3 into the
                                                 complemented pattern
IDLE set while idle, IDLE cleared while idle     lane 1, with INVERT set, goes from 1 to the
                                                 complemented pattern and back, each at its
                                                 bit
TX_CTRL written with 0xFFFF                      INVERT changes on lanes 0 and 2 at its bit;
                                                 lane 2, with IDLE at 0, sends 1, not the
                                                 pattern; IDLE stays on every lane
IDLE kept through writes of other registers      CTRL (on lanes 0 and 3 alone, where bit 0
                                                 at 0 keeps RUN at 0), CARRIER_EN,
                                                 OVL_LIMIT, NCO_FREQ 0 to 3, NS_B to NS_C3,
                                                 0x07, and the other addresses one bit away
                                                 from 0x04 (0x05, 0x06, 0x0C, 0x24, 0x44,
                                                 0x84), with bit 0 the opposite of each
                                                 lane's IDLE and the other bits drawn,
                                                 change no pin
IDLE before a disable, IDLE after a disable and  lanes 0 and 3, with IDLE at 1, are
enable, IDLE on lanes 1 and 2 while lanes 0 and  disabled: their pins must be 0 at every
3 restart                                        ``clk_host`` edge for two frames, and after
                                                 the enable 256 bits at RUN 0 must all be 0;
                                                 lanes 1 and 2 keep their levels throughout
===============================================  ==========================================

The runs confirm the positions of the specification at every stop, start
and change: at the playout start every lane left its stream at b[-103]
at both seeds. With the reset codes the zero-input stream repeats every
32 bits, so b[64k - 105] has the same value at every k, and in one of the
two phases of the pairs it equals the pattern bit there. A select one
cycle early would then pass every stop. The run therefore draws loop codes
(at most 256 draws) whose stream has a quarter to three quarters ones and
whose b[64k - 105] differs from the pattern bit at every k from 8 to 47 on
every lane, and writes them before the RUN start. It counts the stops
where the last stream bit differs from the pattern bit, the places where a
select one cycle early would change a bit and those where one a cycle late
would, and fails if any count is 0. At seed 1 the counts are 6, 12 and 6,
at seed 2 they are 2, 6 and 6.

The checks add about 100 us of simulated time to each disabled_lane run.
The wall times below are from ``make bench`` with the idle checks (after)
and, earlier the same day, with the testbench as it was before them
(before), both on the RTL with TX_IDLE. The machine was shared with other
work (load average near 8), so the times vary by some tenths of a second
between runs.

===================  ===================  ===================  ==============
Run                  Verilator, before    Verilator, after     four-state,
                                                               before / after
===================  ===================  ===================  ==============
disabled_lane        2.0 s                2.7 s (3.3 s in an   0.9 / 1.0 s
                                          earlier run)
disabled_lane,       2.1 s                2.8 s (3.3 s)        0.9 / 0.8 s
seed 2
twelve sign-off      21.7 s               25.4 s (29.3 s)      9.5 / 8.0 s
runs together
===================  ===================  ===================  ==============

The twelve sign-off runs stay under the 40 s that the sign-off command
allows for them together.

On an RTL without TX_IDLE (that of release 1.4) the testbench fails
disabled_lane in the idle checks alone, first with ``IDLE at a playout
start: lane 0 sends 0 at bit 38933, b[-103], where the idle pattern is
due from b[-103]``. Every other check of the run passes there.

Each check was seen to fail on a deliberate test bug in the RTL. Each bug
is a patch in ``tests/faults/idle``, whose first line says that it is a
test bug and whose ``# check:`` lines name the checks that must fail.
``make idle-bench-faults`` applies each to its own copy of the source
tree, makes the disabled_lane run at seed 1 in the four-state simulator,
and fails unless every named check reports an error. A patch that does
not apply, or names no check, also fails it. Its run on the sources gave
the first failing line of each named check below, in 12.8 s for all nine,
the same lines as in release 1.5's runs.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Bad design
     - Change
     - Named checks and their first failing lines
   * - ``select_early``
     - the pattern selected from the shaper's ``running`` and ``clear``
       terms as they stand, one cycle ahead of the bit that they mark
     - ``IDLE at a RUN stop``: lane 0 sends 1 at bit 39763, b[727], where
       the zero-input stream of the reset codes is due from b[512]

       ``IDLE at a playout start``: lane 0 sends 0 at bit 39035, b[-1],
       where the idle pattern is due from b[-103]
   * - ``select_late``
     - the pattern selected one cycle after the bit that the forced-zero
       flag marks
     - ``IDLE at a RUN start``: lane 2 sends 0 at bit 43964, b[0], where the
       zero-input stream of the drawn codes is due from b[0]

       ``IDLE at a playout start``: lane 0 sends 0 at bit 38933, b[-103],
       where the idle pattern is due from b[-103]
   * - ``wrong_pin``
     - the pattern on the wrong pins, 1 on ``txN_data[0]`` and 0 on
       ``txN_data[1]``
     - ``IDLE at a playout start``: lane 0 sends 0 at bit 38933, b[-103],
       where the idle pattern is due from b[-103]

       ``IDLE at a RUN stop``: lane 0 sends 1 at bit 39764, b[728], where
       the idle pattern is due from b[728]
   * - ``pattern_uninverted``
     - the polarity XOR ahead of the pattern select, so INVERT leaves the
       pattern as it is
     - ``IDLE at a playout start``: lane 1 sends 1 at bit 39987, b[-103],
       where the complemented idle pattern is due from b[-103]

       ``IDLE at a RUN stop``: lane 1 sends 0 at bit 40882, b[792], where
       the complemented idle pattern is due from b[792]
   * - ``strobe_only``
     - the shadow IDLE loaded on the write strobe alone, so every write of
       the lane loads its data bit 0
     - ``TX_CTRL written with 0xFFFF``: lane 0 sends 0 at bit 42785,
       b[2958], where the idle pattern is due from b[2957]

       ``IDLE kept through writes of other registers``: lane 0 sends 1 at
       bit 43795, b[3968], where the complemented idle pattern is due from
       b[3725]
   * - ``decode_only``
     - the shadow IDLE loaded on the address decode alone, so it follows the
       shared bus after a TX_IDLE write to any lane
     - ``IDLE cleared while idle, and kept on the lanes not written``: lane
       1 sends 1 at bit 41585, b[1495], where the complemented idle pattern
       is due from b[1252]
   * - ``decode_bit7``
     - the decode of 0x04 without address bit 7, so a write to 0x84 loads IDLE
     - ``IDLE kept through writes of other registers``: lane 0 sends 1 at
       bit 49299, b[6615], where the complemented idle pattern is due from
       b[3748]
   * - ``active_every_cycle``
     - the active IDLE loaded in every cycle instead of at the boundary
     - ``IDLE cleared while idle, and kept on the lanes not written``: lane
       0 sends 0 at bit 40525, b[1489], where the idle pattern is due from
       b[1252]

       ``IDLE set while idle``: lane 1 sends 0 at bit 45803, b[2001], where
       1 is due from b[1764]
   * - ``shadow_kept``
     - the shadow IDLE without a reset (starting at 0), so it keeps its
       value over a disable
     - ``IDLE after a disable and enable``: lane 0 sends 124 ones in 256
       bits at RUN 0, so IDLE was kept

The strobe-alone design fails one of the run's other checks first
(``disabled_lane round 0: RUN written with the enable: lane 1 differs from
the zero-input stream in 260 of 512 bits``), since a CTRL write of 1 also
sets IDLE, and the IDLE that earlier writes left on each lane differs from
the testbench's from then on, so its failures in the idle checks come after
that and are not the first sign of it. Each other design passes every
other check of the run and fails only idle checks.

The checks leave these untested:

- IDLE with the case streams, and the playout starts after a slip, a link
  loss or ``rst_host_n``: the checks use zero-input streams and the read
  side's first playout start after an enable only. Two starts in flight
  at the noise shaper are not reached with IDLE at 1.
- A noise-shaper overload reset with IDLE at 1: the specification says
  that it changes no stream bit, but no check shows that the drawn codes
  reach one.
- IDLE loaded at the same boundary as RUN, a write in the boundary cycle
  itself, and a write held for a lane's enable. The timed writes fix the
  boundary but not the delivery edge, as in section 3.1.
- ``rst_host_n`` and ``rst_dsm_n`` with IDLE at 1. A ``rst_dsm_n`` resets
  the lanes as a disable does, and ``rst_host_n`` must keep IDLE, but
  neither is run with IDLE set.
- Fewer than four carriers per lane, for which the offsets are 16 bits
  smaller for each carrier less.
- Addresses other than the listed registers, 0x07 and the eight one bit
  away from 0x04, of which 0x00 (CTRL) is written only on the two lanes
  with IDLE at 1. A decode that also takes an address two or more bits
  away would pass.
- The bad designs were run in the four-state simulator at seed 1 only.
  The sign-off command's mutation draws with these checks are those of
  release 1.5, recorded in section 8.

4. Seen to fail
===============

The reset_dsm run failed on the RTL at seeds 1 and 3 to 6, when a frame
in flight at a ``clk_dsm`` reset committed into the cleared buffers. The
host side's clear now drops that frame. In the mutation check of section 5
the runs failed on 24 of the 30 mutants drawn over the whole design and on
17 of the 20 drawn in control logic.

The checks added for the control survivors were each seen to fail on a
copy of the RTL in ``build/mutants`` with the mutant applied by hand, in
both simulators and at seeds 1 and 2, and to pass on the clean RTL. The
results are listed below.

=====  =========================================  =============  ==========================================
No.    Change by hand                             Failing run    Message
=====  =========================================  =============  ==========================================
102    ``limit_on`` tied to 1 in                  disabled_lane  OVL_LIMIT 0: lane 0 differs from the
       ``noise_shaper``                                          zero-input stream in 256 of 512 bits
104    reset of ``lane_ready`` removed in         disabled_lane  lane N written in the enable's gap after
       ``clock_ctrl``, for each lane alone                       ``rst_dsm_n``: lane N sends no bits
106    ``frame_overflow`` never set in            link_loss      restart after early ``host_sof``: lane 1
       ``carrier_gain``                                          never matches the expected stream (best
                                                                 594 of 1024 bits)
=====  =========================================  =============  ==========================================

The checks added for the lane partition's survivors (section 5.3) were
tested in the same way, with each change made in all four lanes, and are
listed below under the lane check's numbers. Each run named there passes
on the clean RTL in both simulators.

=====  =========================================  =============  ==========================================
No.    Change by hand                             Failing run    Message
=====  =========================================  =============  ==========================================
5      ``test_mode`` of the lane's reset          reset_sweep    test mode entered with lanes disabled:
       synchroniser tied to 0 in                                 tx0_clk has not risen by the second
       ``lane_clocks``                                           clk_dsm rise (all four lanes, and again
                                                                 after both resets in test mode)
22     bit 2 of ``overload_count`` cleared in     disabled_lane  OVL_LIMIT 255: lane 0 differs from the
       the compare with 254 in                                   zero-input stream in 850 of 2048 bits
       ``noise_shaper``                                          (938 at seed 2)
102    bit 6 of ``count_down`` cleared in         disabled_lane  OVL_LIMIT 255: lane 0 differs from the
       ``noise_shaper``                                          zero-input stream in 824 of 2048 bits
                                                                 (922 at seed 2)
=====  =========================================  =============  ==========================================

The checks of the slip and drift runs were each seen to fail, in both
simulators, with one change by hand in a copy of ``chan_buf`` or of the
testbench in ``build/``, or with a plusarg, and they pass without it. The
results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Change
     - Run
     - Message
   * - ``DISTANCE_HIGH`` 57 in ``chan_buf``, a slip one frame late
     - slip, seeds 1 and 2
     - slip 1 (above 56): no commit delay fits this and the earlier starts
       and slips
   * - ``DISTANCE_LOW`` 9, or ``distance <= DISTANCE_LOW``
     - slip, seeds 1 and 2
     - slip 5 (below 8): no commit delay fits this and the earlier starts
       and slips
   * - ``distance >= DISTANCE_HIGH``, a slip one frame early
     - slip
     - slip 1 (above 56): lane 0 never starts on the expected stream
   * - slip taken only at a sample boundary
     - slip
     - slip 4 (below 8): no commit delay fits this and the earlier starts
       and slips
   * - ``PLAYOUT_DISTANCE`` 33
     - slip, drift
     - slip 1 (above 56): playout starts 235 cycles after the 32nd frame's
       commit, outside 107 to 214 (drift: 268, outside 107 to 236)
   * - sample schedule restarted at a slip
     - slip
     - slip 1 (above 56): start -81.380 ns off the sample grid of the first
       start
   * - one frame sent twice in a playout (testbench)
     - slip
     - slip 2 (above 56): lane 0 leaves its stream at bit 1462, before the
       frame cut by the slip (bit 3136)
   * - case samples for lanes 2 and 3 from the frame at the read pointer
       on (testbench)
     - slip
     - slip 3 (above 56): lane 2 leaves the zero-input stream at bit 3281
       of 6933
   * - case samples for lanes 2 and 3 only from six frames after it
       (testbench)
     - slip
     - slip 2 (above 56): lane 2 had no case samples in the buffer within 4
       frames after the cut
   * - allowance after the cut frame cut to one frame (testbench)
     - slip
     - slip 1 (above 56): lane 0 follows its stream to bit 3252, past the
       slip at bit 3072
   * - zero bits required in the 256 cycles before a start (testbench)
     - slip
     - slip 2 (above 56): lane 2 sends 1 in the 64 cycles before a playout
       start
   * - agreement of the lanes inverted (testbench)
     - slip
     - slip first start: lane 1 starts on candidate 1 at 25451.6 ns, lane 0
       on 1 at 25451.6 ns
   * - last start compared with another candidate (testbench)
     - slip
     - slip: lane 0 leaves its stream after the last start
   * - ``+host_ppm=5000``
     - drift
     - drift fast: commits meet only 11 of 32 two-cycle phases of the
       sample period
   * - ``+host_ppm=450000``, a slip inside the window
     - drift
     - drift fast: lane 0 agrees on 3854 of 4096 bits over 4096 cycles,
       first miss at bit 3500
   * - ``+host_ppm=300000``
     - slip
     - slip 1 (above 56): slip 76 frames into the playout, outside the
       expected streams
   * - FILL requests read from the buffer (``read_enable`` set outside
       WAIT)
     - lane_restart
     - lane_restart: 638 of 1493 bits before playout differ from the
       zero-input stream

The last change passes the slip run. In FILL the read pointer holds the
restart frame, whose buffer slot holds a frame that lanes 2 and 3 have
just played as zero frames, until the restart frame itself, also zero on
those lanes, overwrites it. lane_restart fails on it, because there the
buffer still holds samples from before the disable.

The read side of the reference model (``model/playout.py``) is checked by
three tests in ``model/test_model.py``. One of them failed on each copy of
the model with the upper bound at 57, the lower bound at 9, the playout
distance at 33, or the sample of the slip cycle dropped.

The bench compares bits, which are the same at both speed grades, so the
frequency words of the grades (Interface specification, section 1.2) are
checked in the model, by three tests that ``make model-test`` runs. For
each grade, the word for each example offset and for each edge of the
composite drives one carrier of constant samples through the model's
halfbands and mixer (``lane.carrier_composite``). The mean phase step of
the mixer's output, at that grade's oscillator rate, must give the offset
within half a word step, plus two table steps over the run. The 122.88 MHz
words, written at 153.6 MHz, must place their carriers 1.25 times as far
out (+2.6 MHz at +3.25 MHz, and +2.1 MHz with its LTE band past 3 MHz). The
words and the LTE range in the specification's tables must follow from the
formula. The placement test was seen to fail on a word computed for the
wrong grade (the 122.88 MHz word for -2.1 MHz, measured at -2.625 MHz at
153.6 MHz).

The exact checks of INVERT (section 3.1) were seen to fail on a copy of
the RTL in ``build/`` in which ``lane_regs`` passes the shadow INVERT
through a second register, loaded at each boundary, so that the active
INVERT loads one boundary late. The workload, reset_host, lane_restart and
disabled_lane runs fail on it in both simulators, disabled_lane at seeds 1
and 2, and each passes on the clean RTL. Every failure there is a timed
write that changes 64 bits late. The check that a packet was placed clear
of edge d + 5 was seen to fail in Verilator on a copy of the testbench
that compares edges d + 11 and d + 12 in its place. The first failing
lines are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Change
     - Run
     - Message
   * - active INVERT loaded one boundary late in ``lane_regs``
     - workload, reset_host, lane_restart, disabled_lane
     - workload: INVERT set before playout: lane 1 changes polarity at
       b[727], 64 bits from b[663] (k = 12), the only bit for a write
       taken at edge d + 4 or d + 5
   * - placement check comparing edges d + 11 and d + 12 (testbench)
     - lane_restart
     - lane_restart: INVERT set while lane 2 plays: lane 2 write placed
       with a sample boundary at edge d + 5

The check that every pin is 0 at the fall of ``rst_dsm_n`` was seen to
fail on the lane's control mutant 97, whose reset synchroniser's second
stage has no reset, in the mutation run lane_b (reset_dsm, ``lane 0 pins
01, clock 1, 1 ps after rst_dsm_n fell at 40714.441 ns``). Every run
passes without the mutant. The check leaves out the first fall, from the
simulator's start state: on the chip's netlist the lanes' derived reset
nets start low there and see no falling edge in two-state simulation,
and the gate-level runs reset_sweep with seeds 2 and 3 failed on it
(``lane 3 pins 00, clock 1, 1 ps after rst_dsm_n fell at 0.001 ns``)
until it was left out. Every later fall is checked, in every run that
resets in mid traffic.

5. Mutation results
===================

5.1 Figures
-----------

The mutation check of the sign-off command draws 30 mutants over the
whole design and 20 more in control logic, and needs 26 and 14 of them
caught. Its results on the chip are below, before and after the checks of
section 4 were added.

=====================  ===============  ===============  =====
Draw                   Before           After            Bar
=====================  ===============  ===============  =====
all                    24 of 30         24 of 30         26
control                14 of 20         17 of 20         14
=====================  ===============  ===============  =====

In both runs one mutant of each draw was proved equivalent, and one of the
whole design's was set aside because it changes only SRAM bits that no
read uses. The control draw meets its bar. The whole design's draw stays two short, because none of
its six survivors changes any pin in any operation that the
specification defines (section 5.2).

The whole sign-off run chip_8, on the RTL with the changes made after the
freeze, gave the same figures (24 of 30 and 17 of 20, with one mutant of
each draw proved equivalent) and the same six survivors of the whole
design's draw, numbered 8, 13, 14, 24, 25 and 30 in its draw. Section 5.2
uses those numbers.

The mutation check was run again on the chip with slip and drift in
place of the two runs at seed 2 in its bench list (``signoff run
signoff/chip.toml --only mutants``). It drew the same 52 mutants as run
chip_8 and gave the same figures and the same survivors, 8, 13, 14, 24,
25 and 30 of the whole design's draw and 93, 100 and 105 of the control
draw. None of the 52 lies in the read side's slip logic. Section 4 lists
the hand changes made there.

5.2 Survivors
-------------

Each survivor of the check before the new tests is listed below with its
verdict. A survivor marked "not observable" changes internal state that
is overwritten before any output depends on it, or changes only what the
specification leaves open.

.. list-table::
   :header-rows: 1
   :widths: 6 26 14 54

   * - No.
     - Mutant
     - Verdict
     - Reason
   * - 8
     - lane 0 ``nco_mix``: ``partial_q`` has no reset
     - not observable
     - ``partial_q`` of output phase p is read only for carriers 1 to 3
       and is written by carrier 0 of the same phase just before. Every
       reset, clear and restart is followed by carrier 0 first, since the
       lane's samples start at its sample boundary, so the reset value is
       never read.
   * - 13
     - lane 0 ``lane_clocks``: ``clock_enable`` has no reset
     - not observable
     - Its input is RUN of the lane registers, which the same reset
       clears, so it is 0 after the first lane clock edge of any reset.
       The one extra stage clock edge reaches registers held in their
       asynchronous reset and SRAMs whose enables are held at 0.
   * - 14
     - ``clk_dsm`` inverted at input A1 of the host clock multiplexer
     - test mode only
     - In ``func`` the multiplexer passes ``clk_host``. In test mode the
       specification defines only the scan shift, and the chains exist
       only in the netlist, so the RTL drives 0 on the ``tx`` data pins.
       The host domain then takes the host pins on the falling edge of
       ``clk_dsm``, 20 ns into the 40 ns shift cycle and after their 10 ns
       input delay, so it takes the same word half a cycle earlier, a
       latency that the specification leaves open.
   * - 24
     - lane 0 shaper stage gate: test enable at 1
     - not observable
     - The noise shaper is clocked while RUN is 0, but clear then wipes
       its states, start count, running flag and output bit in every
       cycle. The input and feedback terms that it also loads are used
       only when running is set again, 107 cycles after a restart, and by
       then both designs have reloaded them.
   * - 25
     - lane 2 ``hb2``: SRAM address bit 4 at 1
     - not observable
     - A carrier's history is a ring of 64 words whose index advances by
       one per input, and the filter reads only the 6 newest. The fault
       folds word i onto word i + 16, and no two of six consecutive
       indices differ by 16, so no word that is still read is
       overwritten. Taps older than a restart read as zero.
   * - 30
     - lane 2 ``cic``: Q comb delay not cleared at a restart
     - not observable
     - The delay then holds the previous composite sample, which is
       always 0 at a restart. A rise of RUN follows a clear of the comb
       delays. A playout start follows FILL, in which the lane receives
       zero samples for at least 32 committed frames (800 ``clk_host``
       cycles or more), longer than every filter history before the CIC.
   * - 93
     - ``chan_buf`` 0: ``access_valid`` has no reset
     - not observable
     - It is loaded from a register that ``rst_dsm_n`` holds at 0, so it
       is 0 after the first ``clk_dsm`` edge of a reset, while the
       register behind it stays in reset for the 24 cycles of the
       shortest reset.
   * - 100
     - lane 3 ``hb2``: a job never ends
     - not observable
     - A job ends only when no input follows its last step. While RUN is
       1 the lane's samples come exactly every 16 cycles and ``hb1`` sends
       two outputs for each, 8 cycles apart, so the next input always
       arrives in the last step. Coverage agrees: the branch that ends a
       job (``hb2.sv`` line 95) is never taken.
   * - 102
     - lane 2 ``noise_shaper``: ``limit_on`` at 1
     - caught
     - disabled_lane sets OVL_LIMIT to 0 on every lane.
   * - 104
     - ``clock_ctrl``: ``lane_ready`` has no reset
     - caught
     - disabled_lane writes a lane in the gap of its enable after
       ``rst_dsm_n``, once for each lane. A ready bit left from before the
       reset lets the write into the lane's reset sequence.
   * - 105
     - lane 3 ``nco_mix``: ``sample_i`` loaded in every cycle
     - not observable
     - ``sample_i`` is read in stages 2 and 4 of a sample. The ``hb2``
       output holds the sample from its valid cycle until the next one,
       4 cycles later at the earliest, so every load up to stage 4 takes
       the same value.
   * - 106
     - ``carrier_gain``: ``frame_overflow`` never set
     - caught
     - link_loss cuts two frames to 26 words. The second early frame
       stays whole but loses three samples to the gain queue, and must
       not be committed and played with them missing.

5.3 Lane partition
------------------

The lane is tested where it stands, in the chip testbench, so its own
mutation check runs the twelve runs with every mutant applied to all four
lanes. It draws 30 mutants over the lane's modules and 20 more in its
control logic, with the same bars of 26 and 14. Its results before and
after the checks of section 4 are below.

=====================  ===============  ===============  =====
Draw                   Before           After            Bar
=====================  ===============  ===============  =====
all                    25 of 30         27 of 30         26
control                16 of 20         17 of 20         14
=====================  ===============  ===============  =====

In both runs four mutants of the whole lane's draw and one of the control
draw were proved equivalent. Two more were set aside by the command's rule
without proof, one in the ``hb2`` SRAM address and one that holds the test
enable of the CIC stage gate at 0, which acts only in scan shift.
Each survivor of the run before the new checks is listed below with its
verdict.

.. list-table::
   :header-rows: 1
   :widths: 6 26 14 54

   * - No.
     - Mutant
     - Verdict
     - Reason
   * - 5
     - ``lane_clocks``: ``test_mode`` of the reset synchroniser at 0
     - caught
     - reset_sweep enters test mode with every lane disabled and pulses
       both resets in it. The lane reset then passes the two synchroniser
       stages, so each ``txN_clk`` first rises two ``clk_dsm`` rises
       late.
   * - 8
     - ``lane_clocks``: ``clock_enable`` has no reset
     - not observable
     - Its value matters only in a cycle in which the lane clock runs
       with ``scan_en`` at 0. Every enable of a lane holds its reset for 8
       running cycles, and a disable runs the clock for 4 more, so the
       register loads 0 from RUN, which that reset clears, on the first of
       them. The one extra stage clock edge before that reaches registers
       held in their asynchronous reset and SRAMs whose enables are held
       at 0. With ``scan_en`` at 1 every stage gate passes the clock
       whatever the register holds, and test mode with ``scan_en`` at 0
       has no behaviour at the pins in the specification.
   * - 21
     - ``hb1``: ``read_valid`` ignores clear
     - not observable
     - In the first cycle of a clear a read already in flight still sets
       ``read_valid``, which loads the operand registers and, at tap 6,
       the centre-tap hold. The valid flags behind them still take clear,
       so nothing is summed or sent. A clear lasts at least 64 cycles, and
       the next job reads all 14 taps and reloads every one of these
       registers, the centre tap before its own sum is done.
   * - 22
     - ``noise_shaper``: bit 2 of the count at 0 in the compare with 254
     - caught
     - disabled_lane sets OVL_LIMIT to 255 with codes that drive the count
       from 254 to its ceiling. The fault wraps the count to 0 there, and
       the loop misses its overload reset.
   * - 35
     - ``hb1``: ``access_mask`` ignores clear
     - not observable
     - The mask is used only with a read, and ``access_read`` still takes
       clear. Every read step of the next job sets the mask and the read
       together, so the value loaded in the first cycle of a clear is
       overwritten before any read uses it.
   * - 91
     - ``cic``: ``comb_step`` not cleared
     - not observable
     - During a clear the read count is held at 1, so no read strobe
       enters ``comb_step``, which is empty after 4 cycles. The combs hold
       and the comb delays and integrators are cleared by clear itself
       meanwhile. A clear lasts at least 64 cycles, so both designs leave
       it with ``comb_step`` at 0.
   * - 102
     - ``noise_shaper``: bit 6 of the down count at 0
     - caught
     - The OVL_LIMIT 255 codes of disabled_lane are drawn so that the
       count also falls from above 64 before it reaches the ceiling. The
       fault drops it by 65 instead of 1 there, which moves the overload
       reset.
   * - 105
     - ``nco_mix``: ``partial_q`` also written for the last carrier
     - not observable
     - ``partial_q`` of output phase p is read only for carriers 1 to 3.
       Carrier 0 of the same phase writes it first and does not read it,
       so the extra write is never read.
   * - 110
     - ``hb2``: a job never ends
     - not observable
     - As for survivor 100 of the chip (section 5.2), the next input
       always arrives in a job's last step while RUN is 1.

The three survivors of the whole lane's draw, and the three of the
control draw, change internal state that is overwritten before any pin
depends on it, so no test at the pins within the specification reaches
them.

The lane's run in release_1, on the RTL with the reset multiplexer (as
in run chip_8 of section 5.1), caught 28 of 30 and 17 of 20. Its survivors are
the same mutants as 8 and 21 above (numbered 7 and 22 in its draw) and
105 and 110 of the control draw, with one new one, 97: the lane reset
synchroniser's second stage loses its reset. The lane's reset then falls
at the next lane clock edge instead of at once. The lane is clocked
whenever its reset is asserted, since its gate is open during the chip's
reset and for 4 cycles after a disable, so its registers clear one cycle
later. A disable reaches the lane through the host-to-``clk_dsm``
synchroniser, and the testbench of that release did not time the pins'
clear after it, so none of its tests told the two apart.

5.4 Transmit-polarity ECO
-------------------------

The sign-off configurations of the ECO draw mutants from the patched
design. At the chip the whole design's draw caught 24 of 30, with the same
six survivors as release 1.0 (8, 13, 14, 24, 25 and 30, section 5.2).
The draw moved by one mutant: number 22 is now ``bit_sent`` inverted in
lane 1, which is new logic and was caught. The control draw caught 17 of
20, with survivors 93, 100 and 105 as before, and gained number 107, the
decode of address 0x03 stuck at 1 in lane 3, which the reset_dsm run
caught. The lane's own draw caught 28 of 30 (survivors 7 and 22 as
before) and 16 of 20 of its control draw (bar 14). Its new control
survivor, 91, leaves the ``cic`` comb step uncleared. Its proof was set
aside within its time limit in the released run and ran out of that limit
on the patched lane, and section 5.3 gives why no pin shows it. No mutant
in the new logic survived at either level. Coverage of ``lane_regs`` and
``tx_pack`` is full at both levels.


6. Release 1.2
==============

6.1 Runs on the gated RTL
-------------------------

The testbench and stored cases of release 1.1, with their expected data,
were locked before the lane power recovery began (Implementation Plan,
section 13), and release 1.2 keeps them as they are. ``tb/chip_tb.sv`` and
``tests/cases`` equal the locked copy, ``tb/tx_checker.sv`` is that of
release 1.1, and no bench file was added. On the final gated RTL, with
the halfband pipeline gates of the second attempt (commit 0db05ff), all
fourteen runs of section 2 pass unchanged in both simulators, 14 in
Verilator and 14 in the four-state simulator (``make bench`` with
``BENCH_BUILD=build/b13``). The first attempt's RTL passed the same runs
in ``build/b12``. In the workload run every lane starts 2,190 cycles after
its frame's commit and agrees on 4,096 of 4,096 bits, lanes 1 and 3
complemented.

6.2 Reset in two-state simulation
---------------------------------

The first runs on the gated RTL failed in Verilator with the shadow
registers of ``lane_regs`` at 0. Verilator starts with ``rst_n`` already
low and sees no falling edge, so a register with an asynchronous reset
takes its reset value only at its first clock edge. A register behind a
gate that stays closed during reset keeps its start value, and the shadow
and active copies have reset values that are not zero (CARRIER_EN,
OVL_LIMIT and the loop coefficient codes). Both gates of ``lane_regs``
therefore also open while the lane's reset is asserted, so the copies take
their reset values on the first clock edge in reset. The other gated
groups reset to 0, which is also Verilator's start value for a register.
In silicon the asynchronous reset acts at once whether the gate is open or
not.

6.3 Sign-off of the gated lane
------------------------------

The lane's sign-off run lane_12 (``signoff run signoff/lane.toml
--record``) read the final gated RTL and the layout of run lane_12
(commit 12b1093). It passed 28 checks and left the mutant check open. Its
function checks gave the results below.

==============================  ===========================================
Check                           Result
==============================  ===========================================
bench                           15 of 15 items, through the chip bench
coverage                        3 of 3 items
gatesim                         24 of 24 runs on the synthesised and final
                                netlists
equiv, rtl                      passed; 105 of 8,293 compare points (the
                                filters' multipliers) rest on 20,000 random
                                cycles
mutants, control draw           passed, survivors 91, 97 and 106
mutants, whole lane             25 of 30 caught (bar 26), open
==============================  ===========================================

The same run gave a lane power of 17.294 mW, setup slack of +0.592 ns and
hold slack of +0.117 ns. The release layout, run lane_13, has the same RTL
and differs only in the reset tree (Lane Implementation, section 15.8). Its
sign-off (run lane_13) also passed 28 checks and left the whole-lane
mutation bar open at 25 of 30, with the control draw at 17 of 20 (bar 14),
coverage at 99.56% of lines and 99.27% of branches, a lane power of
17.303 mW, setup slack of +0.570 ns and hold slack of +0.129 ns. On the
final RTL ``make lane-equiv`` proved the synthesised and placed netlists
equal to the RTL (both EQUIVALENT), and ``make proof-lane`` and ``make
xcheck`` passed.

6.4 Mutation survivors of release 1.2
-------------------------------------

Five mutants of the lane's draw survive, and the bar of 26 is missed by
one. The locked bench takes no new stimulus, and each survivor changes
only registers whose value no pin can show in an operation that the
specification defines, so no check at the pins can catch it. The row
stands in ``signoff/pending`` under ``lane``. Each argument follows.

Survivor 5, the test enable of CIC slot 3's gate inverted. The gate then
passes every clock in functional mode, and slot 3 takes the oscillator's
composite output register in every cycle. That register changes only when
a composite sample is taken, in phase order 0 to 3 within each 64-cycle
frame, and slot 3 is read 48 cycles after phase 0's sample, after phase
3's sample and before the next frame's phase 0. Both designs then hold
phase 3's sample in the slot, and a clear empties it in both.

Survivor 8, the stage gates' enable register without a reset. The register
loads ``run_next || run`` at every edge of the lane clock, and the lane
reset clears RUN, so it is 0 from the first edge after the clock starts.
While the reset is held, every stage register is held by its asynchronous
reset, so the extra stage clock edge in that cycle changes nothing.

Survivors 23 and 34, hb1's ``read_valid`` and ``access_mask`` loading
while ``clear`` is set. Clear is set for at least one sample frame once
RUN falls, and the next stages take ``read_valid`` only through
``operand_valid``, which is itself cleared. A stale read or mask left in
those cycles reaches only the operand and centre-tap registers, which the
next job reloads before its sum is taken.

Survivor 35, an oscillator partial sum also loading on the last carrier,
survived in run lane_11 and was caught or set aside in later draws. The
last carrier's total leaves as the composite sample, and the partial sum
of that phase is next read by carrier 1 of the next frame, after carrier 0
has written it without reading it. The carriers of a phase always arrive
in order 0 to 3, as the lane's input interface defines.

Survivor 0, the oscillator's mix carrier tag without a reset, survived in
the final run lane_13. The tag loads with the rest of the mixer output at
stage 8 of each sample, and every use of it (the carrier enable, the
partial sum select, the composite load and ``out_valid``) is qualified by
stage 9, which the clear empties and which only stage 8 sets. After a
reset the tag is therefore written before it is read.

The control draw's three survivors, 91 (the CIC's comb step ignoring
clear), 97 (the lane reset synchroniser's second stage without a reset)
and 106 (hb2's ``job_active`` held), are within that draw's bar.

6.5 Chip mutation survivors of release 1.2
------------------------------------------

The chip's sign-off run chip_13 caught 25 of 30 mutants of the whole
design's draw (bar 26, open in ``signoff/pending``) and 16 of 20 of the
control draw (bar 14). The five survivors of the whole draw are listed
below. Four repeat survivors of release 1.0 at new numbers, with the
reasons of section 5.2.

=====  ===============================================  ==================
No.    Mutant                                           Reason
=====  ===============================================  ==================
1      lane 0 ``hb1`` stage gate: enable held at 1      below
6      lane 2 ``cic``: comb 1 ignores the first flag    as 30 in 5.2
14     lane 0 ``lane_clocks``: ``clock_enable`` has no  as 13 in 5.2
       reset
15     ``clk_dsm`` inverted at input A1 of the host     as 14 in 5.2
       clock multiplexer
25     lane 2 ``hb2``: SRAM address bit 4 at 1          as 25 in 5.2
=====  ===============================================  ==================

Survivor 1 clocks ``hb1`` while RUN is 0. Clear then holds the job
sequencer idle, every load-enable gate of the filter has clear or an idle
job in its enable, and the SRAM's enable is held at 0, so only the read
pipeline's tags and flags load. Each of them is qualified by a valid flag
that clear holds at 0, and all of them are loaded again before the first
job after RUN rises.


7. Release 1.3
==============

Release 1.3 keeps the design of release 1.2 and aims to sign it off at both
levels. The testbench gains exact INVERT checks (section 3.1) and a check
that the fall of ``rst_dsm_n`` clears every lane's pins at once (Interface
specification, section 8). The figures of this section come from the
mutation runs of run record mutation_1 (``signoff run CONFIG --only
mutants``) on the RTL of release 1.2, before and after those checks.

7.1 Survivor triage
-------------------

The mutation check first screens a mutant by a short bounded search from a
start of zeros, then tries to prove that the mutant changes at most a RAM's
pins while it is idle, reads that no output uses, or scan-mode behaviour
(the set-aside proof), and at last that it changes nothing (the
equivalence proof). The SRAMs are cut out of these proofs, so their pins
count as outputs, while the clock gates are kept. Each survivor of both
draws at both levels is listed below from the check's own logs (the
mutant list, each mutant's repeatable run, and the proof logs of the runs
lane_a, lane_b, lane_c, lane_p3, lane_p10, lane_q, chip_a, chip_b, chip_c
and chip_p3). "Ran out"
means that the set-aside proof was stopped at its CPU limit (12 s at the
lane, 27 s at the chip) in every run. "Differs" gives the frame at which
that proof found a difference beyond the set-aside rule.

.. list-table::
   :header-rows: 1
   :widths: 9 22 14 30 25

   * - Mutant
     - Change
     - Proof
     - Where the difference appears, and under which inputs
     - Next step
   * - lane 0
     - ``nco_mix``: ``mix_carrier`` has no reset
     - set aside in 10.79, 10.90 and 11.16 s, ran out in three runs
     - Where its proof ends, only where the set-aside rule allows: every
       use of the tag waits for stage 9, which only stage 8 sets, so it is
       written before it is read (section 6.4).
     - proof time (section 7.3); mutant 35 is drawn in its place
   * - lane 5
     - CIC slot 3's gate, test enable inverted
     - ran out
     - With ``scan_en`` at 0 slot 3 loads in every cycle. A lane input
       that changes the composite register between slot 3's load and its
       read (samples out of carrier order or off the 16-cycle grid) shows
       it at the lane pins. The chip never gives such inputs.
     - proof time; no test, since no allowed input shows it
   * - lane 8
     - stage gates' enable register without reset
     - ran out (screen differs at frame 3)
     - One more stage clock edge after ``rst_n`` falls while RUN is 1. It
       reaches the SRAM clock pins while their enables are held inactive,
       and registers held in reset.
     - proof time; no test (section 6.4)
   * - lane 23
     - ``hb1``: ``read_valid`` ignores clear
     - differs at frame 27
     - Lane pins, after a clear shorter than one job, which needs sample
       boundaries closer than 64 cycles. The chip gives a boundary every
       64 cycles, so clear lasts at least 64.
     - none; argued in section 6.4
   * - lane 34
     - ``hb1``: ``access_mask`` ignores clear
     - differs at frame 5
     - Lane pins, under the same short clear as mutant 23.
     - none; argued in section 6.4
   * - lane 35
     - ``nco_mix``: partial sum 2 also loads on the last carrier
     - ran out (screen differs at frame 54)
     - Lane pins, when carriers 1 to 3 of a phase arrive without carrier 0
       ahead of them. The chip always sends carrier 0 first.
     - proof time; no test
   * - lane 91 (control)
     - CIC ``comb_step`` ignores clear
     - ran out (screen differs at frame 3)
     - Lane pins after a clear of fewer than 4 cycles, which the chip
       never gives.
     - none
   * - lane 97 (control)
     - lane reset synchroniser's second stage without reset
     - differs at frame 2
     - The lane pins clear one ``clk_dsm`` edge after ``rst_n`` falls
       instead of at once. Any fall of ``rst_dsm_n`` while a lane sends
       shows it.
     - new check: caught by reset_dsm (section 7.2)
   * - lane 106 (control)
     - ``hb2``: a job never ends
     - differs at frame 43
     - Lane pins when an input misses a job's last step, which the chip
       never gives while RUN is 1.
     - none
   * - chip 1
     - lane 0 ``hb1`` stage gate held open
     - ran out
     - ``hb1`` of lane 0 is clocked while RUN is 0. The SRAM clock pin
       toggles while its enable is held at 0, and every register it loads
       is qualified by a flag that clear holds (section 6.5).
     - proof time
   * - chip 6
     - lane 2 CIC: comb 1 ignores its first flag
     - ran out
     - Comb 1's first output after a start takes the delay register in
       place of 0. The delay holds 0 at every start that the chip's pins
       can cause (section 5.2, survivor 30).
     - proof time
   * - chip 14
     - lane 0 stage gates' enable register without reset
     - ran out
     - as lane 8
     - proof time
   * - chip 15
     - ``clk_dsm`` inverted at the host clock multiplexer's test input
     - differs at frame 0
     - The multiplexer's input pin A1, so the host domain is clocked on
       the falling edge of ``clk_dsm`` in test mode. The pins show no
       difference within the specification (section 5.2, survivor 14).
     - none
   * - chip 25
     - lane 2 ``hb2``: SRAM address bit 4 at 1
     - ran out
     - SRAM pin ``A_ADDR[4]`` of lane 2's ``hb2`` at every access whose
       index has bit 4 at 0. The six taps read are never 16 apart, so the
       lane pins never show it (section 5.2, survivor 25).
     - none: a macro pin, which no proof can reach, and a stuck bit, which
       the set-aside rule does not cover
   * - chip 92 (control)
     - channel buffer 0: ``access_valid`` has no reset
     - ran out
     - The buffer's read port in the first ``clk_dsm`` cycle of a reset,
       while the lane behind it is held in reset (section 5.2,
       survivor 93).
     - proof time
   * - chip 95 (control)
     - lane 3 ``hb1``: ``depth`` cleared to 1
     - ran out
     - None reaches a pin: the first sample after every clear is a
       restart, which sets the depth to 0 before any read.
     - proof time
   * - chip 97 (control)
     - lane 3 ``hb2``: ``result_load`` ignores clear
     - ran out
     - The result register loads in the first cycle of a clear and is
       loaded again before the output uses it.
     - proof time
   * - chip 100 (control)
     - lane 3 ``hb2``: a job never ends
     - ran out
     - as lane 106
     - proof time

7.2 New checks
--------------

Two checks were added to existing runs, after their data, and no check
was removed. The twelve sign-off runs keep their stimulus apart from the
placement of the INVERT writes.

==============================  ==============================================
Check                           Runs, and what it catches
==============================  ==============================================
every ``tx`` pin 0, 1 ps after  every run that pulses ``rst_dsm_n`` in mid
each fall of ``rst_dsm_n``      traffic (reset_dsm, reset_sweep,
                                disabled_lane). It catches the lane's control
                                mutant 97 in reset_dsm (run lane_b), where the
                                pins clear one edge late. The fall at the
                                simulator's start is left out (section 4).
the exact bit of each INVERT    workload, reset_host, lane_restart and
change (section 3.1)            disabled_lane. A design that loads INVERT one
                                boundary late fails all of them. No drawn
                                mutant delays the load, so the draws do not
                                change.
==============================  ==============================================

7.3 Proof time
--------------

The configurations of both levels set ``patience = 3`` for the mutation
proofs, more than twice the slowest proof time seen, with the times as
their reason. In every run the command kept the CPU limits of those
proofs at 12 s for the lane and 27 s for the chip, with patience 1, 3 and
10 (run record mutation_1). Lane mutant 0 is set aside only when its
proof ends inside the limit (10.79, 10.90 and 11.16 s in three runs,
stopped in three, and in a fourth, run lane_d on version 1.6d of the
command), and mutant 35 survives in its place, so the lane's figure is 25
of 30 either way. The survivors whose proofs stop at the limit (lane 5, 8,
35 and 91, and every chip survivor but 15) might be set aside with more
time, and their replacements would then have to be caught. The CI run
time does not change with the setting.

7.4 Results
-----------

The runs on the final testbench (lane_c and chip_c) gave the figures
below, against release 1.2's run release_4. Every mutant caught in
release_4's draws is caught again. Runs lane_d and chip_d, with the
reset-pin check of section 4 in its final form and version 1.6d of the
command, gave the same figures and survivors, with the same CPU limits.

=====================  ==============  ==============  =====
Draw                   release_4       release 1.3     Bar
=====================  ==============  ==============  =====
lane, all              25 of 30        25 of 30        26
lane, control          17 of 20        18 of 20        14
chip, all              25 of 30        25 of 30        26
chip, control          16 of 20        16 of 20        14
=====================  ==============  ==============  =====

Both whole-design draws miss their bar by one. No input that the
interface specification allows shows any of their survivors at the pins
(section 7.1), so no test can catch them, and the proofs that could
replace some of them are cut short by the command, which does not apply
the configured patience. Both rows stand in ``signoff/pending``, and
neither level is signed off.

The testbench and the test cases did not change in release 1.4. The
mutation checks of its layouts, in runs lane_15 and chip_15 and again in
the release run release_6, gave the same counts and the same survivors at
both levels, so the triage of section 7.1 stands for release 1.4.

8. Release 1.5 mutation results (record)
========================================

This section records the mutation checks of release 1.5's runs. Release
1.5 was built as a metal-only ECO on release 1.4, and its sign-off
configurations for that ECO have since left the tree. The checks ran on
release 1.5's RTL and bench (with the idle checks of section 3.2), in
runs lane_16 and chip_16, the whole sign-offs of the ECO levels with
``--record``. Their figures are below, against release 1.4's run
release_6.

=====================  ==============  ==============  =====
Draw                   release_6       release 1.5     Bar
=====================  ==============  ==============  =====
lane, all              25 of 30        25 of 30        26
lane, control          18 of 20        18 of 20        14
chip, all              25 of 30        25 of 30        26
chip, control          16 of 20        16 of 20        14
=====================  ==============  ==============  =====

The survivors are release 1.4's: 0, 5, 8, 23 and 34 in the lane's draw (91
and 106 in its control draw), and 1, 6, 14, 16 and 25 in the chip's, where
16 is release 1.4's clock multiplexer mutant 15 drawn under the next number
(92, 95, 97 and 100 in its control draw). The spread proofs of lane
survivors 0, 5 and 8 again stop at the command's 12 s CPU limit, and those
of chip survivors 1, 6 and 14 at its 27 s limit, so the triage of section
7.1 stands for release 1.5. Each draw holds one mutant in the idle-pattern
logic, and both are caught: the lane's 7 (the forced-zero flag's clear term
inverted) by disabled_lane, and the chip's 15 (the chosen bit stuck at 1)
by workload. Both rows stood in ``signoff/pending`` under the ECO
configurations' names for that release.

9. Release 1.6
==============

Release 1.6 runs the locked testbench of release 1.5 on the sources, in
which the idle pattern is ordinary RTL. The testbench takes its
``clk_dsm`` period from ``+period_ns`` and runs ``clk_host`` at twice it.
At the 153.6 MHz grade's 6.510 ns its workload run fails its throughput
line on its own floating-point rounding: it counts a window's cycles as a
time span divided by the period, plus one, which at 6.510 ns comes out one
unit in the last place above the whole count, so 4096 agreeing bits in
4096 cycles give a ratio just below 1.0. Every bit of every lane agrees
in that run, in both simulators. The sign-off command therefore runs the
bench, the gate-level runs, coverage and mutants at 6.500 ns, 0.15% faster
than the grade, where every run passes in both simulators. ``make bench``
runs at 6.510 ns and keeps the workload run's failure in view, and the
open item ``bench_workload_6510`` lists it.

The idle-pattern checks of section 3.2 and their nine test bugs run
unchanged on the sources. Coverage reached 99.6% of the lane's lines and
99.3% of its branches, and 98.9% and 98.8% at the chip. The mutation draws
of both levels caught 25 of 30, with release 1.5's survivors, so the
triage of section 7.1 stands (run record grade_2).
