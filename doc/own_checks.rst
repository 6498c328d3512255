..
   ===========================================================================
   own_checks.rst   Project's own sign-off checks
   ===========================================================================

======================================
Hawksbill-DSM: Project Sign-off Checks
======================================

The chip is signed off by the sign-off command at both levels. Several
targets of the requirements lie outside what that command measures: the
insertion and skew of ``clk_dsm`` across the lane boundary, timing of the
flat chip with all four lanes, the idle against full-load power, the
TopMetal2 spacing rule TM2.bR, the scan shift through every chain, the
slew on clock paths against the SDCs' own limits and the spare cells of
both levels. The project measures
these with the short scripts in ``scripts/checks/``, run by
``tools/checks.mk``. Each script prints its figures, ends with one verdict
line and exits non-zero on a miss. A check that cannot run fails: a
missing file, a tool error, a report line that it cannot read or a session
over its time limit of 30 minutes is never a pass. A miss is listed in
``signoff/pending`` under the check's name, which has no colon
(``clock_insertion``), with the verdict line as its figure.

1. Inputs
=========

The timing and power checks read the chip flat. The netlists and
parasitics are taken as the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Netlist
     - Parasitics
   * - lane
     - ``build/lane/views/dsm_lane.v`` once the lane's views exist, else
       written from its latest database
     - ``build/lane/views/dsm_lane_CORNER.spef``, else as for the chip
   * - chip
     - written from the latest of ``final``, ``route``, ``cts`` and
       ``place`` in ``build/chip`` by ``scripts/checks/views.tcl``, into
       ``build/checks/views/chip_STAGE.v``
     - extracted from a routed database with the flow's rules and corner
       scaling, or estimated from a placed one
       (``chip_STAGE_CORNER.spef``)

The top is linked with its hierarchy kept, and each lane's parasitics are
read below its instance (``u_lane0`` to ``u_lane3``). Every loaded net must
then have parasitics (figure ``loaded_nets_unannotated``), apart from the
chip pins, which join their pads by abutment, and tie cells. Figures taken
on a placed database rest on estimated parasitics and are marked as
estimates. Any input can be given on the make command line
(``CHECKS_CHIP_DB``, ``CHECKS_LANE_NETLIST``, ``CHECKS_FUNC_SDC`` and so
on).

The corners are the three of the limits files, each timed in a session of
its own with its cell, SRAM and I/O Liberty. The SRAMs have no -40 C view,
so their -55 C view is used at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 12 34 24 30

   * - Corner
     - Cells
     - SRAMs
     - I/O cells
   * - ``slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.08 V, 3.0 V, 125 C
   * - ``typ``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - 1.2 V, 3.3 V, 25 C
   * - ``fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 1.32 V, 3.6 V, -40 C

2. Running the checks
=====================

Each check has a make target, which writes ``build/checks/NAME.log`` and
prints the worst item of each figure and its verdict line.
``make own-checks`` runs all of them, whatever fails, and collects the
verdict lines in ``build/checks/summary.txt``. The targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Target
     - Scripts
     - Sessions
   * - ``check-clock-insertion``
     - ``clock_insertion.tcl``
     - every corner, ``func`` and ``shift``
   * - ``check-clock-skew``
     - ``clock_skew.tcl``
     - every corner, ``func``
   * - ``check-flat-timing``
     - ``flat_timing.tcl``
     - ``slow`` and ``fast``, ``func`` and ``shift``
   * - ``check-reset-share``
     - ``reset_share.tcl``
     - ``slow``, ``shift``, on the flat chip
   * - ``check-power-ratio``
     - ``power_ratio.py``, ``power_ratio.tcl``, ``power_top.sv``
     - ``slow``, ``func``, two bench runs
   * - ``check-tm2-spacing``
     - ``tm2_spacing.py``
     - the chip's GDS, or its latest DEF
   * - ``check-scan-shift``
     - ``scan_shift.py``, ``scan_chip_tb.sv``, ``scan_lane_tb.sv``
     - the lane alone, the chip with lanes disabled and with lanes
       enabled
   * - ``check-clock-slew``
     - ``clock_slew.tcl``
     - every corner, ``func`` and ``shift``, on the flat chip and on the
       lane alone
   * - ``check-spares``
     - ``scripts/spares.py``
     - the lane's and the chip's final DEF

``scripts/checks/judge.py`` runs the sessions of a check. A session prints
one line for each judged item (``check KEY VALUE RELATION LIMIT UNIT WHERE
DETAIL``), may print reported figures (``info``), and ends with ``session
complete``. A session fails if it exits non-zero, runs out of time, prints
no judged item, lacks its last line or prints a ``check`` or ``info`` line
that does not parse. Equality holds to half of the third decimal.

3. Checks
=========

3.1 Clock insertion
-------------------

Insertion is the late arrival of the rising clock edge at a pin, counted
from the clock pin of the chip, with the late derate of 5% on cells and
nets. The clock pins of clock gates are part of the tree and are not
sinks. A sink belongs to a clock when the timer propagates that clock to
it, so that a clock mux closed by case analysis adds nothing. The host
input registers are those whose D pin the host pins reach with no register
between, 18 in all. The limits are the following.

.. list-table::
   :header-rows: 1
   :widths: 26 40 14 20

   * - Figure
     - Pins
     - Limit
     - Modes
   * - ``lane_port_ns``
     - ``u_laneN/clk_dsm``
     - 3.4 ns
     - ``func``, ``shift``
   * - ``lane_gate_ns``
     - clock pin of the gate feeding each lane port
     - 1.0 ns
     - ``func``, ``shift``
   * - ``sink_ns``
     - every flop, latch and SRAM clock pin that ``clk_dsm`` reaches
     - 5.9 ns
     - ``func``, ``shift``
   * - ``host_input_ns``
     - host input registers, from the ``clk_host`` pin through the test
       clock mux
     - 1.2 ns
     - ``func``

The host input limit is applied at every corner, although it is stated
for the slow corner, since the other corners give shorter insertion.

3.2 Clock skew
--------------

Skew over a group of pins is the latest late arrival less the earliest
late arrival, both with the same late derate. This is the spread that the
plan's latency budget uses. It is taken in ``func`` at every corner,
since in ``shift`` the host domain hangs on ``clk_dsm`` through its own
tree and only hold counts there.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Figure
     - Group
     - Limit
   * - ``lane_port_spread_ns``
     - the four lane clock ports
     - 0.2 ns
   * - ``lane_skew_ns``
     - flop, latch and SRAM clock pins inside one lane
     - 0.6 ns
   * - ``chip_skew_ns``
     - every sink of ``clk_dsm`` on the flat chip
     - 0.8 ns

3.3 Flat timing
---------------

The whole chip is timed flat in each mode at the slow and fast corners,
with its own constraints (``constraints/chip_func.sdc`` and
``chip_shift.sdc``). The worst setup and hold slack must not be negative,
and the total negative slack is reported. On each of the eight data pins
``txN_data[B]`` the setup relation of the worst path, capture edge less
launch edge, must be 16.276 ns and the hold relation 0 ns, launched by
``clk_dsm`` and captured by that lane's ``clk_txN``, both on the rising
edge. The relations are read off the clock edge lines of the path report,
and a report without exactly two such lines fails the check.

3.3.1 Top's share of the reset bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode the chip bounds reset assertion at 8 ns from its reset pins
to every reset pin, and the lane's shift constraints keep 8 ns less the
top's share for the lane's own tree (Lane Implementation, section 7). The
check reads the falling arrival at each lane's ``rst_n`` from the
``rst_dsm_n`` pin on the flat chip at the slow corner in shift mode, and
fails if the largest exceeds the share written in the lane's shift
constraints (``top_reset_share``).

3.4 Idle against full-load power
--------------------------------

The bench is built in Verilator as ``tools/bench.mk`` builds it, under the
top ``power_top``, which adds a switching activity dump (SAIF) and changes
nothing in the bench. Each run is simulated twice with the same seed. The
first gives the start of the measured window from its ``FIGURE`` line
(``load_start_ns`` of the ``workload`` run, ``idle_start_ns`` of the
``idle`` run), and the second dumps from there to the end of the run.
The run must end in ``BENCH PASS`` both times. The one exception is a
``workload`` run whose only failure is the testbench's throughput line
with the ratio printed as 1.0000, which the bench gives at 6.510 ns on its
own floating-point rounding while every bit agrees (the open item
``bench:run/test=workload``). The script then prints a note and uses the
run's activity. Any other failure line, or a ratio printed below 1.0000,
still stops it. The exception was seen to refuse that run's output with a
second failure line added and with the ratio changed to 0.9990.

The activity is mapped onto the flat netlist by name. A register takes the
transition density and duty of its RTL signal at Q, and the complement at
Q_N, where its netlist name less the suffix of synthesis (``$_DFF_P_``)
names that signal. Pads, clock gates, the clock mux and the SRAMs, which
the RTL places by name, take the activity of their own output pins. The
clock trees behind the gates follow from the gated clocks, so a stopped
lane clock gives no clock power. At least 95% of the registers must find
their signal for the figure to stand. Power is reported at the slow corner
in ``func``. Standard-cell power is the sum of the sequential,
combinational and clock groups, leaving out the SRAMs (macro group) and
the I/O cells (pad group).

The simulation and the activity tables are made by
``scripts/power/activity.py`` and the annotation by
``scripts/power/flat_power.tcl``, which the chip's power reports
(``make chip-power``) share. Each table is written with a ``.window``
file that holds its window and a digest of the bench sources, seed and
period, and the power reports reuse a table only where that digest
matches.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Figure
     - Meaning
     - Limit
   * - ``idle_power_pct``
     - standard-cell power of the ``idle`` run (host link up, every lane
       disabled) over that of the ``workload`` run
     - 15%

3.5 TopMetal2 spacing
---------------------

TopMetal2 (134/0) of the chip is merged, and its wide lines are what is
left after it is shrunk by 2.5 um and grown back, so a line of exactly
5 um does not count as wide. Every space between TopMetal2 edges with a
projected run of over 50 um is found up to 20 um, and a space counts where
one of its two edges lies on a wide line. Straps, rings and pads are
included. The figure is the smallest such space, and each space under
5 um is written to ``build/checks/tm2_spacing_markers.txt``. The chip's
GDS is read where it exists. A DEF holds the pads and lanes only as
abstracts, which is noted in the log.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Figure
     - Meaning
     - Limit
   * - ``tm2_wide_space_um``
     - smallest space beside a line wider than 5 um, run over 50 um
     - at least 5 um

3.6 Scan shift
--------------

The netlists with their stitched chains are simulated in Verilator. Cell
models are written from the kit's typical Liberty by Yosys
(``read_liberty``), which leaves out the clock gate. The bench's models in
``tb/models`` stand in for the clock gate and the pads, and the kit's
behavioural models for the SRAMs. Cells without logic (fill, I/O fill,
corners, bond pads) become empty modules, and any other cell without a
model stops the check.

A bench holds ``test_mode`` at 1, pulses the resets, raises ``scan_en``
and shifts at 40 ns. Inputs change and outputs are sampled at the falling
edge. Each output must repeat its input exactly one chain length later,
over at least 256 bits. The lengths come from ``scan_chains.txt`` of each
level: a chip chain is its top segment and one lane chain, chain k running
from ``host_data[k]`` through lane k/2 chain k mod 2 to
``tx(k/2)_data[k mod 2]``. The route of each chain is checked against that
rule too. Three sessions are run.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Session
     - State while shifting
   * - ``lane``
     - the lane alone, ``scan_in[1:0]`` to ``scan_out[1:0]``
   * - ``chip_lanes_disabled``
     - every register at its reset value after the resets, so every lane
       disabled and held in reset by the sequencer in functional terms
   * - ``chip_lanes_enabled``
     - every chain first filled with ones, which sets the lane enables and
       releases the sequencer's lane resets, then the same pattern shifted
       through

A reset that fires while the chains shift clears registers in mid-chain
and shows as mismatching bits. The figure is ``chain_mismatch_bits``, with
a limit of 0 in every chain. On a mismatch the log gives the first
mismatching cycle and the delay, if any, after which the pattern was seen.

3.7 Clock slew
--------------

Every SDC limits the transition on its clock paths
(``set_max_transition -clock_path``), with the limits derived in the
Implementation Plan, section 6.5. The check takes each limit from the SDC
as the timer reads it, by wrapping ``set_max_transition`` while the SDC is
read, so that the SDC's variables and loops count. It then reads the late
slew, rise and fall, at every pin and port that the timer puts on a
clock's network, and holds each to its clock's limit on that edge. A pin on
several clocks is held to the tightest of their limits. Hierarchical pins
are left out.

A clock enters a level through its input port and, at the chip, a bond pad
and the ``pad`` pin of an input pad. Their edge is that of the source
outside, the board's 0.5 ns at the chip and the branch buffer that the
lane's SDC names, so the worst of them is reported
(``entry_slew_CLOCK_ns``) and not judged. Every pin after them is judged:
the input pad's core-side output (``p2c``), buffers, clock gates, muxes,
the sinks' clock pins and the output port of a forwarded clock. Each session's log lists
the five worst judged pins of each clock, and the judged line gives the
number of pins over the limit.

The flat chip is timed with the chip's constraints, so the lanes' trees
inside it are held to the chip's limits. The lane is also timed alone from
its hand-off netlist and parasitics with its own constraints, in the
sessions ``CORNER/MODE/lane`` (``CHECKS_LANE_FUNC_SDC``,
``CHECKS_LANE_SHIFT_SDC``). The figures are the following.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Figure
     - Pins
     - Limit
   * - ``slew_CLOCK_ns``
     - the tree of each clock on the flat chip, lanes included
     - 0.20 ns (``clk_dsm``, ``clk_host``), 2.50 ns (``clk_tx0`` to 3)
   * - ``lane_slew_CLOCK_ns``
     - the tree of each clock on the lane alone
     - 0.20 ns (``clk_dsm``), 0.50 ns (``clk_tx``)

A session fails if its SDC sets no clock-path limit, if a clock on a pin's
path has none, if a clock with a limit reaches no judged pin, or if a slew
cannot be read.

The sign-off command's electrical check reads the same SDCs, but its timer
leaves clock-path limits out of its slew report. With the limits in force,
its slack and electrical run on the lane's layout below named an SRAM
address pin with 0.414 ns of slack as the worst slew at the slow corner,
while this check finds a tree pin 0.042 ns under its limit, and at the chip
it did not list the clock pads. This check alone holds the limits.

The results below were taken by ``make check-clock-slew`` in run chip_18
on the layouts that the flow with the post-route repair stage built: the lane's hand-off
views, written from its DEF with digest 5ccede6989b3, and the chip's final
database, whose DEF has digest dacf21088728. The lane's figures are the
same alone and inside the flat chip.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 34

   * - Figure
     - slow
     - typ
     - fast
     - Worst pin at the slow corner
   * - ``slew_clk_dsm_ns``
     - 0.181
     - 0.114
     - 0.073
     - ``clk_dsm`` input pad's output (``u_pad_clk_dsm.u_cell/p2c``),
       falling; worst lane pin 0.158
   * - ``slew_clk_host_ns``
     - 0.180
     - 0.114
     - 0.072
     - ``clk_host`` input pad's output (``u_pad_clk_host.u_cell/p2c``),
       falling; worst tree buffer 0.142
   * - ``slew_clk_tx0_ns`` to 3
     - 1.892
     - 1.239
     - 0.887
     - ``tx0_clk`` to ``tx3_clk``, falling
   * - ``lane_slew_clk_dsm_ns``
     - 0.158
     - 0.102
     - 0.065
     - a leaf buffer of the lane's tree (``clkbuf_leaf_23__00100_``)
   * - ``lane_slew_clk_tx_ns``
     - 0.338
     - 0.217
     - 0.139
     - ``tx_clk``, rising
   * - ``entry_slew_clk_dsm_ns``, ``clk_host``
     - 0.670
     - 0.670
     - 0.669
     - input pad's ``pad`` pin, not judged

The figures are the same in ``func`` and ``shift``, and no pin is over its
limit in any session. The input pads' outputs are the worst pins of both
host-side clocks at every corner; the ``clk_dsm`` pad drives a pad buffer
(``sg13g2_buf_4``) in the first row of the channel (Chip Floorplan,
section 6), and the ``clk_host`` pad the test clock multiplexer.

3.8 Spare cells
---------------

Both levels carry groups of spare cells on a grid (Lane Implementation,
section 16.2, and Chip Floorplan, section 4). The check reads each level's
final DEF, the kit's LEF and the level's settings, works out the grid
points as the placement stage does, and counts the faults of each kind
below, each held at 0.

======================  ======================================================
Figure                  Fault counted
======================  ======================================================
``spare_groups``        groups more or fewer than the grid's points
``spare_mix``           a group whose cells differ from the settings' list,
                        ties aside, or that has no tie cell
``spare_fixed``         a group with a cell not fixed
``spare_abutted``       a group not in one row, or with a gap between cells
``spare_on_grid``       a group more than 1 um in x or a row in y from its
                        point, and a point with no group
``spare_inputs_tied``   an input not on a tie of its own group at its level
                        (reset high, all others low), or a tie with more than
                        8 loads
``spare_outputs_open``  an output on a net
``spare_clocks``        a flip-flop whose clock pin does not reach, through
                        buffers and delay cells alone, the clock port of the
                        lane or, at the chip, a root that the design's own
                        registers use
``spare_used``          after a metal-only change, a listed spare that still
                        has an input on a tie or drives nothing, of another
                        master, or in no group
======================  ======================================================

After a metal-only change, the check reads each level's list of the
spares that the change connected (``CHECKS_SPARE_USED``, in release 1.5
``eco/idle/lane_changes.txt`` and ``eco/idle/chip_changes.txt``). A listed
spare is held to its list entry and its clock alone, and every other
spare to the rules above, so a spare used but not listed fails
``spare_inputs_tied`` and ``spare_outputs_open``. Release 1.5's ``make
idle-spares-test`` showed this on its ECO lane with its inverter left off
the list. A list that holds neither a cell nor the word ``none`` fails
the check. Release 1.6 uses no spare, so the list is not given.

4. Latest results
=================

The figures below are from ``make own-checks`` on the chip's final
database (routed, parasitics extracted) and the lane's hand-off views, on
the layout built by the clean-checkout ``make signoff`` of commit 497e8c0
(run release_2, release 1.0). Each is the worst item over all sessions of
its check.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Figure
     - Value
     - Limit
     - Where
   * - ``lane_port_ns``
     - 0.867 ns
     - 3.4 ns
     - ``u_lane2/clk_dsm``, slow, func
   * - ``lane_gate_ns``
     - 0.457 ns
     - 1.0 ns
     - lane 0 gate, slow, func
   * - ``sink_ns``
     - 2.226 ns
     - 5.9 ns
     - ``u_host_rx.word[8]``, slow, shift
   * - ``host_input_ns``
     - 1.089 ns
     - 1.2 ns
     - ``u_host_rx.input_data[8]``, slow, func
   * - ``lane_port_spread_ns``
     - 0.017 ns
     - 0.2 ns
     - slow, func
   * - ``lane_skew_ns``
     - 0.242 ns
     - 0.6 ns
     - lane 0, slow, func
   * - ``chip_skew_ns``
     - 0.262 ns
     - 0.8 ns
     - slow, func
   * - ``setup_wns_ns``
     - 0.390 ns
     - 0 ns
     - recovery at ``u_lane0/u_hb2.sum_i[9]``, slow, shift
   * - ``hold_wns_ns``
     - 0.116 ns
     - 0 ns
     - ``u_clock_ctrl.tx_phase``, fast, func
   * - ``setup_relation_ns``
     - 16.276 ns
     - 16.276 ns
     - all eight data pins, slow and fast
   * - ``hold_relation_ns``
     - 0.000 ns
     - 0 ns
     - all eight data pins, slow and fast
   * - ``idle_power_pct``
     - 4.87%
     - 15%
     - idle 6.312 mW against workload 129.512 mW, slow
   * - ``tm2_wide_space_um``
     - 5.000 um
     - 5 um
     - (1723.2, 2537.5) um, ``final.gds``
   * - ``chain_mismatch_bits``
     - 0
     - 0
     - all 18 chains of the three sessions
   * - ``slew_clk_dsm_ns``
     - 0.175 ns
     - 0.20 ns
     - ``u_lane3/clkbuf_0__00068_/A``, slow, func
   * - ``slew_clk_host_ns``
     - 0.138 ns
     - 0.20 ns
     - ``u_chan_buf2.write_pointer[3]`` clock pin, slow, func
   * - ``slew_clk_tx0_ns`` to 3
     - 1.892 ns
     - 2.50 ns
     - the ``tx`` clock pins, slow
   * - ``lane_slew_clk_dsm_ns``
     - 0.175 ns
     - 0.20 ns
     - the lane alone, slow, func
   * - ``lane_slew_clk_tx_ns``
     - 0.372 ns
     - 0.50 ns
     - ``tx_clk``, the lane alone, slow

Setup and hold total negative slack was 0 ns in every session. The
workload window ran from 29,016 ns for 34,031 ns and the idle window from
403 ns for 35,937 ns, and 99.8% of the registers (12,409 of 12,433) found
their RTL signal. The scan chains are 1,326 cells each in the lane and
1,543 to 1,553 at the chip.

The README's table of targets and results gives the checks' figures on
the layouts of commit 0f39d12 at 153.6 MHz (``make own-checks``, run
record chip_18), and release 1.6's are in run record release_8. Release
1.5's figures on its ECO layouts are in run record release_7, release
1.4's in release_6 and release 1.3's in release_5.

An earlier run, on the chip's routed database before its final database
was written, gave ``hold_wns_ns`` of -0.022 ns in ``shift`` at the fast
corner, at ``u_cfg_bridge.u_clear_sync.first_stage``. Run release_1,
before the post-route repair, gave 0.006 ns at ``u_chan_buf0``'s SRAM
``B_REN``.

5. Failure on bad inputs
========================

Each check was run once on an input made to fail it, and failed with the
verdict line below. The inputs were written into the folder ``bad`` of the
checks' build folder.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Check
     - Bad input
     - Verdict line
   * - clock insertion
     - the placed chip before its clock tree
       (``CHECKS_CHIP_DB=build/chip/place.odb``)
     - ``sink_ns 32.409 ns against <= 5.900 at slow/shift``
   * - clock skew
     - as above
     - ``chip_skew_ns 6.103 ns against <= 0.800 at slow/func``
   * - flat timing
     - ``chip_func.sdc`` without its ``-hold`` multicycle lines
       (``CHECKS_FUNC_SDC``)
     - ``hold_relation_ns 8.138 ns against == 0.000 at slow/func
       tx0_data[0]``
   * - reset share
     - a copy of ``lane_shift.sdc`` with a share of 4.00 ns
       (``CHECKS_LANE_SHIFT_SDC``)
     - ``top_reset_share_ns 4.139 ns against <= 4.000 at slow/shift
       u_lane1/rst_n``
   * - power ratio
     - the ``workload`` run in place of the idle run
       (``CHECKS_IDLE_RUN=workload``)
     - ``idle_power_pct 100.000 % against <= 15.000``
   * - TopMetal2 spacing
     - a GDS of two 10 um lines 3 um apart, 200 um long
       (``CHECKS_CHIP_LAYOUT``)
     - ``tm2_wide_space_um 3.000 um against >= 5.000``
   * - scan shift
     - the lane netlist with the scan input of one register of lane chain
       1 tied low (``CHECKS_LANE_NETLIST``)
     - ``chain_mismatch_bits 1690.000 bit against <= 0.000 at
       chip_lanes_enabled chain 1``, and every odd chip chain and lane
       chain 1 failed in each session
   * - clock skew
     - the chip's parasitics given as the lanes'
       (``CHECKS_LANE_SPEF``)
     - ``could not run: slow/func: exit 1``, since the timer refused the
       file
   * - clock slew
     - the four SDCs with the clock-path limit of ``clk_dsm`` and
       ``clk_host`` tightened to 0.15 ns (``CHECKS_FUNC_SDC``,
       ``CHECKS_SHIFT_SDC``, ``CHECKS_LANE_FUNC_SDC``,
       ``CHECKS_LANE_SHIFT_SDC``)
     - ``slew_clk_dsm_ns 0.161 ns against <= 0.150 at slow/func
       u_clock_ctrl.u_host_clock_mux.u_cell/A1 rise, 10 of 15355 pins
       over``, and ``lane_slew_clk_dsm_ns`` failed with 2 of 3645 pins over
   * - clock slew
     - the chip laid out from the flow of release 1.6, whose ``clk_dsm``
       pad drives the trunk's ``sg13g2_buf_16`` with no pad buffer (the
       chip views written from that final database)
     - ``slew_clk_dsm_ns 0.204 ns against <= 0.200 at slow/func
       u_pad_clk_dsm.u_cell/p2c fall, 1 of 16039 pins over``
   * - clock slew
     - ``lane_func.sdc`` without its ``clk_tx`` limit
     - ``could not run: slow/func/lane: exit 1``, on "clock clk_tx has no
       clock-path limit in the SDC"
   * - clock slew
     - ``chip_shift.sdc`` without its limit
     - ``could not run: slow/shift: exit 1``, on "the SDC sets no
       clock-path limit"
   * - clock slew
     - lane parasitics that do not exist (``CHECKS_LANE_SPEF``)
     - ``could not run: slow/func: exit 1``, with every flat and lane
       session stopped on the missing file
   * - spares
     - the lane's final DEF without group ``spare_12`` and the chip's with
       the clock pin of ``spare_05_3`` taken off its net
       (``CHECKS_SPARE_DEF``)
     - ``spare_groups 1.000 faults against == 0.000 at lane 29 groups, the
       grid gives 30``, and ``spare_clocks`` failed at the chip with 1 of
       its flip-flops

6. Power reports
================

The reports of both runs at the slow corner, from the own-checks run of
section 4, are shown below, in watts. The full-load run gives the
following.

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
   Sequential           5.7752e-02 3.1640e-03 4.4011e-05 6.0960e-02  31.8%
   Combinational        2.1751e-02 2.7995e-02 4.5807e-05 4.9791e-02  26.0%
   Clock                1.0535e-02 1.1509e-02 5.3436e-06 2.2050e-02  11.5%
   Macro                1.8989e-02 4.7789e-05 9.0390e-06 1.9046e-02   9.9%
   Pad                  1.1793e-02 2.7934e-02 1.9983e-07 3.9728e-02  20.7%
   Total                1.2082e-01 7.0651e-02 1.0440e-04 1.9157e-01 100.0%

The idle run gives the following.

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
   Sequential           2.6026e-03 1.4879e-05 4.5907e-05 2.6634e-03  42.5%
   Combinational        1.4717e-04 2.3369e-04 4.5275e-05 4.2613e-04   6.8%
   Clock                1.5634e-03 1.5689e-03 6.3559e-06 3.1387e-03  50.1%
   Macro                0.0000e+00 0.0000e+00 9.0390e-06 9.0390e-06   0.1%
   Pad                  1.4562e-05 1.4456e-05 2.7833e-07 2.9296e-05   0.5%
   Total                4.3278e-03 1.8319e-03 1.0686e-04 6.2665e-03 100.0%

Combinational activity is propagated by the timer from the annotated
registers and pins, not simulated, so glitches are not counted.
