..
   ===========================================================================
   lane_implementation.rst   Lane layout from outline to sign-off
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
cells. The derivation of the present netlist (synthesis stamp beginning
``2d51480e2137``, run release_1) is below.

==================================  ====================
Quantity                            Value
==================================  ====================
standard cells                      19,366
of them flops, at scan size         2,653
standard cell area                  336,456.9 um2
SRAM macros                         2
macro area                          98,977.0 um2
core area needed at 52%             837,372.9 um2
rows of 3.78 um                     198
sites of 0.48 um                    2,339
outline                             1,122.72 x 748.44 um
utilisation reached                 51.82%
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
``scan_in``, ``in_data``,           40.32 to 540.96, pitch 8.64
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

Where a TopMetal1 strap meets the Metal1 rail on the north edge, its via
stack lands on Metal4 in a pad 2.20 um wide, level with the pins. A pin
whose edge would come within 0.40 um of such a pad is moved along the edge,
away from the strap, to the nearest track that clears it. The five pins
moved off the 8.64 um pitch are listed below.

=================  ===============  ===============
Pin                Pitch (um)       Placed (um)
=================  ===============  ===============
``rst_n``          541.44           540.96
``cfg_data[0]``    429.12           427.68
``cfg_data[13]``   316.80           317.76
``in_data[2]``     239.04           238.56
``in_data[15]``    126.72           125.28
=================  ===============  ===============

4. Routing
==========

Signals may use Metal1 to Metal5. Tracks on these five layers follow the
cells' pin grid, 0.48 um in x and 0.42 um in y, and TopMetal1 keeps the
pitch of its layer definition for the supply straps. Metal5 is clear of
straps outside the SRAM strip. The router starts on Metal2, so Metal1
holds only the rails, the cells' own pins and the short wires into them.

The Metal1 rails on the north and south edges are centred on the die's
edge, as are the cells' own rails in the first and last rows, so Metal1
and the TopMetal1 straps above them reach 0.22 um past both edges. The
chip keeps its cells and wires on these layers clear of that margin.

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

8. Clock tree
=============

The six stage gates (``sg13g2_slgcp_1`` in ``u_lane_clocks``) and the
register that drives their enable are found by master name and by tracing
the gates' ``GATE`` pins back through buffers. They are placed in the top
row, centred under the clock port, with the register in the middle and the
gates alternating west and east of it, and are then fixed. Their places
are listed below (cell centres).

============================================  ===========  ==============
Instance                                      x (um)       From port (um)
============================================  ===========  ==============
``u_gate_shaper``                             531.12       30.48
``u_gate_hb2``                                539.28       22.32
``u_gate_cic``                                547.44       14.16
``u_lane_clocks.clock_enable``                560.64       0.96
enable buffer                                 570.72       9.12
``u_gate_hb1``                                575.76       14.16
``u_gate_nco``                                583.92       22.32
``u_gate_upmix``                              592.08       30.48
============================================  ===========  ==============

All eight lie in the row at y = 746.55 um, next to the clock port at
x = 561.60 um.

The tree below the port and the gates is built of ``sg13g2_buf_2`` to
``sg13g2_buf_16``. The kit's cells allow 8 loads on any output, clock pins
included, so sink clusters hold at most 8 pins. The skew bound given to the
tree builder is 0.30 ns, half the 0.6 ns limit, because the builder
otherwise trades skew for slack. The tree has 442 buffers in at most 8
levels. Of the 5.9 ns allowed from the chip's ``clk_dsm`` pin to any flop
or SRAM, the chip takes about 2.2 ns up to the lane's clock port, so the
lane's own insertion is held to 2.40 ns at every corner and its skew to
0.60 ns. The routed figures are listed below, from the lane's clock port to
every flop and SRAM clock pin with the port driven by ``sg13g2_buf_8``.
Spread is the range of late arrivals, and skew is the latest late arrival
against the earliest early one, with the 5% derates.

========  ============  ============  ============  ===========  ==========
Corner    Min (ns)      Mean (ns)     Max (ns)      Spread (ns)  Skew (ns)
========  ============  ============  ============  ===========  ==========
slow      0.924         1.141         1.192         0.268        0.384
typical   0.593         0.723         0.753         0.160        0.238
fast      0.402         0.486         0.504         0.101        0.155
========  ============  ============  ============  ===========  ==========

The earliest pins are the two SRAMs (0.93 and 0.92 ns at the slow
corner), whose read data then has the most time.

Once the tree is built, the constraints are read again with the tree
marked as built, so the port budgets count from the registers' mean clock
arrival. Setup and then hold are repaired with both the slow and the fast
corner loaded, to a setup margin of 0.05 ns and a hold margin of 0.10 ns.
The hold margin covers the difference between the repair's estimated
wires and the extracted layout at the fast corner.

Every port whose net reaches logic directly is given an ``sg13g2_buf_4``
beside its pin before the tree is built, so that the chip sees a known cell
at each switching port. The clock port is left to the tree. 63 ports take
a buffer.

9. Routing and fill
===================

Global routing runs on Metal2 to Metal5 with the capacity of each layer
cut by the shares below, which leave room for the pin access on the lower
layers.

============  ==========
Layer         Cut
============  ==========
Metal2        65%
Metal3        50%
Metal4        15%
Metal5        15%
============  ==========

The global route ends without overflow, at 19.9% of the capacity left
after the cuts, and timing is judged and repaired on its estimates before
detailed routing. Antenna violations are mended on the global routes with
``sg13g2_antennanp`` diodes and on the detailed routes with jumpers. The
gaps in the rows are then filled with ``sg13g2_fill_1`` to
``sg13g2_fill_8``. Decap cells are not used, because they break the kit's
Metal1 spacing rule beside some cells. The results are listed below.

==================================  ============
Item                                Value
==================================  ============
global route overflow               0
router markers                      0
antenna violations                  0
antenna diodes                      1
signal wire                         778,690 um
vias                                165,205
fill cells                          36,284
==================================  ============

The final database and DEF are written before any extraction, since
extraction drops the router's patches. The GDS merges the DEF with the
kit's standard-cell and SRAM layouts, and the SRAMs' empty bit-cell
placeholders are the only cells allowed to have no layout.

10. Views
=========

Each corner's parasitics and timing view are made in a session with only
that corner's libraries loaded, because a timing model written with
several corners takes the slow clock-to-output into every corner. The
timing views come from a copy of the functional constraints without the
port drivers, which would otherwise be counted into every arc. The
extraction rules are nominal, so the slow and fast parasitics scale the
extracted capacitance by 1.12 and 0.88. The views are listed below, all
in ``build/lane/views``.

=============================  =========================================
File                           Content
=============================  =========================================
``dsm_lane.lef``               abstract with pins and obstructions
``dsm_lane.v``                 final netlist, without fill cells
``dsm_lane_slow.lib``          timing view, 1.08 V, 125 C
``dsm_lane_typ.lib``           timing view, 1.20 V, 25 C
``dsm_lane_fast.lib``          timing view, 1.32 V, -40 C
``dsm_lane_<corner>.spef``     parasitics of each corner
``dsm_lane_<corner>.sdc``      constraints the views were written from
=============================  =========================================

11. Stage checks
================

Each stage stops with a non-zero exit on a fault and leaves no database
behind. The floorplan and placement stages stop on a constraint that
matches nothing and on any warning of the constraint check (an
unconstrained endpoint among them), the power grid and placement stages on
an unconnected supply, and the placement stage on an illegal placement.
Each of these was seen to stop a stage once, on a copy of the constraints
with ``tx_clk`` misspelt, on a copy without the output delays of
``scan_out`` and ``tx_clk``, on the placed lane with ``hb2`` moved into the
rows, and on the placed lane with one SRAM's ``VDD!`` pins cut.

The clock tree stage stops when it finds no clock gate, and on the
placement, constraint and supply checks above. The routing stage stops when
the global router's congestion report counts any overflowed gcell edge
against the real tracks, before and after repair, and when setup on the
repaired global routes misses by more than 0.16 ns (2% of the period) at
either corner. The router can take off-grid tracks on the upper layers
rather than fail, so its congestion report, not its exit, decides. After
detailed routing the stage stops on any marker of the router and on any
antenna violation. The GDS step stops on any cell without a layout other
than the SRAMs' empty bit-cell placeholders. The timing stage of each
corner stops where the lane's insertion exceeds 2.40 ns or its skew
0.60 ns.

Each of these was seen to stop a stage once with exit 1. The first route
ended with one marker (run lane_2). A copy of the settings with every
layer's capacity cut by 97% left 19,399 congested edges, and a slack floor
of +5.0 ns stopped the route at the slow corner's +0.770 ns. A copy of the
routing stage without the antenna cure left 12 violations. A copy of the
clock tree stage that looked for a master that does not exist found no
gate. A GDS merged without the SRAM layout named
``RM_IHPSG13_1P_256x32_c2_bm_bist`` as empty, and a skew limit of 0.10 ns
stopped the slow corner's timing at its 0.384 ns.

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

12. Results
===========

The results of the run of ``make lane-check-floorplan`` whose synthesis
stamp begins ``32aa737a64ed`` are listed below, with each stage's wall time
on 4 threads. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
and the clocks' uncertainty, on placement estimates of the wires and with
ideal clocks. The later stages follow in the second table.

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

The stages after placement, from ``make lane-gds lane-views``, are listed
below. Setup slack (WNS) is at the slow corner and hold slack at the fast
corner, with both corners in one session up to routing and one corner to a
session on the extracted layout. Areas are of the standard cells alone,
without fill.

==================  ==========  ===========  ===========  ===========  =========
Stage               Cells       Area (um2)   WNS (ns)     Hold (ns)    Wall time
==================  ==========  ===========  ===========  ===========  =========
clock tree          21,427      356,123.2    +0.746       +0.100       5 s
global route        21,427      356,123.2    +0.729       +0.040       included
route, repaired     21,572      357,106.6    +0.770       +0.101       5 s
extracted           21,573      357,112.0    +0.687       +0.063       2 s each
==================  ==========  ===========  ===========  ===========  =========

The tree adds 442 buffers, the ports 63 and hold repair 180 in all. The
worst setup path at the slow corner on the extracted layout runs from the
CIC's second integrator into the carry of its third. Sign-off's own
extraction gives that corner +1.116 ns.

13. Sign-off
============

The whole sign-off run on the routed lane (runs lane_4 and lane_5) ended
with the results below. Every check of the layout, its timing, its decks,
the bench, coverage and the gate-level runs passed.

==============================  =================
Figure                          Value
==============================  =================
setup slack, slow corner        +1.116 ns
hold slack, fast corner         +0.084 ns
clock latency, slow, mean       1.086 ns
clock skew                      0.095 ns
clock slew, typical             54.6 ps
port skew                       0.055 ns
static drop                     0.075% (0.90 mV)
power, typical                  24.39 mW
router markers, DRC, LVS        0, 0, clean
==============================  =================

The only check that fails is the mutant check over all modules, where the
chip testbench catches 25 of the 30 drawn mutants against the 26 needed.
The survivors lie in the lane's reset synchroniser, the stage gates'
enable register and the first halfband's clear, and none of them depends
on the layout. The item stands in ``signoff/pending`` until the bench
catches them.

The lane is tested through the chip testbench, which also holds the
channel buffers' two-port SRAM and the pad ring. The lane's sign-off
configuration therefore names ``RM_IHPSG13_2P_256x32_c2_bm_bist`` as a
macro and adds the I/O cells' Liberty files to each corner.
