..
   ===========================================================================
   release_9.rst   Release 1.6.1: clean-checkout make signoff
   ===========================================================================

==========================================================
Run release_9: release 1.6.1, make signoff from a checkout
==========================================================

``make signoff`` was run once on a fresh clone of commit 8bd8173, with an
empty build folder and an empty home folder, on 15 cores. It built both
levels from the sources to GDS at 153.6 MHz, signed off the lane and then
the chip, timed the 122.88 MHz constraints on the same layouts, ran the
own scripts and the idle checks against their test bugs, and wrote the
views, the power reports of both grades and the hand-off. It took 113
minutes (``real 112m51s``), and the make target passed (exit 0). The
commits after 8bd8173 change documents and run records.

The lane's final DEF and GDS and the chip's final DEF and repaired DEF are
byte-equal to those of the working build on which runs lane_18 and
chip_18 were made (lane DEF 5ccede6989b3, lane GDS badc914b93ca, chip DEF
dacf21088728, first 12 hex digits of SHA-256), and the chip's GDS is equal
to that build's in KLayout's layout comparison.

1. Verdicts
===========

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2330 s
   SIGNOFF OPEN lane (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 2454 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN chip (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults

Each level's open item is its row of ``signoff/pending``, whose reason
starts with "tool:". The lane's draw caught 25 of 30 (bar 26), with
survivors 0, 5, 8, 23 and 34, and its control draw 19 of 20 (106
survived, and 91 was proved equivalent); the chip's draw caught 25 of 30, with
survivors 1, 6, 14, 16 and 25, and its control draw 16 of 20 (92, 95, 97
and 100 survived). These are release 1.6's survivors, but for the lane's
control mutant 91, which survived in run release_8 and whose proof of
equivalence ended in time here, as in run lane_18.
The chip's levels check reads the lane's ``OPEN``. Every other check
passed at both levels, the record checks against runs lane_17 (lane) and
chip_18 (chip) among them. The chip's sign-off bench ran with the clocks
below:

.. code-block:: text

   workload: seed 1, clk_dsm 6.500 ns, clk_host 13.000 ns, clk_host phase 1.678 ns

2. Figures
==========

=====================================  ===============  ===============
Figure                                 Lane             Chip
=====================================  ===============  ===============
die area (um2)                         806,769.3        8,174,270
setup slack, worst mode and corner     +0.346 ns        +0.148 ns
hold slack, fast corner                +0.131 ns        +0.114 ns
static IR drop                         0.077%           1.072%
power, workload run, typical           22.114 mW        149.155 mW
=====================================  ===============  ===============

3. The 122.88 MHz grade, own scripts, power and hand-off
========================================================

The 122.88 MHz timing groups passed every slack, clock, electrical and
exception check on the same layouts, and failed ``sdc`` only on the
153.6 MHz grade's port entries and targets, as in run grade_2.

.. code-block:: text

   lane  figures: period_ns=8.138 setup_slack_ns=0.45776 hold_slack_ns=0.13097
   chip  figures: period_ns=8.138 setup_slack_ns=1.9733 hold_slack_ns=0.11356

The own scripts printed the lines below, and all nine passed.

.. code-block:: text

   clock_insertion: PASS  lane_port_ns 1.006 <= 3.400, lane_gate_ns 0.591 <= 1.000,
                          sink_ns 2.529 <= 5.900, host_input_ns 1.007 <= 1.200
   clock_skew: PASS  lane_port_spread_ns 0.031 <= 0.200, lane_skew_ns 0.347 <= 0.600,
                     chip_skew_ns 0.389 <= 0.800
   flat_timing: PASS  setup_wns_ns 0.047 >= 0.000, hold_wns_ns 0.113 >= 0.000,
                      setup_relation_ns 13.020 == 13.020, hold_relation_ns 0.000 == 0.000
   reset_share: PASS  top_reset_share_ns 3.760 <= 3.900
   power_ratio: PASS  idle_power_pct 5.674 <= 15.000
   tm2_spacing: PASS  tm2_wide_space_um 5.000 >= 5.000
   scan_shift: PASS  chain_mismatch_bits 0.000 <= 0.000
   clock_slew: PASS  slew_clk_dsm_ns 0.181 <= 0.200, slew_clk_host_ns 0.180 <= 0.200
   spares: PASS

Each of the nine idle-pattern test bugs failed every check that it names,
15 of 15. The chip's power reports at 153.6 MHz gave 262.770 mW at full
load and 9.981 mW idle at the typical corner, with the standard cells'
idle ratio at 5.74%, and 210.300 mW and 7.989 mW at 122.88 MHz. The
stand-alone SDCs of both modes were written at both grades and each was
timed equal to its released SDC, 24 of 24.

.. code-block:: text

   hand-off sdc check: lane_func_slow.sdc equal to the released SDC in 132 port paths
   hand-off sdc check: chip_func_slow.sdc equal to the released SDC in 80 port paths
   hand-off: lane, 23 files in build/hand_off/lane
   hand-off: chip, 32 files in build/hand_off/chip

4. Not run
==========

No whole sign-off was run at 122.88 MHz, whose timing groups alone were
run. The idle-pattern test bugs run in the simulator at seed 1 only.
