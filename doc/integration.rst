..
   ===========================================================================
   integration.rst   Lane and chip views, placement, clocking and scan
   ===========================================================================

================================
Hawksbill-DSM: Integration Notes
================================

The lane partition (module ``dsm_lane``) is a hard macro of 1,122.72 by
748.44 um that holds two single-port SRAMs and about 19,300 cells. It has
one clock port, 64 signal pins on Metal4 along one long edge and its supply
pins on TopMetal1. The chip (module ``hawksbill_chip``) places it four times
as ``u_lane0`` to ``u_lane3`` around a spine that holds the top logic, the
four channel buffers and the root of ``clk_dsm``. These notes give what is
needed to place, connect, time and test the lane in the chip, and to take
the chip's views. Figures of the present build are marked as such and
follow the netlist as it changes.

1. Views and how they are built
===============================

Every view is built by a make target from a clean checkout and the
installed tools, into ``build/lane`` and ``build/chip``. A stage is redone
only when the content of its inputs or the tool's version changes, which
its stamp file (``STAGE.sum``) records. The targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Target
     - Writes
     - Checks
   * - ``lane-synth``
     - ``build/lane/synth.v``, cell report
     - synthesis log and cell counts
   * - ``lane-floorplan``
     - ``floorplan.odb``, ``pdn.odb``, ``reports/outline.rpt``
     - outline, pin plan, supply connection
   * - ``lane-place``
     - ``place.odb``, ``place.def``, ``place.v`` (scan stitched),
       ``scan_chains.txt``
     - constraints, legal placement, supplies, timing in both modes
   * - ``lane-check-floorplan``
     - nothing
     - placed lane against the floorplan and scan targets
   * - ``lane-equiv``
     - proof logs in ``build/lane``
     - ``synth.v`` and ``place.v`` proved equal to the RTL
   * - ``chip-synth``
     - ``build/chip/synth.v``
     - synthesis log and cell counts
   * - ``chip-floorplan``
     - ``floorplan.odb``, ``reports/floorplan_figures.rpt``
     - die, pads, lanes, grid and clock bands
   * - ``chip-place``
     - ``place.odb``, ``place.def``, ``place.v``, ``scan_chains.txt``,
       ``place.png``
     - endpoints, macros, supplies, timing
   * - ``all``
     - ``lane-place`` and ``chip-place``
     -

The chip reads the lane's abstract and Liberty from ``build/lane`` or
``build/lane/views`` once the lane flow writes them. Until then the chip's
make include builds stand-ins in ``build/chip/lane`` from the lane's latest
database. The abstract (``dsm_lane.lef``) has the lane's outline, pins,
supply pins and obstructions. The Liberty (``dsm_lane_slow.lib``) is a
slow-corner timing model of the placed lane with ideal clocks and
placement parasitics, or a cell with the lane's pins and no arcs before
the lane is placed.

2. Placement and orientation
============================

In its own R0 frame the lane has every signal pin on its north edge and
the SRAM strip along its south edge. The chip places it only in R0 south
of the spine and in MX north of it, so that the pins of all four face the
spine and the outputs stay at the east end. The placements are these.

=========  ==========  ==========  ==========  ===========
Instance   Quadrant    x (um)      y (um)      Orientation
=========  ==========  ==========  ==========  ===========
u_lane0    north-east  1,512.84    1,655.64    MX
u_lane1    north-west  360.12      1,655.64    MX
u_lane2    south-west  360.12      362.88      R0
u_lane3    south-east  1,512.84    362.88      R0
=========  ==========  ==========  ==========  ===========

The lanes of a row stand 30 um apart. The channel between them carries a
soft placement blockage and holds only the clock trunk and its repeaters.
Rows are cut 5 um around each lane, and at least 40 um is kept between a
lane's pin edge and the spine's SRAMs for the lane's pin access and the
clock branch band. The lane's abstract obstructs Metal1 to TopMetal1 over
its whole outline, so chip signals do not cross a lane. The Chip
Floorplan document (section 3) gives the derivation of these places.

3. Supply connection
====================

The lane's supply pins are its TopMetal1 straps, 2.2 um wide and running
the full height of the lane. VDD and VSS alternate every 37.8 um, each net
every 75.6 um, starting 13.6 um from the west edge. The lane has no other
supply pins. The chip's TopMetal2 straps, 10 um wide at a 100 um pitch,
run across the lanes, and a macro grid places the TopMetal1 to TopMetal2
vias wherever a strap crosses a lane pin of its net. The chip's
TopMetal1 straps are cut over the lanes.

The static drop is shared out between the levels. The lane may drop 1%
from its TopMetal1 pins to its cells, and the chip 2% from the pads to the
lane pins.

4. Clock port and latency
=========================

The clock port ``clk_dsm`` sits at x = 561.6 um on the pin edge, 0.24 um
east of its middle. The chip drives it from lane gate N at the spine
centre through a Metal5 branch of the same length for all four lanes. The
lane's constraints model that driver as ``sg13g2_buf_8`` with a 0.20 ns
input transition. The port is planned at 2.2 ns from the ``clk_dsm`` pin
at the slow corner, and the lane's tree adds 2.0 to 2.4 ns to reach its
registers and SRAMs at 4.2 to 4.6 ns. These are estimates until the clock
tree stage has been run at both levels. The limits and the rest of the
budget are given in the Implementation Plan (section 6.2).

The top's ``clk_dsm`` registers are balanced to the lanes' mean
arrival through a delayed branch of the root, since every lane port budget
counts from that arrival. The chip needs the lane's insertion delay at
each corner from the lane's Liberty for this. The present stand-in model
has ideal clocks, so it gives none.

The lane forwards ``clk_tx`` on ``tx_clk``, a register that toggles on the
``clk_dsm`` edge that launches ``tx_data``. The chip takes ``tx_clk`` and
``tx_data`` to the pads of that lane, where ``clk_txN`` is defined.

5. Port timing budgets
======================

The lane's budgets, from its SDC for each mode, are listed below.
Budgets against ``clk_dsm`` count from the lane's mean clock arrival, and
the chip keeps the remainder of the period on its side.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 12 32

   * - Ports
     - Mode
     - Max (ns)
     - Min (ns)
     - Environment
   * - ``rst_n``, ``tx_phase``, ``in_*``, ``cfg_*``, ``scan_in``
     - func
     - 4.069
     - 0.0
     - driven by ``sg13g2_buf_4``
   * - ``scan_out``, ``tx_clk``
     - func
     - 4.069
     - 0.0
     - 50 fF load
   * - ``tx_data`` against ``clk_tx``
     - func
     - 10.50
     - 0.0
     - 50 fF, multicycle 2 setup and 1 hold from the start
   * - every input but the clock
     - shift
     - 20.0
     - 0.0
     - driven by ``sg13g2_buf_4``
   * - every output
     - shift
     - 20.0
     - 0.0
     - 50 fF load

Every lane input leaves a chip register and every lane output lands in a
chip register or an output multiplexer, so the chip has 4.069 ns in
``func`` from its register to the lane pin, or from the lane pin to its
register. The ``tx_data`` budget of 10.5 ns is the receiver's 6.5 ns setup,
up to 3.5 ns of hold delay that the chip adds on each data route at the
slow corner, and 0.5 ns of route and pad mismatch. In ``func``,
``test_mode`` and ``scan_en`` are held at 0. In ``shift``, ``test_mode``
is held at 1 and ``scan_en`` is timed as an input. Cells and nets are
derated by 5% early and late in both modes.

6. Scan hookup and test mode
============================

The lane carries two chains. Chain k of the chip enters on
``host_data[k]``, runs through a segment of top flops and enters lane k/2
on ``scan_in[k mod 2]`` through a multiplexer that ``scan_en`` selects;
with ``scan_en`` at 0 it passes the chip RTL's tie to 0, so the lane's
scan inputs stay low in functional operation. It leaves the lane on ``scan_out[k mod 2]`` and
reaches ``tx(k/2)_data[k mod 2]`` through the chip's test multiplexer,
which selects the scan outputs while ``test_mode`` is 1. The top segment
ends in the ``clk_dsm`` domain, the lane's clock root, so no lockup
latch is needed at the lane's input.

The RTL ties ``scan_out`` to 0. The chains exist only in the placed
netlist, where the lane's chain 0 holds 1,326 flops and chain 1 holds
1,327 in the present build, with no lockup latch. Simulation of the RTL
therefore sees no chain, and the equivalence proofs remove the scan
outputs and hold ``scan_en`` at 0. The order of each chain is written to
``build/lane/scan_chains.txt``.

With ``test_mode`` at 1 the lane's reset synchroniser passes ``rst_n``
straight through, and the chip drives ``rst_n`` from the ``rst_dsm_n``
pin, so no shifted value resets a lane register. While ``scan_en`` is 1
the six stage clock gates and the chip's lane gate pass the clock. With
``scan_en`` at 0 each gate follows its enable register, which the chains
load like any other flop. The chip shifts at 25 MHz with every domain on
the ``clk_dsm`` pin.

7. Hand-off views
=================

The views that go to integration, and which of them exist today, are
listed below. The chip's sign-off configuration expects the lane's
abstract and Liberty files in ``build/lane/views`` and its GDS in
``build/lane/final.gds``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 26 28

   * - View
     - Lane
     - Chip
     - Today
   * - GDS
     - ``build/lane/final.gds``
     - ``build/chip/final.gds``
     - not built. No make target runs a clock tree, routing or GDS
       stage yet at either level.
   * - LEF abstract
     - ``build/lane/views/dsm_lane.lef``
     - not needed
     - not built. A stand-in abstract of the placed lane exists in
       ``build/chip/lane``.
   * - Liberty per corner
     - ``dsm_lane_slow.lib``, ``_typ.lib``, ``_fast.lib`` in
       ``build/lane/views``
     - not needed
     - not built. A slow-corner stand-in with ideal clocks exists, and no
       typical or fast view.
   * - netlist
     - ``synth.v``, ``place.v``
     - ``synth.v``, ``place.v``
     - synthesized and placed netlists exist. No routed netlist.
   * - SPEF
     - per corner
     - per corner
     - none, since nothing is routed
   * - SDC per mode
     - ``constraints/lane_func.sdc``, ``constraints/lane_shift.sdc``
     - ``constraints/chip_func.sdc``, ``constraints/chip_shift.sdc``
     - both modes exist at both levels
   * - scan chain order
     - ``build/lane/scan_chains.txt``
     - ``build/chip/scan_chains.txt``
     - exists at both levels

There is no make target yet for the lane's views, the clock tree,
routing, extraction or GDS, and ``make signoff`` has no recipe. Until these
exist the chip is floorplanned and placed against the stand-in views, its
timing through the lanes is an estimate, and the lanes' internal paths are
checked only by the lane flow.
