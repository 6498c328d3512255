..
   ===========================================================================
   lane_1.rst   First lane placement on the designed outline
   ===========================================================================

=========================================
Run lane_1: first lane placement
=========================================

The first full-size lane netlist (19,265 cells after synthesis, 2,653 flops)
was taken through floorplan, power grid, scan swap, global placement, scan
stitching and detailed placement at commit 712e0c0. The outline came out
at 1,122.72 by 748.44 um (51.75% starting utilisation, aspect 1.5001).

The placed design meets setup at the slow corner with 5% derates and the
specification's uncertainty. The worst paths are in the halfband
accumulators and the CIC combs, all with more than 0.7 ns to spare.

========================  ============  ============
Figure                    Synthesis     Placement
========================  ============  ============
cells                     19,265        20,664
area (um2)                391,470       447,561
worst setup slack (ns)    0.05          0.763
total negative slack      0             0
========================  ============  ============

Hold reads -0.56 ns with ideal clocks, before the clock tree, and is left
to repair after the tree. No RTL change was needed for timing at this
stage. The 42-cell accumulation path of ``u_hb1`` is the one to watch.
