..
   ===========================================================================
   lane_implementation.rst   Lane outline, macros, pins, grid and scan
   ===========================================================================

====================================
Hawksbill-DSM: Lane Implementation
====================================

The lane partition (``dsm_lane``) is hardened once and placed four times
around the chip's spine. Its outline is a 1.5:1 rectangle sized from the
synthesized netlist at 52% starting utilisation. The two halfband SRAMs
form a strip along the edge away from the spine, every pin lies on the
spine edge, and the power grid climbs from Metal1 rails to TopMetal1
straps, which carry the lane's supply pins. In the lane's own R0 frame the
spine edge is the north edge. Lanes 0 and 1 are placed mirrored about the
x axis, so the same north edge faces the spine there too.

1. Outline
==========

The outline is derived at the floorplan stage from the synthesized netlist.
Each flop is counted at the size of ``sg13g2_sdfrbp_1``, since the scan swap
replaces every flop before placement, and the two SRAMs count at their full
size. The needed core area is the sum divided by 0.52. The height is the
square root of that area over 1.5, rounded to whole rows of 3.78 um, and
the width is 1.5 times the height, rounded to whole sites of 0.48 um. The
core fills the die, because the chip's channels between lanes hold no lane
cells. The derivation of the present netlist is below.

==================================  ====================
Quantity                            Value
==================================  ====================
standard cells                      19,263
of them flops, at scan size         2,653
standard cell area                  335,901.7 um2
SRAM macros                         2
macro area                          98,977.0 um2
core area needed at 52%             836,305.2 um2
rows of 3.78 um                     198
sites of 0.48 um                    2,339
outline                             1,122.72 x 748.44 um
utilisation reached                 51.75%
aspect reached                      1.5001
==================================  ====================

The floorplan stage writes the same figures to
``build/lane/reports/outline.rpt`` at every run, so the outline follows the
netlist as the RTL grows.

2. Macros
=========

The two ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros are found by master name
and told apart by the ``hb1`` and ``hb2`` in their instance names. All of a
macro's signal pins lie on its lower edge, so both are turned MX, which puts
the pins on the upper edge, facing the lane's logic. The strip is centred
under the clock port, flush with the south edge, with ``hb1`` to the west of
``hb2`` in data-flow order. Their placement is listed below.

===========  ========================  ===============  ===========
Role         Instance                  Origin (um)      Orientation
===========  ========================  ===============  ===========
``hb1``      ``u_hb1.u_sram.u_macro``  134.88, 0.00     MX
``hb2``      ``u_hb2.u_sram.u_macro``  571.52, 0.00     MX
===========  ========================  ===============  ===========

Each macro is 416.64 by 118.78 um. The rows are cut around each macro with
a halo of 10 um, and the two macros stand 20 um apart, so the halos close
the gap between them and no cell is placed there. The placement puts the
read-data registers in the first rows above the pin edge, between 132 and
174 um, where the macro's slow clock-to-output leaves them little wire.

3. Pins
=======

Every signal pin is on Metal4 on the north edge, 0.20 um wide and 1.00 um
deep, on the 0.48 um track grid. The order of the pins is given below.

==================================  ======================================
Pins, west to east                  Place (um)
==================================  ======================================
``scan_in``, ``in_data``,           40.32 to 541.44, pitch 8.64
``in_carrier``, ``in_first``,
``in_valid``, ``cfg_data``,
``cfg_addr``, ``cfg_wr``,
``tx_phase``, ``scan_en``,
``test_mode``, ``rst_n``
``clk_dsm``                         561.60, 0.24 east of the middle
``scan_out``, ``tx_data``,          1,068.00 to 1,102.56, pitch 8.64
``tx_clk``
==================================  ======================================

The reset and the test controls sit next to the clock port, beside the
stage clock gates that they feed. The forwarded clock is the easternmost
pin, next to its data pins and the chip's east pads.

4. Routing
==========

Signals route on Metal1 to Metal5. Tracks on these five layers follow the
cells' pin grid, 0.48 um in x and 0.42 um in y, and TopMetal1 keeps the
pitch of its layer definition for the supply straps. Metal5 is clear of
straps outside the SRAM strip.

5. Power grid
=============

The grid has three layers, listed below. Both SRAM supplies (``VDD!`` for
the periphery and ``VDDARRAY!`` for the array) are joined to ``VDD`` and
``VSS!`` to ``VSS``.

============  ===================  =========  =========  ==========
Layer         Use                  Width      Pitch      Offset
============  ===================  =========  =========  ==========
Metal1        rails on every row   0.44 um    3.78 um    row edges
Metal5        straps over SRAMs    2.00 um    12.00 um   6.00 um
TopMetal1     straps, supply pins  2.20 um    75.60 um   13.60 um
============  ===================  =========  =========  ==========

The rails are joined to TopMetal1 by via stacks at every crossing. Metal5
runs parallel to the rails, so it carries straps only over the SRAMs, where
they cross every upright Metal4 supply pin of the macro, and they are
joined to TopMetal1 above. The SRAM periphery pins reach only a third of
the macro's height, which sets the short pitch. The supply pins are the
TopMetal1 straps alone, where the chip's TopMetal2 grid lands.

6. Scan
=======

Every flop is replaced by ``sg13g2_sdfrbp_1`` once the floorplan is made,
with its ``SCE`` pin on ``scan_en``. After the first global placement the
flops are ordered by location in columns of about 40 um, running north to
south and back from the west edge, so that the order ends at the north
edge. The order is cut into two equal pieces, and chain k runs from
``scan_in[k]`` to ``scan_out[k]``. The results are below.

===========================  ================================
Item                         Value
===========================  ================================
chain 0                      ``scan_in[0]`` to ``scan_out[0]``, 1,326 flops
chain 1                      ``scan_in[1]`` to ``scan_out[1]``, 1,327 flops
lockup latches               0
``scan_en`` buffers          381, in 3 levels
chain order                  ``build/lane/scan_chains.txt``
===========================  ================================

Flops are grouped by the clock root that their clock pin reaches through
buffers and clock gates, and a lockup latch (``sg13g2_dllrq_1`` on the
launching flop's clock) joins two flops of different roots. Every lane flop
reaches ``clk_dsm``, the gated stage clocks included, so no lockup is
needed. A flop whose only load is the data pin of another flop may be the
first stage of a synchroniser, and the stitch never ends a chain on such a
flop. The ``scan_en`` tree is built of ``sg13g2_buf_4`` with at most 8
loads each, clustered by location, and the tie cell behind the RTL's scan
outputs is removed when the chain ends take those ports.

7. Constraints
==============

The lane has two modes, ``func`` and ``shift``, with the clocks below.

===========  ======  ===========  ===========  ===========
Clock        Mode    Period (ns)  Setup unc.   Hold unc.
===========  ======  ===========  ===========  ===========
``clk_dsm``  func    8.138        0.25         0.05
``clk_tx``   func    16.276       0.50         0.05
``clk_dsm``  shift   40.0         0.25         0.05
===========  ======  ===========  ===========  ===========

``clk_tx`` is generated on ``tx_clk`` as ``clk_dsm`` divided by 2. The
``tx_data`` outputs are timed against it with a multicycle of 2 for setup
and 1 for hold, both from the start, which gives the setup relation of
16.276 ns and the hold relation of 0 ns. Each lane port's budget is listed
below. Budgets against ``clk_dsm`` count from the lane's mean clock
arrival.

=======================================  ======  ==============  =============
Ports                                    Mode    Max delay (ns)  Min delay (ns)
=======================================  ======  ==============  =============
inputs but clock, test_mode, scan_en     func    4.069           0.0
``scan_out``, ``tx_clk``                 func    4.069           0.0
``tx_data`` against ``clk_tx``           func    10.50           0.0
all inputs but the clock                 shift   20.0            0.0
all outputs                              shift   20.0            0.0
=======================================  ======  ==============  =============

The chip takes half the period on its side of each crossing, because every
lane input leaves a chip register and every lane output lands in a chip
register or an output multiplexer. The ``tx_data`` budget is the
receiver's 6.5 ns setup, up to 3.5 ns of the chip's hold delay at the slow
corner and 0.5 ns of route and pad mismatch. Inputs are driven by
``sg13g2_buf_4``, the clock by ``sg13g2_buf_8`` with a 0.20 ns input
transition, and every output carries 50 fF. ``test_mode`` and ``scan_en``
are held at 0 in ``func``, and ``test_mode`` at 1 in ``shift``, where
``scan_en`` is timed as an input. Cells and nets are derated by 5% early
and late in both modes.

8. Stage checks
===============

Each stage stops with a non-zero exit on a fault and leaves no database
behind. The floorplan and placement stages stop on a constraint that
matches nothing and on any warning of the constraint check (an
unconstrained endpoint among them), the power grid and placement stages on
an unconnected supply, and the placement stage on an illegal placement.
Each of these was seen to stop a stage once, on a copy of the constraints
with ``tx_clk`` misspelt, on a copy without the output delays of
``scan_out`` and ``tx_clk``, on the placed lane with ``hb2`` moved into the
rows, and on the placed lane with one SRAM's ``VDD!`` pins cut.

The placed lane is also held to the targets of this document by
``scripts/check_floorplan.py``, which reads the placed DEF, the
synthesized netlist, ``flow/lane/settings.tcl`` and the chain order. It
checks the starting utilisation (52% within 1 point), the aspect (1.5
within 1%), the macros' edge, order and orientation, the keep-outs around
the macros, the pin sides, the clock pin's place (within one track of the
middle), the outputs at the east end, the supply pins on TopMetal1, the
signal layers and tracks, and both scan chains traced pin to pin through
the DEF. It passed all 20 checks on the placed lane. On a copy of the DEF
with ``tx_clk`` moved to the east edge it ended with these lines and
exit 1:

.. code-block:: text

   FAIL  pins on north edge             64 of 65 signal pins ['tx_clk']
   19 passed, 1 failed

9. Results
==========

The results of the run of ``make lane-check-floorplan`` whose synthesis
stamp begins ``32aa737a64ed`` are listed below, with each stage's wall time
on 4 threads. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
and the clocks' uncertainty, on placement estimates of the wires and with
ideal clocks.

===================  ==========  ===========  ===========  ===========  =========
Stage                Cells       Area (um2)   WNS (ns)     TNS (ns)     Wall time
===================  ==========  ===========  ===========  ===========  =========
synthesis            19,265      391,469.8    met          met          4 s
floorplan and grid   19,263      434,878.7    n/a          n/a          1 s
placement, func      20,664      447,561.0    +0.763       0.000        3 s
placement, shift     20,664      447,561.0    +15.134      0.000        included
===================  ==========  ===========  ===========  ===========  =========

Areas include the two SRAMs. Synthesis judges its slack by its own estimate
of the layout. Placement adds 381 ``scan_en`` buffers, the repair buffers
and tie cells. Hold reads -0.56 ns at placement with ideal clocks and is
repaired after the clock tree. The synthesized and the placed netlists were
both proved equal to the RTL, with ``scan_en`` held at 0 and the scan
outputs removed from both sides. The six gated stage clocks count there as
several clocks, so that proof does not look for pulses on clocks and
resets. The clock gates are the kit's own cells, kept as instantiated. A
copy of the synthesized netlist with one ``sg13g2_nand2_1`` turned into a
``sg13g2_nor2_1`` was found not equivalent, with exit 1.
