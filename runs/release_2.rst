..
   ===========================================================================
   release_2.rst   Release 1.0: clean-checkout make signoff
   ===========================================================================

========================================================
Run release_2: release 1.0, make signoff from a checkout
========================================================

``make signoff`` was run once on a fresh clone of commit 497e8c0, the
release 1.0 commit, with an empty build folder, on 15 cores. It built the
lane to GDS and its views, signed it off, built the chip to its merged
GDS, signed it off, ran the own scripts, and wrote the chip's views,
power reports and the hand-off folder, in 64 minutes (3,840 s wall, 3.9
GB at most). The make target passed. The commits after 497e8c0 change
documents only.

The lane's final DEF and every hand-off view of both levels other than
the chip's GDS and the power reports came out byte for byte equal to
those of the working build on which runs lane_9 and chip_9 were made.
The chip's GDS and the power reports differ in bytes (the GDS's time
stamps, the reports' header line with the revision), and were not
compared further.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN chip (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

2. Chip report (excerpt)
========================

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 229 s
   PASS  electrical   19 of 19 items passed, 294 s
   PASS  slack        45 of 45 items passed, 299 s
   PASS  lvs          25 of 25 items passed, 475 s
   PASS  coverage     3 of 3 items passed, 525 s
   PASS  bench        16 of 16 items passed, 803 s
   PASS  ir           2 of 2 items passed, 1165 s
   PASS  rtl          7 of 7 items passed, 1180 s
   PASS  gatesim      24 of 24 items passed, 1292 s
   PASS  drc          3 of 3 items passed, 1544 s
   OPEN  mutants      1 of 2 items passed, 1763 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=8406 power_mw=142.69 period_ns=8.138 setup_slack_ns=1.3988 hold_slack_ns=0.11586 ...

3. Own scripts
==============

.. code-block:: text

   clock_insertion: PASS  lane_port_ns 0.867 <= 3.400, lane_gate_ns 0.457 <= 1.000, sink_ns 2.226 <= 5.900, host_input_ns 1.089 <= 1.200
   clock_skew: PASS  lane_port_spread_ns 0.017 <= 0.200, lane_skew_ns 0.242 <= 0.600, chip_skew_ns 0.262 <= 0.800
   flat_timing: PASS  setup_wns_ns 0.390 >= 0.000, hold_wns_ns 0.116 >= 0.000, setup_relation_ns 16.276 == 16.276, hold_relation_ns 0.000 == 0.000
   power_ratio: PASS  idle_power_pct 4.873 <= 15.000
   tm2_spacing: PASS  tm2_wide_space_um 5.000 >= 5.000
   scan_shift: PASS  chain_mismatch_bits 0.000 <= 0.000
   clock_slew: PASS  slew_clk_dsm_ns 0.175 <= 0.200, slew_clk_host_ns 0.138 <= 0.200, slew_clk_tx0_ns 1.892 <= 2.500 (tx1 to tx3 the same), lane_slew_clk_dsm_ns 0.175 <= 0.200, lane_slew_clk_tx_ns 0.372 <= 0.500

4. Figures against the README
=============================

The README's table was written before this run from runs lane_9 and
chip_9 on the working build. Every figure below is equal in this run, so
the README's table was not corrected, only its status pointed to this
run. One figure outside the table was: the chip's RTL comparison now
leaves 42 of 6,891 compare points on random cycles, where the README
still gave release_1's 43.

=================================================  ==================  ==================
Figure                                             lane_9 / chip_9     release_2
=================================================  ==================  ==================
lane setup / hold slack                            1.199 / 0.136 ns    1.199 / 0.136 ns
chip setup / hold slack (over modes and corners)   1.399 / 0.116 ns    1.399 / 0.116 ns
IR drop, lane / chip                               0.065% / 1.12%      0.065% / 1.12%
cells over both levels (all_levels_cells)          82,544              82,544
chip mutants caught, whole draw                    24 of 30            24 of 30
idle against full-load power                       4.873%              4.873%
chip power, full load, typical (make chip-power)   230.447 mW          230.447 mW
=================================================  ==================  ==================

5. Release bars
===============

``signoff run --release`` was then run on both levels of the release
build, each with its own output folder, one after the other.

.. code-block:: text

   SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL chip (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   FAIL  mutants      1 of 2 items passed, 720 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The lane meets every release bar. The chip fails the release bars on the
one item that its pending row holds open, the whole design's mutation bar
(24 of 30 caught, at least 26 needed); the release bars take no pending
row. Every other chip check passed there as in the plain run. The chip is
therefore released as not signed off, with this item open.

6. Not run
==========

The release run does not run ``make bench`` outside the sign-off command,
the bounded proofs or CI's landing checks. Those were run by ``.ci/run``
on a clean clone of commit a502249, with an empty HOME: 12 passed, 0
failed, in 8 minutes. Between a502249 and 497e8c0 only documents, run
records and tools/README.rst changed.
