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
timed by run ``chip-eco`` 3c999cc1a946, the final layout after its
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
     - 1.22
     - 0.85
   * - lane 1 clock port
     - 921.72
     - 1,656.14
     - 2.20
     - 3.40
     - 1.24
     - 0.86
   * - lane 2 clock port
     - 921.72
     - 1,110.82
     - 2.20
     - 3.40
     - 1.24
     - 0.87
   * - lane 3 clock port
     - 2,074.44
     - 1,110.82
     - 2.20
     - 3.40
     - 1.22
     - 0.86
   * - ``clk_dsm_test_buf``
     - 1,487.76
     - 1,381.59
     - -
     - -
     - 0.72
     - 0.46
   * - ``clk_dsm_delay0_buf``
     - 1,492.80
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
     - 1.02
     - 0.75
   * - ``clk_dsm_top_buf``
     - 1,507.92
     - 1,381.59
     - -
     - -
     - 1.27
     - 1.00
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
     - 1.24
     - 0.87
   * - spread of the lane clock ports
     - 0.10
     - 0.20
     - 0.02
     - 0.02
   * - lane registers, from the lane's view
     - 4.20 to 4.60
     - -
     - 2.18 to 2.46
     - 1.75 to 2.03
   * - top ``clk_dsm`` registers and channel buffers
     - in the lanes' window
     - -
     - 2.27 to 2.36
     - 1.92 to 2.08
   * - latest ``clk_dsm`` register or SRAM
     - 4.60
     - 5.90
     - 2.46
     - 2.08
   * - skew across ``clk_dsm``
     - -
     - 0.80
     - 0.28
     - 0.32
   * - latest host input register from ``clk_host``
     - -
     - 1.20
     - 1.14
     - 1.09
   * - host input registers from the host domain's mean
     - -
     - 0.50
     - 0.61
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
the port. Release 1.2 adds 41 load-enable gates (Implementation Plan,
section 13). Three of them, in ``lane_regs``, hang from the ungated lane
clock, and the others from their unit's stage gate. Each is placed at the
centre of the registers that it clocks, and the lane's tree is built below
it (Lane Implementation, section 15.2).

All 47 gates are listed below from ``views_gates_slow.rpt`` of run
lane_10, written by the lane's views stage on its final layout. Places
are cell centres in the lane's R0 frame. Sinks are the flop and SRAM
clock pins that a gate reaches through buffers, so a stage gate's count
leaves out the registers below the load-enable gates that it feeds, and
those of ``hb1`` and ``hb2`` include their SRAM. Arrivals are the latest
rising arrivals at the slow corner with the 5% late derate, from the lane
clock port with an ideal edge, as the lane's timing views count them. The
chip adds its own arrival at the port (section 4).

============================================  =========  ========  ======  ==========  ===============
Gate                                          x (um)     y (um)    Sinks   Gate (ns)   Sinks (ns)
============================================  =========  ========  ======  ==========  ===============
``u_lane_clocks.u_gate_shaper``               531.12     746.55    347     0.346       1.291 to 1.323
``u_lane_clocks.u_gate_hb2``                  539.28     746.55    227     0.093       1.089 to 1.321
``u_lane_clocks.u_gate_cic``                  547.44     746.55    162     0.093       1.292 to 1.335
``u_lane_clocks.u_gate_hb1``                  575.76     746.55    228     0.211       1.071 to 1.336
``u_lane_clocks.u_gate_nco``                  583.92     746.55    68      0.093       1.271 to 1.324
``u_lane_clocks.u_gate_upmix``                592.08     746.55    20      0.621       1.345 to 1.362
``u_lane_regs.u_gate_active``                 342.00     512.19    174     0.592       1.295 to 1.367
``u_lane_regs.u_gate_sample``                 244.56     383.67    26      0.779       1.326 to 1.340
``u_lane_regs.u_gate_shadow``                 335.76     523.53    174     0.576       1.294 to 1.343
``u_hb1.u_gate_delay``                        339.60     179.55    24      0.771       1.321 to 1.337
``u_hb1.u_gate_index``                        504.72     240.03    10      0.930       1.303 to 1.310
``u_hb1.u_gate_info``                         554.64     213.57    11      0.930       1.298 to 1.304
``u_hb1.u_gate_job``                          332.88     315.63    36      0.770       1.321 to 1.338
``u_hb1.u_gate_output``                       524.40     179.55    25      0.772       1.324 to 1.337
``u_hb1.u_gate_result``                       462.96     190.89    35      0.772       1.328 to 1.344
``u_hb1.u_gate_write``                        331.92     149.31    32      0.771       1.342 to 1.347
``u_hb2.u_gate_delay``                        786.48     228.69    24      0.797       1.343 to 1.360
``u_hb2.u_gate_job``                          610.80     183.33    38      0.798       1.309 to 1.358
``u_hb2.u_gate_output``                       760.08     311.85    26      0.798       1.320 to 1.323
``u_hb2.u_gate_result``                       785.52     258.93    27      0.797       1.312 to 1.326
``u_hb2.u_gate_write``                        748.08     145.53    32      0.799       1.335 to 1.338
``u_nco_mix.g_partial[0].u_gate_partial``     1,024.56   429.03    32      0.832       1.376 to 1.379
``u_nco_mix.g_partial[1].u_gate_partial``     1,019.28   425.25    32      0.832       1.366 to 1.372
``u_nco_mix.g_partial[2].u_gate_partial``     1,021.68   436.59    32      0.832       1.377 to 1.379
``u_nco_mix.g_partial[3].u_gate_partial``     1,027.44   425.25    32      0.832       1.371 to 1.376
``u_nco_mix.g_phase[0].u_gate_phase``         597.36     429.03    16      0.831       1.351 to 1.355
``u_nco_mix.g_phase[1].u_gate_phase``         584.40     429.03    16      0.831       1.343 to 1.344
``u_nco_mix.g_phase[2].u_gate_phase``         588.24     432.81    16      0.831       1.308 to 1.311
``u_nco_mix.g_phase[3].u_gate_phase``         587.28     421.47    16      0.831       1.347 to 1.351
``u_nco_mix.u_gate_angle``                    568.56     425.25    26      0.831       1.364 to 1.370
``u_nco_mix.u_gate_composite``                1,014.96   474.39    35      0.832       1.361 to 1.365
``u_nco_mix.u_gate_cosine``                   693.36     372.33    12      0.953       1.341 to 1.341
``u_nco_mix.u_gate_mix``                      930.00     425.25    33      0.832       1.364 to 1.367
``u_nco_mix.u_gate_sine``                     741.84     315.63    36      0.825       1.362 to 1.365
``u_nco_mix.u_gate_sum_i``                    848.40     429.03    25      0.825       1.347 to 1.350
``u_nco_mix.u_gate_sum_q``                    873.36     436.59    25      0.832       1.355 to 1.356
``u_cic.g_slot[0].u_gate_slot``               1,037.52   546.21    32      0.773       1.375 to 1.380
``u_cic.g_slot[1].u_gate_slot``               1,042.80   549.99    32      0.773       1.341 to 1.347
``u_cic.g_slot[2].u_gate_slot``               1,039.44   531.09    32      0.773       1.335 to 1.394
``u_cic.g_slot[3].u_gate_slot``               1,034.16   538.65    32      0.773       1.340 to 1.346
``u_cic.u_gate_comb1``                        961.20     648.27    48      0.770       1.343 to 1.347
``u_cic.u_gate_comb2``                        863.28     648.27    48      0.770       1.340 to 1.345
``u_cic.u_gate_comb3``                        782.64     636.93    48      0.769       1.331 to 1.337
``u_cic.u_gate_comb_in``                      1,011.12   633.15    48      0.773       1.348 to 1.362
``u_cic.u_gate_delay0``                       1,000.08   644.49    48      0.773       1.358 to 1.372
``u_cic.u_gate_delay1``                       902.16     652.05    48      0.770       1.331 to 1.340
``u_cic.u_gate_delay2``                       827.76     640.71    48      0.769       1.346 to 1.352
============================================  =========  ========  ======  ==========  ===============

The stage gates' clock pins are reached in 0.09 to 0.62 ns, since the
tree builder puts delay ahead of some of them to balance their trees. The
load-enable gates' clock pins are reached in 0.58 to 0.95 ns, and every
one of them 0.35 ns or more ahead of its registers, which the setup of its
enable at the slow corner loses from its cycle. All flop and SRAM clock
pins lie between 1.071 ns (the ``hb1`` SRAM) and 1.394 ns.
