..
   ===========================================================================
   lane_6.rst   Forwarded clock register kept out of the scan chains
   ===========================================================================

==================================================
Run lane_6: tx_clk out of the chains, whole sign-off
==================================================

The interface specification states that in test mode, with ``scan_en`` at
1, every forwarded clock toggles at half the ``clk_dsm`` rate. The
testbench checks it at the pins. On the routed lane of run lane_5 that
check failed in gate-level simulation, because the scan swap had taken
every flop, ``u_tx_pack.tx_clk`` among them (position 101 of chain 0), so
the register shifted scan data instead of following ``tx_phase``.

The lane settings now list ``u_tx_pack.tx_clk*`` as kept out of the swap.
The flow was rebuilt from the floorplan, and the whole sign-off was run on
the new layout.

===============================  ============  ============
Figure                           lane_5        lane_6
===============================  ============  ============
scan flops in 2 chains           2,653         2,652
setup slack, slow (ns)           1.116         1.314
hold slack, fast (ns)            0.084         0.091
router markers                   0             0
sign-off checks failed           mutants       record
===============================  ============  ============

The only failure of the whole run was ``record``: the slow-corner setup
slack had moved from the recorded 1.116 ns to 1.314 ns, outside the 2% of
the period that the check allows. The slack figures were recorded again
with ``--only slack --record``. Every other check passed, the mutant draw
included (27 of 30, and 17 of 20 in control logic).

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 824 s
   PASS  mutants      2 of 2 items passed, 1000 s
   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 1.3141, recorded as 1.1157 (within 0.163)

A second whole run on the same layout, with the figures recorded again,
ended in ``SIGNOFF PASS lane: 29 passed`` (run lane_7 in the table).
