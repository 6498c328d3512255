..
   ===========================================================================
   lane_5.rst   Recorded sign-off of the routed lane
   ===========================================================================

=========================================
Run lane_5: recorded sign-off
=========================================

The layout of run lane_4 was signed off whole again, with ``--record``,
once the chip RTL that the bench runs had changed. The lane's synthesized
netlist and final DEF were the same files as in run lane_4, byte for byte.
All 15 bench tests passed, and so did coverage and the gate-level runs on
both lane netlists. The run wrote the lane's 18 figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 386 s
   PASS  coverage     3 of 3 items passed, 500 s
   PASS  gatesim      24 of 24 items passed, 873 s
   FAIL  mutants      1 of 2 items passed, 1040 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 2 set aside)
           note: survivor 5 (all): rtl/common/reset_sync.sv:27: u_lane_clocks.u_reset_sync.test_mode stuck at 0 ...
           note: survivor 8 (all): rtl/lane/lane_clocks.sv:35: u_lane_clocks.clock_enable is never reset
           note: survivor 21 (all): rtl/lane/hb1.sv:212: u_lane_regs.clear stuck at 0 in '!clear' ...
   SIGNOFF FAIL lane (not signed off): 27 passed; failed: mutants

The one failing item asks more of the bench. The five survivors of the
draw over all modules are the test-mode bypass of the lane's reset
synchroniser, the reset of the stage gates' enable register, the clear of
the first halfband in two places and one bit of the overload count's
limit. None of them is reached through the layout, so the item stands in
``signoff/pending`` with its figure until the bench catches at least 26 of
the 30.

========================================  ============
Figure                                    This run
========================================  ============
setup slack, slow corner (ns)             +1.116
hold slack, fast corner (ns)              +0.084
static drop                               0.075%
power, typical (mW)                       24.39
mutants caught, all modules               25 of 30
mutants caught, control logic             passed
========================================  ============

After this run the GDS writer was set to leave out time stamps, so that a
rebuilt layout gives the same file. The decks were run again on that GDS,
and DRC (3 of 3 items) and LVS (10 of 10) passed.
