..
   ===========================================================================
   release_1.rst   Clean-checkout make signoff
   ===========================================================================

==========================================
Run release_1: make signoff from a checkout
==========================================

``make signoff`` was run once on a fresh clone of commit 0b18c69, with an
empty build folder, on 15 cores. It built the lane to GDS and its views,
signed it off, built the chip to its merged GDS, signed it off, and ran
the own scripts, in 67 minutes 38 seconds. The make target passed.

An earlier attempt, on commit 3f9cc35, was stopped: the chip's make had
chosen the placeholder lane views before the lane's were written, so the
chip was built against them and its flow reported hold misses. The
``signoff`` and ``all`` targets now write the lane's views in a run of
their own first (commit 0b18c69).

The lane's final DEF, GDS and views, and the chip's synthesised netlist
and its DEFs up to the final one, came out byte for byte equal to those of
the working build on which run chip_8 was made. The chip's GDS files
differ in bytes, and were not compared by shape.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF OPEN chip (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

2. Chip report (excerpt)
========================

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 35 s
   PASS  routing      6 of 6 items passed, 319 s
   PASS  slack        45 of 45 items passed, 363 s
   PASS  electrical   19 of 19 items passed, 363 s
   PASS  power        4 of 4 items passed, 422 s
   PASS  lvs          25 of 25 items passed, 449 s
   PASS  clocks       10 of 10 items passed, 469 s
   PASS  ir           2 of 2 items passed, 648 s
   PASS  coverage     3 of 3 items passed, 744 s
   PASS  rtl          7 of 7 items passed, 1165 s
   PASS  bench        16 of 16 items passed, 1216 s
   PASS  macros       29 of 29 items passed, 1414 s
   PASS  gatesim      24 of 24 items passed, 1418 s
   PASS  drc          3 of 3 items passed, 1444 s
   OPEN  mutants      1 of 2 items passed, 1792 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=8421 power_mw=146.32 period_ns=8.138 setup_slack_ns=1.9155 hold_slack_ns=0.011087 ...

3. Own scripts
==============

.. code-block:: text

   clock_insertion: PASS  lane_port_ns 0.862 <= 3.400, lane_gate_ns 0.455 <= 1.000, sink_ns 2.165 <= 5.900, host_input_ns 1.090 <= 1.200
   clock_skew: PASS  lane_port_spread_ns 0.021 <= 0.200, lane_skew_ns 0.252 <= 0.600, chip_skew_ns 0.277 <= 0.800
   flat_timing: PASS  setup_wns_ns 0.639 >= 0.000, hold_wns_ns 0.006 >= 0.000, setup_relation_ns 16.276 == 16.276, hold_relation_ns 0.000 == 0.000
   power_ratio: PASS  idle_power_pct 4.690 <= 15.000
   tm2_spacing: PASS  tm2_wide_space_um 5.000 >= 5.000
   scan_shift: PASS  chain_mismatch_bits 0.000 <= 0.000
   clock_slew: no SDC in constraints/ limits slew on clock paths, nothing to measure

4. Figures
==========

=================================================  ==================
Figure                                             release_1
=================================================  ==================
lane setup / hold slack                            1.205 / 0.092 ns
lane cells at synthesis                            19,366
lane mutants caught, whole / control               93% / 85%
chip setup / hold slack (over modes and corners)   1.916 / 0.011 ns
chip top cells at synthesis                        8,421
cells over both levels (all_levels_cells)          82,566
chip power, workload, typical                      146.3 mW
chip IR drop, VDD                                  1.17%
=================================================  ==================
