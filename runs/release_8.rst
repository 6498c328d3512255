..
   ===========================================================================
   release_8.rst   Release 1.6: clean-checkout make signoff
   ===========================================================================

========================================================
Run release_8: release 1.6, make signoff from a checkout
========================================================

``make signoff`` was run once on a fresh clone of commit b84b36b, with an
empty build folder and an empty home folder, on 15 cores. It built both
levels from the sources to GDS at 153.6 MHz, signed off the lane and then
the chip, timed the 122.88 MHz constraints on the same layouts, ran the
own scripts and the idle checks against their test bugs, and wrote the
views, the power reports of both grades and the hand-off. It took 158.5 minutes (9,510 s wall), and the make target passed. The
commits after b84b36b change documents and run records.

The lane's final DEF and GDS and the chip's final DEF are byte-equal to
those of the working build on which runs lane_17 and chip_17 were made.

1. Verdicts
===========

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN lane (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 3233 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN chip (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults

The lane's open item is its row of ``signoff/pending``, whose reason
starts with "tool:". Its draw caught 25 of 30 (bar 26), with survivors 0,
5, 8, 23 and 34, and its control draw 18 of 20 (91 and 106), release 1.5's
survivors. The chip's draw caught 25 of
30, with survivors 1, 6, 14, 16 and 25, and its control draw 16 of 20
(92, 95, 97 and 100), and its levels check reads the lane's ``OPEN``.
Every other check passed at both levels, among them bench, coverage,
gate-level simulation at 6.500 ns, equivalence, DRC, LVS, timing in both
modes at every corner, power and IR drop, the goals on the periods, the
lane's power and the new die areas, and the record checks against runs
lane_17 and chip_17.

The first line of each sign-off bench log gives the clocks of its run
(design review, Y4):

.. code-block:: text

   workload: seed 1, clk_dsm 6.500 ns, clk_host 13.000 ns, clk_host phase 1.678 ns

2. Figures
==========

The main figures of both levels are listed below with those of the record
runs.

=====================================  ===============  ===============  ===============  ===============
Figure                                 Lane 17          Lane, release    Chip 17          Chip, release
=====================================  ===============  ===============  ===============  ===============
die area (um2)                         806,769.3        806,769.3        8,174,270        8,174,270
placed cells                           19,819           19,819           16,176           16,176
setup slack, worst mode and corner     +0.346 ns        +0.346 ns        +0.168 ns        +0.168 ns
hold slack, fast corner                +0.131 ns        +0.131 ns        +0.113 ns        +0.113 ns
static IR drop                         0.077%           0.077%           1.072%           1.072%
power, workload run, typical           22.114 mW        22.114 mW        149.154 mW       149.154 mW
lines and branches covered             99.6%, 99.3%     99.6%, 99.3%     98.9%, 98.8%     98.9%, 98.8%
=====================================  ===============  ===============  ===============  ===============

3. The 122.88 MHz grade, own scripts, power and hand-off
========================================================

The 122.88 MHz timing groups passed every slack, clock, electrical and
exception check on the same layouts, and failed ``sdc`` only on the
153.6 MHz grade's port entries and targets, as in run grade_2.

.. code-block:: text

   lane  figures: period_ns=8.138 setup_slack_ns=0.45776 hold_slack_ns=0.13097
   chip  figures: period_ns=8.138 setup_slack_ns=1.9749 hold_slack_ns=0.11332

The own scripts printed the lines below, and all nine passed.

.. code-block:: text

   clock_insertion: PASS  lane_port_ns 0.865 <= 3.400, lane_gate_ns 0.456 <= 1.000,
                          sink_ns 2.382 <= 5.900, host_input_ns 1.012 <= 1.200
   clock_skew: PASS  lane_port_spread_ns 0.024 <= 0.200, lane_skew_ns 0.347 <= 0.600,
                     chip_skew_ns 0.377 <= 0.800
   flat_timing: PASS  setup_wns_ns 0.047 >= 0.000, hold_wns_ns 0.113 >= 0.000,
                      setup_relation_ns 13.020 == 13.020, hold_relation_ns 0.000 == 0.000
   reset_share: PASS  top_reset_share_ns 3.875 <= 3.900
   power_ratio: PASS  idle_power_pct 5.672 <= 15.000
   tm2_spacing: PASS  tm2_wide_space_um 5.000 >= 5.000
   scan_shift: PASS  chain_mismatch_bits 0.000 <= 0.000
   clock_slew: PASS  slew_clk_dsm_ns 0.158 <= 0.200, slew_clk_host_ns 0.139 <= 0.200
   spares: PASS

Each of the nine idle-pattern test bugs failed every check that it names,
15 of 15. The chip's power reports at 153.6 MHz gave 262.753 mW at full
load and 9.979 mW idle at the typical corner, with the standard cells'
idle ratio at 5.73%. The stand-alone SDCs of both modes were
written at both grades and each was timed equal to its released SDC, 24
of 24, the 122.88 MHz files with ``set speed_grade 122.88``.

.. code-block:: text

   hand-off sdc check: lane_func_slow.sdc equal to the released SDC in 132 port paths
   hand-off sdc check: chip_func_slow.sdc equal to the released SDC in 80 port paths
   hand-off: lane, 23 files in build/hand_off/lane
   hand-off: chip, 32 files in build/hand_off/chip

4. Not run
==========

No whole sign-off was run at 122.88 MHz, whose timing groups alone were
run. The idle-pattern test bugs run in the simulator at seed 1 only.
