..
   ===========================================================================
   release_7.rst   Release 1.5: clean-checkout make signoff
   ===========================================================================

========================================================
Run release_7: release 1.5, make signoff from a checkout
========================================================

``make signoff`` was run once on a fresh clone of commit 2dcf6ed, with an
empty build folder and an empty home folder, on 15 cores. It built
release 1.4's lane and chip to GDS from the sources and held their routed
databases to run release_6's checksums. It then applied the release 1.5
patches to a copy of the tree, made the ECO on release 1.4's routed lane
with its GDS and views, synthesised the patched RTL, proved the ECO
netlist equal to it, ran the spare check and the idle checks against
their deliberate faults, and signed off the ECO lane. It made the chip
with the ECO lane, with its GDS and views, signed it off, ran the own
scripts on the ECO layouts and wrote release 1.5's hand-off. It took
137 minutes (8,213 s wall), and the make target passed. The
commits after 2dcf6ed change documents and run records, and the hand-off
manifest's commit line.

The ECO lane's final DEF and GDS are byte-equal to those of the working
build on which runs idle_1, lane_16 and chip_16 were made, and every
figure of both sign-off reports equals the record runs' figure, the
simulation time aside.

1. Steps
========

The lines below are from the run's log, in order.

.. code-block:: text

   lane/final.def: OK
   lane/final.gds: OK
   chip/final.def: OK
   eco: 0 cells added, 0 resized, 0 removed, 0 moved
   eco: 53 nets changed, 33 of them lose their wires
   eco: 0 router markers
   eco: 53 nets rerouted, 1342 new shapes
   idle_touch: PASS  1342 new lane shapes, none within spacing of the 2281 chip shapes over the lanes
   lane-idle-equiv final: Verdict: EQUIVALENT (exit 0)
   idle-spares-test: PASS  the check stopped on spare_26_4, used but not listed:
   (nine test bugs, each named check: fails as named)

2. Verdicts
===========

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2034 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN lane_idle (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 2282 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN chip_idle (not signed off): 30 passed; open: mutants, levels; not applicable: rebuilt, faults

Both open items are rows of ``signoff/pending`` under the ECO
configurations' names, and their reasons start with "tool:". The lane's
whole draw caught 25 of 30 (bar 26), with survivors 0, 5, 8, 23 and 34,
and its control draw 18 of 20 (91 and 106). The chip's whole draw caught
25 of 30, with survivors 1, 6, 14, 16 and 25, and its control draw 16 of
20 (92, 95, 97 and 100). These are release 1.4's survivors (Verification,
section 8 of the release 1.5 patch). The chip's levels check reads the
lane's ``OPEN``. Every other check passed, ``[frozen]`` with 11 of 11
items at the lane and 21 of 21 at the chip, goals with no cell added,
removed, moved or resized and 53 and 0 nets rerouted, and the record
checks against runs lane_16 and chip_16.

3. Figures
==========

The main figures of both runs are listed below with those of release
1.4's run release_6.

=====================================  ===============  ===============  ===============  ===============
Figure                                 Lane 1.4         Lane 1.5         Chip 1.4         Chip 1.5
=====================================  ===============  ===============  ===============  ===============
die area (um2)                         798,408.6        798,408.6        8,143,800        8,143,800
placed cells                           19,409           19,409           15,862           15,862
cells added, removed, moved, resized   -                0, 0, 0, 0       -                0, 0, 0, 0
nets rerouted                          -                53               -                0
setup slack, worst mode and corner     +0.544 ns        +0.544 ns        +1.980 ns        +1.980 ns
hold slack, fast corner                +0.130 ns        +0.130 ns        +0.113 ns        +0.113 ns
static IR drop                         0.055%           0.056%           0.856%           0.856%
power, workload run, typical           17.695 mW        17.700 mW        119.252 mW       119.271 mW
exceptions, excepted endpoints         7, 5,318         7, 5,324         13, 2,222        13, 2,222
=====================================  ===============  ===============  ===============  ===============

The lane's excepted endpoints rose by 6, which matches the three new
registers' reset pins under the shift mode's two exceptions on ``rst_n``
(its maximum delay and its hold false path). The own scripts printed the
lines below.

.. code-block:: text

   clock_insertion: PASS  loaded_nets_unannotated 0.000 <= 0.000, lane_port_ns 0.861 <= 3.400, lane_gate_ns 0.460 <= 1.000, sink_ns 2.419 <= 5.900, host_input_ns 1
   clock_skew: PASS  loaded_nets_unannotated 0.000 <= 0.000, lane_port_spread_ns 0.013 <= 0.200, lane_skew_ns 0.319 <= 0.600, chip_skew_ns 0.330 <= 0.800
   flat_timing: PASS  loaded_nets_unannotated 0.000 <= 0.000, setup_wns_ns 0.081 >= 0.000, hold_wns_ns 0.084 >= 0.000, setup_relation_ns 16.276 == 16.276, hold_rel
   reset_share: PASS  loaded_nets_unannotated 0.000 <= 0.000, top_reset_share_ns 3.849 <= 3.900
   power_ratio: PASS  loaded_nets_unannotated 0.000 <= 0.000, idle_power_pct 5.732 <= 15.000
   tm2_spacing: PASS  tm2_wide_space_um 5.000 >= 5.000
   scan_shift: PASS  chain_mismatch_bits 0.000 <= 0.000
   clock_slew: PASS  loaded_nets_unannotated 0.000 <= 0.000, slew_clk_dsm_ns 0.170 <= 0.200, slew_clk_host_ns 0.135 <= 0.200, slew_clk_tx0_ns 1.892 <= 2.500, slew_
   spares: PASS  spare_groups 0.000 == 0.000, spare_mix 0.000 == 0.000, spare_fixed 0.000 == 0.000, spare_abutted 0.000 == 0.000, spare_on_grid 0.000 == 0.000, spa

4. Comparison with the README
=============================

Every figure of the README's table of targets is the figure of this run,
as printed by its sign-off reports and own scripts, or of run release_6
where the README names release 1.4 (the lane's outline and starting
utilisation). The own full-load power, 36.044 mW for ``u_lane0``, stays
in ``signoff/pending`` against 33.485 mW.

5. Not run
==========

Release 1.4's own configurations (``signoff/lane.toml`` and
``signoff/chip.toml``) were not signed off again in this run. Their
databases are those of run release_6 by checksum, which signed them off.
The bench's Poppy runs of the deliberate test bugs run at seed 1 only.
