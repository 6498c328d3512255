..
   ===========================================================================
   chip_8.rst   Gate-level start state, reset selects, bond pads, scan inputs
   ===========================================================================

=====================================================
Run chip_8: the chip's open sign-off items after chip_6
=====================================================

Run chip_6 left gatesim, crossings, equiv, rtl, macros and record open.
Each was traced to its cause, and both levels were built again from
synthesis at commits 27b75c0 to 64d287f. The lane was rebuilt and signed
off with the new reset multiplexer (SIGNOFF PASS, 29 passed). The chip's
whole sign-off, run with ``--record`` on the layout of 64d287f, passed 28
checks.

1. Causes and fixes
===================

gatesim
   The sign-off's gate-level runs start from random register values.
   From seed 2 the sequencer's lane reset started low, so the lane's
   asynchronous reset never fell, and the simulator, whose asynchronous
   resets act on an edge, left the lane's registers at their start
   values. The lane's gate was closed, so no clock edge cleared them:
   ``tx3_clk`` stayed at 1 (synthesised netlist; ``tx0_clk`` on the final
   one). The lane gates are now open while ``rst_dsm_n`` is asserted
   (design review S1). Separately, ``reset_sweep`` failed on the final
   netlist alone because the ``tx_phase`` divider sat in a scan chain and
   shifted scan data in place of toggling; the layout now keeps it out
   of the chains.

crossings
   Synthesis had merged the test-mode reset selects into AND-OR logic
   that joined each reset pin to the synchronised reset, so that with
   ``test_mode`` held at 0 the pin still reached 869 endpoints of its
   domain and the lanes' ``rst_n`` (design review S2). The selects are
   now kit multiplexers kept as instances (``reset_mux``). The two
   crossing entries that only the merged logic had needed, from each pin
   to the other domain's synchroniser, were removed.

equiv, rtl
   The scan stitching had joined each lane's ``scan_in`` to the end of
   its top segment, where the RTL had the host pins. The layout now feeds
   each lane scan input through a multiplexer that ``scan_en`` selects.
   Its functional input kept the host pins at first, and the func mode
   then timed those paths as a crossing bound to one ``clk_dsm`` period:
   they missed it by 1.40 ns, since the host pins' input delay alone is
   7.2 ns. The RTL now ties the lanes' scan inputs low, which the lane
   ignores while ``scan_en`` is 0, and the bound was removed from the
   func SDC. The rtl check passes, with 43 of 6,891 compare points in the
   carrier gain's multipliers resting on 20,000 random cycles, as its note
   says.

macros
   The bond pad has a Liberty view and a model of the project's own
   (views/, tb/models/). Given those, the equivalence checks found the
   layout's 62 bond pads missing from the RTL: each pad wrapper now holds
   its bond pad, and the floorplan moves each to the place and net that
   the pad ring gives its pad cell. LVS passes with them (60,783
   instances, 17,039 nets, 40 ports).

record
   This run wrote the chip's rows of runs/signoff.csv.

2. Sign-off report (excerpt)
============================

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 52 s
   PASS  gatesim      24 of 24 items passed, 374 s
   PASS  macros       29 of 29 items passed, 469 s
   PASS  lvs          25 of 25 items passed, 520 s
   PASS  rtl          7 of 7 items passed, 532 s
   OPEN  mutants      1 of 2 items passed, 1087 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc
   FAIL  levels       0 of 1 items passed, 0 s
           fail dsm_lane: build/signoff/lane/report.json says PASS, but changed since: rtl/top/hawksbill_chip.sv
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row chip:record: remove the row
   figures: ... setup_slack_ns=1.9155 hold_slack_ns=0.011087 power_mw=146.33 synth_cells=8421 ...
   SIGNOFF FAIL chip (not signed off): 28 passed; failed: levels, record; open: mutants

levels failed because the lane's own run reads the chip's testbench and
top RTL, which changed after it; the lane is signed off again in the next
whole run. record failed only on its pending row, which was removed once
the figures were written.

3. Figures
==========

Slow corner unless named, from the run's report.

=================================================  ==================
Figure                                             chip_8
=================================================  ==================
setup slack, func, slow                            1.992 ns
setup slack, shift (recovery from the reset pin)   1.916 ns
hold slack, func, slow / typical / fast            0.108 / 0.043 / 0.011 ns
clk_host port skew, slow                           0.410 ns (at most 0.5)
clock slew, typical                                119.6 ps (at most 150)
IR drop VDD / VSS                                  1.17% / 0.47% (at most 2%)
power, workload, typical                           146.3 mW
synthesised cells (top)                            8,421
=================================================  ==================

The fast-corner hold slack of 11 ps, on ``u_chan_buf0.read_enable`` to
its SRAM's ``B_REN``, is the thinnest margin of the chip.

4. Next
=======

The mutants bar of the whole design's draw stays open (section 5 of the
verification document). ``make signoff`` is run from a clean checkout to
sign both levels off in one pass.
