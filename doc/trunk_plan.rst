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
   * - trunk buffer
     - ``sg13g2_buf_16``
     - first row of the channel above the pad, drives about 1,020 um of
       TopMetal1 up the channel's trunk band to the root buffer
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

.. trunk cells table begin

The trunk's cells and the lane clock ports are listed below, as placed and
timed by run ``chip-eco`` 3d391ee1c9d8, the final layout after its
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
   * - ``clk_dsm_trunk_buf``
     - 1,497.84
     - 364.77
     - -
     - -
     - 0.14
     - 0.14
   * - ``clk_dsm_root_buf``
     - 1,497.84
     - 1,381.59
     - -
     - -
     - 0.48
     - 0.32
   * - lane 0 gate
     - 1,504.08
     - 1,389.15
     - 0.90
     - 1.00
     - 0.72
     - 0.46
   * - lane 1 gate
     - 1,492.08
     - 1,389.15
     - 0.90
     - 1.00
     - 0.72
     - 0.46
   * - lane 2 gate
     - 1,492.08
     - 1,374.03
     - 0.90
     - 1.00
     - 0.72
     - 0.46
   * - lane 3 gate
     - 1,504.08
     - 1,374.03
     - 0.90
     - 1.00
     - 0.72
     - 0.46
   * - ``clk_dsm_branch0_buf``
     - 1,511.76
     - 1,389.15
     - -
     - -
     - 0.90
     - 0.63
   * - ``clk_dsm_branch1_buf``
     - 1,483.92
     - 1,389.15
     - -
     - -
     - 0.91
     - 0.64
   * - ``clk_dsm_branch2_buf``
     - 1,483.92
     - 1,374.03
     - -
     - -
     - 0.91
     - 0.64
   * - ``clk_dsm_branch3_buf``
     - 1,511.76
     - 1,374.03
     - -
     - -
     - 0.90
     - 0.63
   * - lane 0 clock port
     - 2,074.44
     - 1,656.14
     - 2.20
     - 3.40
     - 1.21
     - 0.85
   * - lane 1 clock port
     - 921.72
     - 1,656.14
     - 2.20
     - 3.40
     - 1.22
     - 0.86
   * - lane 2 clock port
     - 921.72
     - 1,110.82
     - 2.20
     - 3.40
     - 1.22
     - 0.86
   * - lane 3 clock port
     - 2,074.44
     - 1,110.82
     - 2.20
     - 3.40
     - 1.20
     - 0.85
   * - ``clk_dsm_test_buf``
     - 1,487.76
     - 1,381.59
     - -
     - -
     - 0.72
     - 0.46
   * - ``clk_dsm_delay0_buf``
     - 1,493.04
     - 1,385.37
     - -
     - -
     - 0.72
     - 0.46
   * - ``clk_dsm_delay1_buf``
     - 1,492.80
     - 1,377.81
     - -
     - -
     - 1.32
     - 1.05
   * - ``clk_dsm_top_buf``
     - 1,507.92
     - 1,381.59
     - -
     - -
     - 1.47
     - 1.20
   * - ``clk_host_delay0_buf``
     - 374.88
     - 1,392.93
     - -
     - -
     - 0.33
     - 0.32
   * - ``clk_host_delay1_buf``
     - 374.88
     - 1,385.37
     - -
     - -
     - 0.64
     - 0.63
   * - ``clk_host_input_buf``
     - 364.08
     - 1,389.15
     - -
     - -
     - 0.78
     - 0.76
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
     - 0.72
     - 0.46
   * - latest lane clock port
     - 2.20
     - 3.40
     - 1.22
     - 0.86
   * - spread of the lane clock ports
     - 0.10
     - 0.20
     - 0.02
     - 0.01
   * - lane registers, from the lane's view
     - 4.20 to 4.60
     - -
     - 2.35 to 2.72
     - 1.94 to 2.31
   * - top ``clk_dsm`` registers and channel buffers
     - in the lanes' window
     - -
     - 2.53 to 2.59
     - 2.14 to 2.26
   * - latest ``clk_dsm`` register or SRAM
     - 4.60
     - 5.90
     - 2.72
     - 2.31
   * - skew across ``clk_dsm``
     - -
     - 0.80
     - 0.37
     - 0.37
   * - latest host input register from ``clk_host``
     - -
     - 1.20
     - 1.14
     - 1.09
   * - host input registers from the host domain's mean
     - -
     - 0.50
     - 0.56
     - 0.45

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

All 55 gates are listed below from ``views_gates_slow.rpt`` of run
lane_12 (commit 12b1093), written by the lane's views stage on the final
layout of release 1.2. Places are cell centres in the lane's R0 frame.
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
``u_lane_clocks.u_gate_shaper``               531.12     746.55    347     0.576       1.497 to 1.542
``u_lane_clocks.u_gate_hb2``                  539.28     746.55    45      0.099       1.223 to 1.425
``u_lane_clocks.u_gate_cic``                  547.44     746.55    162     0.411       1.445 to 1.534
``u_lane_clocks.u_gate_hb1``                  575.76     746.55    46      0.271       1.259 to 1.483
``u_lane_clocks.u_gate_nco``                  583.92     746.55    68      0.302       1.409 to 1.531
``u_lane_clocks.u_gate_upmix``                592.08     746.55    20      0.898       1.531 to 1.538
``u_lane_regs.u_gate_active``                 288.24     515.97    174     0.759       1.467 to 1.529
``u_lane_regs.u_gate_sample``                 276.24     398.79    26      1.043       1.547 to 1.551
``u_lane_regs.u_gate_shadow``                 317.52     493.29    174     0.742       1.460 to 1.517
``u_hb1.u_gate_delay``                        327.12     168.21    24      0.992       1.492 to 1.501
``u_hb1.u_gate_index``                        549.84     266.49    10      0.980       1.453 to 1.461
``u_hb1.u_gate_info``                         597.84     224.91    11      0.998       1.479 to 1.487
``u_hb1.u_gate_job``                          328.56     266.49    36      0.980       1.526 to 1.533
``u_hb1.u_gate_operand``                      317.52     255.15    40      0.980       1.479 to 1.526
``u_hb1.u_gate_output``                       561.84     171.99    25      0.982       1.476 to 1.481
``u_hb1.u_gate_product``                      340.56     266.49    56      0.831       1.486 to 1.498
``u_hb1.u_gate_read``                         297.84     137.97    24      0.992       1.493 to 1.502
``u_hb1.u_gate_result``                       443.28     183.33    35      0.980       1.477 to 1.510
``u_hb1.u_gate_sum``                          368.40     247.59    62      0.831       1.486 to 1.506
``u_hb1.u_gate_write``                        310.32     156.87    32      0.992       1.501 to 1.503
``u_hb2.u_gate_delay``                        814.80     240.03    24      0.964       1.463 to 1.478
``u_hb2.u_gate_job``                          636.72     175.77    38      0.925       1.443 to 1.448
``u_hb2.u_gate_operand``                      913.20     228.69    40      0.936       1.460 to 1.467
``u_hb2.u_gate_output``                       797.04     308.07    26      0.914       1.424 to 1.461
``u_hb2.u_gate_product``                      990.00     228.69    56      0.786       1.461 to 1.515
``u_hb2.u_gate_read``                         780.72     153.09    24      0.916       1.438 to 1.443
``u_hb2.u_gate_result``                       798.00     281.61    27      0.908       1.420 to 1.433
``u_hb2.u_gate_sum``                          980.88     277.83    62      0.786       1.456 to 1.467
``u_hb2.u_gate_write``                        747.12     145.53    32      0.911       1.455 to 1.464
``u_nco_mix.g_partial[0].u_gate_partial``     1,049.52   565.11    32      0.971       1.481 to 1.488
``u_nco_mix.g_partial[1].u_gate_partial``     1,045.68   549.99    32      0.971       1.481 to 1.486
``u_nco_mix.g_partial[2].u_gate_partial``     1,040.88   553.77    32      0.971       1.507 to 1.515
``u_nco_mix.g_partial[3].u_gate_partial``     1,044.24   557.55    32      0.971       1.500 to 1.506
``u_nco_mix.g_phase[0].u_gate_phase``         575.28     440.37    16      1.001       1.493 to 1.499
``u_nco_mix.g_phase[1].u_gate_phase``         590.16     444.15    16      1.001       1.508 to 1.509
``u_nco_mix.g_phase[2].u_gate_phase``         579.60     436.59    16      1.001       1.494 to 1.499
``u_nco_mix.g_phase[3].u_gate_phase``         587.76     436.59    16      1.001       1.497 to 1.500
``u_nco_mix.u_gate_angle``                    569.52     429.03    26      1.001       1.507 to 1.513
``u_nco_mix.u_gate_composite``                1,002.96   568.89    35      0.977       1.496 to 1.509
``u_nco_mix.u_gate_cosine``                   754.80     387.45    12      1.002       1.468 to 1.474
``u_nco_mix.u_gate_mix``                      981.36     455.49    33      0.977       1.457 to 1.501
``u_nco_mix.u_gate_sine``                     796.08     349.65    36      0.988       1.492 to 1.496
``u_nco_mix.u_gate_sum_i``                    919.92     432.81    25      0.988       1.492 to 1.502
``u_nco_mix.u_gate_sum_q``                    935.28     451.71    25      0.977       1.484 to 1.489
``u_cic.g_slot[0].u_gate_slot``               944.40     621.81    32      1.030       1.562 to 1.569
``u_cic.g_slot[1].u_gate_slot``               956.40     621.81    32      1.030       1.531 to 1.533
``u_cic.g_slot[2].u_gate_slot``               957.36     618.03    32      1.025       1.519 to 1.524
``u_cic.g_slot[3].u_gate_slot``               965.52     614.25    32      1.026       1.519 to 1.569
``u_cic.u_gate_comb1``                        827.76     636.93    48      1.011       1.516 to 1.523
``u_cic.u_gate_comb2``                        748.56     636.93    48      1.040       1.545 to 1.547
``u_cic.u_gate_comb3``                        678.96     625.59    48      1.041       1.542 to 1.545
``u_cic.u_gate_comb_in``                      886.80     648.27    48      1.011       1.540 to 1.548
``u_cic.u_gate_delay0``                       884.40     640.71    48      1.011       1.534 to 1.539
``u_cic.u_gate_delay1``                       788.40     636.93    48      1.040       1.549 to 1.553
``u_cic.u_gate_delay2``                       719.76     625.59    48      1.040       1.542 to 1.546
============================================  =========  ========  ======  ==========  ===============

The stage gates' clock pins are reached in 0.10 to 0.90 ns, since the
tree builder puts delay ahead of some of them to balance their trees. The
load-enable gates' clock pins are reached in 0.74 to 1.05 ns, and every
one of them 0.46 ns or more ahead of its registers, which the setup of its
enable at the slow corner loses from its cycle. All flop and SRAM clock
pins lie between 1.223 ns (the ``hb2`` SRAM) and 1.569 ns.
