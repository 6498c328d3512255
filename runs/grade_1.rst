..
   ===========================================================================
   grade_1.rst   Trial netlist and layouts at 153.6 MHz
   ===========================================================================

=====================================================
Run grade_1: trial netlist and layouts at 153.6 MHz
=====================================================

Release 1.5's sources, with its patches folded in, were synthesised at
6.510 ns and laid out at both levels to find which path classes of the
plan's section on the speed grades need a change at 153.6 MHz. The first
pass (trial) used release 1.4's frozen lane outline and the lane's
half-period port budgets with a provisional ``tx_data`` delay. The second
pass (commits 51aab13 and 24dae5d, constraints of commit aacf2a2) used the
derived budgets, the derived outline and the full flow of both levels.
Every figure below is at the slow corner with scan flops, clock gates, 5%
OCV and the setup uncertainty.

1. Synthesis
============

Synthesis at 6.510 ns met the clock by its own layout estimate in the
trial and missed it by 0.12 ns on the lane's ``tx_data`` ports once the
derived 11.16 ns output delay was in (the lane's post-route ``tx_data``
slack is +0.41 ns, section 3).

=======================  ============  ============  ============
Lane netlist             Release 1.4   Trial         Second pass
=======================  ============  ============  ============
clock (ns)               8.138         6.510         6.510
cells                    16,354        16,649        16,778
registers                2,655         2,658         2,658
area, SRAMs included     367,692 um2   371,876 um2   372,704 um2
=======================  ============  ============  ============

The release 1.4 column is that netlist as run release_7 built it, on which
release 1.5's idle pattern was made in metal. The three new registers are
``TX_IDLE``'s shadow and active copies and the forced-zero flag, now
ordinary scan flops. At 6.510 ns synthesis spent 1.4% more area on faster
arithmetic.

2. Placed timing by path class
==============================

The flow's placement report times the lane with ideal clocks. On release
1.4's outline its worst path was the first CIC comb's carry chain
(-0.122 ns), then ``hb2``'s accumulator (+0.01 ns). On the derived outline
of the second pass the lane placed at +0.030 ns (``u_hb2.sum_q[30]``), so
the lane met the plan's bar of -0.33 ns without a change.

The chip placed at -0.42 ns. Every endpoint below 0 ns is a ``tx`` data
pin, which at placement is judged against a forwarded clock with no
source path (the lane's ``tx_clk`` arc and the pad are only counted once
the clocks are propagated). The chip's register paths placed at +0.38 ns
(``clk_dsm``, the channel buffer's SRAM read), +2.90 ns (``clk_host``) and
+2.45 ns (resets).

3. Routed timing by path class
==============================

The worst path of each class on the routed lane of the second pass, read
from its slow-corner parasitics with the derived budgets, is listed below.
The 55 load-enable gates' enables are listed too, read at their gates' ``GATE`` pins.

==========================  ==============  ===================================================
Class                       Worst slack     Path
==========================  ==============  ===================================================
SRAM reads                  +0.625 ns       ``u_hb1.u_sram`` to ``u_hb1.read_data[13]``
gate enables                +1.797 ns       ``u_nco_mix.g_partial[3].u_gate_partial``
multipliers                 +0.061 ns       ``u_hb2.operand_q[1]`` to ``u_hb2.product_q[26]``
quantizer loop              +0.371 ns       ``decision`` to ``state[0][14]``
shaper coefficients         +0.047 ns       ``active[13]`` to ``partial[2][21]``
lane boundary               +0.412 ns       ``u_tx_pack.tx_data[0]`` to ``tx_data[0]``
other (CIC integrators)     +0.070 ns       ``integrator2_i[0]`` to ``integrator2_i[23]``
==========================  ==============  ===================================================

Every class met the period, so no RTL change was made. The multiplier
split, the loop's select ahead of saturation, new SRAM registers and moved
enable registers of the plan's section on the speed grades were not
needed, and none of their cost was spent. The SRAM data registers already
sit against the macros' outputs, and the enable registers beside their
gates, as in release 1.5.

4. Chip routing
===============

The chip's first routing on the second pass's lane left two Metal4
spacing markers at the ``tx_phase`` pin of lanes 1 and 2, and the router
stopped before its antenna repair, which left 22 nets over the ratio.

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:net2321 inst:u_lane1
       bbox = (863.0600, 1671.2800) - (863.2600, 1671.4550) on Layer Metal4
   FAULT: 2 router markers, see build/chip/reports/route_drc.rpt
   FAULT: 22 antenna violations, see build/chip/reports/route_antennas.rpt

The lane had routed ``tx_phase`` along its north edge on Metal3 and
dropped its via into the outer end of the pin, so the lane's abstract
covered the pin up to 0.275 um from the edge. Metal3 is now kept out of
the 1.5 um band under the north-edge pins in the lane's routing stage. The
chip then routed with no marker and no antenna violation. The routing
stage had also written its DEF before it failed, and the next make took
it as built. The Makefile now deletes the output of a failed stage.

5. Results of the second pass
=============================

=====================================  ============  ============
Figure                                 Lane          Chip
=====================================  ============  ============
outline (um)                           1100.16 x     2951 x 2770
                                       733.32
die area (um2)                         806,769       8,174,270
placed setup slack                     +0.030 ns     -0.42 ns
setup slack after the tree             +0.433 ns     -0.85 ns
setup slack after routing repair       +0.130 ns     +0.33 ns
final setup slack, slow corner         +0.047 ns     +0.09 ns
final hold slack, fast corner          +0.127 ns     +0.11 ns
router markers                         0             0
=====================================  ============  ============

The chip's slack after the tree is set by its ``tx`` data pins, where the
tree stage's hold repair puts the data about 5 ns behind its clock at the
slow corner. The post-route repair leaves +0.09 ns on that window. The own
flat timing check gave +0.047 ns of setup and +0.113 ns of hold on the
flat chip.
