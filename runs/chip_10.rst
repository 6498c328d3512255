..
   ===========================================================================
   chip_10.rst   Chip rebuilt with the gated lane
   ===========================================================================

=====================================================
Runs chip_10 to chip_13: the chip with the gated lane
=====================================================

The chip's top keeps its RTL, constraints and floorplan, and is rebuilt
from its scripts with each new lane's views and GDS. Four runs decided
something.

1. Host port registers (chip_10, chip_11)
=========================================

With the lane of run lane_11, the chip's sign-off (chip_11) failed one item
of its clocks check:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_host: 0.56572 ns (at most 0.5),
   u_host_rx.input_data[5]$_DFF_P_/CLK at 1.02, mean 1.586

The host domain's tree had come out 0.09 to 0.10 ns later below its tap
(1.28 to 1.38 ns, against 1.19 to 1.28 ns in release 1.1), so its mean
arrival moved away from the host input registers, which sit on their own
short branch, held under 1.2 ns from the pad. The input branch could not
follow: its delay chain already stood 0.02 ns from its aim, and the 1.2 ns
bound leaves no room above it. The top's placement follows the lane's
timing view, and with it the tree. Trial builds with the tree's skew bound
at 0.40, 0.15, 0.10 and 0.05 ns gave the domain a mean of 2.00, 1.87, 1.63
and 1.43 ns at the tree stage with that lane, and the clocks check passed
at 0.05 ns (commit b0643c5). With the lane of gating_3 the same bound gave
a routed mean of 1.63 ns with the inputs at 1.02 ns, and with the final
lane trials at 0.03, 0.10 and 0.15 ns gave 1.71, 1.50 (a slew fault at two
SRAM inputs) and 1.54 ns. The released bound of 0.15 ns is kept, and with
the final lane the host registers' routed mean is 1.538 ns and the inputs
1.089 ns, as in release 1.1 (1.548 and 1.087 ns). The README lists this
as a weakness: a later lane can bring the miss back.

2. Lane reset in shift mode (chip_10, chip_12)
==============================================

The flat chip timing script failed in shift mode on the reset recovery
from the ``rst_dsm_n`` pin, which the chip's shift constraints bound to 8
ns: -1.032 ns with the lane of lane_10, and -0.630 ns with the lane of
gating_3 (chip_12). Inside the lane, synthesis's buffers behind the reset
select had been strung by repair into chains of ``sg13g2_buf_1``, 5.1 and
4.4 ns long, which the lane's own constraints allow. The lane now builds
its reset tree at placement, like its scan-enable tree, and repair leaves
it alone (commit 77eb444).

3. Final chip (chip_13)
=======================

With the lane of run lane_13 and the released skew bound of 0.15 ns, the
chip's sign-off gave ``SIGNOFF OPEN`` with 28 checks passed. The two open
items are the whole design's mutation bar (25 of 30, bar 26) and the
levels check, which reads the lane's own ``OPEN`` verdict.

.. code-block:: text

   PASS  clocks       10 of 10 items passed
   OPEN  mutants      1 of 2 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN chip (not signed off): 28 passed; open: mutants, levels

The figures were setup +1.977 ns and hold +0.111 ns, static drop 0.833%,
and chip power 117.386 mW on the workload run (release 1.1: 143.311 mW).
Every own script passed: flat setup +0.117 ns and hold +0.110 ns, host
input registers 1.093 ns from the pad, skew 0.343 ns in a lane and 0.358
ns across ``clk_dsm``, worst clock pin 0.169 ns, idle power 5.68% of full
load, and all 18 chains shifted without a mismatch.
