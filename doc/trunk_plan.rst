..
   ===========================================================================
   trunk_plan.rst   clk_dsm trunk, lane gates and planned latency
   ===========================================================================

=========================
Hawksbill-DSM: Trunk Plan
=========================

The ``clk_dsm`` clock reaches the four lanes over a trunk that the clock
tree stage builds by rule from the placed design. The trunk runs from the
``clk_dsm`` pad up the channel between lanes 2 and 3 to a root at the
centre of the spine, where the four lane gates and their enable registers
sit together. Four matched branches leave the gates for the lane clock
ports, and a delayed branch carries the top's own registers and the
channel buffers' read clocks into the lanes' window. ``clk_host`` has a
root of its own at its west pad. Cells, nets and pins are found by query,
so the same script serves every netlist of the chip.

1. Trunk
========

The ``clk_dsm`` path is made of the stages listed below, from the pad.
Every cell is placed by the script on the nearest legal site to its
planned point and fixed there, and the tree builder is given the tap nets
alone.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Stage
     - Cell
     - Place and load
   * - pad buffer
     - ``sg13g2_buf_4``
     - first row of the channel above the pad, the pad's only load, so
       that the pad's falling edge keeps under the 0.20 ns clock-path
       limit; drives the trunk buffer in the next row
   * - trunk buffer
     - ``sg13g2_buf_16``
     - second row of the channel, drives about 1,020 um of TopMetal1 up the
       channel's trunk band to the root buffer
   * - root buffer
     - ``sg13g2_buf_16``
     - centre of the spine, drives the four gates, the test buffer and the
       delay chain
   * - lane gates
     - ``sg13g2_slgcp_1``
     - two rows from the root towards their lane's row, 6 um east or west
       of it, each with its enable register in the next row out
   * - branch buffers
     - ``sg13g2_buf_8``
     - beside each gate, drive about 260 um of TopMetal1 in the trunk band
       and 565 um of Metal5 in the branch band to the lane clock port
   * - delay chain
     - ``sg13g2_dlygate4sd3_1`` down to ``sg13g2_buf_1``
     - one row above and below the tap buffer, ahead of it
   * - tap buffer
     - ``sg13g2_buf_8``
     - beside the root buffer, drives the tree of the top's ``clk_dsm``
       registers and the four channel buffers' read clocks
   * - test buffer
     - ``sg13g2_buf_8``
     - beside the root buffer, drives the ``clk_host`` mux's test input
       at the west edge of the core over Metal5

The gates, branch buffers and branches are mirror images of each other
about the root, so the four lane clock ports arrive within a few
picoseconds of each other. The trunk and branch nets are given the layers
Metal5 to TopMetal1 and are routed first, so their long runs lie on the
strap-free tracks that the floorplan keeps for them. The enable register of
each gate is launched in the lanes' window and captured by the gate near
the pad one period later, so it sits beside its gate.

2. Delayed branch
=================

The lane's own tree puts its registers behind its clock port by the
insertion that the lane's timing view states in its clock-tree arcs, at
the slew that the branch gives the port. The top's registers aim at the
middle of that window. The tree stage first builds the tree below the tap
buffer, then inserts delay cells ahead of the tap buffer, the longer cells
while they stay short of the aim and then the shortest while it brings
the registers nearer. The chain's length is fixed at the tree stage on
estimated wires, and the routed figures below show where it lands.

Until the lane flow has written its own views, placeholder views made from
the lane's placed database stand in. These carry a planned lane tree
insertion of 2.2 ns at the slow corner and 1.1 ns at the fast corner, the
plan's 4.4 ns at the lane registers less its 2.2 ns at the port, and a
buffer at the clock port in place of the lane's tree root. The figures
below were made with the lane's own views.

3. ``clk_host`` root
====================

The host clock mux is placed at the west edge of the core, level with the
``clk_host`` pad. Its output drives two buffers beside it. One feeds a
short tree of the 18 host input registers in the rows next to the host
pads, and the other feeds the generic tree of the rest of the host domain.
The input registers are bounded at 1.2 ns from the ``clk_host`` pad at the
slow corner, mux included, since the 1.5 ns minimum input delay at the pin
sets their hold.

The port budgets at the host pins count from the mean arrival of the
whole host domain, and the registers on the pins' paths must lie within
0.5 ns of it. The generic tree is therefore built of strong buffers
alone (``sg13g2_buf_8`` and ``sg13g2_buf_16``), which bring the domain's
registers to about 1.4 ns, and delay cells ahead of the input branch's
buffer put the input registers as near to 1.15 ns as they can without
passing it, just inside their bound. Each scan chain starts at the input
register of its own pin, so that no other register lies on a path from a
host pin.

4. Cells and latency
====================

Latency is the latest rising arrival from the pad, with the 5% derates, at
the slow corner. The tree stage estimates wires from the placement, and
the routed figures come from extraction at the slow corner's capacitance.
Latency does not depend on the clock period, so the figures of the layout
closed at 153.6 MHz hold at both speed grades.

.. trunk cells table begin

The trunk's cells and the lane clock ports are listed below, as placed and
timed by run ``chip-eco`` f65a15a6da5b, the final layout after its
post-route repair.

.. list-table::
   :header-rows: 1
   :widths: 30 11 11 10 10 14 14

   * - Cell
     - x (um)
     - y (um)
     - Plan (ns)
     - Limit (ns)
     - Tree stage (ns)
     - Routed (ns)
   * - ``clk_dsm_pad_buf``
     - 1,475.52
     - 364.77
     - -
     - -
     - 0.12
     - 0.12
   * - ``clk_dsm_trunk_buf``
     - 1,475.28
     - 368.55
     - -
     - -
     - 0.29
     - 0.28
   * - ``clk_dsm_root_buf``
     - 1,475.28
     - 1,381.59
     - -
     - -
     - 0.61
     - 0.45
   * - lane 0 gate
     - 1,481.52
     - 1,389.15
     - 0.90
     - 1.00
     - 0.85
     - 0.59
   * - lane 1 gate
     - 1,469.52
     - 1,389.15
     - 0.90
     - 1.00
     - 0.85
     - 0.59
   * - lane 2 gate
     - 1,469.52
     - 1,374.03
     - 0.90
     - 1.00
     - 0.84
     - 0.59
   * - lane 3 gate
     - 1,481.52
     - 1,374.03
     - 0.90
     - 1.00
     - 0.84
     - 0.59
   * - ``clk_dsm_branch0_buf``
     - 1,489.20
     - 1,389.15
     - -
     - -
     - 1.02
     - 0.76
   * - ``clk_dsm_branch1_buf``
     - 1,461.36
     - 1,389.15
     - -
     - -
     - 1.03
     - 0.77
   * - ``clk_dsm_branch2_buf``
     - 1,461.36
     - 1,374.03
     - -
     - -
     - 1.03
     - 0.77
   * - ``clk_dsm_branch3_buf``
     - 1,489.20
     - 1,374.03
     - -
     - -
     - 1.02
     - 0.76
   * - lane 0 clock port
     - 2,040.36
     - 1,671.26
     - 2.20
     - 3.40
     - 1.33
     - 0.98
   * - lane 1 clock port
     - 910.20
     - 1,671.26
     - 2.20
     - 3.40
     - 1.35
     - 1.01
   * - lane 2 clock port
     - 910.20
     - 1,095.70
     - 2.20
     - 3.40
     - 1.35
     - 0.99
   * - lane 3 clock port
     - 2,040.36
     - 1,095.70
     - 2.20
     - 3.40
     - 1.33
     - 0.97
   * - ``clk_dsm_test_buf``
     - 1,465.20
     - 1,381.59
     - -
     - -
     - 0.85
     - 0.59
   * - ``clk_dsm_delay0_buf``
     - 1,470.48
     - 1,385.37
     - -
     - -
     - 0.85
     - 0.59
   * - ``clk_dsm_delay1_buf``
     - 1,470.24
     - 1,377.81
     - -
     - -
     - 1.45
     - 1.19
   * - ``clk_dsm_top_buf``
     - 1,485.36
     - 1,381.59
     - -
     - -
     - 1.60
     - 1.33
   * - ``clk_host_delay0_buf``
     - 374.88
     - 1,392.93
     - -
     - -
     - 0.33
     - 0.32
   * - ``clk_host_input_buf``
     - 364.08
     - 1,389.15
     - -
     - -
     - 0.68
     - 0.66
   * - ``clk_host_tree_buf``
     - 364.08
     - 1,381.59
     - -
     - -
     - 0.33
     - 0.32

.. trunk cells table end

5. Insertion and skew
=====================

The lane registers' figures are the lane clock port's arrival plus the
least and greatest insertion of the lane's view. Skew across ``clk_dsm``
is taken between the earliest and latest of the lane registers and the
top's own registers and channel buffers.

.. trunk summary table begin

The insertion and skew figures of the same run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 12 15 15

   * - Figure
     - Plan (ns)
     - Limit (ns)
     - Tree stage (ns)
     - Routed (ns)
   * - latest lane gate clock pin
     - 0.90
     - 1.00
     - 0.85
     - 0.59
   * - latest lane clock port
     - 2.20
     - 3.40
     - 1.35
     - 1.01
   * - spread of the lane clock ports
     - 0.10
     - 0.20
     - 0.02
     - 0.03
   * - lane registers, from the lane's view
     - 4.20 to 4.60
     - -
     - 2.48 to 2.85
     - 2.06 to 2.46
   * - top ``clk_dsm`` registers and channel buffers
     - in the lanes' window
     - -
     - 2.60 to 2.68
     - 2.26 to 2.38
   * - latest ``clk_dsm`` register or SRAM
     - 4.60
     - 5.90
     - 2.85
     - 2.46
   * - skew across ``clk_dsm``
     - -
     - 0.80
     - 0.38
     - 0.40
   * - latest host input register from ``clk_host``
     - -
     - 1.20
     - 1.06
     - 1.01
   * - host input registers from the host domain's mean
     - -
     - 0.50
     - 0.62
     - 0.46

.. trunk summary table end

The trunk is faster than the plan, since its long runs lie on TopMetal1
and Metal5, so the lane clock ports arrive well ahead of their 2.2 ns
plan. The delayed branch then follows the lanes' window, which sits about
2 ns from the pad with the lane's own views in place of the plan's 4.4 ns.

6. Clock gates inside a lane
============================

Inside each lane the clock port feeds the six stage gates, one for each
stage from ``hb1`` to the noise shaper, and the registers of
``lane_regs``, ``tx_pack`` and the lane's reset synchroniser. The stage
gates and the register that drives their enable sit in the top row beside
the port. Release 1.2 adds 49 load-enable gates (Implementation Plan,
section 13), 41 in its first attempt and 8 in the halfband pipelines in
its second. Three of them, in ``lane_regs``, hang from the ungated lane
clock, and the others from their unit's stage gate. Each is placed at the
centre of the registers that it clocks, and the lane's tree is built below
it (Lane Implementation, section 15.2).

.. lane gates table begin

All 55 gates are listed below from ``views_gates_slow.rpt`` of run
``lane-views`` 1ff311e30eea, written by the lane's views stage on its final
layout. Places are cell centres in the lane's R0 frame.
Sinks are the flop and SRAM clock pins that a gate reaches through
buffers, so a stage gate's count leaves out the registers below the
load-enable gates that it feeds, and those of ``hb1`` and ``hb2`` include
their SRAM. Arrivals are the latest
rising arrivals at the slow corner with the 5% late derate, from the lane
clock port with an ideal edge, as the lane's timing views count them. The
chip adds its own arrival at the port (section 4).

============================================  =========  ========  ======  ==========  ===============
Gate                                          x (um)     y (um)    Sinks   Gate (ns)   Sinks (ns)
============================================  =========  ========  ======  ==========  ===============
``u_lane_clocks.u_gate_cic``                  535.92     731.43    162     0.225       1.330 to 1.385
``u_lane_clocks.u_gate_hb1``                  564.24     731.43    46      0.103       1.166 to 1.397
``u_lane_clocks.u_gate_hb2``                  527.76     731.43    45      0.103       1.096 to 1.317
``u_lane_clocks.u_gate_nco``                  572.40     731.43    68      0.226       1.332 to 1.377
``u_lane_clocks.u_gate_shaper``               519.60     731.43    347     0.363       1.335 to 1.361
``u_lane_clocks.u_gate_upmix``                580.56     731.43    20      0.770       1.367 to 1.372
``u_lane_regs.u_gate_active``                 319.92     485.73    174     0.588       1.344 to 1.405
``u_lane_regs.u_gate_sample``                 225.84     599.13    26      0.893       1.359 to 1.397
``u_lane_regs.u_gate_shadow``                 307.44     489.51    174     0.588       1.334 to 1.398
``u_hb1.u_gate_delay``                        344.40     198.45    24      0.890       1.396 to 1.402
``u_hb1.u_gate_index``                        498.48     277.83    10      0.856       1.344 to 1.346
``u_hb1.u_gate_info``                         537.36     224.91    11      1.034       1.398 to 1.401
``u_hb1.u_gate_job``                          325.20     304.29    36      0.832       1.363 to 1.376
``u_hb1.u_gate_operand``                      230.16     224.91    40      0.838       1.377 to 1.386
``u_hb1.u_gate_output``                       503.28     190.89    25      0.856       1.349 to 1.363
``u_hb1.u_gate_product``                      226.32     240.03    56      0.689       1.383 to 1.395
``u_hb1.u_gate_read``                         282.00     145.53    24      0.839       1.369 to 1.373
``u_hb1.u_gate_result``                       452.88     206.01    35      0.856       1.374 to 1.380
``u_hb1.u_gate_sum``                          258.96     247.59    62      0.688       1.370 to 1.389
``u_hb1.u_gate_write``                        313.20     141.75    32      0.839       1.386 to 1.398
``u_hb2.u_gate_delay``                        796.08     202.23    24      0.820       1.311 to 1.321
``u_hb2.u_gate_job``                          582.00     190.89    38      0.824       1.319 to 1.329
``u_hb2.u_gate_operand``                      909.36     198.45    40      0.821       1.335 to 1.338
``u_hb2.u_gate_output``                       784.56     277.83    26      0.821       1.278 to 1.322
``u_hb2.u_gate_product``                      985.20     255.15    56      0.802       1.321 to 1.336
``u_hb2.u_gate_read``                         724.08     141.75    24      0.824       1.346 to 1.348
``u_hb2.u_gate_result``                       779.28     236.25    27      0.820       1.295 to 1.337
``u_hb2.u_gate_sum``                          990.00     247.59    62      0.672       1.330 to 1.352
``u_hb2.u_gate_write``                        728.88     145.53    32      0.821       1.340 to 1.346
``u_nco_mix.g_partial[0].u_gate_partial``     1,023.60   455.49    32      0.864       1.354 to 1.359
``u_nco_mix.g_partial[1].u_gate_partial``     1,015.44   455.49    32      0.864       1.378 to 1.382
``u_nco_mix.g_partial[2].u_gate_partial``     1,014.48   444.15    32      0.864       1.356 to 1.358
``u_nco_mix.g_partial[3].u_gate_partial``     1,019.76   436.59    32      0.864       1.354 to 1.360
``u_nco_mix.g_phase[0].u_gate_phase``         582.96     391.23    16      0.869       1.375 to 1.380
``u_nco_mix.g_phase[1].u_gate_phase``         583.92     395.01    16      0.870       1.371 to 1.377
``u_nco_mix.g_phase[2].u_gate_phase``         584.88     376.11    16      0.870       1.367 to 1.372
``u_nco_mix.g_phase[3].u_gate_phase``         581.04     368.55    16      0.870       1.357 to 1.367
``u_nco_mix.u_gate_angle``                    581.04     406.35    26      0.870       1.344 to 1.389
``u_nco_mix.u_gate_composite``                1,006.32   500.85    35      0.865       1.354 to 1.357
``u_nco_mix.u_gate_cosine``                   721.20     357.21    12      0.869       1.341 to 1.343
``u_nco_mix.u_gate_mix``                      930.96     417.69    33      0.864       1.365 to 1.369
``u_nco_mix.u_gate_sine``                     765.84     319.41    36      0.863       1.328 to 1.379
``u_nco_mix.u_gate_sum_i``                    888.24     413.91    25      0.863       1.372 to 1.378
``u_nco_mix.u_gate_sum_q``                    880.08     444.15    25      0.863       1.361 to 1.372
``u_cic.g_slot[0].u_gate_slot``               1,018.80   602.91    32      0.897       1.410 to 1.420
``u_cic.g_slot[1].u_gate_slot``               1,024.08   595.35    32      0.897       1.394 to 1.398
``u_cic.g_slot[2].u_gate_slot``               1,024.56   587.79    32      0.897       1.386 to 1.442
``u_cic.g_slot[3].u_gate_slot``               1,022.64   584.01    32      0.897       1.382 to 1.439
``u_cic.u_gate_comb1``                        873.36     618.03    48      0.902       1.396 to 1.400
``u_cic.u_gate_comb2``                        791.28     621.81    48      0.902       1.409 to 1.413
``u_cic.u_gate_comb3``                        716.88     621.81    48      0.913       1.414 to 1.416
``u_cic.u_gate_comb_in``                      945.84     606.69    48      0.897       1.409 to 1.414
``u_cic.u_gate_delay0``                       914.16     610.47    48      0.897       1.398 to 1.404
``u_cic.u_gate_delay1``                       833.52     614.25    48      0.902       1.416 to 1.418
``u_cic.u_gate_delay2``                       761.52     621.81    48      0.913       1.420 to 1.422
============================================  =========  ========  ======  ==========  ===============

.. lane gates table end

The stage gates' clock pins are reached in 0.10 to 0.90 ns, since the
tree builder puts delay ahead of some of them to balance their trees. The
load-enable gates' clock pins are reached in 0.74 to 1.05 ns, and every
one of them 0.46 ns or more ahead of its registers, which the setup of its
enable at the slow corner loses from its cycle. All flop and SRAM clock
pins lie between 1.223 ns (the ``hb2`` SRAM) and 1.569 ns.
