..
   ===========================================================================
   idle_2.rst   Sign-off of the ECO levels with the record
   ===========================================================================

=====================================================
Runs lane_16 and chip_16: ECO levels with ``--record``
=====================================================

The main figures of the ECO levels were written to ``runs/signoff.csv``
by one whole sign-off run of each level with ``--record``, on the layouts
of run idle_1 and the patched bench of commit 990f974 (Verification,
section 3.2 of the patch), before the release run. Each ran with 4 jobs,
the lane first, since the chip's levels check reads its report.

1. Verdicts
===========

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3107 s
   SIGNOFF FAIL lane_idle (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record
   FAIL  mutants      1 of 2 items passed, 3982 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL chip_idle (not signed off): 29 passed; failed: mutants, levels; not applicable: rebuilt, faults, record

The lane run took 51.8 min and the chip run 66.4 min. Both failed on the
whole-design mutation draw alone, 25 of 30 caught against a bar of 26,
since the pending file then held no row under the ECO configurations'
names, and the chip's levels check read the lane's ``FAIL``. Both rows
were added with these runs' figures (commit 2dcf6ed). The survivors are
release 1.4's at both levels (Verification, section 8 of the patch).
Every other check passed at both levels, among them ``[frozen]`` (lane 11
of 11 items, chip 21 of 21), bench, coverage, gate simulation of the
synthesised and final netlists, equivalence, the RTL comparison, DRC and
LVS.

2. Figures
==========

The main figures are compared below with release 1.4's record runs
lane_15 and chip_15.

=====================================  ===============  ===============  ===============  ===============
Figure                                 Lane 1.4         Lane 1.5         Chip 1.4         Chip 1.5
=====================================  ===============  ===============  ===============  ===============
placed cells                           19,409           19,409           15,862           15,862
cells added, removed, moved, resized   -                0, 0, 0, 0       -                0, 0, 0, 0
nets rerouted                          -                53               -                0
cell area (um2)                        343,661.9        343,661.9        258,773.4        258,773.4
utilisation                            55.44%           55.44%           84.69%           84.69%
wire length (um)                       773,910          777,510          867,444          867,444
synthesised cells                      16,352           16,305           8,406            8,406
setup slack, worst mode and corner     +0.544 ns        +0.544 ns        +1.980 ns        +1.980 ns
setup slack, slow, ``shift``           +0.813 ns        +0.808 ns        -                -
hold slack, fast corner                +0.130 ns        +0.130 ns        +0.113 ns        +0.113 ns
clock latency, slow                    1.390 ns         1.391 ns         2.113 ns         2.113 ns
clock skew                             0.118 ns         0.118 ns         1.141 ns         1.141 ns
clock slew, worst                      71.7 ps          71.7 ps          101.5 ps         101.5 ps
static IR drop                         0.055%           0.056%           0.856%           0.856%
power, workload run, typical           17.695 mW        17.700 mW        119.252 mW       119.271 mW
=====================================  ===============  ===============  ===============  ===============

A dash marks a figure that release 1.4 does not have. The lane's
wire grew by 3,600 um (0.5%) with the 53 rerouted nets, and its power by
0.005 mW, the new logic's toggling with ``IDLE`` at 0. The chip's wire,
latency, skew and slew are those of release 1.4, since its top is
unchanged, and its power rose by the four lanes' 0.019 mW. The command's
chip skew is taken over the top's registers and the lanes' pins. The
lane's synthesised cells are those of the patched RTL.

3. Not checked here
===================

The record check itself was not run, since a run with ``--record`` writes
the figures without comparing them. The release run compares them.
