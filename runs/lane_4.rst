..
   ===========================================================================
   lane_4.rst   Sign-off with port buffers and the bench's views
   ===========================================================================

=================================================
Run lane_4: sign-off with port buffers and bench
=================================================

The lane was rebuilt from placement with a buffer on each of the 63 ports
that met logic directly, and signed off whole with the two-port SRAM and
the I/O cells' Liberty files added to a trial copy of the configuration.
The electrical check passed, and every check of the layout, its timing and
its decks passed again.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 401 s
   PASS  slack        42 of 42 items passed, 402 s
   PASS  clocks       10 of 10 items passed, 467 s
   PASS  ir           2 of 2 items passed, 700 s
   PASS  drc          3 of 3 items passed, 797 s
   FAIL  bench        11 of 13 items passed, 573 s
           fail run/test=reset_dsm: ERROR reset_dsm restart: lane 0 never matches the expected stream
           fail run/test=disabled_lane: tx_checker.sv:52: Assertion failed in chip_tb.checkers[1].u_checker
   SIGNOFF FAIL lane (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record

The two bench failures came from the chip RTL and the bench as they stood
during the run, and neither depends on the lane's layout. The coverage,
mutant and gate-level checks failed on the same ``reset_dsm`` test, in the
RTL and in both lane netlists alike. A later bench run on the same layout,
after the chip RTL had changed, passed all 13 tests.

The port buffers cost 0.20 ns of setup slack at the slow corner, and hold
at the fast corner gained, since the buffers delay every input.

============================  ============  ============
Figure                        Run lane_3    This run
============================  ============  ============
setup slack, slow (ns)        +1.317        +1.116
hold slack, fast (ns)         +0.046        +0.084
static drop                   n/a           0.075%
power, typical (mW)           n/a           24.39
cell area (um2)               358,510       357,112
============================  ============  ============

The drop and the power were not measured in run lane_3, whose workload did
not build. The mean clock latency of this run is 1.086 ns at the slow
corner and the clock skew 0.095 ns, as sign-off measures them.
