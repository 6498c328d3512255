..
   ===========================================================================
   chip_18.rst   clk_dsm pad buffer and the layout's reset share bound
   ===========================================================================

================================================================
Runs lane_18 and chip_18: the clk_dsm pad buffer and reset share
================================================================

A check of commit 71257d2 outside this repository's sign-off listed one
pin over the SDC's 0.20 ns clock-path transition limit at the slow corner,
in both modes:

.. code-block:: text

   chip:electrical:slew/func/slow_1p08V_125C: 1 pins over; worst
   u_pad_clk_dsm.u_cell/p2c 0.2021 ns (at most 0.2)

The chip was laid out again with a pad buffer on the ``clk_dsm`` pad and
with the lanes' reset share bounded by the layout (commits 72bbf8a and
0f39d12). The runs below were made in one working build on 15 cores: the
lane from its sources to GDS and its whole sign-off (lane_18), the chip
from its sources to GDS, the own scripts, the chip's power reports, its
whole sign-off with ``--record`` (chip_18) and its 122.88 MHz timing
groups.

1. The pad's output edge
========================

The ``clk_dsm`` input pad (``sg13g2_IOPadIn``) drove the trunk's
``sg13g2_buf_16``, whose input is 15.9 fF, over about 45 um of wire from
its ``p2c`` pin to the channel's first row. The pad's falling output
transition at the slow corner is 0.208 ns at its least tabulated load,
24 fF, and the timer extends the table below it by about 1.7 ns per pF.
The project's clock-slew script read 0.204 ns there on its own extraction.
It had taken every pin of an input pad for an entry pin, as it takes the
clock pins and bond pads that carry the board's edge, and the post-route
repair's limit check set aside every pin of the clock pads, so neither
judged ``p2c``.

The trunk now starts with a pad buffer (``sg13g2_buf_4``, 3.5 fF,
``clk_dsm_pad_buf``) in the channel's first row, with the trunk buffer in
the second. The clock-slew script judges every pin from an input pad's
output on, and the repair's limit check sets aside only the clock pins,
their bond pads and the input pads' ``pad`` pins.

On the layout of commit 71257d2 (built here before the change):

.. code-block:: text

   clock-slew script as it was:
     slew_clk_dsm_ns   0.158 <= 0.200 ns  pass  slow/func u_lane0/clkbuf_leaf_23__00100_/A rise
   clock-slew script as it is now:
     slew_clk_dsm_ns   0.204 <= 0.200 ns  FAIL  slow/func u_pad_clk_dsm.u_cell/p2c fall, 1 of 16039 pins over
     slew_clk_host_ns  0.180 <= 0.200 ns  pass  slow/func u_pad_clk_host.u_cell/p2c fall
   post-route repair with the new board pins:
     FAULT: 1 pins over a slew or load limit, such as u_pad_clk_dsm.u_cell/p2c

2. The reset share
==================

The first layout with the pad buffer passed every stage, but the
``reset_share`` script failed on it:

.. code-block:: text

   top_reset_share_ns  4.093 <= 3.900 ns  FAIL  slow/shift u_lane3/rst_n

The placement stage printed the same figures as on commit 71257d2, whose
placement it repeats. From the clock tree on, the
repair's buffers on lane 3's reset select net differed: the net's three
buffers (``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_4``, 3.613 ns to
3.866 ns after the select) became four (two of ``sg13g2_buf_2`` and two of
``sg13g2_buf_4``, to 4.088 ns). Nothing in the layout's constraints bounded
that arrival: the chip's shift SDC bounds the whole path at 8 ns, and the
lane's view takes the rest far inside it.

The layout now reads the top's share from ``lane_shift.sdc`` (3.90 ns) and,
in shift mode from the clock tree stage on, bounds the arrival at each
lane's ``rst_n`` from ``rst_dsm_n`` to the share less 0.05 ns. The
post-route repair has a step of its own for it, at the slow corner in
shift mode, second after the setup step, that repairs setup alone. On the
layout of commit 71257d2, whose share read 3.875 ns, the bound stops the
repair stage's timing check (``FAULT: setup slack -0.025 ns at slow in
shift``).

Two versions of the step were tried before the one kept:

- With the cells' limits repaired in the step too, as in the func steps,
  it resized 202 cells and added 25 buffers for edge rates on nets into or
  over the blocks, which no limit asks for.
- As the last step but one, before the last hold step, it left after that
  hold step an SRAM data pin (``u_chan_buf2.u_sram.u_macro/A_DIN[22]``)
  over its slew limit at the slow corner, which stopped the stage.

3. Post-route repair
====================

The steps of the kept version, from the stage's reports (before is the
extracted input of a step, after the step's result on its global routes,
at the step's corner and mode; the shift setup slack includes the share
bound):

=========  =============  ==================  ==================  ===========  ==============
Step       Corner, mode   Setup before,       Hold before,        Endpoints    Cells added,
                          after (ns)          after (ns)          under hold   resized
                                                                  margin
=========  =============  ==================  ==================  ===========  ==============
setup      slow, func     0.331, 0.322        0.166, 0.149        0, 0         10, 8
reset      slow, shift    -0.235, 0.090       0.158, 0.114        0, 0         0, 5
shift      fast, shift    1.903, 1.796        0.023, 0.114        95, 0        178, 69
hold       fast, func     4.088, 3.464        -0.563, 0.077       8, 1         42, 8
limits     slow, func     -0.050, 0.050       0.345, 0.127        0, 0         32, 39
last hold  fast, func     3.537, 3.479        0.020, 0.114        19, 0        11, 28
=========  =============  ==================  ==================  ===========  ==============

Every step had 0 router markers, antenna violations and wiring faults.
On the final database the flow's own timing gives setup +0.07 ns and hold
+0.35 ns at the slow corner in func, +0.09 ns setup (the share bound) in
shift, and hold +0.11 ns at the fast corner in both modes, with no pin
over a slew or load limit but the board pins. The chip has 15,611 placed
cells (257,897 um2).

The trunk's routed latencies at the slow corner (``eco_slow_trunk.tsv``)
are 0.116 ns at the pad buffer's input, 0.277 ns at the trunk buffer's,
0.447 ns at the root buffer's and 0.591 ns at the four lane gates (limit
1.0 ns), and the lane clock ports take 0.975 to 1.006 ns (limit 3.4 ns).
The layout of commit 71257d2 took 0.456 ns at the gates and 0.865 ns at
the ports: the pad buffer adds about 0.14 ns to every ``clk_dsm`` sink.

4. Own scripts and power
========================

``make own-checks`` passed all nine scripts on the final layout:

.. code-block:: text

   clock_insertion: PASS  lane_port_ns 1.006 <= 3.400, lane_gate_ns 0.591 <= 1.000,
                          sink_ns 2.529 <= 5.900, host_input_ns 1.007 <= 1.200
   clock_skew: PASS       lane_port_spread_ns 0.031 <= 0.200, lane_skew_ns 0.347 <= 0.600,
                          chip_skew_ns 0.389 <= 0.800
   flat_timing: PASS      setup_wns_ns 0.047 >= 0.000, hold_wns_ns 0.113 >= 0.000,
                          setup_relation_ns 13.020 == 13.020, hold_relation_ns 0.000 == 0.000
   reset_share: PASS      top_reset_share_ns 3.760 <= 3.900
   power_ratio: PASS      idle_power_pct 5.674 <= 15.000
   tm2_spacing: PASS      tm2_wide_space_um 5.000 >= 5.000
   scan_shift: PASS       chain_mismatch_bits 0.000 <= 0.000
   clock_slew: PASS       slew_clk_dsm_ns 0.181 <= 0.200, slew_clk_host_ns 0.180 <= 0.200,
                          slew_clk_tx0_ns 1.892 <= 2.500 (and tx1 to tx3),
                          lane_slew_clk_dsm_ns 0.158 <= 0.200, lane_slew_clk_tx_ns 0.338 <= 0.500
   spares: PASS           every spare fault count 0

The reset share reads 3.760, 3.425, 3.383 and 3.751 ns at lanes 0 to 3.
The worst ``clk_dsm`` and ``clk_host`` pins are the input pads' outputs at
every corner (0.181, 0.114 and 0.073 ns for ``clk_dsm`` at the slow,
typical and fast corners).

``make chip-power`` gave, at the typical corner, 262.770 mW at full load
(173.292 mW in standard cells) and 9.981 mW idle at 153.6 MHz, and
210.300 mW and 7.989 mW at 122.88 MHz; ``u_lane0`` takes 45.923 mW and
36.746 mW, as on the layout of release 1.6.

5. Sign-off
===========

The lane's whole sign-off (lane_18) ran on its layout, which is byte-equal
in DEF and GDS to the one that a clean checkout of commit f0121bc builds,
in 46 minutes. The chip's whole sign-off with ``--record`` (chip_18) ran on
the layout of commit 0f39d12 in 44 minutes (``-j 4``):

.. code-block:: text

   SIGNOFF OPEN lane (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 2658 s
   OPEN  levels       0 of 1 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN chip (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

Both levels stand open on their rows of ``signoff/pending`` alone. The
lane's draw caught 25 of 30 (survivors 0, 5, 8, 23 and 34) and the chip's
25 of 30 (survivors 1, 6, 14, 16 and 25, control survivors 92, 95, 97 and
100), the survivors of release 1.6. Every other check passed, electrical,
DRC, LVS, gate-level simulation, equivalence, power and IR drop among
them. The sign-off command's electrical check passed on the layout of
commit 71257d2 too: it does not list the pad's output.

=====================================  ===============  ===============  ===============
Figure                                 Lane 18          Chip 17          Chip 18
=====================================  ===============  ===============  ===============
setup slack, worst mode and corner     +0.346 ns        +0.168 ns        +0.148 ns
hold slack, fast corner                +0.131 ns        +0.113 ns        +0.114 ns
static IR drop                         0.077%           1.072%           1.072%
power, workload run, typical           22.114 mW        149.154 mW       149.155 mW
cell area                              348,329 um2      261,903 um2      261,695 um2
wire length                            786,880 um       894,441 um       894,907 um
=====================================  ===============  ===============  ===============

The lane's figures equal those of lane_17. The chip's new figures are in
``runs/signoff.csv``.

The 122.88 MHz timing groups on the same chip layout
(``make chip-timing-122m88``) passed their slack, electrical, corner,
clock and exception checks, with setup +1.973 ns and hold +0.114 ns, and
failed ``sdc`` only on the 153.6 MHz grade's targets, as in run grade_2.
The lane's layout is unchanged, so its 122.88 MHz figures (+0.458 ns,
+0.131 ns) stand.

A clean checkout of commit f0121bc, built with ``make lane-gds lane-views``
and ``make chip-gds`` in 11.5 minutes with an empty home folder, gave the
same lane DEF and GDS and chip DEF, byte for byte, and a chip GDS equal to
this one in KLayout's layout comparison (its file differs in its header).
