..
   ===========================================================================
   release_4.rst   Release 1.2: clean-checkout make signoff
   ===========================================================================

========================================================
Run release_4: release 1.2, make signoff from a checkout
========================================================

``make signoff`` was run once on a fresh clone of commit 8df8177, with an
empty build folder and an empty home folder, on 15 cores. It built the
lane from its RTL to GDS and views, signed it off, built the chip to its
merged GDS, signed it off, ran the own scripts, and wrote the views, power
reports and hand-off folders, in 62 minutes (3,743 s wall, 3.5 GB of
build). The make target passed. The commits after 8df8177 change
documents, run records and the pending list's wording only.

The lane's final DEF and GDS, its Liberty views and the chip's final DEF
and Liberty views came out byte for byte equal to those of the working
build on which runs lane_13 and chip_13 were made.

1. Verdicts
===========

The last lines of the two sign-off runs are below.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1325 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN lane (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 1649 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN chip (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults

Both open items are rows of ``signoff/pending``. The lane's whole draw
caught 25 of 30 (bar 26), its survivors 5, 8, 23, 34 and 35; run lane_13
had 0 in place of 35, because which of the two is decided by proof within
the check's time limit varies between runs. Both are argued in the
verification document, section 6.4. The lane's control draw caught 17 of
20. The chip's whole draw caught 25 of 30, with survivors 1, 6, 14, 15 and
25 (verification document, section 6.5), and its control draw 16 of 20.
The chip's levels check reads the lane's ``OPEN`` verdict. Both record
checks passed against ``runs/signoff.csv``.

2. Figures
==========

The main figures of both runs are listed below.

=====================================  =====================  =====================
Figure                                 Lane                   Chip
=====================================  =====================  =====================
setup slack, worst mode and corner     +0.570 ns              +1.977 ns
hold slack, fast corner                +0.129 ns              +0.111 ns
static IR drop                         0.051%                 0.833%
power, workload run, typical           17.303 mW              117.386 mW
=====================================  =====================  =====================

The own scripts printed the lines below.

.. code-block:: text

   clock_insertion: PASS  lane_port_ns 0.860 <= 3.400, lane_gate_ns 0.460 <= 1.000, sink_ns 2.378 <= 5.900, host_input_ns 1.093 <= 1.200
   clock_skew: PASS  lane_port_spread_ns 0.013 <= 0.200, lane_skew_ns 0.343 <= 0.600, chip_skew_ns 0.358 <= 0.800
   flat_timing: PASS  setup_wns_ns 0.117 >= 0.000, hold_wns_ns 0.110 >= 0.000, setup_relation_ns 16.276 == 16.276, hold_relation_ns 0.000 == 0.000
   power_ratio: PASS  idle_power_pct 5.678 <= 15.000
   tm2_spacing: PASS  tm2_wide_space_um 5.000 >= 5.000
   scan_shift: PASS  chain_mismatch_bits 0.000 <= 0.000
   clock_slew: PASS  slew_clk_dsm_ns 0.169 <= 0.200, slew_clk_host_ns 0.144 <= 0.200, lane_slew_clk_dsm_ns 0.169 <= 0.200

The power reports gave 205.667 mW at full load and 7.732 mW idle at the
typical corner, with 35.708 mW for ``u_lane0``.

3. Against the README
=====================

Every figure of the README's table of targets, written from runs lane_13
and chip_13 before this run, is equal here. The hand-off SDCs were
checked equal to the released SDCs in every port path, and the hand-off
folders hold 16 lane files and 20 chip files.
