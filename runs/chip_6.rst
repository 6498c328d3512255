..
   ===========================================================================
   chip_6.rst   First whole chip sign-off on the routed, filled GDS
   ===========================================================================

===============================================
Run chip_6: first whole chip sign-off
===============================================

The chip layout of run chip_5 (flow at commit 54a42b2), with the lane of
run lane_7, was signed off whole with the configuration of commit
cc5be0c. An earlier attempt had named the ring's pad cells as
macros, which stopped the testbench (no behavioural model for
``sg13g2_IOPadIn``); the pad cells are now kit cells with their corner
Liberty, and only the bond pads, corners and fillers are macros.

The run passed timing in both modes at every corner (worst setup slack
1.96 ns, hold 0.034 ns), electrical, clocks, power, IR drop, placement,
routing, antennas, DRC with density, LVS, the testbench and coverage, and
the levels check on the lane's passing run. The report's verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 1 s
   PASS  structure    7 of 7 items passed, 10 s
   PASS  antenna      1 of 1 items passed, 19 s
   PASS  placement    3 of 3 items passed, 66 s
   PASS  grid         11 of 11 items passed, 159 s
   PASS  bench        16 of 16 items passed, 163 s
   PASS  parasitics   3 of 3 items passed, 176 s
   FAIL  crossings    10 of 11 items passed, 206 s
   PASS  electrical   19 of 19 items passed, 209 s
   PASS  slack        48 of 48 items passed, 209 s
   PASS  clocks       10 of 10 items passed, 228 s
   PASS  constrained  19 of 19 items passed, 228 s
   PASS  sdc          21 of 21 items passed, 229 s
   PASS  exceptions   3 of 3 items passed, 242 s
   PASS  corners      12 of 12 items passed, 250 s
   FAIL  gatesim      0 of 24 items passed, 259 s
   PASS  coverage     3 of 3 items passed, 281 s
   PASS  power        4 of 4 items passed, 283 s
   FAIL  equiv        5 of 6 items passed, 285 s
   PASS  routing      6 of 6 items passed, 287 s
   PASS  ir           2 of 2 items passed, 324 s
   PASS  lvs          25 of 25 items passed, 339 s
   FAIL  rtl          4 of 6 items passed, 362 s
   ERROR macros       27 of 29 items passed, 409 s
   PASS  drc          3 of 3 items passed, 1020 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL chip (not signed off): 24 passed; failed: gatesim, equiv, rtl, crossings, macros, record; open: m

The failures stand in the pending list. Their causes, as far as known:

- gatesim: from a random start state the testbench sees ``tx3_clk`` high
  for more than one ``clk_dsm`` period in every run. Not yet diagnosed.
- crossings: in functional mode ``rst_dsm_n`` reaches each lane's
  ``rst_n`` through the sequencer, which the reset scheme rejects.
- equiv and rtl: the scan stitching rewires the lanes' ``scan_in`` pins,
  which the configuration does not list as inserted; 48 product registers
  of the carrier gain stay undecided.
- macros: the bond pad has no Liberty view or model.
- record: no figures recorded for the chip yet.
- mutants: 24 of 30, open as before.
