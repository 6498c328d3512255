..
   ===========================================================================
   gating_3.rst   Power attempt 3: downsizing and clock root cells
   ===========================================================================

=================================================
Run gating_3: more downsizing, smaller tree roots
=================================================

After gating_2 the own figure's remaining parts were logic that follows
the data (13.4 mW), the SRAMs (5.6 mW, whose accesses stay as they are),
the noise shaper's state registers (2.4 mW, loaded in every cycle) and the
clock tree (3.2 mW). The third attempt works on the two parts that the
layout sets. Downsizing after setup repair on global routes keeps 0.05 ns
of setup slack in place of 0.20 ns, and each clock net's root buffer is
``sg13g2_buf_8`` in place of ``sg13g2_buf_16``, since most roots now sit
below a gate that seldom opens. Commit 12b1093, on the RTL of gating_2.

1. Power
========

Both methods on this layout give the figures below, in mW.

===============================  ==============  ==============
Class                            Sign-off        Own (u_lane0)
===============================  ==============  ==============
registers with a load enable     0.581           0.681
registers without one            4.247           4.854
registers under a load gate      3.386           7.844
clock gates                      0.165           0.177
clock tree                       2.444           3.039
SRAMs                            3.719           5.594
other logic                      2.751           13.465
lane                             17.294          35.655
===============================  ==============  ==============

Sign-off gives 17.294 mW, 27.2% below release 1.1, and the own figure
35.655 mW, 14.8% below its reconciled 41.856 mW. The own target of 33.485
mW is missed by 2.17 mW and stands in ``signoff/pending`` with this
figure. What limited it: the cells were already near their smallest sizes
on most paths, so the logic class barely moved, and the tree fell by
0.15 mW. On the own report's load window every stage runs in every frame,
and what is left is data toggling in the filters, the oscillator and the
noise shaper, the SRAM accesses that must stay, and the shaper's state
registers, none of which a clock gate or a smaller cell removes.

2. Timing and clock tree
========================

The flow's post-route setup was +0.235 ns at the slow corner and hold
+0.107 ns at the fast one. With the smaller roots the insertion rose to
1.253 to 1.599 ns at the slow corner, with 0.492 ns of skew, and the worst
clock pin fell to 0.141 ns. Release 1.2's layout is this one with the
reset tree built at placement (run lane_13; runs/chip_10.rst, section 2).

3. Not tried
============

The noise shaper's feedback terms (144 registers, 0.39 mW in the own
report of release 1.1) are registered from the active coefficient copies
in every cycle and would first need an enable from the copies' load. At
most they would save 0.39 mW of the 2.17 mW still missing, so no fourth
attempt was made on them.
