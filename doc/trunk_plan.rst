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
timed by run ``chip-eco`` 05164fd1d317, the final layout after its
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
     - 1,470.00
     - 364.77
     - -
     - -
     - 0.14
     - 0.14
   * - ``clk_dsm_root_buf``
     - 1,470.00
     - 1,381.59
     - -
     - -
     - 0.48
     - 0.32
   * - lane 0 gate
     - 1,476.24
     - 1,389.15
     - 0.90
     - 1.00
     - 0.72
     - 0.46
   * - lane 1 gate
     - 1,464.24
     - 1,389.15
     - 0.90
     - 1.00
     - 0.72
     - 0.46
   * - lane 2 gate
     - 1,464.24
     - 1,374.03
     - 0.90
     - 1.00
     - 0.72
     - 0.46
   * - lane 3 gate
     - 1,476.24
     - 1,374.03
     - 0.90
     - 1.00
     - 0.72
     - 0.46
   * - ``clk_dsm_branch0_buf``
     - 1,483.92
     - 1,389.15
     - -
     - -
     - 0.90
     - 0.63
   * - ``clk_dsm_branch1_buf``
     - 1,456.08
     - 1,389.15
     - -
     - -
     - 0.91
     - 0.64
   * - ``clk_dsm_branch2_buf``
     - 1,456.08
     - 1,374.03
     - -
     - -
     - 0.91
     - 0.64
   * - ``clk_dsm_branch3_buf``
     - 1,483.92
     - 1,374.03
     - -
     - -
     - 0.90
     - 0.63
   * - lane 0 clock port
     - 2,032.20
     - 1,675.04
     - 2.20
     - 3.40
     - 1.21
     - 0.85
   * - lane 1 clock port
     - 907.80
     - 1,675.04
     - 2.20
     - 3.40
     - 1.23
     - 0.86
   * - lane 2 clock port
     - 907.80
     - 1,091.92
     - 2.20
     - 3.40
     - 1.22
     - 0.86
   * - lane 3 clock port
     - 2,032.20
     - 1,091.92
     - 2.20
     - 3.40
     - 1.21
     - 0.85
   * - ``clk_dsm_test_buf``
     - 1,459.92
     - 1,381.59
     - -
     - -
     - 0.72
     - 0.46
   * - ``clk_dsm_delay0_buf``
     - 1,465.20
     - 1,385.37
     - -
     - -
     - 0.72
     - 0.46
   * - ``clk_dsm_delay1_buf``
     - 1,464.96
     - 1,377.81
     - -
     - -
     - 1.32
     - 1.05
   * - ``clk_dsm_top_buf``
     - 1,480.08
     - 1,381.59
     - -
     - -
     - 1.58
     - 1.31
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
     - 0.77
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
     - 1.23
     - 0.86
   * - spread of the lane clock ports
     - 0.10
     - 0.20
     - 0.02
     - 0.01
   * - lane registers, from the lane's view
     - 4.20 to 4.60
     - -
     - 2.42 to 2.77
     - 2.00 to 2.35
   * - top ``clk_dsm`` registers and channel buffers
     - in the lanes' window
     - -
     - 2.51 to 2.63
     - 2.19 to 2.32
   * - latest ``clk_dsm`` register or SRAM
     - 4.60
     - 5.90
     - 2.77
     - 2.35
   * - skew across ``clk_dsm``
     - -
     - 0.80
     - 0.35
     - 0.34
   * - latest host input register from ``clk_host``
     - -
     - 1.20
     - 1.15
     - 1.10
   * - host input registers from the host domain's mean
     - -
     - 0.50
     - 0.43
     - 0.31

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
``lane-views`` 52289dde3972, written by the lane's views stage on its final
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
``u_lane_clocks.u_gate_cic``                  533.04     727.65    162     0.372       1.379 to 1.484
``u_lane_clocks.u_gate_hb1``                  561.36     727.65    46      0.219       1.208 to 1.446
``u_lane_clocks.u_gate_hb2``                  524.88     727.65    45      0.217       1.165 to 1.390
``u_lane_clocks.u_gate_nco``                  569.52     727.65    68      0.219       1.386 to 1.435
``u_lane_clocks.u_gate_shaper``               516.72     727.65    347     0.493       1.431 to 1.481
``u_lane_clocks.u_gate_upmix``                577.68     727.65    20      0.834       1.443 to 1.450
``u_lane_regs.u_gate_active``                 291.60     463.05    174     0.663       1.419 to 1.470
``u_lane_regs.u_gate_sample``                 195.60     323.19    26      0.960       1.449 to 1.469
``u_lane_regs.u_gate_shadow``                 306.00     504.63    174     0.663       1.399 to 1.448
``u_hb1.u_gate_delay``                        303.12     156.87    24      0.908       1.440 to 1.456
``u_hb1.u_gate_index``                        517.68     266.49    10      0.923       1.396 to 1.397
``u_hb1.u_gate_info``                         561.84     232.47    11      0.922       1.373 to 1.382
``u_hb1.u_gate_job``                          293.52     270.27    36      0.909       1.440 to 1.446
``u_hb1.u_gate_operand``                      282.96     243.81    40      0.909       1.403 to 1.452
``u_hb1.u_gate_output``                       552.72     171.99    25      0.922       1.414 to 1.418
``u_hb1.u_gate_product``                      305.52     258.93    56      0.767       1.401 to 1.421
``u_hb1.u_gate_read``                         274.80     145.53    24      0.909       1.446 to 1.448
``u_hb1.u_gate_result``                       426.00     190.89    35      0.921       1.445 to 1.451
``u_hb1.u_gate_sum``                          313.20     236.25    62      0.767       1.417 to 1.446
``u_hb1.u_gate_write``                        294.00     153.09    32      0.909       1.448 to 1.458
``u_hb2.u_gate_delay``                        801.84     221.13    24      0.915       1.422 to 1.431
``u_hb2.u_gate_job``                          618.96     183.33    38      0.913       1.413 to 1.423
``u_hb2.u_gate_operand``                      917.04     213.57    40      0.933       1.434 to 1.441
``u_hb2.u_gate_output``                       774.48     315.63    26      0.906       1.369 to 1.421
``u_hb2.u_gate_product``                      983.28     228.69    56      0.767       1.416 to 1.429
``u_hb2.u_gate_read``                         752.88     153.09    24      0.915       1.416 to 1.422
``u_hb2.u_gate_result``                       800.88     255.15    27      0.906       1.390 to 1.405
``u_hb2.u_gate_sum``                          960.24     240.03    62      0.767       1.427 to 1.439
``u_hb2.u_gate_write``                        753.84     137.97    32      0.915       1.419 to 1.422
``u_nco_mix.g_partial[0].u_gate_partial``     1,037.52   565.11    32      0.940       1.414 to 1.419
``u_nco_mix.g_partial[1].u_gate_partial``     1,028.88   561.33    32      0.940       1.433 to 1.437
``u_nco_mix.g_partial[2].u_gate_partial``     1,032.24   572.67    32      0.939       1.418 to 1.422
``u_nco_mix.g_partial[3].u_gate_partial``     1,019.76   565.11    32      0.940       1.436 to 1.438
``u_nco_mix.g_phase[0].u_gate_phase``         596.88     383.67    16      0.947       1.427 to 1.440
``u_nco_mix.g_phase[1].u_gate_phase``         605.04     387.45    16      0.947       1.419 to 1.421
``u_nco_mix.g_phase[2].u_gate_phase``         600.72     395.01    16      0.947       1.442 to 1.448
``u_nco_mix.g_phase[3].u_gate_phase``         589.68     398.79    16      0.947       1.443 to 1.452
``u_nco_mix.u_gate_angle``                    588.72     383.67    26      0.948       1.466 to 1.476
``u_nco_mix.u_gate_composite``                965.04     565.11    35      0.949       1.458 to 1.460
``u_nco_mix.u_gate_cosine``                   771.12     383.67    12      0.949       1.416 to 1.421
``u_nco_mix.u_gate_mix``                      984.24     466.83    33      0.949       1.432 to 1.438
``u_nco_mix.u_gate_sine``                     801.36     334.53    36      0.952       1.429 to 1.431
``u_nco_mix.u_gate_sum_i``                    963.12     417.69    25      0.949       1.442 to 1.451
``u_nco_mix.u_gate_sum_q``                    1,003.92   410.13    25      0.949       1.434 to 1.439
``u_cic.g_slot[0].u_gate_slot``               911.76     606.69    32      0.966       1.449 to 1.451
``u_cic.g_slot[1].u_gate_slot``               919.92     606.69    32      0.966       1.457 to 1.460
``u_cic.g_slot[2].u_gate_slot``               911.28     602.91    32      0.966       1.450 to 1.454
``u_cic.g_slot[3].u_gate_slot``               912.72     591.57    32      0.966       1.433 to 1.482
``u_cic.u_gate_comb1``                        792.72     614.25    48      0.952       1.456 to 1.465
``u_cic.u_gate_comb2``                        724.56     606.69    48      0.952       1.453 to 1.455
``u_cic.u_gate_comb3``                        656.88     595.35    48      0.970       1.468 to 1.471
``u_cic.u_gate_comb_in``                      850.80     629.37    48      0.966       1.467 to 1.470
``u_cic.u_gate_delay0``                       838.80     618.03    48      0.966       1.471 to 1.473
``u_cic.u_gate_delay1``                       768.24     602.91    48      0.951       1.453 to 1.457
``u_cic.u_gate_delay2``                       700.56     599.13    48      0.970       1.477 to 1.480
============================================  =========  ========  ======  ==========  ===============

.. lane gates table end

The stage gates' clock pins are reached in 0.10 to 0.90 ns, since the
tree builder puts delay ahead of some of them to balance their trees. The
load-enable gates' clock pins are reached in 0.74 to 1.05 ns, and every
one of them 0.46 ns or more ahead of its registers, which the setup of its
enable at the slow corner loses from its cycle. All flop and SRAM clock
pins lie between 1.223 ns (the ``hb2`` SRAM) and 1.569 ns.
