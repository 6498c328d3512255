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

The outline is derived at the floorplan stage from the synthesized netlist
and the spare cells. Each flop is counted at the size of
``sg13g2_sdfrbp_1``, since the scan swap replaces every flop before
placement, the two SRAMs count at their full size, and the spare groups
(section 16.2) count at the number that the spare grid gives for the
outline. The needed core area is the sum divided by 0.52. The height is
the square root of that area over 1.5, rounded to whole rows of 3.78 um,
and the width is 1.5 times the height, rounded to whole sites of 0.48 um.
The spare count follows the outline, so the derivation is repeated until
the count settles, which takes two rounds. The core fills the die, because
the chip's channels between lanes hold no lane cells. The derivation of
release 1.4 (run lane_14) is below.

==================================  ====================
Quantity                            Value
==================================  ====================
standard cells                      16,352
of them flops, at scan size         2,655
standard cell area                  312,131.2 um2
SRAM macros                         2
macro area                          98,977.0 um2
spare groups, 12 cells each         30
spare cell area                     4,844.4 um2
core area needed at 52%             799,909.0 um2
rows of 3.78 um                     193
sites of 0.48 um                    2,280
outline                             1,094.40 x 729.54 um
utilisation reached                 52.10%
without the spare cells             51.49%
aspect reached                      1.5001
==================================  ====================

The floorplan stage writes the same figures to
``build/lane/reports/outline.rpt`` at every run, with the derived and the
frozen sites and rows. The settings freeze the outline derived above
(``lane_frozen_outline``), because the chip's floorplan and the lane's
abstract depend on it. Release 1.0 derived 2,339 sites by 198 rows from
its own netlist, and releases 1.1 to 1.3 kept that outline (section 15.1).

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
``hb1``      ``u_hb1.u_sram.u_macro``  120.48, 0.00     MX
``hb2``      ``u_hb2.u_sram.u_macro``  557.12, 0.00     MX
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
``scan_in``, ``in_data``,           25.92 to 527.04, pitch 8.64
``in_carrier``, ``in_first``,
``in_valid``, ``cfg_data``,
``cfg_addr``, ``cfg_wr``,
``tx_phase``, ``scan_en``,
``test_mode``, ``rst_n``
``clk_dsm``                         547.20, the middle
``scan_out``, ``tx_data``,          1,039.68 to 1,074.24, pitch 8.64
``tx_clk``
==================================  ======================================

The reset and the test controls sit next to the clock port, beside the
stage clock gates that they feed. The forwarded clock is the easternmost
pin, next to its data pins and the chip's east pads.

Where a TopMetal1 strap meets the Metal1 rail on the north edge, its via
stack lands on Metal4 in a pad 2.20 um wide, level with the pins. A pin
whose edge would come within 0.40 um of such a pad is moved along the edge,
away from the strap, to the nearest track that clears it. The five pins
moved off the 8.64 um pitch in release 1.4 are listed below.

=================  ===============  ===============
Pin                Pitch (um)       Placed (um)
=================  ===============  ===============
``cfg_addr[2]``    466.56           465.60
``cfg_data[7]``    354.24           355.68
``in_data[0]``     241.92           242.40
``in_data[9]``     164.16           163.20
``in_data[22]``    51.84            53.28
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

Every flop but the forwarded clock register (``u_tx_pack.tx_clk``) is
replaced by ``sg13g2_sdfrbp_1`` once the floorplan is made, with its
``SCE`` pin on ``scan_en``. The forwarded clock register stays a plain flop
outside the chains, so that ``tx_clk`` follows ``tx_phase`` while the
chains shift. After the first global placement the flops are ordered by
location in columns of about 40 um, running north to south and back from
the west edge, so that the order ends at the north edge. The order is cut
into two equal pieces, and chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Since release 1.2 the flops are first grouped by the
clock gate above them (section 15.3). The results of run ``lane-place``
b309434d5608, made before that change, are below.

===========================  ================================
Item                         Value
===========================  ================================
chain 0                      ``scan_in[0]`` to ``scan_out[0]``, 1,326 flops
chain 1                      ``scan_in[1]`` to ``scan_out[1]``, 1,326 flops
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
all inputs but the clock and ``rst_n``   shift   20.0            0.0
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

In shift mode the chip bounds reset assertion at 8 ns from its
``rst_dsm_n`` pin to every reset pin, and test mode takes every lane
register's reset straight from the lane's ``rst_n``. The lane therefore
bounds ``rst_n`` to every endpoint by a maximum delay of 8 ns less the
top's share, with no hold check, in place of a port budget. The share is
the falling arrival at each lane's ``rst_n`` from the ``rst_dsm_n`` pin,
through the input pad and the test-mode reset selects of the spine, at the
slow corner with the 5% late derate and the chip's 1.0 ns input
transition, read on the flat chip of run chip_14 (check
``reset_share``).

========  ====================  ====================
Lane      Release 1.3 (ns)      Release 1.4 (ns)
========  ====================  ====================
u_lane0   3.972                 3.810
u_lane1   4.139                 3.849
u_lane2   2.523                 3.623
u_lane3   2.861                 3.639
========  ====================  ====================

In release 1.3 the lanes' spread followed the spine's reset buffers, which
reached lanes 0 and 1 through the longer branch. While release 1.4 was laid
out, a chip whose lane reset selects were left to the placer read 5.200 ns
at ``u_lane0``, with the pad's net strung by repair back and forth along
the channel. The chip's placement now puts the four lane reset selects and
the top's reset synchroniser, the pad's only loads, in the root region
with the lane gates (Chip Floorplan, section 4), so the pad's net runs to
one place and each select's net leaves the root like a lane's clock
branch. The share is rounded up to a multiple of 0.05 ns with at least
0.02 ns to spare, 3.90 ns, so the lane keeps 4.10 ns. Release 1.3 rounded
4.139 ns up to 4.15 ns and kept 3.85 ns. The chip's layout reads the
share from ``lane_shift.sdc`` and holds the four arrivals to it less
0.05 ns in shift mode, with a setup repair step of its own in the
post-route repair (Chip Floorplan, section 7). The
``reset_share`` check of every sign-off run reads the four arrivals again
on the final chip and fails above the share that ``lane_shift.sdc``
states.

8. Clock tree
=============

The six stage gates (``sg13g2_slgcp_1`` in ``u_lane_clocks``) are found
by master name and told from the load-enable gates of release 1.2 by their
instance names (``u_lane_clocks.*``). The register that drives their
enable is found by tracing the gates' ``GATE`` pins back through buffers.
They are placed in the top row, centred under the clock port, with the
register in the middle and the gates alternating west and east of it, and
are then fixed. Their places
in run ``lane-cts`` be86b8af6cfc are listed below (cell centres).

============================================  ===========  ==============
Instance                                      x (um)       From port (um)
============================================  ===========  ==============
``u_gate_shaper``                             531.12       30.48
``u_gate_hb2``                                539.28       22.32
``u_gate_cic``                                547.44       14.16
enable buffer                                 552.48       9.12
``u_lane_clocks.clock_enable``                562.56       0.96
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
otherwise trades skew for slack. In release 1.0 the slew at the sinks was
bounded to 0.20 ns, the transition limit that the lane's constraints set
on the ``clk_dsm`` clock paths, and release 1.2 aims at 0.15 ns
(section 15.2). A sink with a slower edge acts later, and the
SRAMs' hold time grows by about 0.9 ns per ns of clock edge, so the limit
holds the spread of edges to the share of the skew limit left for it
(Implementation Plan, section 6.5). The tree has 437 buffers in at most
7 levels, and the largest slew that the builder reports at a register is
0.151 ns (run ``lane-cts`` be86b8af6cfc).

Of the 5.9 ns allowed from the chip's ``clk_dsm`` pin to any flop or SRAM,
the chip takes about 2.2 ns up to the lane's clock port, so the lane's own
insertion is held to 2.40 ns at every corner and its skew to 0.60 ns. The
figures of the final layout (run ``lane-views`` 9720d7b4dac2) are listed
below, from the lane's clock port to every flop and SRAM clock pin with the
port driven by ``sg13g2_buf_8``.
Spread is the range of late arrivals, and skew is the latest late arrival
against the earliest early one, with the 5% derates.

========  ============  ============  ============  ===========  ==========
Corner    Min (ns)      Mean (ns)     Max (ns)      Spread (ns)  Skew (ns)
========  ============  ============  ============  ===========  ==========
slow      0.943         1.153         1.185         0.242        0.360
typical   0.605         0.731         0.751         0.146        0.225
fast      0.409         0.490         0.505         0.096        0.151
========  ============  ============  ============  ===========  ==========

The earliest pins are the two SRAMs (0.95 and 0.94 ns at the slow
corner), whose read data then has the most time.

Once the tree is built, the constraints are read again with the tree marked
as built, so the port budgets count from the registers' mean clock arrival.
Setup and then hold are repaired with both the slow and the fast corner
loaded, to a setup margin of 0.05 ns and a hold margin of 0.10 ns. The hold
margin covers the difference between the repair's estimated wires and the
extracted layout at the fast corner. The post-route repair (section 10)
mends the endpoints that it leaves under the margin. Since release 1.2
every repair step also times the scan paths (section 15.4).

Every port whose net reaches logic directly is given an ``sg13g2_buf_4``
beside its pin before the tree is built, so that the chip sees a known cell
at each switching port. The clock port is left to the tree. 62 ports take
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
Metal1 spacing rule beside some cells. The results of run ``lane-route``
886a4f1d8694 are listed below.

==================================  ============
Item                                Value
==================================  ============
global route overflow               0
router markers                      0
antenna violations                  0
antenna diodes                      1
signal wire                         783,883 um
vias                                166,112
fill cells                          36,487
==================================  ============

The routed database is written before any extraction, since extraction
drops the router's patches. The GDS merges the final DEF with the
kit's standard-cell and SRAM layouts, and the SRAMs' empty bit-cell
placeholders are the only cells allowed to have no layout.

10. Post-route repair
=====================

The routing stage repairs timing on the global routes' estimates. Hold at
the fast corner comes out lower on the extracted layout, below the margin
at some endpoints, so the routed lane is repaired once more on its own
parasitics. The routed database is extracted in a session of its own, since
extraction drops the router's patches, and the nominal capacitance is
scaled to each corner as for the views. The repair session loads the slow
and fast corners with the functional constraints and propagated clocks.
Setup is repaired to the 0.05 ns margin and then hold to the 0.10 ns margin
of the earlier stages.

Fill is taken out first, so that new cells find room beside their loads.
Only the cells that the repair added or resized are legalised, and every
other cell keeps its place. The nets that the repair touched lose their
wires and are routed again by incremental global and detailed routing,
after fill is put back. The stage stops on an overflow of the global route,
on any router marker or antenna violation, and on a supply net that is not
connected. The final database and DEF are written from its result.

In run ``lane-eco`` 05b724dfdef1 the extracted routed lane had no violation
but 41 hold endpoints under the margin at the fast corner, the worst at
0.081 ns on a data input of the ``hb2`` SRAM (``A_DIN[11]``). The others
are SRAM data and address inputs, sample registers of ``u_lane_regs``, scan
inputs of datapath flops and the ``tx_clk`` port. The repair added 365
cells and resized 35, and 69 nets were routed again. The slacks are
compared below. Routed is the extracted layout that the repair reads,
repaired is the repaired layout on the estimates of its global route, and
final is the extracted final layout as timed by run ``lane-views``
9720d7b4dac2 in ``func`` mode.

=====================================  ===========  ===========  ============
Figure                                 Routed       Repaired     Final
=====================================  ===========  ===========  ============
setup slack, slow corner               +0.850 ns    +0.937 ns    +0.830 ns
hold slack, slow corner                +0.228 ns    +0.248 ns    +0.349 ns
setup slack, fast corner               +3.246 ns    +3.218 ns    +3.245 ns
hold slack, fast corner                +0.081 ns    +0.083 ns    +0.105 ns
fast hold endpoints under 0.10 ns      41           2            not counted
=====================================  ===========  ===========  ============

The repaired figures are estimates, and the extracted final layout keeps
0.105 ns of hold at the fast corner. Its slow setup slack is 0.02 ns below
the routed figure and 0.78 ns above the margin. The rerouted lane has
786,447 um of signal wire, 167,404 vias and 36,404 fill cells, and the one
antenna violation of its detailed route was mended with a jumper.

11. Views
==========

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

12. Stage checks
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

The clock tree stage stops when no clock gate matches the stage gates'
names, and on the placement, constraint and supply checks above. The
routing stage stops when the global router's congestion report counts any
overflowed gcell edge against the real tracks, before and after repair, and
when setup on the repaired global routes misses by more than 0.16 ns (2% of
the period) at either corner. The router can take off-grid tracks on the
upper layers rather than fail, so its congestion report, not its exit,
decides. After detailed routing the stage stops on any marker of the router
and on any antenna violation. The GDS step stops on any cell without a
layout other than the SRAMs' empty bit-cell placeholders. The timing stage
of each corner and mode stops on any setup or hold violation, and where the
lane's insertion exceeds 2.40 ns or its skew 0.60 ns.

Each of these was seen to stop a stage once with exit 1. The first route
ended with one marker (run lane_2). A copy of the settings with every
layer's capacity cut by 97% left 19,399 congested edges, and a slack floor
of +5.0 ns stopped the route at the slow corner's +0.770 ns. A copy of the
routing stage without the antenna cure left 12 violations. A copy of the
clock tree stage that looked for a master that does not exist found no
gate. A GDS merged without the SRAM layout named
``RM_IHPSG13_1P_256x32_c2_bm_bist`` as empty, and a skew limit of 0.10 ns
stopped the slow corner's timing at its 0.384 ns.

The post-route repair stage stops on the routing stage's checks after its
incremental route (overflow, router markers, antenna violations) and on an
unconnected supply, and they passed on the present layout (runs
``lane-eco`` 05b724dfdef1 and ``lane-views`` 9720d7b4dac2). The timing
stage's stop on a violation was seen to fail on a copy of the functional
SDC with a 7.0 ns ``clk_dsm`` period (setup slack -0.308 ns at the slow
corner). The repair's routing checks are those of the routing stage and
were not damaged again.

The placed lane is also held to the targets of this document by
``scripts/check_floorplan.py``, which reads the placed DEF, the synthesized
netlist, ``flow/lane/settings.tcl`` and the chain order. It checks the
outline and its starting utilisation. Where the settings freeze the
outline, the placed outline must equal it exactly and start at most at 53%,
and otherwise the utilisation must be 52% within 1 point. It also checks
the aspect (1.5 within 1%), the macros' edge, order and orientation, the
keep-outs around the macros, the pin sides, the clock pin's place (within
one track of the middle), the outputs at the east end, the supply pins on
TopMetal1, the signal layers and tracks, and both scan chains traced pin to
pin through the DEF. It passed all 20 checks on the placed lane of run
``lane-place`` b309434d5608. On a copy of the DEF with ``tx_clk`` moved to
the east edge it ended with these lines and exit 1:

.. code-block:: text

   FAIL  pins on north edge             64 of 65 signal pins ['tx_clk']
   19 passed, 1 failed

With the frozen outline it makes 21 checks, and all of them passed on the
placed lane of run lane_10. On a copy of the settings that froze the
outline at 2,340 sites it ended with these lines and exit 1:

.. code-block:: text

   FAIL  frozen outline                 1122.72 x 748.44 um, frozen 1123.20 x 748.44 um
   20 passed, 1 failed

Since release 1.4 the check counts the starting utilisation from the
synthesized cells and SRAMs, flops at scan size, and the spare cells of
the placed lane, and holds it at 52% within half a point. The buffers,
ties and latches that placement adds come after the start and are not
counted. It also holds the spare groups to the grid that the settings
give (section 16.2): their count, mix, ties, open outputs, fixed and
abutted placement, and each flip-flop's clock on the clock port without
a gate between. It makes 29 checks, and all of them passed on the placed
lane of run lane_14. On release 1.3's placed lane (run release_5) it
ended with exit 1 and these lines:

.. code-block:: text

   FAIL  frozen outline                 1122.72 x 748.44 um, frozen 1094.40 x 729.54 um
   FAIL  start utilisation              0.4892 of 1122.72 x 748.44 um with 0.0 um2 of spares, target 0.52 +/- 0.005
   FAIL  spare groups                   0 groups, the grid gives 30
   FAIL  spares on grid                 0 groups at a grid point, 30 points without a group []
   25 passed, 4 failed

On a copy of run lane_14's placed DEF without its spare cells it failed
the start utilisation (0.5149), the group count and the grid, and on a
copy with the spares' placement status changed from FIXED to PLACED it
failed the fixed placement and the grid.

13. Results
===========

The stages up to placement are listed below, from runs ``lane-synth``
2fd72d76c245, ``lane-floorplan`` 60d6fd885aad and ``lane-place``
b309434d5608. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
and the clocks' uncertainty, on placement estimates of the wires and with
ideal clocks. Areas are of the standard cells alone, to which the two
SRAMs add 98,977.0 um2.

===================  ==========  ===========  ===========  ===========
Stage                Cells       Area (um2)   WNS (ns)     TNS (ns)
===================  ==========  ===========  ===========  ===========
synthesis            19,366      293,048.6    +0.09        met
floorplan and grid   19,366      336,456.9    n/a          n/a
placement, func      20,720      349,103.3    +0.878       0.000
placement, shift     20,720      349,103.3    +15.682      0.000
===================  ==========  ===========  ===========  ===========

Synthesis judges its slack by its own estimate of the layout. The floorplan
counts every flop at its scan size. Placement adds 381 ``scan_en`` buffers,
the repair buffers and tie cells. Hold reads -0.55 ns at placement with
ideal clocks and is repaired after the clock tree. The synthesized netlist
of this run was proved equal to the RTL, and so was the placed netlist of
an earlier placement from the same synthesized netlist, with ``scan_en``
held at 0 and the scan outputs removed from both sides. The present placed
netlist has not been proved. The six gated stage clocks count there as
several clocks, so that proof does not look for pulses on clocks and
resets. The clock gates are the kit's own cells, kept as instantiated. A
copy of the synthesized netlist with one ``sg13g2_nand2_1`` turned into a
``sg13g2_nor2_1`` was found not equivalent, with exit 1.

The stages after placement are listed below, from runs ``lane-cts``
be86b8af6cfc, ``lane-route`` 886a4f1d8694, ``lane-eco`` 05b724dfdef1 and
``lane-views`` 9720d7b4dac2. Setup slack (WNS) is at the slow corner and
hold slack at the fast corner, with both corners in one session up to the
post-route repair and one corner to a session on the final layout. Areas
are of the standard cells alone, without fill.

=========================  ==========  ===========  ===========  ===========
Stage                      Cells       Area (um2)   WNS (ns)     Hold (ns)
=========================  ==========  ===========  ===========  ===========
clock tree                 21,744      356,589.5    +0.790       +0.100
global route               21,744      356,589.5    +0.747       +0.041
route, repaired            21,877      357,362.4    +0.942       +0.100
route, extracted           21,877      357,362.4    +0.850       +0.081
post-route repair, final   22,243      360,056.8    +0.830       +0.105
=========================  ==========  ===========  ===========  ===========

The tree adds 437 buffers and the ports 62. Hold repair adds 177 buffers
up to routing and the post-route repair 365 more. The final layout is
timed at each corner in both modes, as listed below (run ``lane-views``
9720d7b4dac2).

=========  ======  ============  ===========
Corner     Mode    Setup (ns)    Hold (ns)
=========  ======  ============  ===========
slow       func    +0.830        +0.349
slow       shift   +15.604       +0.349
typical    func    +2.878        +0.209
typical    shift   +17.220       +0.222
fast       func    +3.245        +0.105
fast       shift   +18.153       +0.105
=========  ======  ============  ===========

The worst setup path at the slow corner runs through the multiplier of
``hb2``, from an operand register into the product register. The worst
hold at the fast corner is at ``scan_out[1]``, behind the last flop of
chain 1.

14. Sign-off
============

The whole sign-off run on the routed lane (runs lane_4 and lane_5), made
before the post-route repair stage was added, ended with the results below.
Every check of the layout, its timing, its decks, the bench, coverage and
the gate-level runs passed.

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

15. Release 1.2
===============

Release 1.2 clocks 1,906 of the lane's registers through 49 load-enable
clock gates (Implementation Plan, section 13). The layout keeps release
1.0's outline, macros, pins and power grid, and the stages change as
described below. The figures are those of run lane_12 (commit 12b1093),
from synthesis to the views. The final layout of release 1.2, run lane_13,
differs from it in the reset tree alone (section 15.8).

15.1 Outline
------------

Releases 1.2 and 1.3 kept release 1.0's outline, 2,339 sites by 198 rows
(``lane_frozen_outline``), because the chip's floorplan and the lane's
abstract depend on it. The gated netlist is smaller than release
1.0's, so it starts below the 52% target in that outline, as derived
below.

==================================  ====================
Quantity                            Value
==================================  ====================
standard cells                      16,352
of them flops, at scan size         2,655
standard cell area                  312,131.2 um2
macro area                          98,977.0 um2
outline                             1,122.72 x 748.44 um
utilisation in the outline          48.92%
==================================  ====================

The floorplan check of section 12 then held the placed lane to this
outline exactly and to a starting utilisation of at most 53%. Release 1.4
derives the outline again (section 16).

15.2 Clock gates and tree
-------------------------

The stage gates and their enable register stay in the top row at the
clock port, placed as in section 8. Each load-enable gate is moved, before
the tree is built, to the centre of the clock pins that it drives through
buffers, and legalised there, so the clock it gates travels a short way
to its registers. The tree builder then builds a tree below every gate.
It aims at a transition of 0.15 ns at every buffer and sink, 0.05 ns under
the 0.20 ns limit of the constraints, which leaves room for the routed
wires and for the single drive strength of the kit's gate. The skew bound
stays at 0.30 ns.

The root buffer of each clock net is ``sg13g2_buf_8``
(``lane_clock_root_buffer``). The first two attempts used
``sg13g2_buf_16``, but most roots now sit below a gate that seldom opens.
The tree has 523 buffers in at most 10 levels, 333 of them below the
load-enable gates. The places of all 55 gates and their clock arrivals are
given in the Trunk Plan (section 6).

The lane's insertion from its clock port to every flop and SRAM clock pin
is listed below, with the port driven by ``sg13g2_buf_8`` and the 5%
derates, as in section 8.

========  ============  ============  ============  ===========  ==========
Corner    Min (ns)      Mean (ns)     Max (ns)      Spread (ns)  Skew (ns)
========  ============  ============  ============  ===========  ==========
slow      1.253         1.531         1.599         0.347        0.492
typical   0.778         0.960         1.008         0.230        0.324
fast      0.512         0.636         0.672         0.160        0.223
========  ============  ============  ============  ===========  ==========

With the smaller roots the tree is 0.16 ns deeper at the slow corner than
in run lane_10 (1.436 ns), and its skew 0.03 ns larger, both inside the
lane's 2.40 ns and 0.60 ns. The earliest pins are still the two SRAMs
(1.253 and 1.289 ns at the slow corner).

15.3 Scan chains
----------------

In shift mode a gate's delay is skew between the two ends of a hop. The
stitch therefore groups the flops by the clock gate whose output reaches
their clock pin through buffers, with the flops on the ungated lane clock
as one more group. The groups follow each other in the serpentine order of
their centres, and each group is in serpentine order itself
(``lane_scan_gate_groups``). The order is then cut into two chains as
before.

Run lane_12 has two chains of 1,327 flops, no lockup latch and 388
``scan_en`` buffers in 3 levels. Each of the 56 groups is one unbroken
stretch of the order, and one of them (below ``u_hb2.u_gate_job``) is
split where the order is cut. Chain 0 passes from one gated branch to
another 23 times and chain 1 32 times.

15.4 Hold in both modes
-----------------------

Every repair step after placement (the clock tree, the global route and
the post-route repair) reads the functional constraints and then frees
``scan_en``. Its constant is removed and it takes an input delay of half
the ``clk_dsm`` period from the registers' mean clock arrival, the same
share of the period that the shift constraints give it, with a minimum of
0 ns. The chains' hops are then timed on the same tree as the functional
paths. Hold does not depend on the period, so one hold repair at the fast
corner covers both modes. The final layout keeps +0.112 ns of hold at the
fast corner in both modes (section 15.7).

15.5 Downsizing
---------------

After setup repair on the global routes, every cell with setup slack to
spare is made smaller where it keeps 0.05 ns of setup slack
(``lane_recover_power`` 100, ``lane_recover_margin``). The first two
attempts kept 0.20 ns. Design rules are then repaired again, and hold
last. In run lane_12 the step took the slow corner's setup slack from
+0.941 ns to +0.230 ns and the standard cell area from 335,667.6 to
334,633.4 um2, with 38 cells more from the repairs around it. The
extracted routed layout came out 0.075 ns slower than that estimate, at
+0.155 ns.

The buffers of the reset tree and of the ``scan_en`` tree keep their sizes
through the step (``lane_kept_trees``), 1,040 of them in run lane_12. The
chip times the lane's reset from its reset pin in shift mode against an
8 ns budget that the lane's own constraints do not carry. In run lane_10
the downsized reset tree became a chain of ``sg13g2_buf_1`` 5.1 ns long,
and flat chip setup in shift mode was -1.032 ns.

15.6 Routed clock transitions
-----------------------------

The views stage measures the worst transition at every pin of the
``clk_dsm`` network, buffers, gates and sinks alike, at each corner. It
writes the ten worst pins to ``views_clock_slew_CORNER.rpt`` and stops
before the Liberty view of that corner when any pin is over the 0.20 ns
limit (``lane_clock_slew_limit``). The results of run lane_12 are listed
below.

========  ======  ==========  ==========
Corner    Pins    Worst (ns)  Over 0.20
========  ======  ==========  ==========
slow      3,813   0.141       0
typical   3,813   0.089       0
fast      3,813   0.058       0
========  ======  ==========  ==========

The worst pins at the slow corner are the inputs of the buffers that one
``sg13g2_buf_8`` drives in the tree below the noise shaper's stage gate.
In run lane_10, with ``sg13g2_buf_16`` roots, the worst pin was 0.179 ns.
With the limit set to 0.15 ns on that layout the stage stopped with 43
pins over and wrote no Liberty view.

The views stage also writes ``views_gates_CORNER.rpt``, which lists every
clock gate with its place, the flop and SRAM clock pins below it and the
arrivals at the gate and at those pins.

15.7 Results
------------

The stages after placement are listed below. Setup slack is at the slow
corner and hold slack at the fast corner, with both corners in one session
up to the post-route repair. Areas are of the standard cells alone,
without fill.

=========================  ==========  ===========  ===========  ===========
Stage                      Cells       Area (um2)   WNS (ns)     Hold (ns)
=========================  ==========  ===========  ===========  ===========
clock tree                 18,623      335,667.6    +0.969       +0.100
global route               18,623      335,667.6    +0.941       +0.052
route, repaired            18,661      334,633.4    +0.230       +0.100
route, extracted           18,661      334,633.4    +0.155       +0.077
post-route repair, final   18,906      336,444.2    +0.160       +0.112
=========================  ==========  ===========  ===========  ===========

The extracted routed lane had 39 hold endpoints under the 0.10 ns margin
at the fast corner. The post-route repair added 245 hold buffers, resized
48 cells and routed 95 nets again, with no router marker. Its own estimate
gave +0.107 ns at the fast corner and +0.235 ns of setup at the slow
corner. The final layout is timed at each corner in both modes, one corner
to a session, as listed below.

=========  ======  ============  ===========
Corner     Mode    Setup (ns)    Hold (ns)
=========  ======  ============  ===========
slow       func    +0.160        +0.309
slow       shift   +14.807       +0.309
typical    func    +2.896        +0.193
typical    shift   +16.728       +0.193
fast       func    +3.256        +0.112
fast       shift   +17.819       +0.112
=========  ======  ============  ===========

Setup at the slow corner is 0.67 ns below release 1.0's, mostly given up
to the downsizing, and hold at the fast corner is 0.007 ns above it.

15.8 Reset tree
---------------

With the layout of run lane_12, flat chip timing in shift mode failed
again, at -0.630 ns: synthesis's buffers behind the reset select had been
strung by repair into a chain of nine ``sg13g2_buf_1``, 4.35 ns from the
select to the farthest reset pin at the slow corner. The placement stage
now takes those buffers out and builds the reset tree the way it builds
the ``scan_en`` tree, of ``sg13g2_buf_4`` at the kit's fanout of 8, and
every timing repair step leaves the tree's nets alone
(``lane_reset_root``). In run lane_13 the tree holds 380 buffers in three
levels, 2.55 ns from the select to the farthest reset pin, and flat chip
setup in shift mode is +0.117 ns.

The final layout's figures are listed below.

===================================  ====================
Figure                               Run lane_13
===================================  ====================
post-route setup, slow (flow)        +0.151 ns
post-route hold, fast (flow)         +0.116 ns
worst clock pin, slow / typ / fast   0.169 / 0.111 / 0.074 ns
sign-off setup / hold                +0.570 / +0.129 ns
sign-off lane power                  17.303 mW
===================================  ====================

16. Release 1.4
===============

Release 1.4 keeps the RTL, the constraints' budgets and the flow of
release 1.3. The outline is derived again at 52% with spare cells counted
(section 1), and the lane carries 30 groups of spare cells. The SRAM
strip, pin sides, pin order and layers are those of release 1.3 on the
new edges (sections 2 and 3).

16.1 Outline
------------

The outline before and after is compared below.

==================================  ====================  ====================
Figure                              Release 1.3           Release 1.4
==================================  ====================  ====================
sites by rows                       2,339 by 198          2,280 by 193
outline                             1,122.72 x 748.44 um  1,094.40 x 729.54 um
die area                            840,288.6 um2         798,408.6 um2
starting utilisation                48.92%                52.10%
of it, spare cells                  none                  0.61 points
==================================  ====================  ====================

The die area of 798,408.6 um2 is a goal of the lane's sign-off
configuration, under the ceiling of the limits file.

16.2 Spare cells
----------------

A spare group holds one cell of each kind listed below, abutted in one
row, with one ``sg13g2_tiehi`` and two ``sg13g2_tielo`` for their inputs.
The mix covers the fixes that this logic would most likely need: an
inversion or a buffer on a long net, a two-input gate, an and-or term, a
select, a parity or polarity term, and one register. The group is 42.72 um
long and 161.5 um2 in area.

=====================  ==================================================
Cell                   Inputs
=====================  ==================================================
``sg13g2_dfrbp_1``     D low, RESET_B high, CLK on the clock tree
``sg13g2_inv_1``       A low
``sg13g2_inv_4``       A low
``sg13g2_buf_4``       A low
``sg13g2_nand2_1``     A, B low
``sg13g2_nor2_1``      A, B low
``sg13g2_a21oi_1``     A1, A2, B1 low
``sg13g2_mux2_1``      A0, A1, S low
``sg13g2_xor2_1``      A, B low
=====================  ==================================================

A tie drives at most 8 inputs, the kit's fanout limit, and every output is
left open. The groups stand at the points of a grid over the core, 7
columns 156.3 um apart and 5 rows 145.9 um apart, less the 5 points whose
group would touch the SRAM strip or its 10 um halo, which leaves 30 groups
and 360 cells, 2.0% of the placed lane's cells. On the final layout of
run lane_14 no register is more than 112 um from the middle of a group.

The placement stage inserts the groups before global placement, fixes
them and marks the combinational cells, the ties and the tie nets
dont_touch, so that repair and resizing leave them alone. The flip-flops
are plain ``sg13g2_dfrbp_1``, which the scan swap has already passed, so
scan stitching leaves them out. Their clock pins join the net of the
``clk_dsm`` port, so the tree builder takes them in as sinks of the
ungated clock, counted in fanout, slew and skew, and they are marked
dont_touch once the tree is built. The equivalence proof of the placed
netlist against the RTL passes with them (``lane-equiv``). The spare map
of the final layout is written by ``make spare-maps`` and handed off
(Integration Notes, section 10).

16.3 Results
------------

The stages after placement are listed below, from run lane_14, with the
same conventions as section 15.7.

=========================  ==========  ===========  ===========  ===========
Stage                      Cells       Area (um2)   WNS (ns)     Hold (ns)
=========================  ==========  ===========  ===========  ===========
placement                  18,053      332,829.9    +0.637       -0.570
clock tree                 18,914      342,018.0    +0.970       +0.100
global route               18,914      342,018.0    +0.975       +0.059
route, repaired            19,024      340,811.5    +0.162       +0.100
route, extracted           19,024      340,811.5    +0.079       +0.058
post-route repair, final   19,409      343,661.9    +0.134       +0.123
=========================  ==========  ===========  ===========  ===========

The extracted routed lane had 50 hold endpoints under the 0.10 ns margin
at the fast corner, and the post-route repair added 385 cells, resized 51
and routed 102 nets again, with no router marker. The final layout, timed
by the flow one corner to a session, gave the figures below.

=========  ======  ============  ===========
Corner     Mode    Setup (ns)    Hold (ns)
=========  ======  ============  ===========
slow       func    +0.081        +0.349
slow       shift   +1.273        +0.349
typical    func    +2.970        +0.214
typical    shift   +2.581        +0.214
fast       func    +3.265        +0.124
fast       shift   +2.569        +0.124
=========  ======  ============  ===========

The sign-off figures of release 1.3 (run release_5) and release 1.4 (run
lane_15, the whole sign-off of the lane with ``--record``) are compared
below.

===================================  ===============  ===============
Figure                               Release 1.3      Release 1.4
===================================  ===============  ===============
placed cells                         18,941           19,409
cell area                            337,102.8 um2    343,661.9 um2
utilisation (placed cells)           51.90%           55.44%
wire length                          765,350 um       773,910 um
setup, slow, ``func``                +0.570 ns        +0.544 ns
setup, slow, ``shift``               +0.325 ns        +0.813 ns
hold, fast                           +0.129 ns        +0.130 ns
clock latency, slow                  1.339 ns         1.390 ns
clock skew                           0.157 ns         0.118 ns
clock slew, worst                    72.2 ps          71.7 ps
lane power (goal at most 19.0 mW)    17.302 mW        17.695 mW
IR drop                              0.051%           0.055%
===================================  ===============  ===============

The lane's power rose by 0.39 mW (2.3%) and stays within the goal. The
spare flip-flops add 30 clock pins to the tree, and the placement moved
with the outline; the share of each was not measured. Shift setup rose
with the reset bound of section 7 (4.10 ns against 3.85 ns), and the
lane's die area fell by 5.0%.

17. Release 1.5
===============

Release 1.5 adds the idle pattern (the plan's section 16) as a change in
metal and via layers only, made on release 1.4's routed lane with the
spare cells that release 1.4 placed. No cell is added, removed, moved or
resized, fill cells included, and the pins, pin order, outline, clock tree
and power grid are those of release 1.4. The ECO is a scripted stage
(``make lane-idle``) on the routed database that make builds from
release 1.4's frozen scripts, and ``make release-1.4-start`` holds that
database to the checksums of run release_6.

17.1 Logic
----------

Three spare flip-flops hold the shadow and active ``IDLE`` and the
forced-zero flag. Their clock pins were joined to the ``clk_dsm`` port's
tree when release 1.4 was built, so they load on the ungated lane clock.
The functions below are built from spare gates. The script finds every
released net by query (the registers' pins, the net of the ``tx_phase``
port buffer and the polarity gate's inputs) and takes for each function
the nearest free spare of a suitable kind in the start layout's spare
map. A NOR function may take a spare ``sg13g2_nor2_1`` or an
``sg13g2_a21oi_1`` with its two AND inputs joined.

===========================  ==========================================  =======================
Function                     Inputs                                      Spares
===========================  ==========================================  =======================
address 0x04                 ``address[7:0]`` (Q), ``address[2]`` (QN)   4 NOR, 2 NAND, 1 NOR
write of 0x04, inverted      address hit, ``write``                      1 NAND
shadow ``IDLE`` next state   write, ``data[0]``, shadow                  1 multiplexer
boundary, inverted           ``valid``, ``carrier[1:0]``                 1 NOR, 1 NAND
active ``IDLE`` next state   boundary, shadow, active                    1 multiplexer
forced-zero flag next state  ``running`` (QN), ``clear``                 1 NOR
pattern select               active ``IDLE`` (QN), flag                  1 NOR
chosen bit and its inverse   select, shaper bit, ``tx_phase``            1 multiplexer, 1 inverter
===========================  ==========================================  =======================

The polarity gate of ``tx_pack`` (an and-or-invert cell that forms the
exclusive-or from both outputs of the shaper's bit register) takes the
chosen bit and its inverse in place of those two outputs. The scan data
pin that hangs on the bit register stays where it is. The three
flip-flops leave their ties for the lane registers' reset tree, each on
the nearest leaf that has room for one more load, and no leaf goes over
the kit's fanout limit of 8. The ECO writes its change list
(``eco/idle/lane_changes.txt``): 19 spare cells from five groups and 53
nets whose connections changed. The list is committed, and each run of
the stage is compared with it.

The ECO netlist is proved equal to the patched RTL, synthesised by
release 1.4's script (``make lane-idle-equiv``: EQUIVALENT). The RTL
patch writes the three registers on the ungated clock with the enables
that the ECO builds, so the proof pairs them register by register.

17.2 Routing
------------

Only the changed nets lose their wires, 33 of the 53 (the other 20 are
new). The chip's own wires over the four lane instances, two of them
mirrored, are read from release 1.4's chip database, mapped into the
lane's frame and made routing obstructions. The global router runs
incrementally and the detailed router routes the changed nets with 4
threads, pinned so that the wiring repeats. The stage fails on a router
marker, an antenna violation, a cell that moved or changed, a pin net
whose wiring changed, a net over 8 loads, or a new shape within spacing
of a chip wire (``idle_touch``). The first run gave no marker, 1,342 new
shapes clear of the 2,281 chip shapes over the lanes, and 53 nets
rerouted, which is the sign-off command's figure too.

17.3 Results
------------

The flow's timing of the final layout, one corner to a session, is
compared below with release 1.4's.

=========  ======  ==============  ==============  ==============  ==============
Corner     Mode    Setup, 1.4      Setup, 1.5      Hold, 1.4       Hold, 1.5
=========  ======  ==============  ==============  ==============  ==============
slow       func    +0.081 ns       +0.081 ns       +0.349 ns       +0.349 ns
slow       shift   +0.773 ns       +0.768 ns       +0.349 ns       +0.349 ns
typical    func    +2.970 ns       +2.132 ns       +0.214 ns       +0.214 ns
typical    shift   +2.081 ns       +2.079 ns       +0.214 ns       +0.214 ns
fast       func    +3.265 ns       +2.789 ns       +0.124 ns       +0.124 ns
fast       shift   +2.819 ns       +2.818 ns       +0.124 ns       +0.124 ns
=========  ======  ==============  ==============  ==============  ==============

The new worst path at the typical and fast corners runs from the
``tx_phase`` port through the chosen-bit multiplexer and the polarity gate
to the later data register, about 520 um away, inside the port's budget
of half the period. The new registers' own paths have more slack than
the worst of each corner. The ECO's check of the limits finds no slew,
capacitance or fanout violation at any corner and mode.

18. Release 1.6
===============

Release 1.6 lays the lane out again from its sources for the 153.6 MHz
grade (the plan's section on the speed grades). The RTL is release 1.5's
with its idle-pattern change folded in, so ``TX_IDLE``'s two registers and
the forced-zero flag are ordinary scan flops. Synthesis, placement, the
clock tree, routing and the post-route repair run under the 153.6 MHz
constraints, with the derived port budgets of 3.710 ns and 11.16 ns on
``tx_data``.

18.1 Outline and pins
---------------------

The floorplan derived the outline again at 52% and aspect 1.5 from the
153.6 MHz netlist and the 30 spare groups, and the settings freeze it.

.. code-block:: text

   standard cell area (um2)         317197.0
   spare area (um2)                 4844.4
   core area needed (um2)           809650.9
   derived sites and rows           2292 194
   outline (um)                     1100.16 x 733.32
   die area (um2)                   806769.3
   utilisation reached              0.5219

The pins, the SRAM strip, the spare grid and the power grid are placed by
the same queries as in release 1.4. Metal3 is kept out of the 1.5 um band
under the north-edge pins in the routing stage. Without it a Metal3 route
along the edge dropped its via into the outer end of ``tx_phase``, the
abstract covered that end, and the chip's router could not reach the pin
cleanly (run record grade_1).

18.2 Results
------------

Every path class of the plan met the 6.510 ns period after routing with
the RTL unchanged, so no pipeline rank, loop adder or register was added
(run record grade_1). The flow's timing of the final layout, one corner
to a session, is listed below.

=========  ======  ==============  ==============
Corner     Mode    Setup           Hold
=========  ======  ==============  ==============
slow       func    +0.047 ns       +0.342 ns
slow       shift   +0.410 ns       +0.342 ns
typical    func    +0.793 ns       +0.211 ns
typical    shift   +1.875 ns       +0.211 ns
fast       func    +0.993 ns       +0.127 ns
fast       shift   +2.702 ns       +0.127 ns
=========  ======  ==============  ==============

The worst setup path at the slow corner runs from the shaper's
coefficient register ``active[13]`` into the loop's partial sum. At the
typical and fast corners the worst path is the ``tx_data`` output, whose
11.16 ns output delay is the slow corner's and applies at every corner.
The clock tree reaches its 2,690 sinks from 1.129 to 1.475 ns at the slow
corner, a skew of 0.477 ns against the 0.6 ns limit.
