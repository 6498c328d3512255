..
   ===========================================================================
   chip_2.rst   First clock trunk on the placed chip
   ===========================================================================

======================================
Run chip_2: first clock trunk and tree
======================================

The trunk script was first run on the placed chip of commit 510e6e5, with
the placeholder lane views made from the lane's placed database. The lane
gates came out at 0.72 ns from the ``clk_dsm`` pad, but the lane clock
ports at 3.20 to 3.22 ns, and the delay chain grew to six stages to put
the top's registers 2.2 ns behind them.

The branch buffers were driving 1.32 pF. The placed lane has no clock
tree, so the timing model written from it gave its clock port the clock
pins of every register. The placeholder view now puts a buffer at the
lane's clock port before the model is written, which stands in for the
root of the lane's own tree and leaves 0.017 pF at the port.

The figures before and after are listed below, estimated from the
placement at the slow corner.

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
lane clock port capacitance (pF)       1.32            0.017
lane clock ports (ns)                  3.20 to 3.22    1.21 to 1.23
delay chain stages                     6               3
top registers (ns)                     -               3.58 to 3.68
worst setup slack (ns)                 -               1.97
worst hold slack (ns)                  -               0.10
=====================================  ==============  ==============

The placeholder gives the lane tree 2.2 ns of insertion, the plan's
figure, so the top's registers were aimed at 3.42 ns. The run was not
routed, and the lane flow's own views replaced the placeholder before the
next one.
