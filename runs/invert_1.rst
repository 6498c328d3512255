..
   ===========================================================================
   invert_1.rst   Transmit-polarity ECO on the release 1.0 layouts
   ===========================================================================

==============================================
Run invert_1: transmit-polarity ECO, both levels
==============================================

Release 1.1 adds TX_CTRL (INVERT) to every lane as an ECO on the routed
databases of release 1.0 (plan, section 12, in ``eco/invert/spec.patch``).
The runs below were made on the working tree of commits 82686dd to
6df80db, with the released databases of run ``lane-eco`` 7516971155e3 and
``chip-eco`` 3c999cc1a946 in ``build/``. The ECO runs in the patched copy
``build/invert`` (``make invert-tree``).

1. Lane
=======

The edit adds 11 cells: the two scan flops ``u_lane_regs.shadow_invert``
and ``u_lane_regs.tx_invert`` (named as synthesis names them), the decode
of address 0x03 with the write strobe (``sg13g2_nor4_1``, ``nor2_1``,
``and4_1``, ``and2_1``), the boundary select (``nor2_1``, ``and2_1``), two
``mux2_1`` and the ``xor2_1`` on ``u_noise_shaper.bit_out``, which now
feeds the earlier-bit register and the pair's load gate through it. Every
cell took the place of fill cells whose widths added up to its own, 30
fill cells in all. The clock leaves with room were 216 and 286 um from
the two flops, so each flop got a leaf buffer (``sg13g2_buf_2``) on the
parent net of the nearest full leaf (``clknet_4_12__f_clk_dsm``,
``clknet_4_5__f_clk_dsm``, each at 7 loads before). Scan enable and reset
came from drivers 21 to 41 um away with room. The flops joined chain 0
after ``u_lane_regs.data[2]``, which is now 1,328 flops long.

The lines below are from the ECO's log.

.. code-block:: text

   eco: 35 of 2248 chip shapes are obstructions
   eco: 2 loads of u_noise_shaper.bit_out now take the complemented bit
   eco: leaf buffer eco_clock_leaf_shadow (sg13g2_buf_2) on clknet_4_12__f_clk_dsm, beside full clknet_leaf_45_clk_dsm
   eco: chain 0, after u_lane_regs.data[2]$_DFF_PN0_: shadow_invert, tx_invert, then u_lane_regs.shadow[60]$_DFFE_PN0P_
   eco: 13 cells added, 0 resized, 30 fill cells taken out under them (26)
   eco: repair_func repair added 0 buffers
   eco: repair_shift repair added 0 buffers
   invert_touch: PASS  1027 new lane shapes, none within spacing of the 2248 chip shapes over the lanes

Neither repair step added a cell. The paths through the new cells have
wide margins. At the slow corner the worst setup path is 5.87 ns
(``address[5]`` to ``shadow_invert``), and at the fast corner the worst
hold is 0.147 ns, the scan path from ``shadow_invert`` to ``tx_invert``.
The flow's timing of the final lane, from the views' extraction, is below.
Total negative slack was 0 in every row.

=====================  =============  =============
Lane, flow's timing    Release (ns)   ECO (ns)
=====================  =============  =============
setup, slow, func      +0.830         +0.830
setup, slow, shift     +15.604        +15.598
setup, fast, func      +3.245         +3.245
hold, slow, func       +0.349         +0.342
hold, typ, func        +0.209         +0.193
hold, fast, func       +0.105         +0.130
hold, fast, shift      +0.105         +0.130
=====================  =============  =============

Fast hold improved because the worst release path ran from
``u_noise_shaper.bit_out`` to the earlier-bit register, which the XOR now
lengthens. Sign-off (run lane_invert_2) read setup +1.199 ns and hold
+0.136 ns, as in release 1.0, and its frozen table gave the figures below.

==============  ======  ============================================
Figure          Value   Note
==============  ======  ============================================
cells_added     13      goal at most 40
cells_removed   0       fill cells taken out are not counted
cells_moved     0       goal 0
cells_resized   0
nets_rerouted   46
==============  ======  ============================================

2. What failed on the way
=========================

The first version made obstructions of every chip shape. The router then
left 10 spacing markers between lane pins (``scan_in[1]``,
``in_data[15]``, ``cfg_addr[7]`` and others) and the chip's own wires to
those pins. A margin of 0.5 um around each pin removed the markers, but
the chip ECO then found three Metal4 faults at the ``clk_dsm`` pin of
lanes 1 and 2: the router had moved the lane's ``clk_dsm`` wire to
within 0.175 um of the chip's clock branch there (lane 2), and onto it
(lane 1, mirrored), because the branch's shapes beside the pin were
obstructions of a net that is the pin's own. Chip wires of nets that join
a lane pin are now not obstructions, the ECO stops if any pin's net is
rerouted, and the touch check holds every new shape to the layer's
spacing from every chip wire, with no exception for a pin's net. 35 of
the 2,248 chip shapes over the lanes belong to other nets.

The repair steps first wrote databases in which 21 nets had no wires. The
global router takes the wires off every net that a repair edits, also
where the repair then undoes the edit, and detailed routing ran only when
a cell had been added. It now runs in every step, and the step stops on
any net of two or more pins without wires.

The first rework of the testbench took its time reference from the
lane's configuration port inside the design. The chip configuration's
gate simulation and mutation checks then could not build the bench
(``Can't find definition of 'u_lane0' in dotted scope/variable:
'dut.u_lane0'``, run chip_invert_2), since their netlists and mutated
designs have no such scope, and the sign-off command does not allow a
bench to reach inside the design. The reference now comes from the host
pins and the write queue's delivery bound (verification document, section
3.1), and both checks build and pass again.

The touch check was seen to fail on a chip overlay with one new lane
shape copied into it (``make lane-invert-touch-test``). The chip ECO's
stops were seen to fail on a Metal3 shape under a chip wire, a moved pin,
a missing pin and a changed DEF line.

3. Chip
=======

The chip's released layout of the repair stage was read from its DEF with
the ECO lane's abstract. The top's DEF written back equals the released
one line for line (322,218 lines), and the lanes' outlines, pins and pin
order equal release 1.0's. Timing of the top with the ECO lane's views is
equal to the release at every corner and mode, as listed below.

==========================  =============  =============
Chip top, flow's timing     Release (ns)   ECO (ns)
==========================  =============  =============
setup / hold, slow, func    +1.89 / +0.35  +1.89 / +0.35
setup / hold, slow, shift   +1.37 / +0.35  +1.37 / +0.35
setup / hold, fast, func    +5.70 / +0.12  +5.70 / +0.12
setup / hold, fast, shift   +5.38 / +0.12  +5.38 / +0.12
==========================  =============  =============

The GDS was merged again with the new lane GDS. The lane's GDS carries no
metal fill, and the chip's fill covers the whole die clear of every drawn
shape, so the merge makes the fill again over the lanes.

The own scripts on the ECO layouts (``make invert-checks``) all passed
with the release's figures: insertion 0.867 / 2.226 / 0.457 / 1.089 ns,
port spread 0.017 ns, skew 0.242 / 0.262 ns, flat setup +0.390 ns and hold
+0.116 ns with the ``tx`` relations 16.276 / 0 ns, clock slew 0.175 /
0.138 ns, idle power 4.869%, TopMetal2 spacing 5.000 um, and no scan
mismatch in chains of 1,545 to 1,554 flops. Full load draws 230.6 mW at
the typical corner (159.0 mW in standard cells), and idle 7.8 mW.

4. Sign-off
===========

The whole sign-off of the ECO lane (run lane_invert_2) gave ``SIGNOFF
PASS`` with 30 checks, and that of the chip with the ECO lane (run
chip_invert_1) gave ``SIGNOFF OPEN`` with 30 checks passed and the whole
design's mutation bar open (24 of 30). Both were recorded in
runs/signoff.csv. The frozen table of the chip passed all of its 21
items, with no cell added, removed, moved or resized and no net rerouted.
The clean-checkout run release_3 repeated both with the final testbench.

