..
   ===========================================================================
   interface.rst   Ports, framing, registers and reset behaviour
   ===========================================================================

=========================
Hawksbill-DSM: Interfaces
=========================

Hawksbill-DSM takes 16 LTE carriers of 1.4 MHz from a host link and sends
them on four fibers, four carriers to a fiber, as 1-bit bandpass
delta-sigma streams centred at a quarter of the ``clk_dsm`` frequency, at
either of two speed grades (section 1.1). This document gives what is
visible at the chip's pins, at the lane partition's ports and in the
registers, fully enough to verify the design from. The arithmetic of the
lane datapath is given in the datapath specification, and the floorplan and
clocking in the implementation plan.

1. Clocks
=========

The design has the clocks below. Every SDC, script and limits file uses
these names. Their frequencies are set by the speed grade (section 1.1).

=============  ===========================  ==============================
Clock          Source                       Relation
=============  ===========================  ==============================
``clk_dsm``    pin ``clk_dsm``              main clock, root of the trunk
``clk_host``   pin ``clk_host``             asynchronous to ``clk_dsm``
``clk_txN``    pin ``txN_clk`` (N = 0..3)   ``clk_dsm`` divided by 2
=============  ===========================  ==============================

No register uses the falling edge of any clock. The lane has no divided
clock of its own: every lane register runs on ``clk_dsm``, and the lane is
told the phase of ``clk_tx`` on ``tx_phase``.

The chip has two modes. In ``func`` the clocks are as above. In ``shift``
(``test_mode`` = 1) every domain is clocked from the ``clk_dsm`` pin at
25 MHz, every clock gate passes the clock while ``scan_en`` is 1, and every
reset is taken straight from its domain's reset pin. The sequencer then
holds no lane in reset, so with ``scan_en`` at 1 and both reset pins high
every ``txN_clk`` toggles at half the ``clk_dsm`` rate whatever LANE_EN
holds, and each ``txN_data`` pin carries its scan chain's output.

1.1 Speed grades
----------------

One die serves two speed grades, named by the ``clk_dsm`` frequency. Every
cycle does the same work at both, so every figure of this document that is
counted in cycles, bits, samples or frames holds at both grades, and every
rate of the 153.6 MHz grade is 1.25 times that of the 122.88 MHz grade.
The host sends its carriers at the sample rate of the grade. The modes,
the scan shift clock and the pin timing of section 2 are the same at both
grades. The clocks and rates of each grade are listed below.

===============================================  ======================  ======================
Clock or rate                                    122.88 MHz grade        153.6 MHz grade
===============================================  ======================  ======================
``clk_dsm``                                      122.88 MHz (8.138 ns)   153.6 MHz (6.510 ns)
``clk_host``                                     61.44 MHz (16.276 ns)   76.8 MHz (13.020 ns)
``clk_txN``                                      61.44 MHz (16.276 ns)   76.8 MHz (13.020 ns)
sample rate of each carrier on the host link     1.92 Msps               2.4 Msps
host frame rate (32 ``clk_host`` cycles each)    1.92 MHz                2.4 MHz
oscillator and mixer rate of each carrier        7.68 Msps               9.6 Msps
stream centre (fs/4) and centre of composite     30.72 MHz               38.4 MHz
composite band (the centre +/-3 MHz)             27.72 to 33.72 MHz      35.4 to 41.4 MHz
line rate of each fiber (one bit per cycle)      122.88 Mb/s             153.6 Mb/s
bit rate of each ``txN_data`` pin                61.44 Mb/s              76.8 Mb/s
===============================================  ======================  ======================

The remote unit's filter and fixed LO must be at the stream centre of the
grade, so a remote unit serves one grade only.

1.2 Carrier frequency words
---------------------------

Each carrier's oscillator keeps a 16-bit phase. The carrier's NCO_FREQ
word is added to it once for each of the carrier's samples at the mixer,
four times in each sample period of 64 ``clk_dsm`` cycles, so the phase
advances at the oscillator and mixer rate of section 1.1, ``clk_dsm`` / 16.
The datapath specification, section 6, gives its arithmetic. The word
sets the carrier's offset from the stream centre as a fraction of that
rate. With ``f_dsm`` the ``clk_dsm`` frequency, a word F, read as a 16-bit
two's complement value, places its carrier at the offset

    ``f = F * f_dsm / 2^20``

and the word for an offset f is the nearest integer to
``f * 2^20 / f_dsm``, a half rounded up, written in 16-bit two's
complement. The formula and the resolution, one step of F, are these at
each grade, with f in MHz:

===========  ======================================  ================
Grade        Word for an offset of f MHz             Resolution
===========  ======================================  ================
122.88 MHz   nearest integer to ``25600 * f / 3``    0.1171875 kHz
153.6 MHz    nearest integer to ``20480 * f / 3``    0.146484375 kHz
===========  ======================================  ================

For the same offset the word of the 153.6 MHz grade is 0.8 times that of
the 122.88 MHz grade, within one step. The host writes the words of the
grade that the chip runs at.

Every carrier must lie inside the composite band of section 1.1. The
words at the band's edges are listed below, with the offsets that keep
the whole band of an LTE 1.4 MHz carrier (1.08 MHz occupied) inside it.
A word outside a range is taken as written, and the carrier's band then
reaches beyond the composite.

==================================  ====================  ====================
Range                               122.88 MHz grade      153.6 MHz grade
==================================  ====================  ====================
composite edges                     -25600 to 25600       -20480 to 20480
                                    (0x9C00 to 0x6400)    (0xB000 to 0x5000)
LTE carrier, -2.46 to +2.46 MHz     -20992 to 20992       -16793 to 16793
                                    (0xAE00 to 0x5200)    (0xBE67 to 0x4199)
==================================  ====================  ====================

The words for four carriers spaced 1.4 MHz apart are listed below. The
offsets of +/-0.7 MHz fall between two words at both grades, and the
nearest word places the carrier 0.04 kHz nearer the centre at 122.88 MHz
and 0.05 kHz farther out at 153.6 MHz.

==========  ====================  ====================
Offset      122.88 MHz grade      153.6 MHz grade
==========  ====================  ====================
-2.1 MHz    -17920 (0xBA00)       -14336 (0xC800)
-0.7 MHz    -5973 (0xE8AB)        -4779 (0xED55)
+0.7 MHz    5973 (0x1755)         4779 (0x12AB)
+2.1 MHz    17920 (0x4600)        14336 (0x3800)
==========  ====================  ====================

A word is not carried over from one grade to the other. The 122.88 MHz
word for +2.1 MHz, written at 153.6 MHz, places its carrier 1.25 times as
far out, at +2.625 MHz, where the band of an LTE carrier reaches
+3.165 MHz, outside the composite.

2. Chip pins
============

The chip pins are listed below. Every pin has a pad. Input timing is given
at the pin against ``clk_host``, output timing at the pin against that
lane's forwarded clock.

====================  ===  =====  ==============================================
Pin                   Dir  Side   Function
====================  ===  =====  ==============================================
``host_data[15:0]``   in   west   host word; ``host_data[7:0]`` are
                                  ``scan_in[7:0]`` in test mode
``host_sof``          in   west   first word of a frame
``host_valid``        in   west   word valid
``clk_host``          in   west   host clock
``rst_host_n``        in   west   host domain reset, active low
``clk_dsm``           in   south  main clock
``rst_dsm_n``         in   south  ``clk_dsm`` domain and lane reset, active low
``test_mode``         in   south  1 selects test mode; static in ``func``
``scan_en``           in   south  scan shift enable; static in ``func``
``txN_data[1:0]``     out  east   lane N bit pair; scan outputs in test mode
``txN_clk``           out  east   lane N forwarded clock
====================  ===  =====  ==============================================

The host pins are sampled on the rising edge of ``clk_host`` with 7.2 ns
maximum and 1.5 ns minimum input delay. Each ``txN_data`` pin changes on
the rising edge of ``txN_clk`` and holds for the whole ``clk_tx`` cycle.
The receiver needs 6.5 ns of setup and 1.0 ns of hold at the pin, with
8 pF of board load on every ``tx`` pin.

3. Host link
============

3.1 Frames
----------

The host sends one frame every 32 ``clk_host`` cycles, at the frame rate of
section 1.1. A frame occupies 32 consecutive word slots. Slot 0 holds the
header word, marked by ``host_sof`` = 1. Slots 1 to 24 hold the samples of
all 16 carriers. Slots 25 to 31 are the gap, which may carry configuration
packets. A word is taken only in a cycle with ``host_valid`` = 1.
``host_sof`` is read only when ``host_valid`` is 1.

The header word is not interpreted. Each sample is complex, with a 12-bit
two's complement I and Q. Three consecutive words carry carriers 2k and
2k+1, for k = 0 to 7, as one 48-bit field taken most significant bit first
across the three words.

==========  ===========================================
Slot        Contents (bits most significant first)
==========  ===========================================
3k + 1      ``I[2k][11:0]``, ``Q[2k][11:8]``
3k + 2      ``Q[2k][7:0]``, ``I[2k+1][11:4]``
3k + 3      ``I[2k+1][3:0]``, ``Q[2k+1][11:0]``
==========  ===========================================

Carrier c belongs to lane c / 4 (integer division) as its local carrier
c mod 4. With ``LANE_CARRIERS`` below 4 the carriers with a local index of
``LANE_CARRIERS`` and above are carried in the frame and discarded.

A frame is whole when its header has ``host_sof`` = 1 and ``host_valid`` =
1 in slot 0, and ``host_valid`` is 1 in each of slots 1 to 24. The first
frame is found by ``host_sof``. After that, ``host_sof`` is expected in
exactly every 32nd cycle. A ``host_sof`` in any other cycle, or a cycle
at the expected slot 0 without ``host_sof`` and ``host_valid``, is a
framing error. A ``host_sof`` that arrives in any cycle starts a new frame
at slot 0. After an expected slot 0 without a header, the deframer waits
for the next ``host_sof`` and takes no word before it, and so no packet. A
frame that is not whole because a sample word lacks ``host_valid`` keeps
its slot count, and the packets in its gap are applied.

3.2 Stream state
----------------

The host side keeps one stream-valid bit, which travels to each lane's
read side beside its write pointer. The bit is cleared by ``rst_host_n``
and by any framing error or frame that is not whole. It is set again by
the commit of a whole frame (section 3.3) and reaches the read side before
that frame's pointer step, so the playout that follows starts with that
frame (section 7.1). A framing error before the commit of a whole frame
cancels the rise that the frame would give. The frame is still committed,
and the next whole frame sets the bit. After a framing error or a host
reset, the next playout therefore starts with the first whole frame after
it that is committed.

3.3 Sample path
---------------

Each sample of an enabled lane's carrier is multiplied by that carrier's
complex gain (section 5.1) and written to the lane's channel buffer at
address {local carrier, index}, where index is the lane's 6-bit write
index. When all samples of a whole frame are written, the write pointer of
every enabled lane advances by one. The samples of a frame that is not
whole are not committed: the pointers do not move, and the next whole
frame overwrites them. A frame whose ``host_sof`` comes early, while the
gain multipliers are still busy with the frame before it, can lose
samples in the gain queue. Such a frame is not committed either. A
disabled lane's buffer receives no writes, its gains are not applied and
its write pointer holds.

With all four lanes enabled, a whole frame is committed and the write
pointers step 15 ``clk_host`` cycles after the rising edge that samples
its slot 24 word. A frame cut short by an early ``host_sof`` leaves
samples in the gain queue. While frames then follow back to back, the
multipliers are busy in every cycle and the backlog stays, so the step
comes up to 21 cycles after that edge, until a late ``host_sof``, a frame
that is not whole or a disabled lane lets the queue drain. With any lane
disabled the step comes 6 to 13 cycles after that edge, and no backlog
stays. The read side's synchronised write pointer follows the step within
4 ``clk_dsm`` cycles, and section 7.1 gives the lane's sample boundary at
which a commit counts.

The gain is applied as

    ``re = I * gr - Q * gi``, ``im = I * gi + Q * gr``

    ``I' = sat12((re + 2^13) >>> 14)``, ``Q' = sat12((im + 2^13) >>> 14)``

with ``gr`` and ``gi`` the 16-bit two's complement gain registers (1.0 is
16384), ``>>>`` an arithmetic shift (rounding towards minus infinity) and
sat12 a clamp to -2048 to 2047.

4. Configuration packets
========================

4.1 Format
----------

Configuration packets travel in the gap of a frame, slots 25 to 31
(section 3.1). A packet is three valid words: header, data and CRC. Words
with ``host_valid`` = 0 between them are skipped. A packet that is not
complete at the end of slot 31 is dropped. A valid gap word whose bits
[15:12] are not ``0xA`` where a header is expected is skipped.

============  ==========  ===================================================
Word          Bits        Field
============  ==========  ===================================================
header        [15:12]     ``0xA``, packet marker
header        [11:8]      target: 0 to 3 lane N, 4 host registers, 5 spine
                          registers, others ignored
header        [7:0]       register address
data          [15:0]      register value
CRC           [15:0]      CRC-16 over header and data
============  ==========  ===================================================

The CRC is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF,
no reflection and no final inversion, computed over the header and data
words, most significant bit first. For example the header 0xA500 and data
0x0001 give a CRC of 0xC2D2. A packet whose CRC does not match is dropped
whole, and no register changes.

4.2 Delivery
------------

A checked packet to target 4 is written into the host registers at once.
Packets to the other targets enter a write queue of four entries in the
host domain and are carried one at a time into the ``clk_dsm`` domain. A
write to target 5 is applied in the spine registers. A write to a lane is
passed on that lane's register bus:

- to an enabled lane, as soon as the sequencer reports the lane ready;
- to a disabled lane, completed at once and discarded.

Every write in the queue is applied in arrival order. The gap carries at
most two packets per frame. Each queued write is applied within 16
``clk_host`` cycles of reaching the head of the queue, including the wait
for a lane that is still starting (section 7.2), so the queue is empty
again before the next gap and never overflows. A packet that finds the
queue full is dropped.

A lane write that finds the queue empty and no write in flight, to a lane
that is already ready, is delivered at a fixed time. Let h be the rising
edge of ``clk_host`` at which the pins carry the packet's CRC word, and d
the first rising edge of ``clk_dsm`` after the fourth rising edge of
``clk_host`` that follows h. The lane's register port takes the write at
the ``clk_dsm`` edge d + 4, or at d + 5, because the synchroniser of the
crossing can take the request one edge later. Section 6.1 gives the
sample boundary that such a write reaches.

5. Registers
============

Registers are write-only from the host. All fields not listed are
ignored on write.

5.1 Host registers (target 4)
-----------------------------

The host registers hold the complex gain of each of the 16 carriers. They
are reset by ``rst_host_n`` only.

=========  ========  ========  ========  ====================================
Address    Name      Bits      Reset     Function
=========  ========  ========  ========  ====================================
2c         GAIN_RE   [15:0]    0x4000    real part of carrier c gain, c = 0..15
2c + 1     GAIN_IM   [15:0]    0x0000    imaginary part of carrier c gain
=========  ========  ========  ========  ====================================

A gain written while frames arrive is used from the next sample of that
carrier that reaches the multiplier.

5.2 Spine registers (target 5)
------------------------------

The spine register is in the ``clk_dsm`` domain and is reset by
``rst_dsm_n`` only, so a host reset leaves the lanes running.

=========  ========  ========  ========  ====================================
Address    Name      Bits      Reset     Function
=========  ========  ========  ========  ====================================
0x00       LANE_EN   [3:0]     0x0       bit N enables lane N
=========  ========  ========  ========  ====================================

5.3 Lane registers (targets 0 to 3)
-----------------------------------

Each lane has the registers below. They return to their reset values
whenever the lane is disabled, so a lane is configured after it is
enabled and before its RUN bit is set.

=========  =============  ======  ========  ======================================
Address    Name           Bits    Reset     Function
=========  =============  ======  ========  ======================================
0x00       CTRL           [0]     0         RUN: 1 runs the datapath
0x01       CARRIER_EN     [3:0]   0xF       bit c adds local carrier c to the composite
0x02       OVL_LIMIT      [7:0]   0x20      noise-shaper overload count; 0 disables
0x03       TX_CTRL        [0]     0         INVERT: 1 complements the output bits
0x04       TX_IDLE        [0]     0         IDLE: 1 sends forced zeros as the idle pattern
0x08 + c   NCO_FREQ       [15:0]  0x0000    carrier c frequency word, two's complement
                                            (section 1.2)
0x10       NS_B           [11:0]  datapath  noise-shaper input coefficient
0x11..14   NS_A1..NS_A4   [11:0]  datapath  noise-shaper feedback coefficients
0x15..17   NS_C1..NS_C3   [11:0]  datapath  noise-shaper inter-stage coefficients
=========  =============  ======  ========  ======================================

Writes to addresses of carriers at or above ``LANE_CARRIERS`` are ignored.
The coefficient code and its reset values are given in the datapath
specification.

Every lane register has a shadow copy, which the register bus writes, and
an active copy, which the datapath reads. The shadow is copied to the
active copy at each sample boundary, the cycle in which the lane receives
the sample of local carrier 0. A write in the cycle of a boundary goes to
the shadow and reaches the active copy at the next boundary, 64 cycles
later. Two writes to one register before a boundary leave the later
value.

Each stage of the datapath reads the active copy when it works on a
sample, so a copy loaded at boundary k first acts at the points listed
below, for four carriers per lane. Samples and bits are counted from the
start of the stream as in section 6.1. Sample m of local carrier c is the
one that the lane receives 16c cycles after boundary m, and the
oscillator and mixer work on the four outputs z[4m] to z[4m + 3] that the
halfbands make from it (datapath specification, sections 3 to 6).

=====================================  =========================================
Register                               First use of the copy loaded at boundary k
=====================================  =========================================
CTRL (RUN)                             a rise starts a new stream at the
                                       boundary's sample (datapath
                                       specification, section 3), and a fall
                                       ends the stream after b[64k - 105]
                                       (section 6.2)
CARRIER_EN                             carrier 0 from the mixer output of z[4k],
                                       carrier 1 from that of z[4k - 3], carriers
                                       2 and 3 from that of z[4k - 4]
OVL_LIMIT                              the loop cycle of b[64k - 104]
TX_CTRL (INVERT) and TX_IDLE           b[64k - 105] (sections 6.1 and 6.2)
NCO_FREQ                               carriers 0 and 1 from sample k, carriers 2
                                       and 3 from sample k - 1
NS_B, NS_A1 to NS_A4, NS_C1 to NS_C3   the loop cycle that decides b[64k - 103]
=====================================  =========================================

Each phase step of an oscillator uses the word of the sample z[j] that it
follows, so the step into the first output of the first new sample still
uses the old word. A carrier's frequency word therefore changes between
two of its samples, never inside one. Carrier 1 takes a new CARRIER_EN bit
from the second output of its sample k - 1, so a change of that bit cuts
one of its samples. With fewer carriers per lane the points of CARRIER_EN
and NCO_FREQ stay as listed for the carriers that remain, and the bit
numbers are 16 smaller for each carrier less, as in section 6.1.

6. Output stream
================

While RUN is 1, lane N produces one bit per ``clk_dsm`` cycle. Each pair
of bits, the earlier on ``txN_data[0]`` and the later on
``txN_data[1]``, is sent in one ``clk_tx`` cycle. While RUN is 0 the lane
sends 0 on both data pins, or 1 while INVERT is set (section 6.1), or the
idle pattern while IDLE is set (section 6.2). The data pins change only
on the rising edge of ``txN_clk``.

``txN_clk`` runs while lane N is enabled and is 0 while it is disabled. It
is 0 through the reset cycles of a lane start (section 7.2) and first
rises at the 12th ``clk_dsm`` edge after the edge that takes the LANE_EN
write that sets bit N, or at the 13th, as the divider's phase decides, so
that it rises together with the ``txN_clk`` of every other running lane.
A LANE_EN write that finds the queue empty and no write in flight, and
whose CRC word is sampled at the third ``clk_host`` edge after a release of
``rst_dsm_n`` or later (section 8), is taken at edge d + 2, or at d + 3,
with d as in section 4.2. One whose CRC word is sampled earlier and that is
applied can be taken later, while the sending half of the crossing still
holds the clear of that reset. From the first edge after the edge that
takes a write that clears the bit, ``txN_clk`` is 0. The lane's reset
clears it there without waiting for the clock, so where that edge would
raise ``txN_clk`` a pulse shorter than one ``clk_dsm`` cycle can come
first.

The bit stream of a lane starts afresh at every playout start (section
7.1): the lane clears its datapath state, and the bits from that point are
exactly the reference model's bits for the samples played from that
point, after a fixed latency. The throughput is one bit per lane every
``clk_dsm`` cycle and one sample per carrier every 64 cycles.

6.1 Transmit polarity
---------------------

INVERT (register TX_CTRL) serves boards that wire a lane's laser-driver
data pair with swapped polarity. While the active INVERT is 1, every bit
that the lane sends is the complement of the bit that it would send with
INVERT at 0. The zeros sent while RUN is 0 are complemented too, so an
enabled lane at RUN 0 with INVERT at 1 sends 1 on both data pins. A
disabled lane sends 0 on both data pins, whatever INVERT held.
``txN_clk``, the throughput, the latency and the output timing of section
2 are the same for either polarity.

TX_CTRL is a register of its own, so a write of CTRL leaves INVERT as it
is. Like every lane register, INVERT returns to 0 whenever the lane is
disabled, and it must be written again after each enable.

The active INVERT is loaded at a sample boundary, as every lane register
is (section 5.3), and a write in the cycle of a boundary reaches the
active copy at the next boundary. A change takes effect at a fixed bit of
the stream. Bits are counted from the start of the stream, which is a
playout start or the boundary at which RUN became 1, and b[0] is the
first bit of the new stream. Sample boundaries fall every 64 ``clk_dsm``
cycles from the boundary of that start and are numbered k = 0, 1, 2 and
so on. A change loaded at boundary k applies from bit b[64k - 105] on,
and every earlier bit keeps the old polarity. The polarity of a running
stream therefore changes only between b[n - 1] and b[n] with
n = 64k - 105, which is n = 23 modulo 64. A change loaded at the start's
own boundary (k = 0) applies to b[0] and to every bit after it.

A write of TX_CTRL delivered at a fixed time (section 4.2) loads at the
first sample boundary whose sample the lane takes after the edge that
takes the write. Counted from the packet's last word, it loads at the
first boundary taken at edge d + 5 or later, or, when the crossing takes
it one edge later, at d + 6 or later. The two differ only where a
boundary sample is taken at edge d + 5, so a write whose packet is placed
to keep the boundaries off that edge changes the polarity at one known
bit.

The offset of 105 bits holds for four carriers per lane and is 16 bits
smaller for each carrier less. It is the lane's latency of 107 cycles from
the sample with ``in_first`` at its port to the stream's first bit at the
output registers (datapath specification, section 3), less the two cycles
that the boundary sample takes to load the active copy. The first bit with
the new polarity is thus the first bit that the output registers take
after the active copy has loaded.

Because 64k - 105 is odd, the pin that carries b[0] decides whether a
pair straddles the change. When b[0] is sent on ``txN_data[0]``, one
``clk_tx`` cycle sends b[n - 1] with the old polarity on ``txN_data[0]``
and b[n] with the new polarity on ``txN_data[1]``. When b[0] is sent on
``txN_data[1]``, the change falls between two pairs. While RUN is 0 the
change takes effect at the same point after the boundary, and a pair that
straddles it carries the old level on ``txN_data[0]`` and the new level on
``txN_data[1]``.

6.2 Idle pattern
----------------

IDLE (register TX_IDLE) serves boards whose laser drivers are AC-coupled,
or whose bias loop follows the mean optical power. A lane that is enabled
but not streaming sends a constant level, which moves the bias, while a
running stream has a mean of about one half. With IDLE set, the lane sends
a pattern of that mean instead.

The noise shaper forces its output bit to zero while it is cleared or not
running. These forced zeros are:

- every bit sent while RUN is 0;
- the bits before b[0] of every stream, after a RUN start and after a
  playout start (section 7.1);
- the gap after a playout start that cuts a running stream, b[-103] to
  b[-1] of the new stream;
- every bit after the last stream bit of a RUN stop.

Every other bit is a decision of the loop: a stream bit, b[0] onward,
overload resets included. While the active IDLE is 1, every forced zero is
sent as the idle pattern, which puts 0 on ``txN_data[0]`` and 1 on
``txN_data[1]``, so the fiber carries 0, 1, 0, 1 at the line rate. A
pattern bit is fixed by the pin that carries it, not by its place in a
stream. While INVERT is also 1 the pattern is complemented, as every bit is
(section 6.1), and the lane sends 1 on ``txN_data[0]`` and 0 on
``txN_data[1]``. No stream bit depends on IDLE. With IDLE at 0 forced zeros
are sent as 0, or as 1 while INVERT is 1. A disabled lane sends 0 on both
data pins, whatever IDLE and INVERT held. ``txN_clk``, the throughput, the
latency and the output timing of section 2 are the same with IDLE at 0 and
at 1.

TX_IDLE is a register of its own, for the reason that TX_CTRL is one: the
registers are write-only and unlisted fields are ignored on write, so a
write of CTRL or TX_CTRL, with any value, leaves IDLE as it is. Only a
write of TX_IDLE to that lane loads it. Like every lane register, IDLE
returns to 0 whenever the lane is disabled, and it must be written again
after each enable.

Bits are counted as in section 6.1, from b[0] of a stream, with the sample
boundaries of its start numbered k = 0, 1, 2 and so on. With four carriers
per lane the first and last pattern bits are these:

======================================  ===================================
Event                                   Bits at the pins
======================================  ===================================
RUN start (boundary 0)                  forced zeros up to b[-1], which
                                        continue those of RUN 0; b[0] is
                                        the first stream bit
RUN stop loaded at boundary k           last stream bit b[64k - 105]; first
                                        pattern bit b[64k - 104]
playout start that cuts a running       last bit of the old stream b[-104];
stream (boundary 0 of the new stream)   pattern bits b[-103] to b[-1]; b[0]
                                        is the first bit of the new stream
change of the active IDLE loaded at     applies from b[64k - 105] on, to
boundary k                              the forced zeros among those bits
======================================  ===================================

The offsets are 16 bits smaller for each carrier less, as in section 6.1.
The last stream bit of a stop is the first bit that a change of INVERT
loaded at the same boundary reaches. The edge that loads RUN = 0 into the
active copy also clears the noise shaper, whose output register takes its
last decision at that edge, and the output registers take that decision one
edge later as b[64k - 105]. A playout start reaches the shaper one cycle
later, through its registered restart, so the old stream keeps one bit
more, b[-104], and the gap is 103 bits long (0.84 us at 122.88 MHz, 0.67 us
at 153.6 MHz).

Because 64k - 105 is odd, the last stream bit of a stop is on the other
pin than b[0], and the first pattern bit on the same pin as b[0]. With
INVERT at 0: when b[0] is sent on ``txN_data[0]``, the stop's last pair
carries the last stream bit on ``txN_data[1]``, and the first pattern bit
is the 0 of the next pair; when b[0] is sent on ``txN_data[1]``, the last
stream bit is on ``txN_data[0]`` and the first pattern bit, a 1, completes
its pair. At a playout start the old stream's last bit b[-104] is on the
same pin as b[0], and the first pattern bit b[-103] on the other.

A change of the active IDLE takes effect at the same bit as a change of
INVERT loaded at the same boundary (section 6.1), and a write of TX_IDLE
delivered at a fixed time (section 4.2) loads at the boundary given there.
A change loaded while the lane streams changes no bit until the next
forced zeros, at the next stop or playout start. While RUN is 0 the change
takes effect at the same point after the boundary, and a pair that
straddles it carries the old level on ``txN_data[0]`` and the new one on
``txN_data[1]``. The pattern and the constant level of RUN 0 agree on
``txN_data[0]``, so a change of IDLE at RUN 0 is seen on ``txN_data[1]``
alone.

7. Operation
============

7.1 Channel buffers and playout
-------------------------------

Each lane has a channel buffer of 64 samples per carrier. The write side
(``clk_host``) owns a 7-bit write pointer, which counts committed frames,
and the read side (``clk_dsm``) a 7-bit read pointer. The write pointer
crosses to the read side in Gray code, beside the stream-valid bit. The
distance is the synchronised write pointer minus the read pointer, modulo
128.

The read side of an enabled lane reads one sample of each carrier every 64
``clk_dsm`` cycles, and sends one to the lane every 16 cycles in carrier
order. It has three states:

========  ==========================================================  ===============
State     Behaviour                                                   Sent to lane
========  ==========================================================  ===============
WAIT      waits for stream-valid                                      zero samples
FILL      read pointer loaded once from the synchronised write        zero samples
          pointer on entry; waits for a distance of 32
PLAY      reads at the read pointer, which advances every 64 cycles   buffer samples
========  ==========================================================  ===============

The read side works 5 ``clk_dsm`` cycles ahead of the lane. The sample
boundaries of this section are its own: the read side's boundary is the
edge 5 cycles before the lane's sample boundary (section 5.3), edge B - 5
for a lane boundary at edge B, the edge at which the lane takes the sample
of local carrier 0. At its boundary the read side moves from FILL to PLAY,
or advances the read pointer in PLAY, on the distance in the cycle that
ends at that edge. It requests each sample 4 cycles before the lane
receives it: the lane takes a sample requested in a cycle at the fourth
edge after the end of that cycle. A commit therefore counts at a lane
boundary B when the synchronised pointer has followed its step (section
3.3) by edge B - 6, and one that follows at a later edge counts at the
next lane boundary, B + 64. The cycles of the slip rules below are the
read side's.

A lane's read side is in WAIT after either reset and while the lane is
disabled. WAIT moves to FILL when stream-valid is seen. FILL moves to PLAY
at the first sample boundary where the distance is 32 or more, and the
first sample sent in PLAY is marked as a playout start. While ``clk_host``
runs at half the ``clk_dsm`` rate or slower, at most one frame is committed
between two sample boundaries, so the distance is exactly 32 there. A
faster ``clk_host`` can commit two, and the distance is then 32 or 33. A
fall of stream-valid in FILL or PLAY moves to WAIT.

A distance outside 8 to 56 in PLAY is a slip and moves to FILL, which
loads the read pointer again. The slip takes effect in the cycle in which
the distance leaves the range. A sample requested in that cycle is still
read from the buffer, and every later one up to the next playout start is
a zero sample, so a slip can end a frame after any of its carriers. FILL
loads the synchronised write pointer of the slip cycle, so the next
playout starts on the next frame to be committed:

- A rise above 56 can come in any cycle. The next playout starts 57
  frames after the frame at the read pointer.
- A fall below 8 comes only in the cycle after a sample boundary, in which
  the read pointer has just advanced and carrier 0 of its new frame is
  requested. That one sample is sent, and the next playout starts 7 frames
  after its frame.

Every playout start therefore plays the samples written after it began to
wait, at a distance of 32 frames (16.7 us at 122.88 MHz, 13.3 us at
153.6 MHz), and never a sample from before a disable or a slip. No sample
is played twice.

7.2 Lane enable and disable
---------------------------

Setting a LANE_EN bit starts that lane: its clock gate opens, its reset is
held for 8 ``clk_dsm`` cycles with the clock running, then released, and
the lane is reported ready 4 cycles later. Clearing the bit takes ready
away at once, asserts the lane's reset, and closes the gate 4 cycles
later. Other lanes are not affected by either sequence. A write that
leaves a bit as it was, at 1 or at 0, changes nothing for that lane. A
write to the lane's registers issued between the enable and ready waits
for ready. The host side sees the lane enables through a synchroniser and
stops gain work and buffer writes for a disabled lane from the next frame.

7.3 Requests on one resource
----------------------------

The outcomes where requests meet on one register or resource are these.

==================================================  =============================================
Case                                                Outcome
==================================================  =============================================
register write and the datapath's read of it        shadow written; the active copy loads at the
                                                    next sample boundary and acts from the points
                                                    of section 5.3
write in the cycle of a sample boundary             applied at the following boundary
two packets in one gap                              both applied, in order
write to a lane that is enabled, not yet ready      held in the spine until ready, then applied
write to a disabled lane                            completed and discarded
LANE_EN write while other writes are queued         applied in queue order
write in flight at ``rst_host_n``                   the write at the head of the queue is applied
                                                    whole, the spine passing it on within 4
                                                    ``clk_dsm`` cycles of the fall, or lost; the
                                                    writes behind it are lost; next write lands
write in flight at ``rst_dsm_n``                    lost; no register changes; next write lands
gain write and the same carrier's sample            the sample uses either the old or the new
                                                    gain, whole; order free
==================================================  =============================================

8. Resets
=========

Both reset pins assert asynchronously and release synchronously to their
own domain through a two-stage synchroniser. Each must be held low for at
least 200 ns at either speed grade, which covers 12 ``clk_host`` and 24
``clk_dsm`` cycles at 122.88 MHz and more at 153.6 MHz. The longest chain
that must complete while a reset is held is the bridge's round trip after a
host reset, counted in cycles (130.2 ns at 122.88 MHz, derived in the
plan's section on resets, and 104.2 ns at 153.6 MHz). The lane sequencer is
cleared at once and runs its enable sequence after the release.
No port accepts a transfer while the logic behind it is in reset.

=================  ==============================================================
Reset              Effect
=================  ==============================================================
``rst_host_n``     host domain: deframer, gain registers, write queue, write
                   pointers and stream-valid. In the ``clk_dsm`` domain, as a
                   synchronous clear through a synchroniser: the bridge's
                   receiving half and every read pointer, which returns to WAIT.
                   LANE_EN and the lane registers are kept, and running lanes
                   send zero-input bits until playout starts again.
``rst_dsm_n``      ``clk_dsm`` domain: LANE_EN, every lane (held in reset with
                   its clock gate open, so that it takes the reset with its
                   clock running; each gate closes in the first cycle after
                   the release), divider, read pointers and the bridge's
                   receiving half. In
                   the host domain, as a synchronous clear: the bridge's
                   sending half, the write queue and every write pointer. The
                   gain registers are kept.
both               everything, as at power-up
=================  ==============================================================

The ports take transfers again at the rising edges of ``clk_host`` below,
counted from the first edge after the release at the pin. After
``rst_host_n`` the first host word taken is the one sampled at the third
edge, or at the fourth when the release reaches the synchroniser so close
to the first edge, or after it, that it is taken one edge later. The words
at the first two edges are never taken. After ``rst_dsm_n``, a packet to
targets 0 to 3 or 5 is applied when its CRC word is sampled at the third
edge or later, and one sampled earlier may be dropped, because the host
domain clears its write queue until the release of the ``clk_dsm`` domain
has passed two synchronisers. Packets to target 4 are taken through a
reset of the ``clk_dsm`` domain alone. In simulation, where no
synchroniser takes its input late, the first host word after
``rst_host_n`` is the one at the third edge, and after ``rst_dsm_n`` every
packet whose CRC word is sampled at the first edge or later is applied.

The fall of ``rst_dsm_n`` clears every lane's data pins and ``txN_clk``
to 0 at once, through the lane's reset, without waiting for an edge of
``clk_dsm``.

A reset of one domain never drives the other domain's registers
asynchronously. The bridge's held write data has no reset, and its
request toggle is cleared one stage after the clear reaches the
receiving side, so a reset never looks like a request.
