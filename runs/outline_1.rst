..
   ===========================================================================
   outline_1.rst   Lane at 52% with spare cells, chip around it
   ===========================================================================

=================================================================
Run outline_1: the lane at 52% with spare cells, and the chip
=================================================================

Release 1.3's lane started at 48.92% of an outline sized at RTL freeze, and
neither level had spare cells. These runs derive the lane's outline again
at 52% with 30 spare groups counted, put spare groups on both levels, lay
the chip out again around the new lane and record both levels' sign-off
figures. The runs are lane_14 (the lane's flow, commit 1e1bd6a and its
make include 3ecff4c), chip_14a to chip_14d (the chip's flow, up to commit
516d1c8), lane_15 and chip_15 (whole sign-off with ``--record``).

1. Lane outline
===============

The floorplan derived 2,280 sites by 193 rows from release 1.3's netlist
and the spare groups, which the settings now freeze
(``build/lane/reports/outline.rpt``).

.. code-block:: text

   spare groups                     30
   spare area (um2)                 4844.4
   core area needed (um2)           799909.0
   derived sites and rows           2280 193
   outline (um)                     1094.40 x 729.54
   utilisation reached              0.5210
   without spares                   0.5149

The floorplan check passed all 29 checks on the placed lane. It failed on
three bad inputs, each with exit 1.

============================================  =========================================================
Input                                         Lines that failed
============================================  =========================================================
release 1.3's placed lane (run release_5)     frozen outline (1122.72 x 748.44 um), start utilisation
                                              0.4892, spare groups 0 of 30, spares on grid
run lane_14's placed DEF without its spares   start utilisation 0.5149, spare groups 0 of 30, spares on
                                              grid
the same with the spares PLACED, not FIXED    spares fixed (0 of 30 groups), spares on grid
============================================  =========================================================

The equivalence proof of the placed netlist, spares included, against the
RTL passed (``lane-equiv``, verdict EQUIVALENT for both netlists).

2. Lane layout
==============

The lane's flow ran from the floorplan to its views in about two minutes.
Its results are in the Lane Implementation document, section 16.3. A
second run of the whole lane flow, after the spare script gained separate
x and y pitches for the chip, gave a final DEF, GDS, LEF and Liberty
views byte-equal to the first.

3. Chip attempts
================

The chip's floorplan derived a die of 2,940 by 2,770 um from the new lane
(width from the lanes and channels, height from the west pads). Four
layouts were made on it, each to the routed database. The first three
differ only in where the spine's spare groups may stand.

=========  ========================================  ======  ==================  ============================
Run        Spare grid of the spine                   Groups  Top's reset share   Farthest register from a
                                                             (ns, slow, shift)   group (um)
=========  ========================================  ======  ==================  ============================
chip_14a   150 um, clear of both planned regions     36      3.362               277 (host input register)
chip_14b   150 um, clear of the root region only     40      not read            227 (channel buffer strip)
chip_14c   148 x 194 um, three rows                  44      5.200               152
chip_14d   as chip_14c, reset cells at the root      44      3.849               152
=========  ========================================  ======  ==================  ============================

In chip_14a the keep-out around the host registers' region, widened by a
group's length, emptied the west end of the spine, so the host input
registers had no spare within 277 um. In chip_14b the register strip
between the channel buffers had none, since no grid row fell in it. Three
rows of 194 um put the middle row in the strip and the others in the gaps
beside the lanes (chip_14c).

The top's falling reset share moved from 3.362 ns to 5.200 ns between
chip_14a and chip_14c although the reset logic did not change. In
chip_14c the lane reset selects stood where the placer left them, one of
them 300 um east of the root, and the pad's net ran up the channel, west
along the spine, back down the channel and east again through 17 buffers
of repair before it reached ``u_lane0``'s select:

.. code-block:: text

   v rst_dsm_n (in)                                            0.000
   v u_pad_rst_dsm_n.u_cell/p2c (sg13g2_IOPadIn)               1.370
   v rebuffer2213/X (sg13g2_buf_8)                             1.570
   ...
   v rebuffer2221/X (sg13g2_buf_1)                             3.997
   v u_clock_ctrl.lane_control[0].u_reset_select.u_cell/X      4.311
   ...
   v load_slew6008/X (sg13g2_buf_4)                            5.196

A share of 5.2 ns leaves the lane 2.8 ns, under the 3.29 ns that its own
reset tree takes in shift mode, so the budget could not simply be derived
again. The chip's placement now puts the pad's loads (the four lane reset
selects and the top's reset synchroniser) in the root region with the
lane gates (chip_14d), which gave 3.810, 3.849, 3.623 and 3.639 ns at the
four lanes. The lane's shift constraints take 3.90 ns, and the lane keeps
4.10 ns.

4. Records
==========

Run lane_15 was the lane's whole sign-off with ``--record`` on the layout
of lane_14 and the constraints of commit 516d1c8, in 22.6 minutes with 8
jobs. Its verdict was ``SIGNOFF OPEN lane (not signed off): 28 passed;
open: mutants``, with 25 of 30 mutants caught (survivors 0, 5, 8, 23 and
34) and 18 of 20 of the control draw, as in release 1.3. It wrote 19
figures to ``runs/signoff.csv``.

Run chip_15 was the chip's whole sign-off with ``--record`` on the layout
of chip_14d, after lane_15, in 31.3 minutes with 12 jobs. Its verdict was
``SIGNOFF OPEN chip (not signed off): 28 passed; open: mutants, levels``,
with 25 of 30 mutants caught (survivors 1, 6, 14, 15 and 25) and 16 of 20
of the control draw, as in release 1.3. The levels check reads the lane's
open verdict. It wrote 19 figures to ``runs/signoff.csv``.

The main sign-off figures of release 1.3 (run release_5) and these runs
are compared below.

==================================  ===============  ===============  ===============  ===============
Figure                              Lane 1.3         Lane 1.4         Chip 1.3         Chip 1.4
==================================  ===============  ===============  ===============  ===============
die area (um2)                      840,288.6        798,408.6        8,298,920        8,143,800
placed cells                        18,941           19,409           15,254           15,862
cell area (um2)                     337,102.8        343,661.9        251,143.8        258,773.4
setup, slow, ``func`` (ns)          +0.570           +0.544           +1.977           +1.980
setup, slow, ``shift`` (ns)         +0.325           +0.813           +3.028           +2.131
hold, fast (ns)                     +0.129           +0.130           +0.111           +0.113
total negative slack (ns)           0                0                0                0
power, typical (mW)                 17.302           17.695           117.376          119.252
IR drop                             0.051%           0.055%           0.833%           0.856%
clock latency, slow (ns)            1.339            1.390            2.086            2.113
port skew (ns)                      0.102            0.070            0.450            0.364
==================================  ===============  ===============  ===============  ===============

Setup and hold slack of every mode and corner, in ns, are listed below
(setup / hold). Total negative slack was 0 in every case.

==================  ================  ================  ================  ================
Mode, corner        Lane 1.3          Lane 1.4          Chip 1.3          Chip 1.4
==================  ================  ================  ================  ================
``func``, slow      +0.570 / +0.347   +0.544 / +0.359   +1.977 / +0.336   +1.980 / +0.344
``func``, typical   +2.927 / +0.221   +3.004 / +0.220   +4.461 / +0.195   +4.463 / +0.199
``func``, fast      +3.289 / +0.129   +3.287 / +0.130   +5.729 / +0.111   +5.732 / +0.113
``shift``, slow     +0.325 / +0.347   +0.813 / +0.359   +3.028 / +0.336   +2.131 / +0.344
``shift``, typical  +1.716 / +0.221   +2.111 / +0.220   +4.953 / +0.195   +4.418 / +0.199
``shift``, fast     +2.498 / +0.129   +2.835 / +0.130   +5.959 / +0.111   +5.696 / +0.113
==================  ================  ================  ================  ================

Placed utilisation, with the flow's buffers and the spare cells, was
55.44% in the lane (51.90% in release 1.3) and 84.69% of the chip's core
with the lanes and SRAMs (86.06%). The chip's clock skew figure of the
sign-off report fell from 1.312 ns to 1.141 ns and the lane's from
0.157 ns to 0.118 ns.

The own scripts on these layouts all passed (``make own-checks``, 8.6
minutes): flat setup +0.081 ns and hold +0.084 ns, reset share 3.849 ns of
3.90 ns, insertion to the lane ports 0.861 ns and to any sink 2.419 ns,
lane port spread 0.013 ns, skew 0.318 ns in a lane and 0.330 ns across
``clk_dsm``, clock slew 0.170 ns, idle power 5.73%, TM2 spacing 5.000 um,
no scan mismatch, and every spare check at 0 faults. ``make chip-power``
gave 207.241 mW at full load and 7.878 mW idle, with ``u_lane0`` at
36.038 mW.

5. Not checked
==============

The reset share of chip_14b was not read, since that layout was replaced
before its own checks ran. The power of the spare cells alone was not
measured.
