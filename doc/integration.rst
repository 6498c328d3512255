..
   ===========================================================================
   integration.rst   Lane and chip views, placement, clocking and scan
   ===========================================================================

================================
Hawksbill-DSM: Integration Notes
================================

The lane partition (module ``dsm_lane``) is a hard macro of 1,094.40 by
729.54 um that holds two single-port SRAMs. It has one clock port and 64
other signal pins on Metal4 along one long edge, and its supply pins on
TopMetal1. The chip (module ``hawksbill_chip``) places it four times as
``u_lane0`` to ``u_lane3`` around a spine that holds the top logic, the
four channel buffers and the root of ``clk_dsm``. These notes give what is
needed to place, connect, time and test the lane in the chip, and to take
the views of both levels. A figure read from a file under ``build/`` names
the run that made it by its make target and the first 12 hex digits of
the SHA-256 of the stage's stamp (``build/LEVEL/STAGE.sum``).

1. Views and how they are built
===============================

Both levels are built to GDS by make from a clean checkout and the
installed tools, into ``build/lane`` and ``build/chip``. A stage is redone
only when the content of its inputs or the tool's version changes, which
its stamp records. The stages and what they write are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 44

   * - Stage
     - Lane target
     - Chip target
     - Writes, in ``build/LEVEL``
   * - synthesis
     - ``lane-synth``
     - ``chip-synth``
     - ``synth.v``
   * - floorplan and grid
     - ``lane-floorplan``
     - ``chip-floorplan``
     - ``floorplan.odb``, and for the lane ``pdn.odb``
   * - placement and scan
     - ``lane-place``
     - ``chip-place``
     - ``place.odb``, ``place.def``, ``place.v``, ``scan_chains.txt``
   * - clock tree
     - ``lane-cts``
     - ``chip-cts``
     - ``cts.odb``, and for the chip ``cts.def``
   * - routing
     - ``lane-route``
     - ``chip-route``
     - ``route.odb``, and for the chip ``route.def``
   * - post-route repair
     - ``lane-eco``
     - ``chip-eco``
     - ``eco.odb``. The lane's target goes on to ``final.odb``,
       ``final.def`` and ``final.v``, and writes the lane's abstract and
       netlist into ``views/``. The chip's writes ``eco.def``.
   * - GDS
     - ``lane-gds``
     - ``chip-gds``
     - ``final.gds``, and for the chip ``final.odb``, ``final.def`` and
       ``final.v``
   * - views
     - ``lane-views``
     - ``chip-views``
     - Liberty and SPEF of each corner in ``views/``, and for the chip its
       abstract and netlist
   * - hand-off
     - ``hand-off``
     - ``hand-off``
     - ``build/hand_off/lane`` and ``build/hand_off/chip`` (section 7)

``lane-check-floorplan`` holds the placed lane to its floorplan and scan
targets, and ``lane-equiv`` proves its synthesised and placed netlists
equal to the RTL. ``make all`` runs ``lane-gds`` and ``lane-views``, then
``chip-gds`` and ``chip-views``, then ``chip-power`` and last ``hand-off``,
each as a make run of its own. The chip's make include chooses the lane's
views when it starts, so they must exist before the chip's run begins.

The chip reads the lane through the lane flow's own views in
``build/lane/views``. Synthesis reads the slow Liberty view, and the
floorplan and placement read it with the abstract (``dsm_lane.lef``).
From the clock tree on, each session loads one corner and reads the
lane's Liberty view of that corner, and ``chip-views`` reads all three.
``chip-gds`` merges the lane's GDS (``build/lane/final.gds``) into the
chip's. The chip's sign-off configuration names the same abstract, GDS and
Liberty views for the ``dsm_lane`` macro. Only while the lane has
written no views does the make include build placeholders in
``build/chip/lane`` from the lane's latest database. These carry a planned
tree latency in place of the lane's own (section 4), and timing against
them is an estimate.

Generated views, netlists, parasitics and GDS are never committed. The
only view kept in the repository is the bond pad's own Liberty view
(``views/bondpad_70x70.lib``), written for this project, which the chip's
synthesis and sign-off read.

2. Placement, orientation and pins
==================================

In its own R0 frame the lane has every signal pin on its north edge and
the SRAM strip along its south edge. The chip places it only in R0 south
of the spine and in MX north of it, so that the pins of all four face the
spine and the outputs stay at the east end. The placements are these.

=========  ==========  ==========  ==========  ===========
Instance   Quadrant    x (um)      y (um)      Orientation
=========  ==========  ==========  ==========  ===========
u_lane0    north-east  1,485.00    1,674.54    MX
u_lane1    north-west  360.60      1,674.54    MX
u_lane2    south-west  360.60      362.88      R0
u_lane3    south-east  1,485.00    362.88      R0
=========  ==========  ==========  ==========  ===========

The lanes of a row stand 30 um apart. The channel between them carries a
soft placement blockage and holds only the clock trunk and its repeaters.
Rows are cut 5 um around each lane, and at least 40 um is kept between a
lane's pin edge and the spine's SRAMs for the lane's pin access and the
clock branch band. The Chip Floorplan document (section 3) gives the
derivation of these places.

The signal pins are 0.20 by 1.00 um on Metal4, at a pitch of 8.64 um
where no supply strap is near. Inputs lie west of the clock port and the
outputs at the east end. The pin groups of the lane's abstract of
release 1.4 (run lane_14, ``lane-eco`` e291351cd90d) are listed below from
west to east, with x in the lane's R0 frame.

==================================================================  ==========  ====================  =========
Pins                                                                Side        x (um)                Layer
==================================================================  ==========  ====================  =========
``scan_in[1:0]``                                                    north       25.92 to 34.56        Metal4
``in_data[23:0]``, ``in_carrier[1:0]``, ``in_first``, ``in_valid``  north       43.20 to 276.48       Metal4
``cfg_data[15:0]``, ``cfg_addr[7:0]``, ``cfg_wr``                   north       285.12 to 492.48      Metal4
``tx_phase``, ``scan_en``, ``test_mode``, ``rst_n``                 north       501.12 to 527.04      Metal4
``clk_dsm``                                                         north       547.20                Metal4
``scan_out[1:0]``, ``tx_data[1:0]``, ``tx_clk``                     north       1,039.68 to 1,074.24  Metal4
``VDD``, ``VSS``                                                    whole area  13.60 to 1,072.00     TopMetal1
==================================================================  ==========  ====================  =========

The lane routes its signals on Metal1 to Metal5. Its abstract obstructs
Metal1 and TopMetal1 over nearly the whole outline, and Metal2 to Metal5
only where the lane has its own shapes, so the chip's router can use free
tracks on Metal2 to Metal5 over a lane.

The abstract also carries antenna figures. Each of the 60 inputs,
``clk_dsm`` included, gives its gate area and the largest ratios of the
lane's own wire up to the pin (``ANTENNAGATEAREA``, ``ANTENNAMAXAREACAR``
and ``ANTENNAMAXSIDEAREACAR`` on Metal4, ``ANTENNAMAXCUTCAR`` on Via4).
Each of the five outputs gives its driver's diffusion area on Metal4
(``ANTENNADIFFAREA``), and ``scan_out[0]`` also a gate area and ratios on
Metal5. Four pins give a partial metal area as well. The chip's router
uses these figures. Its antenna check adds the lane's ratio to the top
wire's at each lane input (``u_lane0/cfg_addr[0]`` on Metal4: 83.93 and
6.53 give 90.46), and counts a lane output's diffusion from Metal4
upwards. This was read from ``dsm_lane.lef`` of run ``lane-eco``
9a6e3324c41f and from the chip database of run ``chip-gds`` b1672971544b,
both the layouts of release 1.3.

3. Supply connection
====================

The lane's supply pins are its TopMetal1 straps, 2.2 um wide and running
the full height of the lane. VDD and VSS alternate every 37.8 um, each net
every 75.6 um, starting 13.6 um from the west edge. The lane has no other
supply pins. The chip's TopMetal2 straps, 10 um wide at a 100 um pitch,
run across the lanes, and a macro grid places the TopMetal1 to TopMetal2
vias wherever a strap crosses a lane pin of its net. The chip's
TopMetal1 straps are cut over the lanes.

The static drop limit of 3% per rail is shared out between the levels,
because their drops add (Implementation Plan, section 9). The lane may
drop 1% from its TopMetal1 pins to its cells, and the chip 2% from the
pads to the lane pins and the top's cells. The measured drops are 0.065%
in the lane and 1.12% in the chip, from the whole sign-off of each level
on the present layouts (runs lane_9 and chip_9).

4. Clock port and latency
=========================

The clock port ``clk_dsm`` sits at x = 561.6 um on the pin edge, 0.24 um
east of its middle. The chip drives it from lane gate N at the spine
centre through a branch buffer and a Metal5 branch of the same length for
all four lanes. The lane's constraints model that driver as
``sg13g2_buf_8`` with a 0.20 ns input transition.

The lane's own insertion, from its clock port to its 2,655 clock sinks
(flops and the two SRAMs), is listed below for each corner, with the port
driven as the constraints model it and the 5% late derate (reports
``final_clock_CORNER.rpt`` of run ``lane-views`` 9720d7b4dac2).

=======  ==========  ==========  ==========  ===========  ================
Corner   Least (ns)  Mean (ns)   Most (ns)   Spread (ns)  SRAM clocks (ns)
=======  ==========  ==========  ==========  ===========  ================
slow     0.943       1.153       1.185       0.242        0.952, 0.943
typical  0.605       0.731       0.751       0.146        0.607, 0.605
fast     0.409       0.490       0.505       0.096        0.409, 0.411
=======  ==========  ==========  ==========  ===========  ================

The lane's Liberty view of each corner carries this insertion, without
derates, as the clock port's clock-tree arcs (``min_clock_tree_path`` and
``max_clock_tree_path``) against the transition at the port. At the slow
corner and an ideal edge they give 0.832 and 1.089 ns. The chip's clock
tree stage and its trunk reports add them to each port's arrival to find
the arrival at the lanes' registers. The lanes' internal paths are not in
the chip's timing, and are timed by the lane flow.

The plan put the lane clock ports at 2.2 ns from the ``clk_dsm`` pin and
the lane registers at 4.2 to 4.6 ns at the slow corner, and the chip's
settings keep these figures as ``plan_port`` and ``plan_window``. The tree
as built aims at no fixed window. The top's ``clk_dsm`` registers,
including the channel buffers' read ports, hang from a delay chain at the
root, which the clock tree stage lengthens until their mean arrival meets
the mean arrival at the lanes' registers. That mean is taken from each
port's arrival and the least and most insertion in the lane's slow
Liberty view. Every lane port budget counts from it (section 5). The
placeholder models of section 1 carry a tree latency of 2.2 ns at the slow
corner and 1.1 ns at the fast corner (``lane_tree_latency``) in place of
the lane's own, and are not read once the lane's views exist.

The arrivals from the ``clk_dsm`` pin at the slow corner after the
post-route repair (``reports/eco_slow_trunk.tsv`` of run ``chip-eco``
3c999cc1a946) are set against the plan and the limits below.

=====================================  =====================  ===========================  ======================
Point                                  Plan                   Achieved                     Limit
=====================================  =====================  ===========================  ======================
lane gate clock pins                   0.9 ns                 0.457 ns                     1.0 ns
lane clock ports                       2.2 ns, spread 0.1 ns  0.850 to 0.867 ns            3.4 ns, spread 0.2 ns
lane registers and SRAMs               4.2 to 4.6 ns          1.754 to 2.031 ns,           5.9 ns
                                                              mean 1.893 ns
top ``clk_dsm`` registers and SRAMs    in the lanes' window   1.923 to 2.077 ns,           skew 0.8 ns across
                                                              mean 1.974 ns                ``clk_dsm``
=====================================  =====================  ===========================  ======================

The trunk runs on TopMetal1 and Metal5, so the ports are reached in less
than half the planned time. Two delay stages put the top registers' mean
0.08 ns after the lanes' mean.

The lane forwards ``clk_tx`` on ``tx_clk``, a register that toggles on the
``clk_dsm`` edge that launches ``tx_data``. The chip takes ``tx_clk`` and
``tx_data`` to the pads of that lane, where ``clk_txN`` is defined.

5. Port timing budgets
======================

The lane's budgets, from its SDC for each mode, are listed below.
Budgets against ``clk_dsm`` count from the lane's mean clock arrival, and
the chip keeps the remainder of the period on its side. The functional
budgets depend on the speed grade (Implementation Plan, section 17).

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 12 9 29

   * - Ports
     - Mode
     - Max, 153.6 MHz (ns)
     - Max, 122.88 MHz (ns)
     - Min (ns)
     - Environment
   * - ``rst_n``, ``tx_phase``, ``in_*``, ``cfg_*``, ``scan_in``
     - func
     - 3.710
     - 4.069
     - 0.0
     - driven by ``sg13g2_buf_4``
   * - ``scan_out``, ``tx_clk``
     - func
     - 3.710
     - 4.069
     - 0.0
     - 50 fF load
   * - ``tx_data`` against ``clk_tx``
     - func
     - 11.16
     - 10.50
     - 0.0
     - 50 fF, multicycle 2 setup and 1 hold from the start
   * - every input but the clock and ``rst_n``
     - shift
     - 20.0
     - 20.0
     - 0.0
     - driven by ``sg13g2_buf_4``
   * - ``rst_n`` to every endpoint
     - shift
     - 3.85
     - 3.85
     - none
     - driven by ``sg13g2_buf_4``; maximum delay, no hold check
   * - every output
     - shift
     - 20.0
     - 20.0
     - 0.0
     - 50 fF load

Every lane input leaves a chip register and every lane output lands in a
chip register or an output multiplexer. At 122.88 MHz each side takes half
the period, 4.069 ns, from its register to the lane pin or from the lane
pin to its register. At 153.6 MHz half the period does not fit the flat
path across the boundary, and each side's own part is 2.55 ns, so the
lane's budget for the chip's part is 3.710 ns. The ``tx_data`` budget is
the receiver's 6.5 ns setup, up to 3.5 ns of hold delay that the chip adds
on each data route at the slow corner, and 0.5 ns of route and pad
mismatch, which give 10.5 ns. At 153.6 MHz the OCV of those routes
(0.66 ns) is added, for 11.16 ns. In ``func``, ``test_mode`` and
``scan_en`` are held at 0. In ``shift``, ``test_mode`` is held at 1 and
``scan_en`` is timed as an input. Cells and nets are derated by 5% early
and late in both modes.

In ``shift`` the chip bounds reset assertion at 8 ns from its reset pins
to every reset pin, and the lane keeps 4.10 ns of it for its own tree, so
a chip that holds the lane must bring the fall of its reset pin to each
lane's ``rst_n`` within 3.90 ns at the slow corner with OCV. This chip's
layout holds that arrival to 3.85 ns, and it takes 3.760 ns at
``u_lane0`` (check ``reset_share``, run chip_18).

6. Scan hookup and test mode
============================

6.1 Chains
----------

The lane carries two chains and the chip eight. Chain k of the chip
enters on ``host_data[k]``, runs through a segment of top flops and enters
lane k/2 on ``scan_in[k mod 2]`` through a multiplexer that ``scan_en``
selects. With ``scan_en`` at 0 the multiplexer passes the chip RTL's tie to
0, so the lane's scan inputs stay low in functional operation. The chain
leaves the lane on ``scan_out[k mod 2]`` and reaches
``tx(k/2)_data[k mod 2]`` through the chip's test multiplexer, which
selects the scan outputs while ``test_mode`` is 1.

Each top segment runs through its ``clk_host`` flops first and its
``clk_dsm`` flops last, with one lockup latch (``sg13g2_dllrq_1``) between
the two domains. The segment therefore ends in the ``clk_dsm`` domain, the
lane's clock root, and no latch is needed at the lane's input. The lane's
chains hold only ``clk_dsm`` flops and no latch. The chains of the present
build are listed below, with the top segments from
``build/chip/scan_chains.txt`` (run ``chip-place`` e1a98f259c8a) and the
lane's chains from ``build/lane/scan_chains.txt`` (run ``lane-place``
b309434d5608). The length is the number of flops between the scan input
and the scan output, which is the number of shift cycles.

=====  ==================  =================  ===========================  ===================  ======
Chain  Scan in             Top flops,         Lane chain, flops            Scan out             Length
                           lockup latches
=====  ==================  =================  ===========================  ===================  ======
0      ``host_data[0]``    217, 1             ``u_lane0`` chain 0, 1,326   ``tx0_data[0]``      1,543
1      ``host_data[1]``    226, 1             ``u_lane0`` chain 1, 1,326   ``tx0_data[1]``      1,552
2      ``host_data[2]``    226, 1             ``u_lane1`` chain 0, 1,326   ``tx1_data[0]``      1,552
3      ``host_data[3]``    226, 1             ``u_lane1`` chain 1, 1,326   ``tx1_data[1]``      1,552
4      ``host_data[4]``    226, 1             ``u_lane2`` chain 0, 1,326   ``tx2_data[0]``      1,552
5      ``host_data[5]``    226, 1             ``u_lane2`` chain 1, 1,326   ``tx2_data[1]``      1,552
6      ``host_data[6]``    226, 1             ``u_lane3`` chain 0, 1,326   ``tx3_data[0]``      1,552
7      ``host_data[7]``    227, 1             ``u_lane3`` chain 1, 1,326   ``tx3_data[1]``      1,553
=====  ==================  =================  ===========================  ===================  ======

The longest chain takes 1,553 x 40 ns = 62.1 us to load at the 25 MHz
shift clock. Each file opens every chain with a header line that gives
its flop count, then lists its order from the scan input with each flop's
place in um and the source of its clock. The chip's file also marks the
lockup latch, the lane's scan select and the lane's scan input.

The RTL ties ``scan_out`` to 0. The chains exist only in the placed
netlists, so simulation of the RTL sees no chain, and the equivalence
proofs remove the scan outputs and hold ``scan_en`` at 0. The divider that
gives ``tx_phase`` and the lane's ``tx_clk`` register stay out of the
chains, so that every ``txN_clk`` pin keeps toggling while the chains
shift.

6.2 Entering and leaving test mode
----------------------------------

Test mode and its reset behaviour are given in the Interfaces document
(section 1), and the reset lengths in its section 8. Test mode is entered
and the chains are shifted as follows:

1. Drive ``test_mode`` to 1 and hold it. The ``clk_host`` root then takes
   the ``clk_dsm`` pin, and every reset wrapper takes its reset straight
   from its domain's reset pin. No shifted value in a synchroniser or in
   the lane sequencer can then clear a register.
2. Clock ``clk_dsm`` at 25 MHz. ``clk_host`` is not used.
3. Hold ``rst_dsm_n`` and ``rst_host_n`` high. In test mode a low reset pin
   clears its domain's flops at once, the chains included.
4. Drive ``scan_en`` to 1 to shift, with the chain inputs on
   ``host_data[7:0]`` and the outputs on the ``tx`` data pins. Every clock
   gate passes the clock, and every ``txN_clk`` toggles at half the
   ``clk_dsm`` rate whatever LANE_EN holds. With ``scan_en`` at 0 each
   gate follows its enable register, which the chains load like any other
   flop.

The chains leave every register in an arbitrary state, so the chip must
be reset fully when it leaves test mode:

1. Drive ``scan_en`` to 0, and pull ``rst_dsm_n`` and ``rst_host_n`` low
   while ``test_mode`` is still 1. This clears at once every register
   that has a reset, the synchronisers' stages included.
2. Drive ``test_mode`` to 0 with both resets held. The ``clk_host`` root
   switches between two running clocks through a plain multiplexer, and
   a short pulse there does no harm while the host domain is in reset.
3. Run ``clk_dsm`` at 122.88 MHz and ``clk_host`` at 61.44 MHz, and keep
   both resets low for at least 200 ns. The cross-domain clears and the
   bridge's round trip (130.2 ns, Implementation Plan, section 11.1) need
   both clocks running within that time.
4. Release both resets. The chip is then as at power-up, with LANE_EN at
   0 and every lane disabled and held in reset.

7. Hand-off views
=================

``make hand-off`` copies the views of each level into
``build/hand_off/lane`` and ``build/hand_off/chip``, with the chip's power
reports (Chip Power document) and the stand-alone SDCs of section 7.1,
and fails on the first file that is missing. Each folder's ``MANIFEST``
lists the SHA-256 of every file with the commit that the views were made
from, marked where the checkout had local changes. The files of release
1.4 are listed below, with the stamps of the layouts of record outline_1,
which the release run rebuilt from the same inputs. The lane's abstract and
netlist come from the last step of ``lane-eco``, whose stamp is
``build/lane/finish.sum``.

.. list-table::
   :header-rows: 1
   :widths: 8 12 24 22 16 18

   * - Level
     - View
     - File in ``build/hand_off/LEVEL``
     - First written as
     - Corner, mode
     - Run
   * - lane
     - GDS
     - ``dsm_lane.gds``
     - ``build/lane/final.gds``
     - none
     - ``lane-gds`` 7248b93af132
   * - lane
     - abstract
     - ``dsm_lane.lef``
     - ``build/lane/views/dsm_lane.lef``
     - none
     - ``lane-eco`` e291351cd90d
   * - lane
     - netlist
     - ``dsm_lane.v``
     - ``build/lane/views/dsm_lane.v``
     - none
     - ``lane-eco`` e291351cd90d
   * - lane
     - Liberty
     - ``dsm_lane_slow.lib``, ``dsm_lane_typ.lib``, ``dsm_lane_fast.lib``
     - the same names in ``build/lane/views``
     - slow, typical, fast, ``func``
     - ``lane-views`` 43dc409f4a3b
   * - lane
     - SPEF
     - ``dsm_lane_slow.spef``, ``dsm_lane_typ.spef``,
       ``dsm_lane_fast.spef``
     - the same names in ``build/lane/views``
     - slow, typical, fast
     - ``lane-views`` 43dc409f4a3b
   * - lane
     - SDC
     - ``lane_MODE_CORNER.sdc``, six files
     - ``build/hand_off_sdc/lane``, from ``constraints/``
     - each mode at each corner
     - ``hand-off-sdc`` 695f40072fd9
   * - chip
     - GDS
     - ``hawksbill_chip.gds``
     - ``build/chip/final.gds``
     - none
     - ``chip-gds`` f3527eda37ca
   * - chip
     - abstract
     - ``hawksbill_chip.lef``
     - ``build/chip/views/hawksbill_chip.lef``
     - none
     - ``chip-views`` fb285083b737
   * - chip
     - netlist
     - ``hawksbill_chip.v``
     - ``build/chip/views/hawksbill_chip.v``
     - none
     - ``chip-views`` fb285083b737
   * - chip
     - Liberty
     - ``hawksbill_chip_slow.lib``, ``hawksbill_chip_typ.lib``,
       ``hawksbill_chip_fast.lib``
     - the same names in ``build/chip/views``
     - slow, typical, fast, ``func``
     - ``chip-views`` fb285083b737
   * - chip
     - SPEF
     - ``hawksbill_chip_slow.spef``, ``hawksbill_chip_typ.spef``,
       ``hawksbill_chip_fast.spef``
     - the same names in ``build/chip/views``
     - slow, typical, fast
     - ``chip-views`` fb285083b737
   * - chip
     - SDC
     - ``chip_MODE_CORNER.sdc``, six files
     - ``build/hand_off_sdc/chip``, from ``constraints/``
     - each mode at each corner
     - ``hand-off-sdc`` fb83615cd82c
   * - chip
     - power
     - ``chip_idle_typ.rpt``, ``chip_idle_slow.rpt``,
       ``chip_workload_typ.rpt``, ``chip_workload_slow.rpt``
     - the same names in ``build/power``
     - typical, slow, ``func``
     - ``make chip-power``
   * - lane
     - spare map
     - ``dsm_lane_spare_map.tsv``
     - ``build/lane/spare_map.tsv``
     - none
     - ``make spare-maps``
   * - chip
     - spare map
     - ``hawksbill_chip_spare_map.tsv``
     - ``build/chip/spare_map.tsv``
     - none
     - ``make spare-maps``
   * - chip
     - trunk arrivals
     - ``hawksbill_chip_trunk_slow.tsv``
     - ``build/chip/reports/eco_slow_trunk.tsv``
     - slow, ``func``
     - ``chip-eco`` 59d2e4dd08db

The corners are the kit's slow (1.08 V, 125 C), typical (1.20 V, 25 C)
and fast (1.32 V, -40 C) views, with the extracted capacitance scaled by
1.12, 1.00 and 0.88. Each Liberty view is a timing model of the routed
level in ``func``, written from the functional constraints less their
port drivers, which would otherwise be counted into every arc. The lane's
netlist leaves out its fill cells.

The lane's Liberty views in ``build/hand_off/lane`` are the files that the
chip is built and signed off with. ``make all`` writes them before the
chip's run starts, the chip's stages and its sign-off configuration read
them from ``build/lane/views``, and ``hand-off`` copies the same files.
The chip's stamps record the SHA-256 of every lane view that a stage read,
so the lane's ``MANIFEST`` can be checked against them. The scan chain
orders stay in ``build/lane`` and ``build/chip`` (section 6.1).

7.1 Stand-alone constraints
---------------------------

The SDCs in ``constraints/`` are not handed off as they are. The lane's
files take the reference pin of their port budgets from the sign-off
command's ``at_mean_arrival`` (section 5), which is sourced from its
installed path and picks the pin in the session, and the chip's files propagate their
clocks only where the flow has set its ``clock_tree_built`` flag. Every
other line of the four files names only ports, pins, clocks and kit
cells. ``make hand-off`` therefore first runs ``hand-off-sdc``, which
reads each level's final layout one corner to a session, with the
parasitics of ``views/``, reads the released SDC of each mode as the
timing stages do, and writes a copy in which the reference pin is named
and the clocks are propagated (``flow/common/hand_off_sdc.tcl``). Each
file's header gives the script, the commit and the SHA-256 of the SDC,
database and SPEF that it was written from. The layout and output folders
are make variables (``tools/hand_off_sdc.mk``), so the same step serves a
build folder of another release.

The register nearest the mean ``clk_dsm`` arrival is not the same at the
three corners, so each mode has a file for each corner, and a file
serves its own corner alone. The pins of run ``hand-off-sdc``
70bbd807bac5 are listed below, the same in both modes.

=======  =============================================  ==================
Corner   Reference pin                                  Mean arrival (ns)
=======  =============================================  ==================
slow     ``u_lane_regs.shadow[36]$_DFFE_PN0P_/CLK``     1.081
typical  ``u_nco_mix.partial_i[0][1]$_DFFE_PN0P_/CLK``  0.683
fast     ``u_hb1.sram_write_data[28]$_DFFE_PN0P_/CLK``  0.456
=======  =============================================  ==================

Each written file is then checked against its released SDC
(``flow/common/port_budgets.tcl``). Every mode and corner is timed twice on
the final layout, once under the released SDC as the timing stages read
it and once under the written file alone, read from its own folder with
no variable of the flow set. The arrival, required time and slack of the
worst path from every input and to every output, for each endpoint, and
every constraint that the timer holds must agree to 1 fs, or the target
fails. In run release_6 all 24 comparisons agree, over 130 port paths in
``func`` and 8,201 in ``shift`` for the lane, and 80 and 4,711 for the
chip. The
check was seen to fail on a lane file given the typical corner's pin at
the slow corner (246 lines differ), on a chip file with a host input
delay of 7.25 ns and on a chip file without its propagated clocks.

Sign-off's own timer, on its own extraction, settles on other registers
near the same mean, such as ``u_cic.delay2_i[13]$_DFFE_PN0P_/CLK`` at the
slow corner. On that extraction the pins above arrive within 8 ps of
sign-off's own, so the handed-off budgets differ from those that the
sign-off command judged by no more than that.

8. Release 1.1
==============

Release 1.1 adds transmit polarity to every lane as an ECO on the layouts
of release 1.0. The lane's outline, pins, pin order, clock port and port
budgets are those of release 1.0, so the chip reads the new lane views in
place of the old ones and its top is unchanged. The trunk now holds the
register in its RTL (section 9). ``make release-1.1`` builds release 1.1
from its release commit (61089ab) in ``build/release-1.1``, and
``make release-1.0`` builds release 1.0 from 497e8c0 in
``build/release-1.0``. Each target checks out its commit there and runs
that commit's own make. ``make release-compare`` then checks the routed
databases of both against the checksums of runs release_2 and release_3.

8.1 New register
----------------

Each lane has one new register, listed below (Interface specification of
release 1.1, sections 5.3 and 6.1). Host software of release 1.0 never
writes it, so such software drives every lane with the release 1.0
polarity.

=========  =============  ======  ========  ========================================
Address    Name           Bits    Reset     Function
=========  =============  ======  ========  ========================================
0x03       TX_CTRL        [0]     0         INVERT: 1 complements every bit that the
                                            lane sends, the zeros at RUN 0 included
=========  =============  ======  ========  ========================================

8.2 Chains
----------

The two INVERT flops of each lane are scan flops in lane chain 0, so that
chain and chip chains 0, 2, 4 and 6 are two bits longer. The chains of
release 1.1 are listed below, from the ECO's chain table of the lane
(``build/release-1.1/build/invert/build/lane/scan_chains.txt``) and the
chip's table, which the ECO leaves as it is.

=====  ==================  =================  ===========================  ===================  ======
Chain  Scan in             Top flops,         Lane chain, flops            Scan out             Length
                           lockup latches
=====  ==================  =================  ===========================  ===================  ======
0      ``host_data[0]``    217, 1             ``u_lane0`` chain 0, 1,328   ``tx0_data[0]``      1,545
1      ``host_data[1]``    226, 1             ``u_lane0`` chain 1, 1,326   ``tx0_data[1]``      1,552
2      ``host_data[2]``    226, 1             ``u_lane1`` chain 0, 1,328   ``tx1_data[0]``      1,554
3      ``host_data[3]``    226, 1             ``u_lane1`` chain 1, 1,326   ``tx1_data[1]``      1,552
4      ``host_data[4]``    226, 1             ``u_lane2`` chain 0, 1,328   ``tx2_data[0]``      1,554
5      ``host_data[5]``    226, 1             ``u_lane2`` chain 1, 1,326   ``tx2_data[1]``      1,552
6      ``host_data[6]``    226, 1             ``u_lane3`` chain 0, 1,328   ``tx3_data[0]``      1,554
7      ``host_data[7]``    227, 1             ``u_lane3`` chain 1, 1,326   ``tx3_data[1]``      1,553
=====  ==================  =================  ===========================  ===================  ======

The longest chain now takes 1,554 x 40 ns = 62.2 us to load. The test-mode
entry and exit of section 6.2 are unchanged.

8.3 Views of release 1.1
------------------------

``make release-1.1`` writes the views of release 1.1 into
``build/release-1.1/build/invert/build/hand_off/lane`` and
``build/release-1.1/build/invert/build/hand_off/chip``, with a
``MANIFEST`` in each folder as in section 7. The files have the names of
section 7 and come from the ECO's own build folder in that checkout. The
stand-alone SDCs are written and checked on the ECO layouts as in section
7.1. At release 1.1 the lane's reference pins are
``u_nco_mix.phase[30]$_DFFE_PN0P_/CLK`` (slow),
``u_hb2.read_valid$_DFF_PN0_/CLK`` (typical) and
``u_lane_regs.shadow[13]$_DFFE_PN1P_/CLK`` (fast), since the new cells
move the lane's mean clock arrival. The targets that build each view are
listed below. They belong to the make of commit 61089ab, which
``make release-1.1`` runs in its checkout, and the trunk no longer has
them.

=====  ========================================  =============================================
Level  View                                      Built by
=====  ========================================  =============================================
lane   GDS                                       ``lane-invert-gds``, from the ECO's DEF
lane   abstract, netlist                         ``lane-invert``, the release's finish stage
lane   Liberty, SPEF (slow, typical, fast)       ``lane-invert-views``, one session a corner
chip   GDS                                       ``chip-invert``, merged with the ECO lane's GDS
chip   abstract, netlist, Liberty, SPEF          ``chip-invert-views``
both   SDC of each mode and corner               ``invert-hand-off``, section 7.1
chip   idle and full-load power reports          ``invert-power``
=====  ========================================  =============================================

The chip's abstract, pins and timing arcs at its pads are those of
release 1.0, since its top is unchanged.

9. Release 1.2
==============

Release 1.2 lowers the lane's power with 49 load-enable clock gates
(Implementation Plan, section 13) and keeps release 1.1's function at the
lane's pins. The chip reads the new lane views in place of the old ones,
and ``make all`` builds both levels and the hand-off views as in section
7. The lane figures below come from run lane_12 (commit 12b1093), the
final layout of release 1.2.

9.1 What stays
--------------

The items below are those of release 1.1.

=========================================  ================================================
Item                                       Release 1.2
=========================================  ================================================
lane outline                               1,122.72 x 748.44 um, frozen in the lane's
                                           settings
pins, pin layers and pin order             equal to release 1.1's abstract, all 67 pins
                                           compared shape by shape, supply pins included
registers and function at the pins         those of release 1.1, TX_CTRL included
port budgets and SDCs in ``constraints/``  unchanged since release 1.0
top RTL, constraints and floorplan         unchanged (the chip's clock tree settings
                                           change, section 9.2)
test-mode entry and exit (section 6.2)     unchanged
=========================================  ================================================

9.2 Timing views and power
--------------------------

The lane's Liberty views carry timing alone and hold no power figures.
Their clock-tree arcs (section 4) grow, because the lane's tree is deeper
below the new gates. The arcs at an ideal edge are compared below.

=======  ====================  ====================
Corner   Release 1.1 (ns)      Release 1.2 (ns)
=======  ====================  ====================
slow     0.832 to 1.089        1.139 to 1.495
typical  0.530 to 0.690        0.703 to 0.942
fast     0.358 to 0.465        0.462 to 0.628
=======  ====================  ====================

The chip's clock tree stage reads these arcs to find the mean arrival at
the lanes' registers, and lengthens the delay chain at the root until the
top's ``clk_dsm`` registers meet it (section 4). The top's registers
therefore move later with the lanes', and the port budgets keep counting
from the same mean. The lane's own insertion from its clock port, with
the port driven as the constraints model it, is listed below (reports
``final_clock_CORNER.rpt``).

=======  ==========  ==========  ==========  ===========  ================
Corner   Least (ns)  Mean (ns)   Most (ns)   Spread (ns)  SRAM clocks (ns)
=======  ==========  ==========  ==========  ===========  ================
slow     1.253       1.531       1.599       0.347        1.253, 1.289
typical  0.778       0.960       1.008       0.230        0.778, 0.806
fast     0.512       0.636       0.672       0.160        0.512, 0.533
=======  ==========  ==========  ==========  ===========  ================

The stand-alone SDCs of section 7.1 name the register nearest each
corner's mean arrival, so those of release 1.2 name other pins than the
ones listed there, which belong to release 1.0.

The chip's own scripts are those of release 1.1. With the lane's new
timing view the top is placed again, and its host clock tree follows the
placement. With intermediate lanes of this release the host domain's
registers came out up to 0.17 ns later, and chip sign-off found the host
input registers 0.566 ns from the domain's mean arrival, over the 0.5 ns
limit. With the final lane the host registers' routed mean is 1.538 ns
and the inputs' 1.089 ns, as in release 1.1 (run record chip_10).

The lane's power at sign-off falls from 23.750 mW to 17.303 mW at the
typical corner over the whole workload run (Implementation Plan, section
13.7). The chip's power reports read the lane's netlist and parasitics
(Chip Power document), so the saving of the four lanes reaches the chip's
figures through them.

9.3 Scan chains and gated registers
-----------------------------------

Each lane chain holds 1,327 flops, within one flop of the other, and the
two INVERT flops are stitched by place like every other flop. The chains
of the lane are ordered gate group by gate group (Lane Implementation,
section 15.3). The top's segments are those of section 6.1, so the chip's
chains are as listed below.

=====  ==================  =================  ===========================  ===================  ======
Chain  Scan in             Top flops,         Lane chain, flops            Scan out             Length
                           lockup latches
=====  ==================  =================  ===========================  ===================  ======
0      ``host_data[0]``    217, 1             ``u_lane0`` chain 0, 1,327   ``tx0_data[0]``      1,544
1      ``host_data[1]``    226, 1             ``u_lane0`` chain 1, 1,327   ``tx0_data[1]``      1,553
2      ``host_data[2]``    226, 1             ``u_lane1`` chain 0, 1,327   ``tx1_data[0]``      1,553
3      ``host_data[3]``    226, 1             ``u_lane1`` chain 1, 1,327   ``tx1_data[1]``      1,553
4      ``host_data[4]``    226, 1             ``u_lane2`` chain 0, 1,327   ``tx2_data[0]``      1,553
5      ``host_data[5]``    226, 1             ``u_lane2`` chain 1, 1,327   ``tx2_data[1]``      1,553
6      ``host_data[6]``    226, 1             ``u_lane3`` chain 0, 1,327   ``tx3_data[0]``      1,553
7      ``host_data[7]``    227, 1             ``u_lane3`` chain 1, 1,327   ``tx3_data[1]``      1,554
=====  ==================  =================  ===========================  ===================  ======

The longest chain still takes 1,554 x 40 ns = 62.2 us to load. The chain
files name each flop's clock root (``clk_dsm``) and not the gate above
it. The gated groups are listed in the Implementation Plan (section
13.2).

Of the lane's 2,655 registers, 1,906 sit below the load-enable gates. In
shift every gate passes the clock, since ``scan_en`` drives its test
enable. With ``scan_en`` at 0 in test mode a load-enable gate follows its
enable, which is a register on the chains or a short decode of such
registers. A capture cycle therefore loads a gated group only when the
state shifted in opens its gate.

10. Release 1.4
===============

Release 1.4 is a new base-layer revision of release 1.3. The RTL, the
registers, the function at the pins, the port budgets and the test-mode
entry and exit are those of release 1.3. The lane is smaller, both levels
carry spare cells, and the chip is laid out again around the new lane.

10.1 What changes for the chip
------------------------------

The lane's outline is derived again at 52% with its spare cells counted
(Lane Implementation, section 1). The changes that the chip sees are
listed below.

==================================  ========================  ========================
Item                                Release 1.3               Release 1.4
==================================  ========================  ========================
lane outline                        1,122.72 x 748.44 um      1,094.40 x 729.54 um
clock port, x in R0                 561.60 um                 547.20 um
input pins, x in R0                 40.32 to 540.96 um        25.92 to 527.04 um
output pins, x in R0                1,068.00 to 1,102.56 um   1,039.68 to 1,074.24 um
pin order, sides, layers and sizes  as section 2              unchanged
chip die                            2,996 x 2,770 um          2,940 x 2,770 um
spine height                        544.32 um                 582.12 um
top's reset share (shift, slow)     4.139 ns, held at 4.15    3.849 ns, held at 3.90
lane ``rst_n`` bound (shift)        3.85 ns                   4.10 ns
==================================  ========================  ========================

The chip's floorplan derives its die from the lane's abstract as before
(Chip Floorplan, section 1), so the narrower lanes give a narrower die and,
with the height still set by the west pads, a taller spine. The trunk, the
lane gates and the branches are placed again by the same queries. The
lane's shift constraints bound ``rst_n`` at 8 ns less the top's share,
which was read again on the new chip (Lane Implementation, section 7), and
the ``reset_share`` check holds the share on every sign-off run.

10.2 Spare cells and metal-only changes
---------------------------------------

Both levels carry groups of spare cells: 30 in the lane and 44 in the
top's spine, each of a flip-flop with reset, two inverters, a buffer, two-
input NAND and NOR gates, an and-or-invert, a two-input multiplexer and
an exclusive-or, with their tie cells (Lane Implementation, section 16.2,
and Chip Floorplan, section 4). Every input is tied and every output is
open. Each spare flip-flop is clocked from the ungated clock of its domain
through the clock tree, with its data tied low and its reset held high.

The spare map of each level (``dsm_lane_spare_map.tsv`` and
``hawksbill_chip_spare_map.tsv`` in the hand-off) gives one line a group:
its name, the lower left corner of its first cell, its orientation, the
clock root and tree net of its flip-flop, and each cell's instance and
master. A metal-only fix proceeds as follows.

1. Synthesize the changed RTL and compare it with the released netlist to
   find the gates and registers that the change adds.
2. Choose groups from the spare map near the logic that the change
   touches, within the lane or the spine as the change requires. A new
   register takes the flip-flop of a group whose clock root is the
   register's domain, so its clock pin is already on the tree.
3. In the routed database, disconnect the chosen cells' inputs from their
   tie nets and connect them, and their outputs, to the nets of the
   change. Leave every instance in place and keep the base layers.
4. Route the changed nets again with an incremental global route and a
   detailed route, and extract, time and sign off the level as before.

The spare cells carry dont_touch, which an ECO script must clear on the
cells it uses. The flow's placement, repair and scan steps leave them
unchanged, and the ``spares`` own check holds each final layout to its
grid. Release 1.5 is the first metal-only fix made this way (section 11).

10.3 Hand-off
-------------

``make hand-off`` adds three files to the lists of section 7: the spare
map of each level, and the trunk's arrival report at the slow corner on
the chip's routed database (``hawksbill_chip_trunk_slow.tsv``, the table
behind the Trunk Plan). The trunk plan, the spare maps and the power
reports come from the final layouts of release 1.4.


11. Release 1.5
===============

Release 1.5 is a metal revision of release 1.4. It adds the lane register
``TX_IDLE`` at address 0x04, whose bit ``IDLE`` turns the forced zeros of
the output stream into the idle pattern (Interface Specification,
registers and output stream). The lane's base layers, cells, pins, pin
order, outline, clock tree and power grid are those of release 1.4, and
the chip's top is release 1.4's, with the new lane abstract and GDS.

11.1 What changes for the chip
------------------------------

The lane's LEF keeps release 1.4's outline, pins and pin shapes, and the
chip's ECO stage fails if any line of them differs. The lane's Liberty
views change in their timing arcs only: the ``tx_phase`` input now also
reaches the later data register through the chosen-bit multiplexer and
the polarity gate, within the port's budget of half the ``clk_dsm``
period. The port budgets of section 5 and the test-mode entry and exit of
section 6.2 are unchanged. With ``IDLE`` at 0, its reset value, the lane's
function at the pins is release 1.4's, bit for bit.

11.2 Scan
---------

The three new registers are spare flip-flops without scan, so they are
off the chains, and the chains, their lengths and the shift check are
those of release 1.4. They are listed below. They keep their clocks in
both test modes and load from the address, data, boundary and shaper
registers while those shift, so after a shift they hold values that no
pattern controls. A test pattern must take them as unknown. While the
pattern select is unknown, the bit at the polarity gate is unknown too,
which hides the shaper's output bit from the data registers in a capture
cycle. No test pattern set is generated in this project, so the loss of
coverage has not been counted.

================  ==================  =========================================
Instance          Cell                Holds
================  ==================  =========================================
``spare_25_3``    ``sg13g2_dfrbp_1``  shadow ``IDLE``
``spare_18_3``    ``sg13g2_dfrbp_1``  active ``IDLE``
``spare_19_3``    ``sg13g2_dfrbp_1``  forced-zero flag (1 for a loop decision)
================  ==================  =========================================

11.3 Hand-off
-------------

In release 1.5's commit (``make release-1.5``), ``make idle-hand-off``
gathers release 1.5's views in ``build/idle/build/hand_off``, with the lists of section 7 taken from the
ECO's lane and chip. It adds the ECO's change list (the spare cells used
and the nets changed, ``lane_changes.txt``), spare maps whose last column
marks the used cells, and a mask list of each level
(``dsm_lane_mask_list.rst`` and ``hawksbill_chip_mask_list.rst``, with a
TSV beside each). The mask list gives, layer by layer, whether the ECO's
GDS differs from release 1.4's, from an exclusive-or in KLayout. The
sign-off command's ``[frozen]`` check, not the mask list, judges that the
change is metal-only.

12. Release 1.6
===============

Release 1.6 is a new base-layer revision that runs at 153.6 MHz or at
122.88 MHz (Interface Specification, speed grades). Every pin does exactly
what it does in release 1.5, ``TX_IDLE`` included, at either grade. Both
levels are laid out again from the sources and closed at 153.6 MHz, the
stricter grade. The plan's section on the speed grades derives the
constraints of both grades, and ``SPEED_GRADE`` selects them in the
functional SDCs (``153.6`` when it is not set).

12.1 What changes for the chip
------------------------------

The lane's outline is derived again at 52% from the 153.6 MHz netlist and
its spare cells, 1,100.16 x 733.32 um, and the chip's die follows from it
(2,951 x 2,770 um). The pins keep their edge, order and layer, and their
places are found by the same queries on the new outline. Metal3 is kept
out of the 1.5 um band under the pins, so the chip's router always finds
the outer end of every pin clear.

The lane's port budgets at 153.6 MHz are those of section 5: 3.710 ns of
external delay on every ``clk_dsm`` port and 11.16 ns on ``tx_data``. The
lane's Liberty views are written from the 153.6 MHz constraints. The chip
is timed with them at either grade, because a view's arcs do not depend on
the period.

12.2 Scan
---------

``TX_IDLE``'s shadow and active registers and the forced-zero flag are
ordinary registers and scan flops in release 1.6, stitched by place like
every other flop. Each lane now has chains of 1,328 and 1,329 flops, and
the chip's chains are listed below. No register is left off the chains.

=====  ==================  =================  ===========================  ===================  ======
Chain  Scan in             Top flops,         Lane chain, flops            Scan out             Length
                           lockup latches
=====  ==================  =================  ===========================  ===================  ======
0      ``host_data[0]``    217, 1             ``u_lane0`` chain 0, 1,328   ``tx0_data[0]``      1,545
1      ``host_data[1]``    226, 1             ``u_lane0`` chain 1, 1,329   ``tx0_data[1]``      1,555
2      ``host_data[2]``    226, 1             ``u_lane1`` chain 0, 1,328   ``tx1_data[0]``      1,554
3      ``host_data[3]``    226, 1             ``u_lane1`` chain 1, 1,329   ``tx1_data[1]``      1,555
4      ``host_data[4]``    226, 1             ``u_lane2`` chain 0, 1,328   ``tx2_data[0]``      1,554
5      ``host_data[5]``    226, 1             ``u_lane2`` chain 1, 1,329   ``tx2_data[1]``      1,555
6      ``host_data[6]``    226, 1             ``u_lane3`` chain 0, 1,328   ``tx3_data[0]``      1,554
7      ``host_data[7]``    227, 1             ``u_lane3`` chain 1, 1,329   ``tx3_data[1]``      1,556
=====  ==================  =================  ===========================  ===================  ======

The shift check reads the lengths from each level's ``scan_chains.txt``,
so it follows the new chains without a change.

12.3 Hand-off
-------------

``make all`` gathers release 1.6's views in ``build/hand_off`` with the
lists of section 7. The stand-alone SDCs of both modes are written at both
grades, the 122.88 MHz grade's with the suffix ``_122m88``, from the same
released files with ``SPEED_GRADE`` set, and each is checked against the
released SDC on the final layout as in section 7.1. The chip's idle and
full-load power reports are given at both grades, those of the 122.88 MHz
grade with the same suffix. The spare maps and the trunk's arrivals are
those of the new layouts.
