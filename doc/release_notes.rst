..
   ===========================================================================
   release_notes.rst   Changes and verdicts of each release
   ===========================================================================

=============================
Hawksbill-DSM: Release Notes
=============================

Each release of Hawksbill-DSM is one commit of this repository, built and
judged from a clean checkout by one ``make signoff``, whose run record in
``runs/`` gives its verdicts and figures. No release has been signed off
at the chip. The releases and the verdicts of their runs are listed
below. The mutation bar is 26 of 30 at both levels in every release.

=======  =======  =========  =======  ===========================  ===========================
Release  Commit   Run        Time     Lane                         Chip
=======  =======  =========  =======  ===========================  ===========================
1.6.1    8bd8173  release_9  113 min  OPEN, mutants 25 of 30       OPEN, mutants 25 of 30 and
                                                                   the levels check
1.6      b84b36b  release_8  159 min  OPEN, mutants 25 of 30       OPEN, mutants 25 of 30 and
                                                                   the levels check
1.5      2dcf6ed  release_7  137 min  OPEN, ECO lane, mutants 25   OPEN, mutants 25 of 30 and
                                      of 30                        the levels check
1.4      822d9eb  release_6  115 min  OPEN, mutants 25 of 30       OPEN, mutants 25 of 30 and
                                                                   the levels check
1.3      e240d51  release_5  144 min  OPEN, mutants 25 of 30       OPEN, mutants 25 of 30 and
                                                                   the levels check
1.2      8df8177  release_4  62 min   OPEN, mutants 25 of 30       OPEN, mutants 25 of 30 and
                                                                   the levels check
1.1      61089ab  release_3  61 min   PASS, ECO lane, 31 checks    OPEN, mutants 24 of 30
1.0      497e8c0  release_2  64 min   PASS, 30 checks              OPEN, mutants 24 of 30
=======  =======  =========  =======  ===========================  ===========================

Releases 1.0 to 1.5 still build unchanged from their release commits
with ``make release-1.0`` to ``make release-1.5``, each in a folder of
``build/``. ``make release-compare`` found their routed databases equal to
those of runs release_2 to release_7 (runs rebuild_6 and rebuild_7).

1. Release 1.6.1
================

Release 1.6.1 is release 1.6 with the chip's top laid out again from its
scripts; the lane, the RTL, the constraints (but for one comment) and
every pin's function are unchanged. Its figures come from run release_9, a
clean-checkout ``make signoff`` of commit 8bd8173 in 113 minutes, whose
layouts are those of runs lane_18 and chip_18. Both levels give
``SIGNOFF OPEN`` as in release 1.6, each on its mutation row alone with
release 1.6's survivors, and all nine own scripts pass.

Release 1.6.1 differs from release 1.6 as follows.

- The ``clk_dsm`` pad drives a pad buffer (``sg13g2_buf_4``) in the
  channel's first row, ahead of the trunk buffer. In release 1.6 the pad
  drove the trunk buffer directly and its output edge was 0.204 ns at the
  slow corner against the 0.20 ns clock-path limit; it is 0.181 ns now.
  Insertion grows by about 0.14 ns at every ``clk_dsm`` sink (0.591 ns at
  the lane gates, 1.006 ns at the lane ports).
- The layout bounds the lanes' reset arrival in shift mode at the top's
  share less 0.05 ns, with a post-route repair step of its own; the share
  reads 3.760 ns against 3.90 ns.
- The clock-slew script and the post-route repair's limit check judge the
  input pads' outputs, where they took them for entry pins.
- The chip's sign-off gives setup +0.148 ns (+0.168 ns in release 1.6),
  hold +0.114 ns, 149.155 mW and 1.072% IR drop, and 122.88 MHz setup
  +1.973 ns.

2. Release 1.6
==============

Release 1.6 is a new base-layer revision that runs at 153.6 MHz or at
122.88 MHz and carries out the plan's section on the speed grades. Every
pin does exactly what it does in release 1.5 at either grade. Its figures
come from run release_8, a clean-checkout ``make signoff`` of commit
b84b36b in 159 minutes. Both levels give ``SIGNOFF OPEN``, each on its
whole-design mutation bar alone, 25 of 30 caught against a bar of 26,
with release 1.5's survivors (the chip's levels check reads the lane's
verdict). Every other check passed at 153.6 MHz, the goals on the periods,
the lane's power (22.114 mW against 23.75 mW) and the new die areas among
them, and all nine own scripts passed. The 122.88 MHz constraints, timed
on the same layouts, leave +0.458 ns of setup in the lane and +1.975 ns in
the chip's top. The own full-load power target of release 1.2 stays
missed and listed, and so does the locked testbench's rounding at
6.510 ns.

Release 1.6 differs from release 1.5 as follows.

- Release 1.5's RTL, model, specification and verification patches are in
  the sources, and the testbench is release 1.5's, as locked. ``TX_IDLE``'s
  shadow and active registers and the forced-zero flag are ordinary scan
  flops on the lane chains (1,328 and 1,329 flops). The nine idle-pattern
  test bugs are in ``tests/faults/idle`` and each still fails its named
  check on the sources.
- The functional SDCs of both levels serve both grades, selected by
  ``SPEED_GRADE``. At 153.6 MHz the lane's port budgets are derived from the
  flat path across the boundary (3.710 ns of external delay, not half the
  period), and its ``tx_data`` output delay from the receiver's 5.52 ns
  window at every corner (11.16 ns). The 122.88 MHz constraints are
  release 1.5's exactly.
- The interface specification gives every clock and rate at both grades,
  the stream centred at 38.4 MHz at 153.6 MHz, and the carrier frequency
  words of both grades, with a model test of the words.
- The RTL is otherwise unchanged: at 6.510 ns every path class of the plan
  met the period after routing (run record grade_1), so no pipeline rank,
  loop adder or register was added.
- The lane's outline is derived again at 52%, 1,100.16 x 733.32 um
  (806,769 um2), and the chip's die follows, 2,951 x 2,770 um
  (8,174,270 um2), both within the specification's ceilings. Metal3 is
  kept out of the band under the lane's pins.
- The design descriptions run the testbench at 6.500 ns, 0.15% faster
  than the grade, because the locked testbench's throughput check fails
  at 6.510 ns on its own rounding (an open item).
- The hand-off holds the SDCs of both modes at both grades and the power
  reports at both clocks.
- ``make release-1.5`` builds release 1.5 from commit 2dcf6ed, equal to run
  release_7 (run rebuild_6).

3. Release 1.5
==============

Release 1.5 is a metal revision of release 1.4 and carries out the plan's
section 16. Its figures come from run release_7, a clean-checkout ``make
signoff`` of commit 2dcf6ed in 137 minutes, which builds release 1.4,
holds its databases to run release_6's checksums, and then makes and
signs off the ECO. Both ECO levels give ``SIGNOFF OPEN``, as release 1.4's
levels did, each on its whole-design mutation bar alone, 25 of 30 caught
against a bar of 26, with release 1.4's survivors (the chip's levels check
reads the lane's verdict). Every other check passed, ``[frozen]`` among
them, and all nine own scripts passed. The own full-load power target of
release 1.2 stays missed and listed, at 36.044 mW.

Release 1.5 differs from release 1.4 as follows.

- Each lane has a register ``TX_IDLE`` at address 0x04 with bit ``IDLE``,
  reset 0, with a shadow and an active copy. While the active ``IDLE`` is
  1, every bit that the noise shaper forces to zero is sent as the idle
  pattern, 0 on ``txN_data[0]`` and 1 on ``txN_data[1]``, complemented
  while ``INVERT`` is 1. No stream bit changes, and with ``IDLE`` at 0 the
  lane is release 1.4 exactly (Interface Specification, section 6.2 of
  the release 1.5 patch).
- The change is a patch set in ``eco/idle`` (RTL, model, testbench,
  interface specification and verification document) applied by make to
  a copy of release 1.4's tree, whose ``rtl/``, ``tb/`` and
  ``tests/cases/`` stay as release 1.4 locked them.
- The lane is changed in metal and via layers only, on release 1.4's
  routed database: 19 spare cells from five groups (three flip-flops,
  three multiplexers, eight NOR and AOI cells, four NAND cells and an
  inverter) and 53 nets, routed around the chip's wires over the four
  lanes. No cell is added, removed, moved or resized, and the sign-off
  command's ``[frozen]`` check holds the pins, pin order, outline,
  placement, base layers, clock tree and grid's top layers (Lane
  Implementation, section 17).
- The ECO netlist is proved equal to the patched RTL, synthesised by
  release 1.4's script. The three new flip-flops are off the scan chains
  (Integration Notes, section 11.2).
- The chip's top is release 1.4's: its netlist, tree, placement, wiring,
  pins and outline are held by ``[frozen]``, and only the lane's views and
  GDS, with the metal fill made again, are new.
- The testbench's disabled_lane run gains the idle checks, bit-exact at
  the pins on all four lanes, each seen to fail on one of nine deliberate
  test bugs (``make idle-bench-faults``).
- The spare check holds the used spares to the ECO's change list, and
  the spare maps of release 1.5 mark them. A mask list of each level gives
  the layers in which the ECO's GDS differs from release 1.4's: Metal2 to
  Metal5 and Via1 to Via4 in the lane, and those with their metal fill in
  the chip, with no front-end layer changed.
- ``make release-1.4`` builds release 1.4 from commit 822d9eb, and runs
  rebuild_4 and rebuild_5 found releases 1.0 to 1.4 equal to their runs.

4. Release 1.4
==============

Release 1.4 is a new base-layer revision of release 1.3's RTL and carries
out the plan's section 15. Its figures come from run release_6, a
clean-checkout ``make signoff`` of commit 822d9eb in 115 minutes.
Both levels give ``SIGNOFF OPEN``, as in release 1.3, each on its
whole-design mutation bar alone, 25 of 30 caught against a bar of 26, with
the same survivors (the chip's levels check reads the lane's verdict).
Every other check passed, and all nine own scripts of that run passed.
The own full-load power target of release 1.2 stays missed and listed, at
36.038 mW.

Release 1.4 differs from release 1.3 as follows.

- The lane's floorplan derives its outline with the spare cells counted,
  at 52% and aspect 1.5: 2,280 sites by 193 rows (1,094.40 x 729.54 um)
  in place of 2,339 by 198, frozen in its settings. The lane starts at
  52.10% in place of 48.92%, and its die area falls by 5.0%.
- Both levels carry fixed groups of spare cells, 30 in the lane and 44 in
  the chip's spine, each of a flip-flop with reset, two inverters, a
  buffer, NAND, NOR, and-or-invert, multiplexer and exclusive-or cells,
  with their ties. Inputs are tied, outputs open, and each flip-flop is on
  the ungated clock of its domain through the clock tree. A spare map of
  each level is a hand-off view (Integration Notes, section 10).
- The lane floorplan check holds the start at 52% within half a point,
  counting the placed lane's spares, and the spares' count, grid, ties and
  fixed placement. A new own check, ``spares``, holds both final layouts
  to their spare grids.
- The chip's die is 2,940 by 2,770 um in place of 2,996 by 2,770, with
  its height still set by the west pads, so the spine grows to 582 um.
- The lane reset selects and the top's reset synchroniser are placed at
  the root with the lane gates. The top's falling reset share in shift
  mode is 3.849 ns, held at 3.90 ns, so the lane's ``rst_n`` bound is
  4.10 ns in place of 3.85 ns (Lane Implementation, section 7).
- Both sign-off configurations carry the release's die areas as goals,
  798,409 and 8,143,800 um2, under the locked ceilings, and
  ``runs/signoff.csv`` was recorded on the release's layouts before the
  release run (runs lane_15 and chip_15).
- The trunk plan's tables, among them the lane's 55 clock gates, are
  written by their generator from the final layouts.
- ``make release-1.3`` builds release 1.3 from commit e240d51, and run
  rebuild_3 found its databases equal to those of run release_5.

5. Release 1.3
==============

Release 1.3 keeps release 1.2's design and carries out the plan's
section 14. The RTL and both layouts are those of release 1.2, byte for
byte. Its figures come from run release_5, a clean-checkout ``make
signoff`` of commit e240d51 in 144 minutes. Both levels give ``SIGNOFF
OPEN``, each on its whole-design mutation bar alone, 25 of 30 caught
against a bar of 26 (the chip's levels check reads the lane's verdict).
No input that the interface specification allows shows any of the
survivors at the pins, and the proofs that could replace some of them
stop at CPU limits that the sign-off command keeps whatever patience the
configuration sets, so both rows stand in ``signoff/pending`` under the
command, on version 1.6d of it too. Every other check passed, and all
nine own scripts of that run passed. The own full-load power target of
release 1.2 stays missed and listed.

Release 1.3 differs from release 1.2 as follows.

- The lane's shift constraints bound ``rst_n`` to every endpoint at 3.85
  ns, the chip's 8 ns less the top's falling share of 4.139 ns (Lane
  Implementation, section 7), and the ``reset_share`` own check reads
  that share on the final chip (run reset_budget_1).
- The interface specification states the delivery time of a lane write
  counted from the packet's last word, the boundary at which INVERT loads,
  and that the fall of ``rst_dsm_n`` clears the lanes' pins at once.
- The testbench places each INVERT write clear of a sample boundary and
  checks the exact bit, and checks every pin at each fall of
  ``rst_dsm_n``. The lane's control draw rose from 17 to 18 of 20.
- Both sign-off configurations set ``patience`` for the mutation proofs
  (run mutation_1).
- A new own check ran a stricter copy of the kit's antenna deck on the
  lane's GDS and the chip's merged GDS, since neither the router nor the
  sign-off command sees a lane's own wire on the nets that cross its edge
  (run antenna_1). In run release_5 it found no marker on either GDS
  (0 / 0), in 261 s for the lane and 2,023 s for the chip.

The antenna check was taken out of the own checks after the release,
because it judged antennas again, with an edited copy of a file of the
kit, beside the sign-off command. The chip's diodes at the nets that cross
a lane's edge stay (Chip Floorplan, section 7).

6. Release 1.2
==============

Release 1.2 is release 1.1's function with the lane's power recovered by
load-enable clock gating (the plan's section 13). Its figures come from
run release_4, a clean-checkout ``make signoff`` of commit 8df8177 with an
empty build folder (62 minutes), which gave layouts and figures equal to
runs lane_13 and chip_13 of the working build. The lane gave ``SIGNOFF
OPEN``. 29 checks passed, and the whole-lane mutation bar stands open (25
of 30 caught, bar 26), with five survivors that change no pin in any
operation that the specification defines (verification document, section
6.4). The chip gave ``SIGNOFF OPEN``. 29 checks passed, and two stand
open, the whole design's mutation bar (25 of 30 caught, bar 26) and the
levels check, which reads the lane's verdict. Every own script passed.

Sign-off's lane power is 17.303 mW against release 1.1's 23.750 mW (27.1%
less, goal at most 19.0 mW). The own full-load report gives 35.708 mW for
a lane against release 1.1's reconciled 41.856 mW (14.7% less). The
target of 20% below is missed after three recorded attempts (runs
gating_1 to gating_3) and stands in ``signoff/pending``.

Release 1.2 differs from release 1.1 as follows.

- The trunk holds release 1.1's function. TX_CTRL and INVERT are part of
  the RTL, and the testbench and cases are release 1.1's, unchanged.
- 49 load-enable clock gates below the lane's six stage gates clock
  1,906 of the lane's 2,655 registers only in the cycles in which they
  load. No SRAM access, latency or output relation changed, and every
  gate takes ``scan_en`` on its test enable. The gates are in
  ``lane_regs``, ``hb1``, ``hb2``, ``nco_mix`` and ``cic`` (commits
  4818117 and 0db05ff), asked for as a change of the architecture after
  release 1.1 and reviewed as cases P1 to P5 of the design review.
- The lane layout keeps its outline, pins and pin order. Each new gate
  stands at the centre of its registers, the tree aims at 0.15 ns of
  transition, the chains run gate group by gate group, every repair step
  repairs hold with the scan paths timed, cells with spare setup slack are
  downsized, and the reset and scan-enable trees are built at placement
  and kept from repair. The flow stops before the lane's views where a
  routed clock pin exceeds 0.20 ns at any corner.
- The chip is rebuilt from its released scripts with the new lane's views
  and GDS. Its top, constraints, floorplan and trunk are unchanged.
- The own full-load report gives each lane by unit and class, and the two
  power methods are reconciled (Power document, section 5).

7. Release 1.1
==============

Release 1.1 is release 1.0 (commit 497e8c0) with the transmit-polarity
ECO. Its figures come from run release_3, a clean-checkout ``make
signoff`` of commit 61089ab with an empty build folder (61 minutes). The
lane with the ECO gave ``SIGNOFF PASS`` (31 checks), its frozen table
keeping every released cell in place. The chip with the ECO lane gave
``SIGNOFF OPEN``. 31 checks passed, DRC, LVS, gatesim, equivalence and
the frozen top among them, and one item stands open in
``signoff/pending``, the mutation bar of the whole design's draw (24 of 30
caught, bar 26), with the same six survivors as release 1.0, which change
no pin in any operation that the specification defines. Every own script
passed on the ECO layouts.

Release 1.1 differs from release 1.0 as follows.

- Each lane has the register TX_CTRL at address 0x03, whose bit 0
  (INVERT) complements every bit that the lane sends, for boards that
  wire a laser-driver data pair with swapped polarity. The RTL change is
  in ``lane_regs``, ``tx_pack``, ``dsm_lane`` and the lane's package. At
  commit 61089ab it is a set of patches in ``eco/invert`` (RTL, testbench,
  specification, model, verification document) that make applies to a
  copy of the tree, and a script on each level's released routed database
  (runs/invert_1.rst). The lane gained 13 cells and no released cell
  moved. The chip's top is unchanged, and its chains 0, 2, 4 and 6 are two
  flops longer. The documents of release 1.1 are those of ``doc/`` with
  the patches applied, which ``make invert-tree`` of that commit writes to
  ``build/invert/doc``. The patches became part of ``rtl/`` at commit
  a702012.
- The hand-off SDCs of both releases stand alone. They are written from
  the released SDCs on each final layout, one for each mode and corner,
  and checked equal to them in every port path (Integration Notes,
  section 7.1).

8. Release 1.0
==============

Release 1.0 is commit 497e8c0. Its figures come from run release_2, a
clean-checkout ``make signoff`` of that commit with an empty build folder
(64 minutes), and equal those of the whole sign-offs lane_9 and chip_9 on
the working build. The lane partition gave ``SIGNOFF PASS`` (30 checks).
The chip gave ``SIGNOFF OPEN``. 30 checks passed, DRC, LVS, gatesim,
equivalence and crossings among them, and one item stands open in
``signoff/pending``, the mutation bar of the whole design's draw (24 of 30
caught, bar 26), whose six survivors change no pin in any operation that
the specification defines. With ``signoff run --release`` the lane passed
every release bar and the chip failed on that one item, since the release
bars take no pending row. Every own script passed. Both levels end in a
post-route repair stage, every SDC limits the clock-path transition, and
the testbench runs the clocks apart to take the channel buffers' slip
branch (run record eco_1, verification document).

6.1 RTL changes after the freeze
--------------------------------

The RTL was frozen at commit 533fa76. Each later change before release
1.0 and the report that called for it are listed below. The changes of
releases 1.1 and 1.2 are given in their sections.

==========  ==============================================================
Commit      Change and the report behind it
==========  ==============================================================
27b75c0     Lane clock gates open while ``rst_dsm_n`` is asserted: the
            chip's gatesim check (run chip_6) found ``tx3_clk`` stuck high
            from a random start state (design review S1). Test-mode reset
            selects kept as kit multiplexers (``reset_mux``): the crossings
            check (chip_6) found the reset pins reaching 869 endpoints
            past their synchronisers (design review S2).
b2d5e17     Bond pads held in the pad wrappers: the macros check asked for
            the bond pad's view and model, and the equivalence checks then
            found the layout's bond pads missing from the RTL. Lanes' scan
            inputs tied low: the func-mode timing of the layout with the
            scan select missed its crossing bound by 1.40 ns on those
            paths. Both in run record chip_8.
==========  ==============================================================
