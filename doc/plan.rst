..
   ===========================================================================
   plan.rst   Implementation plan, clocking and derived margins
   ===========================================================================

==================================
Hawksbill-DSM: Implementation Plan
==================================

Hawksbill-DSM is a four-lane delta-sigma transmitter for optical
fronthaul, built as a full chip in a pad ring in IHP SG13G2. The host sends
16 LTE carriers of 1.4 MHz as complex 12-bit samples at 1.92 Msps each, on
a 16-bit link clocked at 61.44 MHz. Each lane takes four of them,
interpolates each by 64, places it within a +/-3 MHz composite with an
oscillator per carrier, moves the composite to fs/4 (30.72 MHz) and shapes it into a
1-bit stream at 122.88 Mb/s. The stream leaves as bit pairs on two pins
beside a forwarded 61.44 MHz clock.

The lane is hardened once and placed four times. The chip holds the pad
ring, the spine logic between the two rows of lanes, the four channel
buffers that carry each lane's samples from the host clock to the main
clock, and the root of the main clock. The pins, framing, registers and
reset behaviour are given in the Interfaces document, and the bit-exact
arithmetic in the Lane Datapath document. The physical detail is in the
Lane Implementation and Chip Floorplan documents. Figures marked as
estimates rest on library data or on a layout stage that has not yet been
run, and are replaced by measured figures when the stage runs.

1. Spine data flow
==================

1.1 Frames
----------

A frame carries one sample of every carrier, so it lasts one period of
1.92 MHz (520.8 ns). That is 61.44 / 1.92 = 32 ``clk_host`` cycles and
122.88 / 1.92 = 64 ``clk_dsm`` cycles. The 32 word slots of a frame are
used as follows.

=========  =====  ========================================================
Slots      Words  Use
=========  =====  ========================================================
0          1      header, marked by ``host_sof``
1 to 24    24     16 carriers x 2 x 12 bits = 384 bits = 24 words of 16
25 to 31   7      gap, at most two configuration packets of three words
=========  =====  ========================================================

1.2 Units
---------

The spine units, their instances and their schedules are these.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 52

   * - Unit
     - Instance
     - Clock
     - Schedule
   * - ``host_rx``
     - ``u_host_rx``
     - ``clk_host``
     - one word per cycle, input registers beside the pads, deframer
   * - ``carrier_gain``
     - ``u_carrier_gain``
     - ``clk_host``
     - one multiplier pair, two cycles per complex sample, so the 16
       carriers take the whole 32-cycle frame at full load. A queue of
       eight samples holds the 16 samples that arrive in 24 cycles until
       the multiplier takes them.
   * - ``cfg_rx``
     - ``u_cfg_rx``
     - ``clk_host``
     - CRC-16 one word per cycle, gain registers, write queue of four
   * - ``cfg_bridge``
     - ``u_cfg_bridge``
     - both
     - one register write at a time, toggle handshake with held data
   * - ``reg_bus``
     - ``u_reg_bus``
     - ``clk_dsm``
     - ``LANE_EN``, one lane write at a time, held until the lane is ready
   * - ``chan_buf``
     - ``u_chan_buf0`` to ``u_chan_buf3``
     - both
     - one frame written per 32 ``clk_host`` cycles, one sample sent to
       the lane every 16 ``clk_dsm`` cycles in carrier order
   * - ``clock_ctrl``
     - ``u_clock_ctrl``
     - ``clk_dsm``
     - divider (``tx_phase``), lane gates and sequencer, reset
       synchronisers, test clock multiplexer

1.3 Channel buffers and playout
-------------------------------

Each lane's buffer holds 64 samples of each of its four carriers at
address {carrier, index}, which is 4 x 64 = 256 words. A word holds one
complex sample of 24 bits, so the buffer fills one 256x32 two-port macro
with the top 8 bits written as 0. The write pointer advances once per
whole frame (32 ``clk_host`` cycles) and the read pointer once per 64
``clk_dsm`` cycles. Both steps take 520.8 ns, and both clocks are locked to
the fronthaul line, so the distance set at the playout point holds while
the link runs.

The frame being written sits at index (write pointer mod 64). A read at a
distance of 0 would take a frame that is not yet committed, and a read at
64 would take the frame being written. The slip window is set 24 frames on
either side of the playout point, which keeps 8 frames from both faults.
The pointers are 7 bits wide, so the distance modulo 128 tells a buffer
that runs 64 ahead from one that runs empty. The pointer crossing delays
the synchronised pointer by at most four ``clk_dsm`` cycles, far less than
a frame. The figures are listed below.

===========================  ==================================  ==========
Quantity                     Derivation                          Value
===========================  ==================================  ==========
buffer words                 4 carriers x 64 samples             256
frame period                 32 x 16.276 ns = 64 x 8.138 ns      520.8 ns
playout distance             32 frames x 520.8 ns                16.7 us
slip window                  32 - 24 to 32 + 24 frames           8 to 56
margin to either fault       8 frames x 520.8 ns                 4.2 us
===========================  ==================================  ==========

1.4 Configuration writes
------------------------

The gap's seven slots hold at most two packets of three words, so at most
two writes enter the write queue per frame, three cycles apart. Each write
is applied within 16 ``clk_host`` cycles of reaching the head of the
queue. The worst case is a lane write queued behind the ``LANE_EN`` write
that starts the lane, since it must wait for the lane to be ready. Its
steps are counted below without any overlap, which overstates the time.

=================================================  ==========================  =========
Step                                               Cycles                      Time (ns)
=================================================  ==========================  =========
request toggle set when the write is at the head   1 ``clk_host``              16.3
request through the two-stage synchroniser         3 ``clk_dsm``               24.4
write accepted by ``reg_bus``                      1 ``clk_dsm``               8.1
lane start after ``LANE_EN``                       1 + 8 + 4 ``clk_dsm``       105.8
``cfg_wr`` to the lane's shadow register           1 ``clk_dsm``               8.1
total                                                                          162.8
=================================================  ==========================  =========

The total is 10 ``clk_host`` cycles, 6 inside the bound. Without a lane
start the acknowledge returns through its synchroniser in at most 3
``clk_host`` cycles, and the next write leaves the head 4 ``clk_host`` + 4
``clk_dsm`` cycles (97.7 ns, 6 ``clk_host`` cycles) after the one ahead of
it.

The queue cannot overflow. The two writes of one gap leave the queue
within 2 x 16 = 32 ``clk_host`` cycles of the first one entering, which is
no later than the first write of the next gap can enter. The queue
therefore holds at most two writes, against four entries.

2. Lane data flow
=================

2.1 Units and rates
-------------------

The lane runs on ``clk_dsm`` alone. Four carriers at 1.92 Msps give one
input sample every 122.88 / (4 x 1.92) = 16 cycles, taken in carrier
order. The units, in data-flow order, run at the rates below (per carrier
unless stated).

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 14 38

   * - Unit
     - Instance
     - In
     - Out
     - Schedule
   * - ``lane_regs``
     - ``u_lane_regs``
     -
     -
     - writes in any cycle, shadow copied at each sample boundary
   * - ``hb1``
     - ``u_hb1``
     - 1.92 Msps
     - 3.84 Msps
     - 16 cycles per input, SRAM busy 15 of them
   * - ``hb2``
     - ``u_hb2``
     - 3.84 Msps
     - 7.68 Msps
     - 8 cycles per input, SRAM busy 7 of them
   * - ``nco_mix``
     - ``u_nco_mix``
     - 7.68 Msps
     - 7.68 Msps
     - one carrier sample every 4 cycles, composite every 16
   * - ``cic``
     - ``u_cic``
     - 7.68 Msps
     - 122.88 Msps
     - combs every 16 cycles, integrators every cycle
   * - ``upmix``
     - ``u_upmix``
     - 122.88 Msps
     - 122.88 Msps
     - every cycle
   * - ``noise_shaper``
     - ``u_noise_shaper``
     - 122.88 Msps
     - 122.88 Mb/s
     - every cycle, one-cycle quantizer loop
   * - ``tx_pack``
     - ``u_tx_pack``
     - 122.88 Mb/s
     - 2 bits per ``clk_tx``
     - every cycle, data loaded in the ``tx_phase`` cycle
   * - ``lane_clocks``
     - ``u_lane_clocks``
     -
     -
     - six stage clock gates, lane reset synchroniser

The lane input gives ``hb1`` a new sample every 16 cycles. Its 27 taps have
an even phase of 14 taps and an odd phase that is the single delayed sample
``x[m-6]``, which is one of the 14 reads. A job is one write of the new
sample and 14 reads, 15 SRAM cycles of 16. Each ``hb1`` input gives two
outputs, so ``hb2`` gets a sample every 8 cycles. Its 11 taps need one
write and 6 reads, 7 SRAM cycles of 8. Both macros are single-port and
take one access per cycle, so both schedules fit with one cycle spare.
With ``LANE_CARRIERS`` below 4 the jobs keep their length and the missing
carriers' slots stay idle. ``LANE_CARRIERS`` is 4.

2.2 Word widths
---------------

The widths follow from the arithmetic of the Lane Datapath document. Their
derivation is given below.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Point
     - Bits
     - Derivation
   * - mixer output ``m``
     - 13
     - a 12-bit complex sample turned by a table of amplitude 2047 stays
       within 2048 x 1.414 = 2,896
   * - composite ``X``
     - 16
     - 4 carriers x 2,896 = 11,584, below 2^15
   * - CIC stages
     - 24
     - gain (R x M)^N / R = 16^3 / 16 = 256 = 2^8, so 16 + 8 bits. The
       inner stages grow less (2, 4, 8 through the combs, 4, 32, 256
       through the integrators), and wrapped arithmetic gives the exact
       output.
   * - CIC output ``w``
     - 16
     - ``i3 >>> 8`` removes the gain of 256, so ``|w|`` is within 11,584
   * - upmix output ``r``
     - 17
     - the negation of -32,768 needs a 17th bit
   * - noise-shaper states
     - 20
     - clamp at 2^19 = 524,288. The largest state peak of the loop runs
       (Lane Datapath, section 10.3) is 167,624, so the clamp is 3.1 times
       (9.9 dB) above it and acts only on overload.
   * - quantizer full scale
     -
     - FS = 2^15 = 32,768. The input is held within 11,584, which is
       0.35 FS.
   * - loop sums
     - 22
     - ``|s1| + |NS_C(y)| + |NS_A(FS)|`` is at most 2^19 + 2 x 2^19 +
       2 x 2^15, below 2^21
   * - feedback terms
     - 18
     - ``NS_A(+/-FS)`` is at most 2 x 2^15 = 2^16

3. Hierarchy and levels
=======================

The design has two levels, each signed off separately with the limits of
the specification. The lane is signed off whole and then the chip, whose
timing is checked flat across both levels.

.. list-table::
   :header-rows: 1
   :widths: 10 18 26 46

   * - Level
     - Module
     - Instances
     - Contents
   * - ``lane``
     - ``dsm_lane``
     - ``u_lane0`` to ``u_lane3``
     - the lane units of section 2.1 and two single-port SRAMs, about
       19,300 cells at first synthesis (estimate 16,000)
   * - ``chip``
     - ``hawksbill_chip``
     - top
     - 62 pads, the spine units of section 1.2, four two-port SRAMs and
       the four lanes, about 8,400 top cells at first synthesis (estimate
       9,000)

The chip comes to about 85,600 cells before the clock tree and repair,
against the estimate of 73,000. The lane outline still fits the floorplan
at its starting utilisation (section 7), so ``LANE_CARRIERS`` stays at 4.

Kit cells are reached only through wrappers, each of which holds one
instance named ``u_cell`` (``u_macro`` for the SRAMs). The wrappers are
listed below.

====================  ===================================  =================================
Wrapper               Kit cell                             Used for
====================  ===================================  =================================
``pad_in``            ``sg13g2_IOPadIn``                   every input pin
``pad_out``           ``sg13g2_IOPadOut30mA``              every ``tx`` pin
``pad_vdd`` and 3     ``sg13g2_IOPadVdd`` and others       supply pads
``clock_gate``        ``sg13g2_slgcp_1``                   lane, stage and load-enable gates
``clock_mux``         ``sg13g2_mux2_2``                    test clock at ``clk_host``
``sram_1p_256x32``    ``RM_IHPSG13_1P_256x32_c2_bm_bist``  ``hb1``, ``hb2`` histories
``sram_2p_256x32``    ``RM_IHPSG13_2P_256x32_c2_bm_bist``  channel buffers
``sync_bit``          flops                                two-stage synchroniser
``reset_sync``        flops                                reset release, test bypass
====================  ===================================  =================================

4. Clocks and modes
===================

The clocks carry the names below in every SDC, script and limits file.

=================  ========================  ===========  ===============================
Clock              Source                    Period (ns)  Relation
=================  ========================  ===========  ===============================
``clk_dsm``        pin ``clk_dsm``, south    8.138        main clock, root of the trunk
``clk_host``       pin ``clk_host``, west    16.276       asynchronous to ``clk_dsm``
``clk_tx0`` to 3   pins ``tx0_clk`` to 3     16.276       ``clk_dsm`` divided by 2
``clk_tx`` (lane)  lane port ``tx_clk``      16.276       ``clk_dsm`` divided by 2
=================  ========================  ===========  ===============================

These are the periods of the 122.88 MHz grade. The 153.6 MHz grade runs
``clk_dsm`` at 6.510 ns and the other clocks at 13.020 ns (section 17).

Setup uncertainty is 0.25 ns on ``clk_dsm`` and 0.50 ns on the 61.44 MHz
clocks. Hold uncertainty is 0.05 ns. Cells and nets are derated by 5% early
and late. No register uses a falling edge. Inside the lane every register
runs on ``clk_dsm``, and the phase of ``clk_tx`` arrives on ``tx_phase``.

The chip has two modes, listed below.

=========  ===========  ============================================================
Mode       Period (ns)  Conditions
=========  ===========  ============================================================
``func``   as above     ``test_mode`` = 0 and ``scan_en`` = 0, both static
``shift``  40.0         ``test_mode`` = 1, every domain clocked from the ``clk_dsm``
                        pin, every clock gate open while ``scan_en`` is 1, every
                        reset taken from its domain's pin, ``scan_en`` timed
=========  ===========  ============================================================

5. Output interface
===================

The data registers of ``tx_pack`` and its ``tx_clk`` register sit on one
leaf of the lane tree and change on the same ``clk_dsm`` rising edge, the
one that ends a ``tx_phase`` cycle. The SDC defines ``clk_txN`` on its pad
as ``clk_dsm`` divided by 2 and sets a multicycle of 2 for setup and 1 for
hold, both counted from the start. This gives a setup relation of 16.276 ns
and a hold relation of 0 ns on every data pin, which the placed chip's
timing reports show.

The data and the clock share the path up to that leaf. Beyond it each has
a separate register, route and 30 mA pad, which takes about 4 ns into 8 pF at
the slow corner and 1.7 ns at the fast corner. Hold is met by delay cells
on each data path, placed by hold repair at the chip level. The delay
needed at the fast corner is derived first.

================================================================  =========
Hold at the fast corner                                           ns
================================================================  =========
receiver hold (output delay -1.0 ns) against a relation of 0      1.00
hold uncertainty                                                  0.05
OCV, 5% each way on the unshared paths (about 2 ns each)          0.20
route and pad mismatch, the lane's 0.5 ns scaled to fast          0.25
data lag needed at the pin                                        1.50
delay needed, with its own 5% early derate (1.50 / 0.95)          1.6
================================================================  =========

The kit's delay cells are 2.19 times slower at the slow corner than at the
fast corner (``sg13g2_dlygate4sd3_1``), so the same cells add 1.6 x 2.19 =
3.5 ns at the slow corner. Setup at the slow corner is then as follows.

================================================================  =========
Setup at the slow corner                                          ns
================================================================  =========
setup relation                                                    16.276
receiver setup (output delay 6.5 ns)                              -6.500
setup uncertainty on ``clk_txN``                                  -0.500
hold delay on the data path                                       -3.500
route and pad mismatch between data and clock                     -0.500
OCV, 5% late on 8.5 ns of data path, 5% early on 4.7 ns of clock  -0.660
margin                                                            4.6
================================================================  =========

The lane keeps 10.5 ns (6.5 + 3.5 + 0.5) of the relation for the chip as
its output delay on ``tx_data`` against ``clk_tx``, with a minimum of 0 ns.
Its data may therefore trail its forwarded clock by up to 16.276 - 10.5 -
0.5 = 5.3 ns, and must not come before it. Section 17.3 derives the
output delay of the 153.6 MHz grade.

6. Clock plan
=============

6.1 Trunk and gates
-------------------

The ``clk_dsm`` pad is centred at the south edge under the 30 um channel
between lanes 2 and 3. Its pad buffer and the trunk buffer sit in the
channel's first two rows, and the trunk runs from them up the channel on
TopMetal1, which is vertical, to the root at the centre of the spine,
about 1,060 um in all. It uses a 10 um band on the channel's centre line
that holds no supply strap, and the pair of spine straps at the core's
centre straddles it.

The four lane gates and the four registers that drive their enables sit
together in a 40 um square at the root. From the gates, four branches run
on Metal5, which is horizontal, in a 10 um band kept free of straps beside
each row of lanes. Each branch drops about 260 um from the root to its band
and runs about 576 um along it to the lane clock port, which lies at the
middle of the lane's spine edge. Lanes 1 and 2 lie as far west of the root
as lanes 0 and 3 lie east of it, so the four branches are equal in length.
Inside each lane the six stage gates and their enable register sit beside
the clock port.

The gates and their places are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 38 20 22

   * - Gate
     - Instance
     - Place
     - Enable register
   * - lane gate N
     - ``u_clock_ctrl.lane_control[N].u_gate``
     - root square at the spine centre
     - ``u_clock_ctrl.gate_enable[N]``, same square
   * - stage gates of lane N
     - ``u_laneN.u_lane_clocks.u_gate_hb1`` (also ``_hb2``, ``_nco``,
       ``_cic``, ``_upmix``, ``_shaper``)
     - beside lane N's clock port
     - ``u_laneN.u_lane_clocks.clock_enable``
   * - test clock multiplexer
     - ``u_clock_ctrl.u_host_clock_mux``
     - at the ``clk_host`` root, west
     - ``test_mode`` pin, static

``lane_regs``, ``tx_pack`` and the lane's reset synchroniser run on the
ungated lane clock, and since release 1.2 so do the three load-enable
gates of ``lane_regs`` (section 13.2). The top's ``clk_dsm`` registers, including the
read ports of the channel buffers, hang from a delayed branch of the root,
so that they land in the lanes' window and the port budgets of the lane
hold on both sides.

6.2 Latency budget
------------------

The budget at the slow corner, counted from the ``clk_dsm`` pin, is given
below. The plan's figures are estimates, and the achieved figures are
entered from the clock tree stage, which has not yet been run.

==========================================  ==========================  ==========================
Point                                       Plan (estimate)             Limit
==========================================  ==========================  ==========================
lane gate clock pins                        0.9 ns                      1.0 ns
lane clock ports                            2.2 ns, spread 0.1 ns       3.4 ns, spread 0.2 ns
stage gate clock pins in a lane             2.3 ns                      none
lane registers and SRAMs                    4.2 to 4.6 ns               5.9 ns, spread 0.6 ns
top ``clk_dsm`` registers and SRAMs         within 4.2 to 4.6 ns        spread 0.8 ns across
                                                                        ``clk_dsm``
==========================================  ==========================  ==========================

6.3 Gate enable windows
-----------------------

A lane gate's enable is launched in the lanes' window and captured by the
gate near the pin one period later, so the enable path loses most of the
insertion delay from its cycle. Its budget is derived below.

================================================================  =========
Lane gate enable, slow corner                                     ns
================================================================  =========
period                                                            8.138
capture at the gate's clock pin, one period later                 +0.90
launch at the enable register's clock pin                         -4.40
setup uncertainty                                                 -0.25
OCV, 5% late on 4.4 ns, 5% early on 0.9 ns, less 0.85 ns shared   -0.18
gate setup of ``sg13g2_slgcp_1`` (estimate)                       -0.30
left for clock-to-output and wire                                 3.9
================================================================  =========

After 0.4 ns of clock-to-output about 3.5 ns is left for the wire, which is
why the enable registers are placed in the root square. The stage gates in
a lane repeat this with a smaller loss. Their enable is launched at about
4.4 ns and captured at about 2.3 ns, which leaves about 5.4 ns for
clock-to-output and wire.

The layout reached the lanes' window at about 2 ns from the pad, not
4.4 ns, since the trunk runs on TopMetal1 and Metal5 (trunk plan, summary
table); the enable registers are clocked in that window, so the enable
path has about 2.4 ns more than the budget above.

6.4 Host clock
--------------

``clk_host`` has a separate tree from its pad in the middle of the west pins,
through the test clock multiplexer. The 18 host input registers
(``u_host_rx`` input registers of ``host_data``, ``host_sof`` and
``host_valid``) sit within 60 um of the west core edge on a short branch,
and the rest of the domain hangs from the main branch. The 1.5 ns minimum
input delay bounds the short branch through hold at the slow corner, as
derived below.

================================================================  =========
Host input hold, slow corner                                      ns
================================================================  =========
minimum input delay at the pin                                    1.50
data pad ``sg13g2_IOPadIn``, 0.13 ns with 5% early derate         +0.12
clock pad ``sg13g2_IOPadIn``, 0.16 ns with 5% late derate         -0.17
hold uncertainty                                                  -0.05
register hold time (negative in the kit's tables, taken as 0)     0.00
room for the branch, with its 5% late derate                      1.40
largest branch delay, multiplexer included (1.40 / 1.05)          1.34
================================================================  =========

The limit of 1.2 ns keeps 0.14 ns for the wires from the data pads to the
registers. Setup on these registers has 16.276 - 7.2 - 0.5 - 1.2 (pad fall
delay at a 1.0 ns input transition) - 0.4 (setup) = 7.0 ns to spare before
the branch delay is added.

6.5 Clock edge rates
--------------------

Every SDC limits the transition on its clock paths
(``set_max_transition -clock_path``). The limit follows from the kit's
Liberty at the slow corner, where edges are slowest, and from the skew
limits of section 6.2. The clock pins of the design are characterised as
below, and the last column gives how much each sink moves per ns of its
clock's transition, between edges of 0.04 and 0.20 ns.

==========================================  ==========  ==============================================
Clock pin, slow corner                      Tables to   Change per ns of clock transition
==========================================  ==========  ==============================================
SRAM ``A_CLK``, ``B_CLK`` (1P and 2P)       0.595 ns    hold of address and controls +0.9 ns,
                                                        clock to output +0.29 ns
``sg13g2_dfrbp_1``, ``sg13g2_sdfrbp_1``     2.507 ns    clock to output +0.47 ns, hold +0.29 ns
``sg13g2_slgcp_1``                          2.507 ns    ``GCLK`` delay +0.46 ns, enable hold +0.27 ns
``sg13g2_dllrq_1`` (``GATE_N``)             2.507 ns    clock to output +0.47 ns, hold +0.31 ns
==========================================  ==========  ==============================================

The SRAMs' tables reach 0.476 ns at the typical corner and 0.380 ns at the
fast corner. The skew limits count arrivals at the sinks, but a sink whose
edge is slower than another's also acts later after its arrival, so
differing edge rates act as skew. The SRAMs' hold time moves most, and the
limit on the trees is derived from it below.

=====================================  =======================================  =========
Quantity                               Derivation                               Value
=====================================  =======================================  =========
skew limit in a lane                   specification                            0.6 ns
balance of the lane tree               half of the limit                        0.30 ns
on-chip variation between branches     a quarter of the limit                   0.15 ns
left for edge rates                    0.6 - 0.30 - 0.15                        0.15 ns
largest response to an edge            SRAM hold                                0.9 ns/ns
spread of edges allowed                0.15 / 0.9                               0.17 ns
sharpest edge at a sink                ``sg13g2_buf_8`` into 40 fF              0.05 ns
limit on the trees                     0.05 + 0.17 = 0.22, rounded down         0.20 ns
=====================================  =======================================  =========

The 0.8 ns limit across ``clk_dsm`` is the lanes' 0.6 ns and the 0.2 ns
spread of their ports, so the same share holds at the chip, and
``clk_host`` reaches the write ports of the same SRAMs. The kit's buffers
give edges 0.65 times as long at the typical corner and 0.43 times at the
fast corner (``sg13g2_buf_8``), so a 0.20 ns edge is about 0.13 ns and
0.09 ns there. Both lie inside the SRAMs' tables, and the typical figure
also under the 150 ps that the sign-off command allows at register clock
pins at that corner.

The limits that the SDCs state are listed below.

==================  ===========  =========  ==================================================
Clock               Level        Limit      Reason
==================  ===========  =========  ==================================================
``clk_dsm``         lane, chip   0.20 ns    limit on the trees, both modes
``clk_host``        chip         0.20 ns    limit on the trees
``clk_tx``          lane         0.50 ns    delay of the chip's route to the pad
``clk_tx0`` to 3    chip         2.50 ns    output pad into the board, as the ``tx`` pins
==================  ===========  =========  ==================================================

``clk_tx`` clocks nothing in the lane. Its edge at ``tx_clk`` only delays
the chip's route to the pad, by about 0.4 ns per ns of transition at the
slow corner (``sg13g2_buf_2``). Half of the 0.5 ns kept for route and pad
mismatch between data and clock (section 5) is given to this edge, which
allows 0.25 / 0.4 = 0.6 ns, rounded down to 0.50 ns. At the chip a
forwarded clock's path is its pin alone, which the output pad drives into
8 pF, so it takes the 2.5 ns that the SDC already sets on the ``tx`` pins.

A clock path starts at its pin. At the chip the clock pins, their bond
pads and the input pads' ``pad`` pins carry the board's edge, which the
SDC states as 0.5 ns at the pin. These pins are the clock's entry ahead of
the tree and may exceed 0.20 ns. The input pad's core-side output
(``sg13g2_IOPadIn``, ``p2c``) is the first pin of the tree and is held to
0.20 ns. Its falling edge is 0.208 ns at the least tabulated load, 24 fF,
at the slow corner, and the timer extends the table below it by about
1.7 ns per pF, so each clock pad drives its own wire and one light input
alone: the ``clk_dsm`` pad a pad buffer (``sg13g2_buf_4``, 3.5 fF) in the
first row of the channel ahead of the trunk buffer (section 6.1), and the
``clk_host`` pad the test clock multiplexer beside it. The project's
clock-slew check reports the entry pins apart and judges every pin from
``p2c`` on (Project Sign-off Checks, section 3.7).
The lane's port is its entry in the same way, driven by the chip's branch
buffer.

7. Floorplan
============

The die and the placement of its parts are derived by the floorplan
scripts, and the Chip Floorplan document gives the detail. The lanes form a
2 by 2 block with a 30 um channel between the lanes of each row, around a
horizontal spine that runs the full core width. Lane 0 is north-east and
lane 1 north-west, both mirrored about the x axis, and lanes 2 and 3 are
south-west and south-east in R0. Every lane pin lies on the spine edge,
with the clock port at the middle, the inputs to the west of it and
``tx_data``, ``tx_clk`` and ``scan_out`` at the east end. From west to east
the spine holds the host region, the SRAM column of lanes 1 and 2, the
clock root, the SRAM column of lanes 0 and 3 and the output region in
front of the east pads.

The lane outline is a 1.5:1 rectangle at 52% starting utilisation,
counting cells at their scan size and both SRAMs. The Lane Implementation
document (section 1) derives it from the present netlist as follows.

=================================  =========================================  ================
Quantity                           Derivation                                 Value
=================================  =========================================  ================
area to place                      336,456.9 um2 cells + 98,977.0 um2 SRAMs   435,433.9 um2
core area at 52%                   435,433.9 / 0.52                           837,372.9 um2
height                             sqrt(837,372.9 / 1.5) = 747.2 um,          748.44 um
                                   198 rows of 3.78 um
width                              1.5 x 748.44 um, 2,339 sites of 0.48 um    1,122.72 um
utilisation and aspect reached     435,433.9 / (1,122.72 x 748.44)            51.82%, 1.5001
=================================  =========================================  ================

The core width is set by two lanes and a channel, 2 x 1,122.72 + 30 =
2,275.44 um, and the die width by that core and a margin of 360 um on each
side, which gives 2,996 um. The core height needed is 2 x 748.44 um of
lanes and 413.94 um of spine, but the die height is set by the west pads.
The west side carries 20 host pins and two supply pairs, 24 pads, anchored
at ``clk_host`` with 12 pads to the south and 11 to the north. Pads are
80 um wide with at least 5 um between them, and the pad rows start 320 um
inside the die edge (seal ring space, bond pads and corner cells).

=================================  =========================================  ================
Quantity                           Derivation                                 Value
=================================  =========================================  ================
west pad row                       2 x 12 x 85 um + 80 um + 2 x 5 um          2,130 um
pad slots on the west side         12 + 1 + 12 at 85 um                       25
slots used                         20 signal pins + 4 supply pads             24
die height                         2,130 um + 2 x 320 um                      2,770 um
die                                                                           2,996 x 2,770 um
=================================  =========================================  ================

The spine takes the 130 um that the pads add over the core's need. The
first estimate of about 2.8 by 2.4 mm left out the bond pads and the seal
ring, which add 280 um in each direction. These are the figures of the
RTL freeze. Release 1.4 derives the lane again with its spare cells
(section 15), which gives a lane of 1,094.40 by 729.54 um and a die of
2,940 by 2,770 um.

8. Memories
===========

The chip holds the 12 SRAMs below. Each word holds one complex 12-bit
sample in bits [23:0]. BIST inputs are tied inactive and the delay inputs
``A_DLY`` and ``B_DLY`` are tied to 1.

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 8 24

   * - Use
     - Instance
     - Macro
     - Count
     - Clock
   * - ``hb1`` histories
     - ``u_laneN.u_hb1.u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 4
     - ``clk_dsm`` through the ``hb1`` stage gate
   * - ``hb2`` histories
     - ``u_laneN.u_hb2.u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 4
     - ``clk_dsm`` through the ``hb2`` stage gate
   * - channel buffers
     - ``u_chan_bufN.u_sram.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4
     - port A write on ``clk_host``, port B read on ``clk_dsm``

Each halfband SRAM is split into four circular regions of 64 words, one
per carrier. Read data is registered beside the macro with no logic in
front (``read_data`` in ``hb1``, ``hb2`` and ``chan_buf``), because the
macro's clock-to-output is slow. The kit's slow-corner Liberty gives 5.13
to 5.26 ns for the single-port macro and 5.25 to 5.39 ns for the two-port
read port over their load range. The read path is derived below with
5.3 ns.

================================================================  =========
SRAM read path, slow corner                                       ns
================================================================  =========
period                                                            8.138
macro clock-to-output                                             -5.30
OCV, 5% late on it                                                -0.27
wire to the read register in the rows beside the pins (estimate)  -0.05
setup of ``sg13g2_sdfrbp_1``                                      -0.35
setup uncertainty                                                 -0.25
OCV on the last clock stage of macro and register (estimate)      -0.10
slack                                                             1.8
================================================================  =========

Macro and register share a leaf of the tree. If the register's clock came
the whole 0.6 ns of the lane's spread before the macro's, 1.2 ns would
still be left. The macros' inputs need long hold times at the slow corner,
0.2 to 1.4 ns on the address and 0.3 to 1.2 ns on the data depending on
the edges, which the registers beside them do not give without delay. Hold
repair after the clock tree adds it.

9. Power
========

The lane's supply pins are its TopMetal1 straps, 2.2 um wide at a 75.6 um
pitch, fed by via stacks from the Metal1 rails. Metal5 carries straps only
over the SRAMs, where they cross the macros' Metal4 supply pins. The chip
grid carries the supply across the die on TopMetal2 straps 10 um wide at a
100 um pitch, with TopMetal1 straps in the spine and channels, a core ring
on both top layers, two core supply pad pairs on each side and Metal5
straps over the channel buffers. The TopMetal2 straps cross the lanes'
TopMetal1 pins, which a macro grid joins to them. TopMetal2 lines wider
than 5 um keep 5 um to any parallel TopMetal2 line that runs beside them
for over 50 um.

The static drop limit of 3% per rail is shared between the levels, since
their drops add. The lane is allowed 1% from its TopMetal1 pins to its
cells and the chip 2% from the pads to the lane pins and the top's cells.

Idle standard-cell power, with the host link up and every lane disabled,
must be at most 15% of full load. In idle the lane gates at the root stop
all four lanes with their SRAMs, and the host side does no gain work and no
buffer writes for a disabled lane. The clocked registers that remain are
those of the top. The estimate below weighs the registers of the first
synthesis by their clock rate.

=====================================  ==========  ==========
Registers, weighted by clock rate      Full load   Idle
=====================================  ==========  ==========
lanes, 4 x 2,653 at 122.88 MHz         2 x 10,612  0
top ``clk_dsm``, 536 at 122.88 MHz     2 x 536     2 x 536
top ``clk_host``, 1,265 at 61.44 MHz   1,265       1,265
total                                  23,561      2,337
=====================================  ==========  ==========

The clocked register load of the idle chip is 2,337 / 23,561 = 9.9% of
that at full load. The data activity of the idle top is lower per register
than that of the loaded lanes, whose integrators and noise shaper change
every cycle, so idle power comes below this share. The estimate is about
8% of full load, and it stands until the idle and workload power reports
are made.

10. Test
========

Scan is mux-D with ``sg13g2_sdfrbp_1``, swapped in after the floorplan and
stitched after global placement. There are eight chains, shifted at 25 MHz.
Chain k enters on ``host_data[k]``, passes a segment of top flops, then
lane k/2 chain k mod 2, and leaves on ``tx(k/2)_data[k mod 2]``. Each
lane chain held 1,326 flops in release 1.0 and holds 1,327 in release 1.2
(section 13.6). The chains of release 1.0 (runs ``chip-place``
e1a98f259c8a and ``lane-place`` b309434d5608) are listed below.

=====  ==================  ============  ====================  ===================  =====
Chain  Scan in             Top flops     Lane chain            Scan out             Flops
=====  ==================  ============  ====================  ===================  =====
0      ``host_data[0]``    217           ``u_lane0`` chain 0   ``tx0_data[0]``      1,543
1      ``host_data[1]``    226           ``u_lane0`` chain 1   ``tx0_data[1]``      1,552
2      ``host_data[2]``    226           ``u_lane1`` chain 0   ``tx1_data[0]``      1,552
3      ``host_data[3]``    226           ``u_lane1`` chain 1   ``tx1_data[1]``      1,552
4      ``host_data[4]``    226           ``u_lane2`` chain 0   ``tx2_data[0]``      1,552
5      ``host_data[5]``    226           ``u_lane2`` chain 1   ``tx2_data[1]``      1,552
6      ``host_data[6]``    226           ``u_lane3`` chain 0   ``tx3_data[0]``      1,552
7      ``host_data[7]``    227           ``u_lane3`` chain 1   ``tx3_data[1]``      1,553
=====  ==================  ============  ====================  ===================  =====

The longest chain takes 1,553 x 40 ns = 62.1 us to load in release 1.0
and 1,554 x 40 ns = 62.2 us in release 1.2. Each top segment
runs through the ``clk_host`` flops first and the ``clk_dsm`` flops last,
so that it enters its lane from the same clock root. A lockup latch
(``sg13g2_dllrq_1``, open while the earlier clock is low) joins the two
domains in each segment, eight in all, and the lanes need none. No segment
ends on a flop that may be a synchroniser's first stage.

In test mode every reset wrapper takes its reset straight from its
domain's pin. This covers both domain synchronisers in ``u_clock_ctrl``,
the sequencer's lane resets and the lane's synchroniser, so that no
value shifting through them can clear registers while the chains shift.
Each of these selects is a kit multiplexer kept as an instance
(``reset_mux``): with ``test_mode`` held at 0 the pin's path ends at its
unselected input, where synthesis would otherwise merge the select into
logic that joins the raw pin to the synchronised reset. The divider that
gives ``tx_phase`` stays out of the chains, and so does each lane's
``tx_clk`` register, so that every ``txN_clk`` pin toggles while the
chains shift.
The reset flags that each domain takes from the other act as synchronous
clears, which the scan multiplexers bypass during shift. ``scan_en`` opens
every clock gate through its ``SCE`` pin, and the ``clk_host`` root takes
the ``clk_dsm`` pin.

11. Resets and crossings
========================

11.1 Reset length
-----------------

Each reset pin asserts at once and releases through a two-stage
synchroniser in its domain. The other domain takes it through a
synchroniser as a synchronous clear. The specification's minimum of 200 ns
covers 12 ``clk_host`` cycles (195.3 ns) and 24 ``clk_dsm`` cycles
(195.3 ns). The longest chain that each reset must complete while it is
held is counted below from the RTL, taking three edges for a two-stage
synchroniser.

.. list-table::
   :header-rows: 1
   :widths: 14 56 16 14

   * - Reset
     - Chain
     - Cycles
     - Time (ns)
   * - ``rst_host_n``
     - host flag into ``clk_dsm`` (``u_host_reset_to_dsm``), then
       ``receive_clear`` and the read sides to WAIT
     - 3 + 1 ``clk_dsm``
     - 32.6
   * - ``rst_host_n``
     - then ``receive_clear`` into ``clk_host`` (``u_clear_sync``) and
       the request toggle cleared
     - 3 + 1 ``clk_host``
     - 97.7
   * - ``rst_host_n``
     - then the cleared request into ``clk_dsm`` (``u_request_sync``) and
       the acknowledge following it
     - 3 + 1 ``clk_dsm``
     - 130.2
   * - ``rst_dsm_n``
     - ``clk_dsm`` flag into ``clk_host`` (``u_dsm_reset_to_host``), then
       write pointers and write queue cleared
     - 3 + 1 ``clk_host``
     - 65.1
   * - ``rst_dsm_n``
     - ``receive_clear``, set at once, into ``clk_host`` and the request
       toggle cleared
     - 3 + 1 ``clk_host``
     - 65.1
   * - ``rst_dsm_n``
     - sequencer and lane resets asserted, lane gates opened, so that
       every lane takes its reset with its clock running
     - none, at once
     - 0

The longest chain is 130.2 ns, which leaves 70 ns of the 200 ns. The
lane sequencer is cleared at once, each lane gate closes in the first
cycle after the release unless its lane is enabled, and the 8 + 4 cycles
of a lane start
(97.7 ns) run after the release, when ``LANE_EN`` is written. They fall
inside the configuration bound of section 1.4, and not inside the reset.

11.2 Crossings
--------------

Every path between ``clk_host`` and ``clk_dsm`` is bounded to one
``clk_dsm`` period (8.138 ns, or 6.510 ns at 153.6 MHz) without clock
latency, and hold is not checked between the two clocks. The crossings and
their schemes are these.

.. list-table::
   :header-rows: 1
   :widths: 22 12 8 58

   * - Signal
     - Direction
     - Bits
     - Scheme
   * - write pointer of each buffer
     - into ``clk_dsm``
     - 7
     - Gray code, one synchroniser per bit
       (``u_chan_bufN.gray_sync[i].u_sync``), decoded in a stage of its
       own. The bound keeps the bits within one capture cycle, and the
       pointer moves once per frame.
   * - stream-valid of each buffer
     - into ``clk_dsm``
     - 1
     - level through ``u_chan_bufN.u_stream_valid_sync``. It rises on the
       ``clk_host`` edge of a frame's commit, one edge before that frame's
       pointer step, and passes one register fewer, so the playout state
       takes it before the step even with the bound's whole period
       between their delays.
   * - buffer samples
     - into ``clk_dsm``
     - 24
     - two-port macro. A word is read no sooner than 8 frames after its
       frame was committed (section 1.3).
   * - request toggle
     - into ``clk_dsm``
     - 1
     - ``u_cfg_bridge.u_request_sync``
   * - held write (target, address, data)
     - into ``clk_dsm``
     - 27
     - loaded on the edge that sets the request and held until the
       acknowledge returns. The request needs two ``clk_dsm`` edges to
       cross and the write is taken one edge later, so the held bits have
       settled for more than one period.
   * - acknowledge toggle
     - into ``clk_host``
     - 1
     - ``u_cfg_bridge.u_acknowledge_sync``
   * - receive clear
     - into ``clk_host``
     - 1
     - ``u_cfg_bridge.u_clear_sync``, without a reset, so that a host
       reset cannot clear the request toggle before the receiving half
       follows it
   * - lane enables
     - into ``clk_host``
     - 4
     - one synchroniser per bit
       (``u_carrier_gain.lane_enable_sync[N].u_sync``). Each bit acts
       alone, taken at the next frame start.
   * - host reset flag
     - into ``clk_dsm``
     - 1
     - ``u_clock_ctrl.u_host_reset_to_dsm``, synchronous clear
   * - dsm reset flag
     - into ``clk_host``
     - 1
     - ``u_clock_ctrl.u_dsm_reset_to_host``, synchronous clear
   * - reset pins and lane resets
     - into each domain
     - 2 + 4
     - asynchronous assert, two-stage release
       (``u_clock_ctrl.u_dsm_reset_sync``,
       ``u_clock_ctrl.u_host_reset_sync``,
       ``u_laneN.u_lane_clocks.u_reset_sync``)

12. Transmit polarity change (release 1.1)
==========================================

Boards that wire a lane's laser-driver data pair with swapped polarity
need that lane's bits complemented at the chip. Each lane has the register
TX_CTRL at address 0x03, whose bit 0 is INVERT (Interface specification,
section 6.1). It is a register of its own, so host software of release
1.0, which writes CTRL to set RUN, never clears it. Like every lane
register it has a shadow and an active copy, the active copy loads at a
sample boundary, and both return to 0 while the lane is disabled. The
active INVERT is XORed with the bit where it enters ``tx_pack``, ahead of
both the earlier-bit register and the data registers, so the data pins
stay on registers and the output relations of section 5 are unchanged.

Release 1.1 made the change as an ECO on the routed layouts of release
1.0. Patches were applied to a copy of the tree, and a script on each
level's released database added 13 cells to the lane and left the chip's
top as it was. The register is now part of the RTL, and the lane is laid
out with it from synthesis on. Release 1.1 is rebuilt from its release
commit (61089ab) by ``make release-1.1``, and release 1.0 from 497e8c0 by
``make release-1.0``, each in a folder of ``build/`` of its own.

13. Lane power recovery (release 1.2)
=====================================

Release 1.2 lowers the lane's power at full load and keeps release 1.1's
function bit for bit at the pins. The lane's outline, pins and pin order
stay, and so do the top's RTL, constraints and floorplan. In release 1.1
the six stage gates share one enable (RUN), so while a lane runs every
register is clocked in every cycle whether it loads or not, and most of a
register's power is drawn at its clock pin. Release 1.2 clocks 1,906 of
the lane's 2,655 registers through 49 load-enable clock gates, each of
which opens only in the cycles in which its registers load. The first
attempt added 41 of them, and the second added 8 in the halfband
pipelines.

13.1 Gating rule
----------------

A group of registers is gated only where the clock power that its
registers save exceeds the gate's own power and its share of the clock
tree. The figures below come from the instance report of the sign-off
power check on the layout of run lane_10, at the typical corner and
averaged over the whole workload run.

===================================================  ==============
Instance                                             Power
===================================================  ==============
register clocked in every cycle, data seldom         4.34 uW
changing (``u_lane_regs.address``, mean of 8)
register behind a gate that seldom opens             0.05 uW
(``u_lane_regs.shadow``, mean of 174)
load-enable gate ``sg13g2_slgcp_1``, 41 of them      1.6 to 5.4 uW
===================================================  ==============

A gate costs about as much as the clock pin of one register that it keeps
idle. With its share of the tree added, a group is worth gating when it
holds at least 10 registers that load in at most half of the cycles.
Narrower groups, and registers that load in most cycles, are left as they
were (section 13.3).

The second attempt (run gating_2, commit 0db05ff) also gated the halfband
filters' read data, operands, products and sums, which idle in only 2 of
16 cycles in ``hb1`` and 2 of 8 in ``hb2``. It was tried because the
multipliers and adders then stay still between jobs. Sign-off's lane
power fell by 0.20 mW and the own full-load figure by 0.04 mW. These
registers take new data in nearly every cycle in which they load, so their
power is data toggling, which a gate does not remove.

13.2 Gated groups
-----------------

Each group takes its clock from a ``clock_gate`` wrapper (the kit's
``sg13g2_slgcp_1``) below the stage gate of its unit, with ``scan_en`` on
the gate's test enable. The gates of ``lane_regs`` hang from the ungated
lane clock, which clocked those registers in release 1.1. A group's registers load
only through their gate. Their feedback select is removed and no copy of
the enable is left in their next-state logic, so an enable that is wrong
changes what the lane sends. Where clear empties a group, the gate also
opens on clear and the data path selects zero. Every enable is a register
or a short decode of registers, because a gate's clock pin is reached
about 0.5 ns before its registers' clock pins (Trunk Plan, section 6).

The groups are listed below. The last column gives the share of cycles in
which a group loads while the lane runs with four carriers. The rows marked
"second attempt" are the halfband pipeline gates of run gating_2.

.. list-table::
   :header-rows: 1
   :widths: 12 26 10 36 16

   * - Unit
     - Gate, registers
     - Registers
     - Enable
     - Loads
   * - ``lane_regs``
     - ``u_gate_shadow``, shadow copy
     - 174
     - a register write, or the lane in reset
     - at most 2 in 64
   * - ``lane_regs``
     - ``u_gate_active``, active copy
     - 174
     - the sample boundary, or the lane in reset
     - 1 in 64
   * - ``lane_regs``
     - ``u_gate_sample``, sample stage
     - 26
     - an input sample
     - 1 in 16
   * - ``hb1``
     - ``u_gate_index``, frame index and depth
     - 10
     - an accepted sample, or clear
     - 1 in 16
   * - ``hb1``
     - ``u_gate_job``, job carrier, index, depth and sample
     - 36
     - an accepted sample
     - 1 in 16
   * - ``hb1``
     - ``u_gate_write``, SRAM write data
     - 32
     - the first step of a job, its write
     - 1 in 16
   * - ``hb1``
     - ``u_gate_delay``, centre tap
     - 24
     - the read of tap 6
     - 1 in 16
   * - ``hb1``
     - ``u_gate_info``, tags
     - 11
     - step 14 of a job
     - 1 in 16
   * - ``hb1``
     - ``u_gate_result``, output tags and held centre tap
     - 35
     - the end of a sum
     - 1 in 16
   * - ``hb1``
     - ``u_gate_output``, output sample and phase
     - 25
     - the end of a sum, and the centre tap 8 cycles later
     - 2 in 16
   * - ``hb1``
     - ``u_gate_read``, SRAM read data (second attempt)
     - 24
     - a read returning from the SRAM (``fetch_read``)
     - 14 in 16
   * - ``hb1``
     - ``u_gate_operand``, operands and coefficient (second attempt)
     - 40
     - a valid read (``read_valid``)
     - 14 in 16
   * - ``hb1``
     - ``u_gate_product``, products (second attempt)
     - 56
     - valid operands (``operand_valid``)
     - 14 in 16
   * - ``hb1``
     - ``u_gate_sum``, sums (second attempt)
     - 62
     - a valid product (``product_valid``)
     - 14 in 16
   * - ``hb2``
     - ``u_gate_job``, job tags and sample
     - 38
     - an input sample
     - 1 in 8
   * - ``hb2``
     - ``u_gate_write``, SRAM write data
     - 32
     - the first step of a job, its write
     - 1 in 8
   * - ``hb2``
     - ``u_gate_delay``, centre tap
     - 24
     - the read of tap 2
     - 1 in 8
   * - ``hb2``
     - ``u_gate_result``, output tags and held centre tap
     - 27
     - the end of a sum
     - 1 in 8
   * - ``hb2``
     - ``u_gate_output``, output sample and phase
     - 26
     - the end of a sum, and the centre tap 4 cycles later
     - 2 in 8
   * - ``hb2``
     - ``u_gate_read``, SRAM read data (second attempt)
     - 24
     - a read returning from the SRAM (``fetch_read``)
     - 6 in 8
   * - ``hb2``
     - ``u_gate_operand``, operands and coefficient (second attempt)
     - 40
     - a valid read (``read_valid``)
     - 6 in 8
   * - ``hb2``
     - ``u_gate_product``, products (second attempt)
     - 56
     - valid operands (``operand_valid``)
     - 6 in 8
   * - ``hb2``
     - ``u_gate_sum``, sums (second attempt)
     - 62
     - a valid product (``product_valid``)
     - 6 in 8
   * - ``nco_mix``
     - ``g_phase[0]`` to ``[3]``, phase accumulator of each carrier
     - 4 x 16
     - a sample of that carrier, or clear
     - 1 in 16 each
   * - ``nco_mix``
     - ``u_gate_angle``, frequency word and angle
     - 26
     - an input sample
     - 1 in 4
   * - ``nco_mix``
     - ``u_gate_sine``, sine and input sample
     - 36
     - stage 1 of a sample
     - 1 in 4
   * - ``nco_mix``
     - ``u_gate_cosine``, cosine
     - 12
     - stage 2
     - 1 in 4
   * - ``nco_mix``
     - ``u_gate_sum_i``, in-phase sum
     - 25
     - stages 5 and 6
     - 2 in 4
   * - ``nco_mix``
     - ``u_gate_sum_q``, quadrature sum
     - 25
     - stages 4 and 7
     - 2 in 4
   * - ``nco_mix``
     - ``u_gate_mix``, mixer output and tags
     - 33
     - stage 8
     - 1 in 4
   * - ``nco_mix``
     - ``g_partial[0]`` to ``[3]``, partial sum of each output phase
     - 4 x 32
     - carriers 0 to 2 of that phase
     - 3 in 64 each
   * - ``nco_mix``
     - ``u_gate_composite``, composite output
     - 35
     - the last carrier of a phase
     - 1 in 16
   * - ``cic``
     - ``g_slot[0]`` to ``[3]``, composite slot of each phase
     - 4 x 32
     - a composite sample of that phase, or clear
     - 1 in 64 each
   * - ``cic``
     - ``u_gate_comb_in``, comb input
     - 48
     - the read strobe
     - 1 in 16
   * - ``cic``
     - ``u_gate_comb1`` to ``3``, comb outputs
     - 3 x 48
     - the comb's step
     - 1 in 16
   * - ``cic``
     - ``u_gate_delay0`` to ``2``, comb delays
     - 3 x 48
     - the comb's step, or clear
     - 1 in 16

The gates of the shadow and active copies also open while the lane is
held in reset. These registers have reset values that are not zero, and
two-state simulation starts with the reset already asserted, so it sees
no falling reset edge and sets them only at a clock edge. With the gates
closed in reset the copies stayed at 0 and the testbench failed in
Verilator (Chip Testbench, section 6.2). In silicon the asynchronous reset
sets them at once in either case.

The registers of each unit and the share that the new gates clock are
listed below, as counted in the synthesized netlist of run lane_12.

================  =========  ============  =====
Unit              Registers  Under gates   Gates
================  =========  ============  =====
``lane_regs``     430        374           3
``hb1``           400        355           11
``hb2``           373        329           9
``nco_mix``       452        384           15
``cic``           626        464           11
``noise_shaper``  347        0             0
``upmix``         20         0             0
``tx_pack``       4          0             0
``lane_clocks``   3          0             0
total             2,655      1,906         49
================  =========  ============  =====

With the six stage gates the lane holds 55 clock gates.

13.3 Registers left as they were
--------------------------------

The registers below load in most cycles or form groups of fewer than 10,
so they stay on their stage clock, and those with a feedback select keep
it.

- The oscillator's multiplier operands and product, which load in every
  cycle while samples arrive every 4 cycles.
- The CIC integrators, the upmix and the noise shaper's states, which
  change in every cycle.
- The sequencer counters and valid flags of every unit, and the input
  registers of ``lane_regs``, which follow the ports in every cycle.
- Narrow groups such as the tags of ``hb2`` (4 registers), the two tag
  stages of the oscillator (5 each) and the data pair of ``tx_pack``.

The noise shaper reads its coefficient codes from the active copy of
``lane_regs``, which is gated, so it holds no copies of its own to gate.

13.4 Stage schedules
--------------------

A stage gate could also close where its stage idles for a known part of
each sample frame. No stage does. ``hb1`` takes all 16 cycles of its
16-cycle input slot, ``hb2`` all 8 of its 8, the oscillator takes a sample
every 4 cycles into a 10-stage pipeline, and the CIC integrators, the
upmix and the noise shaper work in every cycle. The stage gates keep RUN
as their only enable.

13.5 SRAM accesses
------------------

The SRAM accesses are unchanged. A halfband read whose carrier is
disabled is dropped only at the composite sum, and ``hb1``'s output for
that carrier still enters ``hb2``'s history. Suppressing the read would
leave that history wrong, and the first samples after the carrier is
enabled again would differ from release 1.1. With all four carriers on the
step would save nothing. Only the write-data register beside each SRAM is
gated, and it loads in exactly the cycle that presents its write to the
macro.

13.6 Invariants
---------------

The lane's latency and output timing relations are those of release 1.1,
since the locked testbench checks exact bits at the pins. Every gate takes
``scan_en`` on its test enable, so shift mode clocks every register. The
lane's two chains keep their ends and hold 1,327 flops each, within one
flop of balance. In shift mode a gate's delay is skew between the two
ends of a hop, so the chains run gate group by gate group, and every
repair step of the layout repairs hold in both modes at the fast corner
(Lane Implementation, section 15). The lane's insertion and skew limits
count the new gates on their paths.

13.7 Results
------------

The synthesized netlists of both releases are compared below. Release
1.1's figures are those of its lane synthesis in ``make release-1.1``,
which synthesizes release 1.0's RTL, so its netlist lacks the two INVERT
registers that the ECO adds in layout. Release 1.2's are those of run
lane_12. Logic and inverters fall as the feedback selects go.

==============  ===========  ===========
Class           Release 1.1  Release 1.2
==============  ===========  ===========
registers       2,653        2,655
clock gates     6            55
buffers         669          289
inverters       1,889        1,223
logic           14,147       12,128
macros, ties    4            4
total cells     19,368       16,354
area            392,025.6    367,691.5
==============  ===========  ===========

Areas are in um2 and include the two SRAMs. Sign-off's lane power at the
typical corner over the whole workload run is compared below, from run
release_3 for release 1.1 and from the sign-off power check on the layout
of run lane_12 (run gating_3) for release 1.2. The target is 19.0 mW, 20%
below release 1.1, and the project's own full-load report must show the
same 20% (Chip Power document).

==================================  ===========  ===========
Part (mW)                           Release 1.1  Release 1.2
==================================  ===========  ===========
registers                           12.984       8.214
clock tree and gates                3.890        2.609
other logic                         3.157        2.751
SRAMs                               3.719        3.719
lane                                23.750       17.294
==================================  ===========  ===========

Sign-off's lane power falls by 27.2%, almost all of it in the registers
and the clock tree. The own full-load figure is that of ``u_lane0`` in the
project's power report on the load window, against 41.856 mW for release
1.1 (run power_1a). Each attempt is listed below with both figures.

===========================  ========  =====  ==============  ==============
Layout                       Commit    Gates  Sign-off (mW)   Own (mW)
===========================  ========  =====  ==============  ==============
release 1.1                  61089ab   6      23.750          41.856
attempt 1, run gating_1      4818117   47     17.611          35.826
attempt 2, run gating_2      0db05ff   55     17.410          35.788
attempt 3, run gating_3      12b1093   55     17.294          35.655
===========================  ========  =====  ==============  ==============

The own figure falls by 14.8%, and its target of 33.485 mW is missed by
2.17 mW after three attempts (runs gating_1 to gating_3). On the load
window every stage runs in every frame. What is left is data toggling in
the filters, the oscillator and the noise shaper, the SRAM accesses and
the noise shaper's state registers, none of which a clock gate or a
smaller cell removes. The figure stands in the sign-off pending list.

14. Sign-off at every level (release 1.3)
=========================================

Release 1.3 signs release 1.2's design off at both levels. Its RTL,
layouts and top scripts are those of release 1.2. Three things change
around them.

The lane's shift constraints bound ``rst_n`` to every endpoint, so the
lane's own sign-off holds its reset tree to the chip's bound of 8 ns on
reset assertion. The lane keeps 8 ns less the top's share, which is the
falling arrival at the lane's ``rst_n`` from the ``rst_dsm_n`` pin
through its pad and the test-mode reset selects, at the slow corner with
OCV, the largest of the four lanes (Lane Implementation, section 7). The
flat chip check stays.

The testbench checks INVERT at its exact bit. The interface specification
states the delivery of a lane write counted from the packet's last word,
with the crossing's spread of one ``clk_dsm`` cycle, and the bench places
each INVERT write so that both delivery edges load the same boundary.

Every survivor of the mutation check at both levels is triaged from the
check's files. A difference that an allowed input can show gets a check
in an existing run, after its data, so the bench keeps its twelve runs
within their 40 seconds and counts no extra bench. A survivor whose proof
ran out of time and that no allowed input shows gets the proof time it
needs, through the configuration's ``patience``. A mutant on an SRAM's
pins takes no such attempt, since the proof cuts the SRAMs out.

The release is one clean-checkout ``make signoff`` that gives SIGNOFF PASS
at both levels. A bar still missed after three attempts stands in
``signoff/pending`` with its best figure, and the README then says that
the design is not signed off.

15. Lane at its specified utilisation, with spare cells (release 1.4)
=====================================================================

Release 1.4 is a new base-layer revision of release 1.3. The RTL, the
testbench and the constraints stay. Two things change in the layout: the
lane's outline is derived again at the specified 52% starting
utilisation, and both levels carry spare cells, so that a later fix can
be made in metal alone.

The lane's outline was sized at RTL freeze (2,339 sites by 198 rows) and
kept through release 1.2's clock gating, which left 312,131.2 um2 of
standard cells and 98,977.0 um2 of SRAM, 48.92% of it. The floorplan now
derives the outline from the netlist with the spare groups counted, at
52% and aspect 1.5, rounded to whole rows and sites, and the settings
freeze that figure. The SRAM strip, pin sides, pin order and layers keep
release 1.3's plan on the new edges. The floorplan check counts the
placed lane's spares and holds the start between 51.5% and 52.5%.

The chip's die follows from its own derivation. Its width follows the
lanes and the 30 um channels, and its height stays at 2,770 um, which the
west host pads set, so the spine grows by the lanes' loss of height. The
trunk and the lane gates are placed again by the same queries.

Each level gets one group of spare cells at each point of a grid over its
standard-cell area, about 150 um apart and clear of the SRAMs and their
halos. A group holds the cells that a fix in this logic would most likely
need: two inverters, a buffer, two-input NAND and NOR gates, an and-or-
invert, a two-input multiplexer, an exclusive-or and a flip-flop with
reset, with the tie cells for their inputs. Inputs are tied and outputs
are left open. The flip-flop's data and reset are tied, and its clock pin
is on the ungated clock of its domain ahead of the tree, so no register
clock pin is left at a constant and a sequential fix needs no new clock
route. The groups are placed and fixed before global placement and left
alone by repair, resizing and scan stitching, so every netlist that the
flow writes holds them. A spare map of each level is a hand-off view.

Both levels are run with ``--record`` on the release 1.4 layouts before
the release run, since the main figures move by more than the record
check's 2%. The die-area figures of the floorplan reports become goals of
the sign-off configurations, under the locked ceilings.

16. Idle pattern as a metal-only change (release 1.5)
=====================================================

Release 1.5 lets a board with AC-coupled laser drivers, or with a bias
loop that follows the mean optical power, choose an idle pattern with the
mean of a running stream. It is made in metal and via layers only, as if
release 1.4's wafers were held before metal, with the spare cells that
release 1.4 placed.

Each lane gains a register ``TX_IDLE`` at the free address 0x04, with bit
0 ``IDLE``, reset 0. It is a register of its own, because the lane
registers are write-only and unlisted fields are ignored on write, so a
release 1.4 host that writes other bits of ``TX_CTRL`` sees no change.
Like every lane register it has a shadow and an active copy, the active
copy loads at a sample boundary, and both return to 0 while the lane is
disabled. While the active ``IDLE`` is 1, every bit that the noise shaper
forces to zero is sent as ``tx_phase``, which puts 0 on ``txN_data[0]``
and 1 on ``txN_data[1]``, complemented while ``INVERT`` is 1. The forced
zeros are the shaper's output while it is cleared or not running: RUN at
0, the bits before b[0] of every stream and the gap after a playout
start. No stream bit changes, and with ``IDLE`` at 0 the lane is release
1.4 exactly. The interface specification gives the register and the
first and last pattern bits.

Release 1.4's RTL, constraints and flow scripts stay as they are, and
make still builds its databases. The change is a patch set in
``eco/idle/`` applied to a copy of the tree (RTL, model, testbench and
specification), and a script on release 1.4's routed lane. The lane needs
three spare flip-flops on the ungated clock: the shadow ``IDLE``, loaded
from the bus's data bit 0 when the write strobe and the decode of address
0x04 are both 1, the active ``IDLE``, loaded at the boundary, and a flag
registered beside the shaper's output bit from its ``running`` and
``clear`` terms, so that it marks exactly the bits that the shaper forces
to zero. Since release 1.2 the write strobe reaches the shadow registers
only as a clock-gate enable, so the decode is built from spare gates on
the address register's bits. Where the shaper's bit enters ``tx_pack``,
ahead of the polarity gate and both data registers, a spare multiplexer
selects ``tx_phase`` while the active ``IDLE`` is 1 and the flag marks a
forced zero, so the data pins stay on registers. The RTL patch writes the
new registers on the ungated clock with these enables, so the equivalence
proof pairs them with the ECO's flip-flops.

The script finds every net and spare by query, takes the nearest free
spares, disconnects their ties, connects their pins and routes only the
changed nets, around the chip's own wires over the four lane instances.
No cell is added, removed, moved or resized, and the lane's pins, pin
order, outline, clock tree and power grid stay. The new flip-flops are
not scan flops and stay off the chains. The chip's top is not changed:
its database reads the lane's new views and merges the new lane GDS, with
metal fill made again where the lane's shapes require it.

Each level's ECO has its own sign-off configuration (``lane_idle``,
``chip_idle``) with a ``[frozen]`` table against release 1.4's routed
database, goals of no cell added, removed, moved or resized, and a bound
on the nets rerouted. A mask list, the GDS layers in which the ECO's lane
GDS and the chip's merged GDS differ from release 1.4's, is a hand-off
report for the metal revision. The ``[frozen]`` check, not the report,
judges that the change is metal-only.

17. Speed grades (release 1.6)
==============================

One die runs at either of two ``clk_dsm`` frequencies. Every cycle does
the same work at both, every rate scales by 1.25, and the board's figures
stay as they are. The periods of the two grades are listed below.

=====================  ===============  ================
Clock                  153.6 MHz (ns)   122.88 MHz (ns)
=====================  ===============  ================
``clk_dsm``            6.510            8.138
``clk_host``           13.020           16.276
``clk_tx0`` to 3       13.020           16.276
``clk_tx`` (lane)      13.020           16.276
``clk_dsm``, shift     40.0             40.0
=====================  ===============  ================

The modes, uncertainties (0.25 ns setup on ``clk_dsm``, 0.50 ns on
``clk_host`` and the forwarded clocks, 0.05 ns hold) and the 5% derates do
not change. Hold, insertion, skew and transition do not depend on the
period, and every period, multicycle relation and window of the 153.6 MHz
grade is the shorter one. The layouts are therefore closed at 153.6 MHz,
and the 122.88 MHz constraints are timed on the same layouts.

17.1 Grade selection
--------------------

The functional SDC of each level opens with a table of the values that
differ between the grades, one row for each clock and interface and one
column for each grade. The environment variable ``SPEED_GRADE`` selects the
column. It is ``153.6`` or ``122.88``, and ``153.6`` when it is not set. Any
other value stops the read with an error, because a session must never
time a grade that was not asked for. The shift SDCs do not depend on the
functional period and have no table. The rows are listed below.

=========================  ==================  =====  =========  ==========  ============
Quantity                   SDC variable        Level  153.6 MHz  122.88 MHz  Derivation
=========================  ==================  =====  =========  ==========  ============
``clk_dsm`` period         ``dsm_period``      both   6.510 ns   8.138 ns    table above
``clk_host`` period        ``host_period``     chip   13.020 ns  16.276 ns   table above
port budget, ``clk_dsm``   ``port_delay``      lane   3.710 ns   4.069 ns    section 17.2
``tx_data`` output delay   ``tx_setup_delay``  lane   11.160 ns  10.500 ns   section 17.3
reset assertion bound      ``reset_bound``     chip   6.500 ns   8.000 ns    section 17.4
crossing bound             ``crossing_bound``  chip   6.510 ns   8.138 ns    section 17.4
=========================  ==================  =====  =========  ==========  ============

The 122.88 MHz column holds the constraints of release 1.5 unchanged.

The testbench takes its periods from the design descriptions, and the
sign-off command runs the bench, the gate-level runs, coverage, mutants
and the power workload at them. The descriptions give a ``clk_dsm``
period of 6.500 ns and a ``clk_host`` period of 13.000 ns, 0.15% faster
than the grade, with the grade's 6.51 and 13.02 ns as their targets. The
locked testbench's throughput check fails at 6.510 ns on its own
floating-point rounding, with every bit in agreement (it counts a
window's cycles as a time span divided by the period), and a failing run
stops the coverage and mutation checks. At 6.500 ns the check is exact.
The design is cycle-exact at any period in these zero-delay runs, and
power read at 6.500 ns is 0.15% above its value at the grade's clock.
The project's own power reports and idle ratio run the bench at
6.510 ns.

17.2 Lane port budgets
----------------------

Every lane input is launched by a chip register and every ``clk_dsm``
output of the lane is captured by a chip register or an output multiplexer.
Each path across the lane boundary therefore has an internal part on each
side. Half the period on each side no longer fits the flat path at
153.6 MHz, and the split is derived from that path instead. It runs from a register under one
branch of the trunk to a register under another, and the two branches share
about 0.9 ns from the pin to the root. The figures below are at the slow
corner, with the plan's mean insertion of 4.4 ns at the registers (section
6.2) and the skew between the two registers at the specification's limit.

==================================================================  =========
Flat path across the lane boundary, slow corner                     ns
==================================================================  =========
period                                                              6.510
setup uncertainty, counted once                                     -0.250
skew across ``clk_dsm``, at its limit                               -0.800
OCV, 5% on both branches below the root (2 x 3.5 ns)                -0.350
left for the two internal parts                                     5.110
each part, half of it rounded down                                  2.550
external delay at each level's ports (6.510 - 0.250 - 2.550)        3.710
==================================================================  =========

Clock-to-output, wires and setup of both parts must fit in the 5.110 ns.
The lane's SDC gives every ``clk_dsm`` port 3.710 ns of external delay,
counted from the port registers' mean clock arrival (``at_mean_arrival``),
and the lane's part keeps 2.550 ns. The minimum delays stay at 0 ns. The
lane's sign-off also derates its share of the branch below the clock port,
which makes it slightly stricter than the flat path. Registers at the 5.9 ns
insertion limit would add 0.11 ns of OCV, but the trunk as built reaches the
lanes' registers at 1.75 to 2.03 ns (Integration Notes, section 4), which
leaves that and more unused.

Half the period on each side is checked against the same path below, both
at the plan's arrivals (launch at 4.6 ns, capture at 4.2 ns) and with the
skew at its limit.

==========================================  ==================  ==================
Flat path, slow corner                      Plan's arrivals     Skew at 0.8 ns
==========================================  ==================  ==================
left for the two internal parts             5.510 ns            5.110 ns
two parts at half the period (2 x 3.005)    6.010, -0.500 ns    6.010, -0.900 ns
two parts at the derived split (2 x 2.550)  5.100, +0.410 ns    5.100, +0.010 ns
==========================================  ==================  ==================

Two parts that each meet a half-period budget would therefore fail flat by
0.5 ns or more. The chip's constraints carry no lane budget. The chip reads
each lane as a hardened block through its Liberty views, which hold the
lane's internal part. The chip's part takes what the lane leaves, and the
flat chip check judges the sum.

17.3 Output interface
---------------------

The receiver's window between its setup and hold at the pad is 13.020 -
6.5 - 1.0 = 5.52 ns, and the delay of the data behind its clock must sit
inside it at every corner. The chip's hold delay on each data route is
sized at the fast corner (1.6 ns, section 5) and no more, because every
0.1 ns added there grows to 0.22 ns at the slow corner, where the setup
side of the window is tightest. The output delay that the lane must keep
for the chip is derived below at each corner. The delay cells
(``sg13g2_dlygate4sd3_1``) are 1.44 times slower at the typical corner and
2.19 times slower at the slow corner than at the fast corner, and the
30 mA pad takes 3.9, 2.4 and 1.7 ns into 8 pF at the slow, typical and fast
corners.

=====================================================  =======  ========  =======
Lane ``tx_data`` against ``clk_tx``, 153.6 MHz         slow     typical   fast
=====================================================  =======  ========  =======
receiver setup (output delay at the pad)               6.50     6.50      6.50
hold delay on each data route                          3.50     2.30      1.60
route and pad mismatch, scaled with the pad's delay    0.50     0.31      0.25
unshared data route (register, wires, delay, pad)      8.5      5.4       3.8
unshared clock route (register, wires, pad)            4.7      2.9       2.1
OCV, 5% late on the data and 5% early on the clock     0.66     0.42      0.30
output delay the lane must keep for the chip           11.16    9.53      8.65
lag of ``tx_data`` behind ``tx_clk`` left to the lane  1.36     2.99      3.87
=====================================================  =======  ========  =======

The last row is 13.020 ns less the output delay and the 0.50 ns setup
uncertainty. One SDC serves every corner, and the lane takes the slow
corner's 11.16 ns as its maximum output delay on ``tx_data``. Its data may
therefore trail its forwarded clock by at most 1.36 ns. The minimum stays at
0 ns: the lane must not change ``tx_data`` before ``tx_clk``, and the
chip's hold delay gives the receiver its 1.0 ns of hold.

At 122.88 MHz section 5 keeps 10.5 ns, without the chip's OCV, which its
4.6 ns of setup margin absorbs. At 153.6 MHz that margin is the 1.36 ns of
the slow column, and the OCV of the chip's routes is counted in the lane's
share instead.

17.4 Crossings, resets and multicycle paths
-------------------------------------------

Every path between ``clk_host`` and ``clk_dsm`` is bounded to one
``clk_dsm`` period, 6.510 ns, without clock latency. A Gray pointer then
still moves by one code within a capture cycle. Reset assertion
from each reset pin to every synchroniser and reset pin is bounded to
6.5 ns, within the 6.510 ns period, as 8.0 ns lies within 8.138 ns at the
122.88 MHz grade. The ``tx`` data pins keep a multicycle of 2 for setup and
1 for hold from ``clk_dsm`` to their forwarded clocks, both counted from
the start, which gives relations of 13.020 ns and 0 ns. Shift mode keeps its
40 ns period, its 8 ns reset bound and the lane's share of that bound.

17.5 Sign-off
-------------

The sign-off configurations hold the 153.6 MHz grade and still include the
locked limits, which state the 122.88 MHz grade. The lane's port entries
require at least 3.71 ns on its ``clk_dsm`` ports and 11.16 ns on
``tx_data``. Goals hold the ``clk_dsm`` period to 6.51 ns at both levels,
the ``clk_host`` period to 13.02 ns, and the lane's power on the workload
run at the typical corner to 23.75 mW. That figure is release 1.2's energy
per cycle (19.0 mW at 122.88 MHz, about 154.6 pJ a cycle). The forwarded
clocks are ``clk_dsm`` divided by 2 in the SDCs and have no figure of their
own. The sign-off command passes ``SPEED_GRADE`` on to its timing
sessions. A run with ``SPEED_GRADE`` at ``122.88`` fails its ``sdc`` check
on ``tx_data`` and on the design's target period. The 122.88 MHz timing
on the release layouts is read from the slack of such a run, not from its
verdict.

17.6 Checks run
---------------

The selection and the derived values were checked on copies of the lane
and chip layouts of a trial build at 6.510 ns, with the results below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - each functional SDC read at ``122.88`` on the routed layout and
       written back by ``write_sdc``
     - equal to release 1.5's SDC, apart from the order of
       ``set_max_capacitance`` lines, which changes between two reads of
       one file
   * - the same, unset and at ``153.6``
     - equal to each other
   * - ``150``, ``122.880`` and an empty value
     - the read stops with an error, and with ``150`` the sign-off ``sdc``
       check fails
   * - lane sign-off ``sdc`` at ``122.88``, constraints as read
     - equal to release 1.5's in all six sessions
   * - ``design`` and ``sdc`` at 153.6 MHz, both levels
     - pass
   * - lane ``slack`` at 153.6 MHz
     - pass, worst setup +0.355 ns (slow corner), worst hold +0.126 ns
       (fast corner)
   * - lane ``tx_data`` at the slow corner
     - +0.532 ns against 11.16 ns
   * - lane ports against ``clk_dsm`` at the slow corner
     - inputs +0.58 ns, outputs +1.19 ns
   * - ``exceptions``, both levels
     - pass

These checks were made before the release layouts existed. The whole
sign-off of both levels, the flat chip check and the project's own scripts
at 153.6 MHz are reported in section 17.7 and in the run records. The
hand-off step that writes stand-alone SDCs resolves the grade selection to
the grade that it was read at, and writes the files of each grade in a
run of its own.

17.7 Closure and the grade's additions
--------------------------------------

The sources were synthesised at 6.510 ns and laid out at both levels on
the release 1.4 floorplan derived again by its queries (run record
grade_1). Every path class of section 17's plan met the period after
routing at the slow corner, so the RTL is release 1.5's and no
multiplier was split, no loop adder or select was added, and no register
was added or moved. The classes are listed below with their worst slack
on the routed lane.

==========================  ===============  ===============================
Class                       Worst slack      Where
==========================  ===============  ===============================
SRAM reads                  +0.625 ns        ``hb1``'s read data register
multipliers                 +0.061 ns        ``hb2``'s product register
quantizer loop              +0.371 ns        ``decision`` to the state
shaper coefficients         +0.047 ns        ``active`` to a partial sum
gate enables                +1.797 ns        ``nco_mix`` partial-sum gate
lane boundary               +0.412 ns        ``tx_data``
==========================  ===============  ===============================

The lane placed at +0.030 ns with ideal clocks, inside the bar of
-0.33 ns. The chip's register paths placed at +0.38 ns. Its ``tx`` data
pins placed at -0.42 ns, judged against forwarded clocks that have no
source path before the tree. The budget of about 1.6 mW for the grade's
additions is counted below against release 1.5's energy per cycle
(17.700 mW at 122.88 MHz, 22.13 mW at 153.6 MHz).

====================================================  ==============  =============
Addition                                              Area            Lane power
====================================================  ==============  =============
pipeline ranks, loop adders, moved registers          none            none
``TX_IDLE``'s two registers and the flag as scan      3 flops         in the total
flops (release 1.5's spare flip-flops before)
faster arithmetic from synthesis at 6.510 ns          +5,013 um2      in the total
                                                      (+1.4%)
lane at sign-off, workload run, typical corner        348,329 um2     22.114 mW
                                                      of cells
====================================================  ==============  =============

The lane's 22.114 mW lies below 22.13 mW, so the additions together cost
no energy per cycle over release 1.5, and the lane keeps 1.64 mW of its
23.75 mW goal. The sign-off command measured it with the bench at
6.500 ns (section 17.1), which reads 0.15% high. The lane's outline holds
the faster netlist at 52% in 806,769 um2, within the specification's
840,300 um2.
