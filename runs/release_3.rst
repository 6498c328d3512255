..
   ===========================================================================
   release_3.rst   Release 1.1: clean-checkout make signoff
   ===========================================================================

========================================================
Run release_3: release 1.1, make signoff from a checkout
========================================================

``make signoff`` was run once on a fresh clone of commit 61089ab, the
release 1.1 commit, with an empty build folder, on 15 cores. It built
release 1.0's lane and chip to their routed and repaired databases, made
the patched copy, ran the lane ECO with its GDS and views, synthesised the
patched RTL, signed off the ECO lane, built the chip with the ECO lane to
its merged GDS and views, signed it off, ran the own scripts on the ECO
layouts, and wrote release 1.1's power reports and hand-off folder, in 61
minutes (3,636 s wall, 4.2 GB of build). The make target passed. The
commits after 61089ab change documents and run records only.

The rebuilt release 1.0 databases (the lane's final DEF and the chip's
repair-stage DEF) and every ECO file compared, the lane's DEF, GDS,
abstract, Liberty, SPEF and chain table and the chip's DEFs and Liberty,
came out byte for byte equal to those of the working build on which runs
lane_invert_2 and chip_invert_1 were made. Only the chip's merged GDS
differs in its bytes, as in release_2.

1. Verdicts
===========

The last lines of the two sign-off runs are below.

.. code-block:: text

   SIGNOFF PASS lane_invert: 31 passed; not applicable: rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 1632 s
   SIGNOFF OPEN chip_invert (not signed off): 31 passed; open: mutants; not applicable: rebuilt, faults

The chip's open item is the row of ``signoff/pending`` under the ECO
configuration's name: 24 of 30 of the whole design's draw caught (bar
26), survivors 8, 13, 14, 24, 25 and 30, the same as release 1.0's. Its
control draw caught 17 of 20. The lane's draws caught 28 of 30 and 16 of
20. Both record checks passed against runs/signoff.csv.

The frozen tables and goals read as below.

=================================  =====================  =============================
Item                               Lane                   Chip
=================================  =====================  =============================
frozen                             placement, pins,       ports, netlist, clock tree,
                                   pin order, outline:    placement, base layers, pins,
                                   0 changes              pin order, outline, all
                                                          layers: 0 changes
cells added / removed / moved      13 / 0 / 0 (goal at    0 / 0 / 0
                                   most 40)
cells resized                      0                      0
nets rerouted                      46                     0
=================================  =====================  =============================

2. Figures
==========

The main figures of both runs and of the own scripts are listed below.

=====================================  =====================  =====================
Figure                                 Lane (lane_invert)     Chip (chip_invert)
=====================================  =====================  =====================
setup slack, worst mode and corner     +1.199 ns              +1.399 ns (shift)
hold slack, fast corner                +0.136 ns              +0.116 ns
static IR drop                         0.065%                 1.129%
die area                               840,289 um2            8,298,920 um2
all_levels_cells                       18,612                 82,212
RTL comparison on random cycles        106 of 8,293 points    42 of 6,891 points
=====================================  =====================  =====================

The own scripts on the ECO layouts printed the lines below.

.. code-block:: text

   clock_insertion: PASS  lane_port_ns 0.867 <= 3.400, lane_gate_ns 0.457 <= 1.000, sink_ns 2.226 <= 5.900, host_input_ns 1.089 <= 1.200
   clock_skew: PASS  lane_port_spread_ns 0.017 <= 0.200, lane_skew_ns 0.242 <= 0.600, chip_skew_ns 0.262 <= 0.800
   flat_timing: PASS  setup_wns_ns 0.390 >= 0.000, hold_wns_ns 0.116 >= 0.000, setup_relation_ns 16.276 == 16.276, hold_relation_ns 0.000 == 0.000
   power_ratio: PASS  idle_power_pct 4.869 <= 15.000
   tm2_spacing: PASS  tm2_wide_space_um 5.000 >= 5.000
   scan_shift: PASS  chain_mismatch_bits 0.000 <= 0.000
   clock_slew: PASS  slew_clk_dsm_ns 0.175 <= 0.200, slew_clk_host_ns 0.138 <= 0.200, slew_clk_tx0_ns 1.892 <= 2.500, lane_slew_clk_tx_ns 0.372 <= 0.500

The power reports give 230.621 mW at full load and 7.789 mW idle at the
typical corner, 158.989 and 7.753 mW of it in standard cells (4.88%), and
188.431 and 6.350 mW at the slow corner (4.87%). The stand-alone SDCs of
both levels were written on the ECO layouts and checked equal to the
released SDCs in every port path at every mode and corner.

3. Comparison with the README
=============================

Every figure in the README's table of targets equals this run's. The lane
placed 13 more cells than release 1.0, and the ECO left every figure of
the chip top and of the own scripts as release 1.0 had it; the lane's
fast hold at the flow's extraction rose from 0.105 to 0.130 ns, which the
sign-off figure, taken at a path that the ECO does not touch, does not
show. The logic-cell figures (all_levels_cells 82,212 against 82,544)
come from the new synthesis of the patched RTL, not from the layouts.

4. Not run
==========

``signoff run --release`` was not run on this build. Release 1.0 itself
was not signed off again; ``make signoff`` builds its databases and the
ECO starts from them.
