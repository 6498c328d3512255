..
   ===========================================================================
   gating_2.rst   Power attempt 2: halfband pipeline gates
   ===========================================================================

===================================================
Run gating_2: halfband pipeline registers gated too
===================================================

After gating_1 the own report put 12.1 and 10.5 mW in the two halfband
filters, of which 3.7 and 3.2 mW were registers that load on the tap
schedule: the SRAM read data, the multiplier operands, the products and
the sums. hb1 reads 14 taps in each 16-cycle job and hb2 6 in each 8, so
these registers idle in 2 of 16 and 2 of 8 cycles. The second attempt
gives each group a gate on its valid bit (``u_gate_read``,
``u_gate_operand``, ``u_gate_product``, ``u_gate_sum`` in both filters, 55
gates in the lane), so that the multipliers and adders also stay still
between jobs. The RTL is commit 0db05ff; both
simulators passed the 14 runs.

1. Power
========

Both methods on this layout give the figures below, in mW.

===============================  ==============  ==============
Class                            Sign-off        Own (u_lane0)
===============================  ==============  ==============
registers with a load enable     0.581           0.681
registers without one            4.249           4.857
registers under a load gate      3.378           7.828
clock gates                      0.188           0.205
clock tree                       2.560           3.185
SRAMs                            3.719           5.594
other logic                      2.735           13.438
lane                             17.410          35.788
===============================  ==============  ==============

Sign-off fell by 0.20 mW and the own figure by 0.04 mW. What limited it:
these registers take new data in nearly every cycle that they load, so
their power is data toggling, which moved from the enable and plain
classes into the gated class unchanged; the eight new gates and their
branches added 0.06 mW of tree in the own figure.

2. Timing
=========

The flow's post-route setup was +0.336 ns at the slow corner and hold
+0.108 ns at the fast one, with the worst clock pin at 0.163 ns. Synthesis
gave 16,354 cells.
