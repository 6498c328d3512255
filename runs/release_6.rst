..
   ===========================================================================
   release_6.rst   Release 1.4: clean-checkout make signoff
   ===========================================================================

========================================================
Run release_6: release 1.4, make signoff from a checkout
========================================================

``make signoff`` was run once on a fresh clone of commit 822d9eb, with an
empty build folder and an empty home folder, on 15 cores. It built the
lane from its RTL to GDS and views and signed it off, then built the chip
to its merged GDS and signed it off. It then ran the own scripts and wrote
the views, power reports, spare maps and hand-off folders. It took 115
minutes (6,898 s wall, 3.6 GB of build), and the make target passed. For
its first 17 minutes it shared the machine with a CI run of the same
commit. The commits after 822d9eb change documents and run records only.

A first start of the same run, on commit 476dd8d, was stopped after 18
minutes, once the CI run of that commit had found the floorplan check's
report call broken (fixed in 822d9eb, a script that ``make signoff`` does
not run).

The lane's final DEF and GDS and the chip's final DEF are byte-equal to
those of the working build on which the record runs lane_15 and chip_15
were made (run record outline_1). Every figure of both sign-off reports
equals the record runs' figure, the simulation time aside.

1. Verdicts
===========

The last lines of the two sign-off runs are below.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2353 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN lane (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 3028 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN chip (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults

Both open items are rows of ``signoff/pending``, and their reasons start
with "tool:". The lane's whole draw caught 25 of 30 (bar 26), with
survivors 0, 5, 8, 23 and 34, and its control draw caught 18 of 20
(survivors 91 and 106). The chip's whole draw caught 25 of 30, with
survivors 1, 6, 14, 15 and 25, and its control draw 16 of 20 (92, 95, 97
and 100). These are the survivors of release 1.3 (run release_5), which
Verification, section 7.1 triages. The chip's levels check reads the
lane's ``OPEN`` verdict. Both record checks passed against
``runs/signoff.csv`` as recorded by runs lane_15 and chip_15. The goals
checks passed with the release's die areas, 798,408.6 um2 for the lane and
8,143,800 um2 for the chip. Every other check passed at both levels.

2. Figures
==========

The main figures of both runs are listed below with those of release 1.3.

=====================================  ===============  ===============  ===============  ===============
Figure                                 Lane 1.3         Lane 1.4         Chip 1.3         Chip 1.4
=====================================  ===============  ===============  ===============  ===============
die area (um2)                         840,288.6        798,408.6        8,298,920        8,143,800
placed cells                           18,941           19,409           15,254           15,862
cell area (um2)                        337,102.8        343,661.9        251,143.8        258,773.4
setup slack, worst mode and corner     +0.325 ns        +0.544 ns        +1.977 ns        +1.980 ns
hold slack, fast corner                +0.129 ns        +0.130 ns        +0.111 ns        +0.113 ns
static IR drop                         0.051%           0.055%           0.833%           0.856%
power, workload run, typical           17.302 mW        17.695 mW        117.376 mW       119.252 mW
exceptions, excepted endpoints         7, 5,318         7, 5,318         13, 2,222        13, 2,222
=====================================  ===============  ===============  ===============  ===============

The lane's worst setup is now in ``func`` mode. Its shift-mode slack rose
from +0.325 ns to +0.813 ns with the ``rst_n`` bound of 4.10 ns. The own
scripts printed the lines below.

.. code-block:: text

   clock_insertion: PASS  loaded_nets_unannotated 0.000 <= 0.000, lane_port_ns 0.861 <= 3.400, lane_gate_ns 0.460 <= 1.000, sink_ns 2.419 <= 5.900, host_input_ns 1.099 <= 1.200
   clock_skew: PASS  loaded_nets_unannotated 0.000 <= 0.000, lane_port_spread_ns 0.013 <= 0.200, lane_skew_ns 0.318 <= 0.600, chip_skew_ns 0.330 <= 0.800
   flat_timing: PASS  loaded_nets_unannotated 0.000 <= 0.000, setup_wns_ns 0.081 >= 0.000, hold_wns_ns 0.084 >= 0.000, setup_relation_ns 16.276 == 16.276, hold_relation_ns 0.000 == 0.000
   reset_share: PASS  loaded_nets_unannotated 0.000 <= 0.000, top_reset_share_ns 3.849 <= 3.900
   power_ratio: PASS  loaded_nets_unannotated 0.000 <= 0.000, idle_power_pct 5.732 <= 15.000
   tm2_spacing: PASS  tm2_wide_space_um 5.000 >= 5.000
   scan_shift: PASS  chain_mismatch_bits 0.000 <= 0.000
   clock_slew: PASS  loaded_nets_unannotated 0.000 <= 0.000, slew_clk_dsm_ns 0.170 <= 0.200, slew_clk_host_ns 0.135 <= 0.200, slew_clk_tx0_ns 1.892 <= 2.500, slew_clk_tx1_ns 1.892 <= 2.500, slew_clk_tx2_ns 1.892 <= 2.500, slew_clk_tx3_ns 1.892 <= 2.500, lane_slew_clk_dsm_ns 0.144 <= 0.200, lane_slew_clk_tx_ns 0.339 <= 0.500
   spares: PASS  spare_groups 0.000 == 0.000, spare_mix 0.000 == 0.000, spare_fixed 0.000 == 0.000, spare_abutted 0.000 == 0.000, spare_on_grid 0.000 == 0.000, spare_inputs_tied 0.000 == 0.000, spare_outputs_open 0.000 == 0.000, spare_clocks 0.000 == 0.000

The power reports gave 207.241 mW at full load and 7.878 mW idle at the
typical corner, with 36.038 mW for ``u_lane0``. The hand-off SDCs were
checked equal to the released SDCs in every port path (130 and 8,201 for
the lane's modes, 80 and 4,711 for the chip's). The hand-off folders hold
17 lane files and 22 chip files, among them the two spare maps (30 and 44
groups) and the trunk's arrival report. Against the working build's
hand-off, every view is byte-equal but the chip's merged GDS, whose header
holds the time it was written, the SDCs and power reports, whose header
names the commit, and the manifests. KLayout's layout comparison found
the two chip GDS files equal.

3. Against the README
=====================

The README's table of targets was written from the record runs lane_15
and chip_15 and the own scripts on the working build, before this run.
Every figure in it is equal here.
