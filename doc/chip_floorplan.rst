..
   ===========================================================================
   chip_floorplan.rst   Chip die, pad ring, spine, clocks and routing
   ===========================================================================

=============================
Hawksbill-DSM: Chip Floorplan
=============================

The chip is a ring of 62 pads around a core that holds the four lanes as a
2 by 2 block of hardened macros and a horizontal spine between the two
rows of lanes. The spine runs the full core width and holds the top's own
logic, the four two-port channel buffers and the root of the ``clk_dsm``
trunk. Every size below is derived by the floorplan script from the views
it reads (lane outline, SRAM, pad and corner cells), and printed in the
floorplan stage's figures report.

1. Die and core size
====================

The core must hold two lanes side by side with the 30 um channel between
them, and two rows of lanes with the spine between them. The spine needs
two channel buffers stacked across a 60 um register strip, with at least
40 um beside each lane row for the lanes' pins and the clock branches.

The pad rows start 320 um inside the die edge: 70 um of seal ring space,
the 70 um bond pads outside the pad cells, and the 180 um corner cells.
The core keeps a further 40 um inside the 180 um deep pads, for the pads'
connections (10 um) and the core ring (5 um offset, two 10 um lines 5 um
apart), which gives a core margin of 360 um.

A side's pad need is its pads at 80 um and at least 5 um of filler before,
between and after them. Where a side has an anchor pad in its middle, the
longer arm of pads on either side of it counts twice. The die takes the
larger of the core's need and the pad need in each direction.

The derivation, with release 1.4's lane outline of 1,094.40 by 729.54 um,
is given in the table below. Release 1.3's lane of 1,122.72 by 748.44 um
gave a die of 2,996 by 2,770 um in the same way.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Quantity
     - Value (um)
     - Derivation
   * - Core width needed
     - 2,218.80
     - 2 x 1,094.40 + 30
   * - Spine height needed
     - 413.94
     - 2 x 136.97 + 60 + 2 x 40
   * - Core height needed
     - 1,873.02
     - 2 x 729.54 + 413.94
   * - Die width from the core
     - 2,939.04
     - 2 x 360 + core width on the site grid
   * - Die height from the core
     - 2,600.64
     - 2 x 362.88 + core height on the row grid
   * - Die height from the pads
     - 2,770.00
     - west side, 24 pads, arms of 12 and 11 around ``clk_host``
   * - Die width from the pads
     - 1,580.00
     - south side, 10 pads, arms of 5 and 4 around ``clk_dsm``
   * - Die
     - 2,940 x 2,770
     - width from the core, height from the west pads
   * - Core
     - 2,220.00 x 2,041.20
     - from (360.00, 362.88), the die less the margins

The height is set by the host pins, so the spine takes the 168 um that the
pads add over the core's need, and the spine is 582.12 um high. The die
area of 8,143,800 um2 is a goal of the chip's sign-off configuration. The estimate of about 2.8 by 2.4 mm in the
implementation plan (section 7) left out the bond pads and seal ring, which
add 280 um in each direction.

2. Pad ring
===========

All pads are 80 by 180 um IHP I/O cells. Every pair of neighbouring pads
has an I/O filler between them, since some supply pads break the kit's
rules where they abut another pad. Bond pads of 70 um sit outside each pad
cell. Each signal pin is one shape on TopMetal1 over its pad's pad pin,
since signals may not use TopMetal2, and each supply pin lies on the bond
pads of its supply pads.

The ring has eight ``VDD`` and eight ``VSS`` pads, two core supply pairs on
each side, and five ``IOVDD`` and ``IOVSS`` pairs. Three of the I/O supply
pairs are on the east side beside the twelve 30 mA drivers. The west side
has none, since its input pads draw little from the I/O supply, whose ring
is continuous through the pads, fillers and corners.

The pads of each side are listed below. West and east run from south to
north, south and north from west to east. A side with an anchor has it in
its middle and the other pads at one pitch on both sides of it.

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 74

   * - Side
     - Pads
     - Pitch (um)
     - Order
   * - West
     - 24
     - 85
     - ``rst_host_n``, ``host_data[0]`` to ``[3]``, VDD, VSS,
       ``host_data[4]`` to ``[7]``, ``host_sof``, ``clk_host`` (anchor),
       ``host_valid``, ``host_data[8]`` to ``[11]``, VDD, VSS,
       ``host_data[12]`` to ``[15]``
   * - East
     - 22
     - 97
     - VDD, VSS, IOVDD, IOVSS, ``tx3_data[0]``, ``tx3_clk``,
       ``tx3_data[1]``, ``tx2_data[0]``, ``tx2_clk``, ``tx2_data[1]``,
       IOVDD, IOVSS, ``tx1_data[0]``, ``tx1_clk``, ``tx1_data[1]``,
       ``tx0_data[0]``, ``tx0_clk``, ``tx0_data[1]``, IOVDD, IOVSS, VDD, VSS
   * - South
     - 10
     - 226
     - VDD, VSS, IOVDD, ``rst_dsm_n``, ``test_mode``, ``clk_dsm`` (anchor),
       ``scan_en``, IOVSS, VSS, VDD
   * - North
     - 6
     - 453
     - VDD, VSS, IOVDD, IOVSS, VDD, VSS

The ``clk_dsm`` pad is centred under the channel between lanes 2 and 3,
where the trunk starts, and the ``clk_host`` pad lies level with the middle
of the spine. Each lane's forwarded clock pad sits between its two data
pads, with lane 0 northmost.

3. Lanes
========

The lanes form a 2 by 2 block with a 30 um channel between the lanes of
each row. Every lane has its pins on its north edge, so the lanes north of
the spine are mirrored about the x axis to face it. The placements are
listed below (origin at the lower left corner of the placed lane).

.. list-table::
   :header-rows: 1
   :widths: 12 20 22 22 24

   * - Lane
     - Quadrant
     - x (um)
     - y (um)
     - Orientation
   * - 0
     - north-east
     - 1,485.00
     - 1,674.54
     - MX
   * - 1
     - north-west
     - 360.60
     - 1,674.54
     - MX
   * - 2
     - south-west
     - 360.60
     - 362.88
     - R0
   * - 3
     - south-east
     - 1,485.00
     - 362.88
     - R0

The channels carry a soft placement blockage, which keeps logic out during
global placement and lets repeaters be legalised there. Rows are cut 5 um
around every macro.

4. Spine
========

From west to east the spine holds the host region (196 um), the SRAM
column of lanes 1 and 2, the clock root region (422 um, centred on the
channels), the SRAM column of lanes 0 and 3, and the output region
(196 um) in front of the east pads. Each SRAM column is centred under its
two lanes, so the branches from the root to the lanes' clock ports are of
equal length.

Across the spine (582.12 um) each column holds, from south to north, a
124 um gap, the buffer of the southern lane mirrored about the x axis, the
60 um register strip, and the buffer of the northern lane in R0, followed
by a second 124 um gap. Both buffers thus have their pins on the strip,
where their write and read registers are placed.

Two groups of cells are placed by plan:

- the four lane gates and their four enable registers, with the cells
  that ``rst_dsm_n`` reaches straight from its pad (the four lane reset
  selects and the top's reset synchroniser, 15 cells in all), in a 40 um
  square at the centre of the spine, the root of the trunk;
- the 18 host input registers, within 60 um of the west core edge across
  the height of the spine, the nearest rows to the host pads.

Spare cells stand in 44 groups on a grid over the spine, 15 columns
148.0 um apart and 3 rows 194.0 um apart. Three rows put the middle one in
the register strip between the channel buffers and the others in the gaps
beside the lane rows, where the top's registers are. A group is 42.72 um
of one row: a ``sg13g2_dfrbp_1``, inverters of drive 1 and 4, a
``sg13g2_buf_4``, two-input NAND and NOR gates, an ``sg13g2_a21oi_1``, a
``sg13g2_mux2_1`` and an ``sg13g2_xor2_1``, with one tie-high and two
tie-low cells. Every input is tied, the flip-flop's reset high and all
others low, with at most 8 loads a tie, and every output is left open. A
point is dropped where its group would come within 5 um of a channel
buffer, or within a group's length and a row of the root region, where
the trunk script places its cells by rule without legalising them. That
drops the middle point alone. The groups are placed and fixed before
global placement and marked dont_touch, with their tie nets. The grid
follows the spine's area rather than the top's cell count, so the 528
spare cells are 6.3% of the top's 8,370 synthesized cells, against 2.0%
of the cells in a lane.

After global placement each spare flip-flop joins the clock root of most
of the 16 registers placed nearest to its group, ahead of any buffer, so
that the trunk script and the tree builder take it in as one of their
sinks. In release 1.4, 28 flip-flops are on ``clk_dsm`` and 16 on the
``clk_host`` root. The flip-flops are marked dont_touch once the tree is
built. The ``spares`` own check holds the final layout to the grid, the
mix, the ties, the open outputs and the clocks, and the hand-off carries
the spare map (group, place, clock and cells).

The clock structure keeps two kinds of band free of supply straps. The
trunk band is 10 um wide on TopMetal1, on the channels' centre line from
the bottom of the core to the northern branch band. The branch bands are
10 um high on Metal5, one in each gap beside a lane row, from the west
column to the east column. The rails' via landings cross the branch bands
at every spine strap, so the floorplan stage measures the free Metal5
height across each band and fails below 2 um. It also fails on any
TopMetal1 supply shape in the trunk band.

5. Power grid
=============

The supply enters at the core supply pads and reaches the core ring over
the pads' own supply pins. The grid's layers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Layer
     - Direction
     - Use
   * - TopMetal2
     - horizontal
     - straps 10 um wide, VDD and VSS 10 um apart, at a 100 um pitch over
       the whole core, and the north and south sides of the core ring
   * - TopMetal1
     - vertical
     - straps 2.2 um wide at a 60 um pitch in the spine and channels, each
       VDD and VSS pair 16 um apart, and the east and west sides of the
       core ring
   * - Metal5
     - horizontal
     - straps 2 um wide at a 20 um pitch over the channel buffers, which
       cross their ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4
   * - Metal1
     - horizontal
     - rails along the cell rows

The lanes' supply pins are on TopMetal1 and are joined to the TopMetal2
straps above them by a macro grid. The core's TopMetal1 straps are cut over
the lanes. They are placed so that the pair at the core's centre straddles
the trunk band.

TopMetal2 lines wider than 5 um keep 5 um from any parallel TopMetal2 line
that runs beside them for over 50 um (TM2.bR). The rule holds for the
straps, the ring and the pad connections. The floorplan stage measures
every pair of TopMetal2 supply shapes that run side by side and fails on a
pair that breaks it. It also checks that the ``VDD`` and ``VSS`` grids are
each connected, and that every supply pin of every instance is on its net.

6. Clock trunk and trees
========================

The ``clk_dsm`` trunk, the lane gates and the ``clk_host`` root are built
by script at the clock tree stage, and their cells and latencies are given
in the trunk plan. The pad buffer (``sg13g2_buf_4``) sits in the first
row of the channel above the ``clk_dsm`` pad, so that the pad drives its
own wire and a 3.5 fF input alone and its falling edge stays under the
0.20 ns clock-path limit (Implementation Plan, section 6.5). The trunk
buffer in the next row drives the TopMetal1 run in the trunk band to the
root buffer at the centre of the spine. The four gates, their
enable registers and a branch buffer beside each gate sit within 20 um of
the root. Each branch runs back along the trunk band on TopMetal1 to its
branch band and along that on Metal5 to its lane's clock port.

The root also drives a chain of delay cells ahead of the tap buffer of the
top's ``clk_dsm`` tree, whose length is set so that the top's registers
and the channel buffers' read clocks land in the middle of the lanes'
registers, as the lane's timing view places them. The tree builder is
given the three tap nets alone (``clk_dsm_top``, ``clk_host_input`` and
``clk_host_tree``), with clusters of at most 8 sinks for the kit's fanout
limit, a skew bound of 0.15 ns and strong buffers alone, which keep the
host domain's tree shallow. Delay cells ahead of the ``clk_host_input``
buffer put the host input registers just inside 1.15 ns from the
``clk_host`` pad, within 0.5 ns of the host domain's mean arrival, and
each scan chain starts at the input register of its own pin.

Hold is repaired with one corner and one mode loaded in each session,
since the forwarded clocks' latency would otherwise be taken from the
slow corner at the fast one. Setup and hold are repaired at the slow
corner, then hold in scan shift at both corners, then hold at the fast
corner, each with a margin of 0.1 ns, which hold into the channel buffers
needs. The trunk's cells and nets are fixed against repair.

7. Routing
==========

Signals are routed on Metal2 to Metal5. TopMetal1 carries the trunk's nets
and the upper levels of the trees, and TopMetal2 the supply alone. Signals
were first allowed on TopMetal1 too, and then left spacing markers against
the spine's straps over the channel buffers. The spine holds few cells, so
no layer keeps capacity back for the detailed router, and an overflow of
the global route stops the stage. Setup, hold and the cells' limits are
repaired again on the global routes at the slow corner.

The router at the top sees each lane only as its abstract, with a few
antenna figures at the pins, and not the lane's own wire on the nets that
cross the lane's edge. A diode (``sg13g2_antennanp``) is therefore placed
beside every lane input and beside every top gate that a lane output
drives, 260 in all, before the global route. The router's own antenna
repair then follows with a 10% margin. Fill cells without decaps fill the
rows ahead of the detailed route, and the trunk's nets are routed first.
The stage fails on any router marker, antenna violation or wiring fault.

Timing of the routed design is taken from extraction with the slow and
fast corners' capacitance, in both modes. The nets of the chip pins join
the pad, the bond pad and the pin by overlap alone, which extraction
reports as opens, so their faults are passed over there. The route stage
checks the wiring itself.

The routed chip is then repaired on its own extracted parasitics, in six
steps. Each step extracts the database of the step before in a session of
its own and loads one corner and one mode for the repair, since the
forwarded clocks' latency mixes the corners when several are loaded. The
trunk stays fixed, only the cells that a step added or resized are
legalised, and the nets that it touched are routed again by incremental
global and detailed routing. A step fails on an overflow, a router marker,
an antenna violation, a wiring fault or an unconnected supply. The steps
run in this order:

- slow corner, ``func``: setup to a 0.05 ns margin, and the cells' slew,
  load and fanout limits;
- slow corner, ``shift``: setup alone, which holds the falling arrival at
  each lane's ``rst_n`` from the ``rst_dsm_n`` pin to the top's share of
  the reset bound less 0.05 ns;
- fast corner, ``shift``: hold to the 0.1 ns margin;
- fast corner, ``func``: hold;
- slow corner, ``func``: the limits again, with the hold buffers kept as
  they are;
- fast corner, ``func``: hold again.

The top's share is the one that the lane's shift constraints state
(``top_reset_share``, 3.90 ns; Lane Implementation, section 7). The
layout adds the bound to the shift constraints in its timing sessions
from the clock tree stage on, so the post-route repair's timing check
fails where the share is not met. Sign-off reads the SDC as written, and
the ``reset_share`` check holds the share on the final chip.

A first version of the stage ended with the fast hold repair, which left
a transition of 0.715 ns at the slow corner on the read enables
(``B_REN``, ``B_MEN``) of the SRAM in ``u_chan_buf2``, over the 0.595 ns
of the SRAM's tables. The limits are therefore repaired again after the
hold steps. That step keeps the hold buffers, since resizing one for its
slew at the slow corner takes back the delay that the fast corner needs,
and mends a slow edge behind one with a buffer after it. Its repair
sharpens the edges into the SRAMs, which shortens their hold. In run
``chip-eco`` 9998312817aa it took fast hold at ``A_ADDR[5]`` of the SRAM
in ``u_chan_buf0`` to -0.019 ns, so a last hold step follows it.

The repaired chip is timed on its extraction at the slow and fast corners
in both modes, and the stage fails on any setup or hold violation and on
any pin over a slew or load limit. The pins that face the board are left
out of the limit check. The ``tx`` pads drive the board's 8 pF, above
their own limits, and are held to the SDC's load instead. The clock pins,
their bond pads and their input pads carry the board's edge ahead of the
trees.

8. GDS and fill
===============

The final DEF is streamed by KLayout with the kit's layer map, and the
layouts of the standard cells, pads, bond pads, channel buffers and the
lane are merged into it. Library cells that the design does not place are
dropped. A lane without a GDS is left empty, and the merge says so. The
kit's seal ring, made for the die by the kit's own generator, lies in the
seal ring space, 25 to 37 um from the die edge.

Fill is added to the GDS alone, in the chip's top cell, as rectangles of
each layer's fill datatype on regular grids. It stays 10 um inside the
seal ring and out of the channel buffers, the lanes' own SRAMs and the
bond pads, whose boxes keep each layer's spacing as drawn metal does.
Metal fill may lie over the lanes and the pad ring, clear of their shapes,
since Metal2 reaches its least density of 35% only with both. Active and
poly fill stay out of every cell, and must keep 1.1 um from each other,
so poly fill takes every third 20 um stripe first, active fill the rest,
and poly fill then whatever is left. Metal1 fill lies on the rows' pitch
between the rails of the rows that hold fill cells. Metal1 to Metal3,
which the cells' pins and the lanes' wires crowd, get squares and short
bars in the gaps left over, so that every window of 800 um holds 25%. The
passes are listed below, in their order.

.. list-table::
   :header-rows: 1
   :widths: 24 24 26 26

   * - Layer
     - Shape (um)
     - Spacing between fill (um)
     - Spacing to drawn shapes (um)
   * - GatPoly, stripes
     - 5.0 x 1.4
     - 1.0
     - 1.1, and 1.1 to cells
   * - Activ
     - 3.4 x 3.4
     - 1.6
     - 1.1, and 1.1 to cells
   * - GatPoly
     - 5.0 x 1.4
     - 1.0
     - 1.1, and 1.1 to cells
   * - Metal1, on the rows
     - 5.0 x 2.0
     - 1.2 across, 1.78 along
     - 0.45
   * - Metal1
     - 2.0 x 2.0, then 2.0 x 1.0
     - 0.6, then 0.5
     - 0.45
   * - Metal2
     - 2.0 x 5.0, 2.0 x 2.0, then 1.0 x 2.0
     - 0.8, 0.6, then 0.5
     - 0.45
   * - Metal3
     - 5.0 x 2.0, 2.0 x 2.0, then 2.0 x 1.0
     - 1.2, 0.6, then 0.5
     - 0.45
   * - Metal4
     - 2.0 x 5.0
     - 1.2
     - 0.45
   * - Metal5
     - 5.0 x 2.0
     - 1.2
     - 0.45
   * - TopMetal1
     - 5.0 x 10.0
     - 3.0
     - 3.0
   * - TopMetal2
     - 10.0 x 5.0
     - 3.0
     - 3.0

9. Stage results
================

Each stage is run by its make target, and redone only when the content of
its inputs changes. The stage's input stamp (build/chip/STAGE.sum, of which
the first digits of its SHA-256 are given) names the run. The lane is read
through the lane flow's own views of its routed layout: its abstract, and
a timing model at each corner whose arcs include the lane's clock tree.
The lanes' own paths are therefore not in the chip's timing. Slack up to
placement is at the slow corner, with placement parasitics and ideal
clocks. From the tree on it is taken with propagated clocks, from the
placement at the tree stage and from extraction after routing.

The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 48 16 22

   * - Stage
     - Figure
     - Value
     - Run
   * - synthesis
     - top standard cells (without pads, SRAMs and lanes), as the floorplan counts them
     - 8,370
     - ``chip-floorplan`` 1052a07b9103
   * - synthesis
     - top standard cell area, as the floorplan counts it
     - 154,284 um2
     - ``chip-floorplan`` 1052a07b9103
   * - synthesis
     - estimated setup slack at ``clk_dsm``
     - +1.46 ns
     - ``chip-synth`` e117440b60c2
   * - floorplan
     - TopMetal2 pairs measured, TM2.bR faults
     - 4,680, 0
     - ``chip-floorplan`` 1052a07b9103
   * - floorplan
     - free Metal5 height in each branch band
     - 3.16 um
     - ``chip-floorplan`` 1052a07b9103
   * - floorplan
     - bond pads of the RTL placed on the ring
     - 62
     - ``chip-floorplan`` 1052a07b9103
   * - placement
     - placed standard cells (with ties, scan and repair)
     - 11,492
     - ``chip-place`` e1a98f259c8a
   * - placement
     - scan segments, top flops, lockup latches
     - 8, 1,800, 8
     - ``chip-place`` e1a98f259c8a
   * - placement
     - worst setup slack, total negative slack
     - 2.02 ns, 0
     - ``chip-place`` e1a98f259c8a
   * - placement
     - worst hold slack, before the clock tree
     - -0.48 ns
     - ``chip-place`` e1a98f259c8a
   * - placement
     - unconstrained endpoints
     - 0
     - ``chip-place`` e1a98f259c8a
   * - clock tree
     - delay stages ahead of the top's tree and the host inputs
     - 2, 2
     - ``chip-cts`` d8bb8d5d78a1
   * - clock tree
     - placed standard cells, area
     - 11,859, 217,868 um2
     - ``chip-cts`` d8bb8d5d78a1
   * - clock tree
     - worst setup slack, slow corner
     - 1.95 ns
     - ``chip-cts`` d8bb8d5d78a1
   * - clock tree
     - worst hold slack, slow and fast corner
     - 0.20 ns, 0.10 ns
     - ``chip-cts`` d8bb8d5d78a1
   * - clock tree
     - worst hold slack in scan shift, slow and fast corner
     - 0.14 ns, 0.10 ns
     - ``chip-cts`` d8bb8d5d78a1
   * - routing
     - lane antenna diodes
     - 260
     - ``chip-route`` 8c95f1e31a93
   * - routing
     - router markers, antenna violations, wiring faults
     - 0, 0, 0
     - ``chip-route`` 8c95f1e31a93
   * - routing
     - placed standard cells (without fill), area
     - 15,033, 251,084 um2
     - ``chip-route`` 8c95f1e31a93
   * - routing
     - worst setup slack, slow and fast corner
     - 1.89 ns, 5.70 ns
     - ``chip-route`` 8c95f1e31a93
   * - routing
     - worst hold slack, slow and fast corner
     - 0.20 ns, 0.04 ns
     - ``chip-route`` 8c95f1e31a93
   * - routing
     - worst hold slack in scan shift, slow and fast corner
     - 0.20 ns, 0.04 ns
     - ``chip-route`` 8c95f1e31a93
   * - routing
     - host input hold slack, slow and fast corner
     - 1.15 ns, 1.30 ns
     - ``chip-route`` 8c95f1e31a93
   * - post-route repair
     - cells added and resized over the five steps
     - 132, 196
     - ``chip-eco`` 3c999cc1a946
   * - post-route repair
     - router markers, antenna violations, wiring faults, each step
     - 0, 0, 0
     - ``chip-eco`` 3c999cc1a946
   * - post-route repair
     - placed standard cells (without fill), area
     - 15,165, 251,931 um2
     - ``chip-eco`` 3c999cc1a946
   * - post-route repair
     - worst setup slack, slow and fast corner
     - 1.89 ns, 5.70 ns
     - ``chip-eco`` 3c999cc1a946
   * - post-route repair
     - worst hold slack, slow and fast corner
     - 0.35 ns, 0.12 ns
     - ``chip-eco`` 3c999cc1a946
   * - post-route repair
     - worst setup slack in scan shift, slow and fast corner
     - 1.37 ns, 5.38 ns
     - ``chip-eco`` 3c999cc1a946
   * - post-route repair
     - worst hold slack in scan shift, slow and fast corner
     - 0.35 ns, 0.12 ns
     - ``chip-eco`` 3c999cc1a946
   * - post-route repair
     - host input hold slack, slow and fast corner
     - 1.35 ns, 1.38 ns
     - ``chip-eco`` 3c999cc1a946
   * - post-route repair
     - pins over a slew or load limit, board pins excepted
     - 0
     - ``chip-eco`` 3c999cc1a946
   * - GDS
     - fill added, share of the die: Activ, GatPoly, Metal1 to Metal5
     - 3.4, 1.8, 16.5, 28.7, 16.4, 18.4, 21.2%
     - ``chip-gds`` 6711f6237bc2
   * - GDS
     - fill added, share of the die: TopMetal1 and TopMetal2
     - 17.5, 18.8%
     - ``chip-gds`` 6711f6237bc2

The ``tx`` data pins show the setup relation of 16.276 ns and the hold
relation of 0 ns against their forwarded clocks. Before the tree the hold
misses are the channel buffers' hold times against the registers beside
them, which hold repair after the tree mends. After the post-route repair
the ``tx`` data pins keep 0.46 ns of hold at the fast corner and 3.29 ns
at the slow corner, against 0.12 and 2.48 ns as routed. The fill figures
are the merge's, for the fill alone. The sign-off's DRC with density
passed in run release_2 on the final GDS (and in release_1 before the
post-route repair), over drawn and fill shapes of each layer, against minimums of 35% for
Activ and the lower metals, 15% for GatPoly and 25% for the top metals.

The lanes' scan inputs are tied low in the RTL, so synthesis sees no path
to them, and the layout's scan select passes that tie while ``scan_en`` is
0. The repair on global routes adds about 3,200 cells (placed cells grow
from 11,859 to 15,033 in the runs above), most of the 15% of cell area
that the route stage adds. The router's repair sharpens the edges of nets
that run into or over the blocks, which no limit of the chip asks for.

The steps of the post-route repair in run ``chip-eco`` 3c999cc1a946 are
listed below. Before is the extracted layout that a step reads, and after
is the step's result on the estimates of its global route, both at the
step's corner and mode. The endpoints counted are those under the 0.1 ns
hold margin. The placed cells after the repair are counted in its DEF as
the route stage counts them.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 16 14 14 14

   * - Step
     - Corner, mode
     - Setup before, after (ns)
     - Hold before, after (ns)
     - Hold endpoints under margin
     - Cells added, resized
     - Nets routed again
   * - setup
     - slow, ``func``
     - 1.89, 1.90
     - 0.20, 0.15
     - 0, 0
     - 10, 5
     - 10
   * - shift hold
     - fast, ``shift``
     - 5.38, 5.14
     - 0.04, 0.12
     - 52, 0
     - 73, 79
     - 142
   * - hold
     - fast, ``func``
     - 5.70, 5.70
     - 0.12, 0.12
     - 0, 0
     - 10, 17
     - 30
   * - limits
     - slow, ``func``
     - 1.89, 1.90
     - 0.35, 0.23
     - 0, 0
     - 38, 54
     - 78
   * - last hold
     - fast, ``func``
     - 5.69, 5.70
     - 0.08, 0.12
     - 10, 0
     - 1, 41
     - 77

In this run the last step found fast hold at 0.081 ns on ``A_ADDR[7]`` of
the SRAM in ``u_chan_buf1``, with 10 endpoints under the margin, all of
them inputs of the channel buffers' SRAMs.

The placement stage fails on an unconstrained endpoint, on a constraint
that matches nothing, on a macro outside the core, off the manufacturing
grid, not fixed or overlapping another, and on a supply net that is not
connected. The floorplan stage fails on a TM2.bR fault and on a supply
shape in a clock band. Each of these was seen to fail once on a damaged
copy (a 3 um gap between TopMetal2 straps, an SDC line naming a missing
pin, a channel buffer moved onto a lane, and lane views without timing
arcs, which left the ``tx`` pins unconstrained). The route stage fails on
an overflow of the global route, a router marker, an antenna violation or
a wiring fault, and the GDS merge on a placed cell without a layout. The
overflow was seen at the channel buffers' pins, and the others on damaged
copies: the wire of one branch removed (1 wiring fault), the test buffer
moved by 2.4 um on its routed wires (128 markers), and the merge without
the standard cells' layout. The post-route repair fails on the route
stage's faults and its timing on a violation or a pin over a limit. The
limit check sets apart the board-facing pins alone: the clock pins, their
bond pads, the input pads' ``pad`` pins and the ``tx`` pads' pins. It was
seen to stop the stage on the input pads' outputs, on a layout whose
``clk_dsm`` pad drove the trunk buffer with no pad buffer
(``u_pad_clk_dsm.u_cell/p2c``). The stop on a violation was seen on a
copy of the functional SDC with a 6.0 ns ``clk_dsm`` period (setup slack
-2.109 ns at the slow corner), and on the reset share bound on the same
layout, whose share of 3.875 ns lies over the 3.85 ns bound (setup slack
-0.025 ns at the slow corner in ``shift``). The routing checks are those of the
route stage and were not damaged again.
