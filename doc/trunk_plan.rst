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
