..
   ===========================================================================
   release_5.rst   Release 1.3: clean-checkout make signoff
   ===========================================================================

========================================================
Run release_5: release 1.3, make signoff from a checkout
========================================================

``make signoff`` was run once on a fresh clone of commit e240d51, with an
empty build folder and an empty home folder, on 15 cores. It built the
lane from its RTL to GDS and views and signed it off, then built the chip
to its merged GDS and signed it off. It then ran the own scripts and wrote
the views, power reports and hand-off folders. It took 144
minutes (8,649 s wall, 3.5 GB of build), and the make target passed. For its first hour it shared
the machine with the rehearsal run below and with the antenna runs of run
record antenna_1. The commits after e240d51 change documents and run
records only.

The lane's final DEF and GDS and the chip's final DEF are byte-equal to
release 1.2's, as listed in ``runs/release_databases.sha256``. The lane's
new shift-mode reset bound therefore left its layout unchanged. The
lane's and the chip's Liberty views are byte-equal to those of the
working build on which runs antenna_1 and mutation_1 (lane_d, chip_d)
were made.
The chip's merged GDS differs from the working build's only in the date
of its header: KLayout's layout comparison found the two equal.

1. Verdicts
===========

The last lines of the two sign-off runs are below.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2330 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN lane (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 2639 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN chip (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults

Both open items are rows of ``signoff/pending``, and their reasons start
with "tool:". The lane's whole draw caught 25 of 30 (bar 26), with
survivors 0, 5, 8, 23 and 34, and its control draw caught 18 of 20
(survivors 91 and 106). The chip's whole draw caught 25 of 30, with
survivors 1, 6, 14, 15 and 25, and its control draw 16 of 20 (92, 95, 97
and 100). These are the survivors of runs lane_c, lane_d, chip_c and
chip_d in run record mutation_1, and Verification, section 7.1 triages
each. The chip's levels check reads the lane's ``OPEN`` verdict. Both
record checks passed against ``runs/signoff.csv``. Every other check
passed at both levels.

2. Figures
==========

The main figures of both runs are listed below.

=====================================  =====================  =====================
Figure                                 Lane                   Chip
=====================================  =====================  =====================
setup slack, worst mode and corner     +0.325 ns (shift,      +1.977 ns
                                       ``rst_n`` bound)
hold slack, fast corner                +0.129 ns              +0.111 ns
static IR drop                         0.051%                 0.833%
power, workload run, typical           17.302 mW              117.376 mW
exceptions, excepted endpoints         7, 5,318               13, 2,222
=====================================  =====================  =====================

The own scripts printed the lines below.

.. code-block:: text

   clock_insertion: PASS  loaded_nets_unannotated 0.000 <= 0.000, lane_port_ns 0.860 <= 3.400, lane_gate_ns 0.460 <= 1.000, sink_ns 2.378 <= 5.900, host_input_ns 1.093 <= 1.200
   clock_skew: PASS  loaded_nets_unannotated 0.000 <= 0.000, lane_port_spread_ns 0.013 <= 0.200, lane_skew_ns 0.343 <= 0.600, chip_skew_ns 0.358 <= 0.800
   flat_timing: PASS  loaded_nets_unannotated 0.000 <= 0.000, setup_wns_ns 0.117 >= 0.000, hold_wns_ns 0.110 >= 0.000, setup_relation_ns 16.276 == 16.276, hold_relation_ns 0.000 == 0.000
   reset_share: PASS  loaded_nets_unannotated 0.000 <= 0.000, top_reset_share_ns 4.139 <= 4.150
   power_ratio: PASS  loaded_nets_unannotated 0.000 <= 0.000, idle_power_pct 5.678 <= 15.000
   tm2_spacing: PASS  tm2_wide_space_um 5.000 >= 5.000
   scan_shift: PASS  chain_mismatch_bits 0.000 <= 0.000
   clock_slew: PASS  loaded_nets_unannotated 0.000 <= 0.000, slew_clk_dsm_ns 0.169 <= 0.200, slew_clk_host_ns 0.144 <= 0.200, slew_clk_tx0_ns 1.892 <= 2.500, slew_clk_tx1_ns 1.892 <= 2.500, slew_clk_tx2_ns 1.892 <= 2.500, slew_clk_tx3_ns 1.892 <= 2.500, lane_slew_clk_dsm_ns 0.169 <= 0.200, lane_slew_clk_tx_ns 0.332 <= 0.500
   antenna_strict: PASS  antenna_markers 0.000 <= 0.000

The antenna check's sessions took 261 s (lane) and 2,023 s (chip). The
power reports gave 205.667 mW at full load and 7.732 mW idle at the
typical corner, with 35.708 mW for ``u_lane0``. The hand-off SDCs were
checked equal to the released SDCs in every port path (130 and 8,201 for
the lane's modes, 80 and 4,711 for the chip's), and the hand-off folders
hold 16 lane files and 20 chip files.

3. Against the README
=====================

The README's table of targets was written before this run from the record
runs of release 1.3 (runs/signoff.csv) and the working build. Every
figure in it is equal here. Against release 1.2's run release_4, two
figures changed on the same layouts. The lane's worst setup slack is now
+0.325 ns in shift mode, on the new ``rst_n`` bound; its ``func`` slack
is still +0.570 ns. The sign-off power moved by 0.001 mW at the lane
(17.302 mW) and by 0.010 mW at the chip (117.376 mW). Of the power
check's inputs only the workload run changed, whose INVERT writes are now
placed against the sample grid. The
own scripts' lines are release_4's, with the new reset_share and
antenna_strict lines.

4. Rehearsal
============

A run of the same kind was made first on commit b399f46, before the
antenna check was added (run release_5_pre). It gave the same verdicts,
figures and survivors, and the same lines of the eight own scripts that
it had, in 103 minutes on a machine shared with the runs of antenna_1.
Its lane and chip layouts were the same byte for byte.
