..
   ===========================================================================
   idle_1.rst   Idle-pattern ECO on release 1.4's layouts
   ===========================================================================

==================================================
Run idle_1: idle-pattern ECO, lane and chip
==================================================

The ECO of release 1.5 was run on the working build, whose release 1.4
lane and chip databases are byte-equal to run release_6's (``make
release-1.4-start``). The lane stage, its views, the equivalence proof,
the chip stage with its GDS and views, the own scripts and the power
reports were run from commits c1176f2 to 3f829c2, the RTL patch alone
applied. The bench, model and specification patches came later and change
no layout. Runs lane_16 and chip_16 are the sign-off of these layouts.

1. Lane
=======

The first run of the edit stopped before routing on two faults, both in
the script. The inverted outputs of the ``address[2]`` and ``running``
registers already drove nets of release 1.4, which the script had taken
for a spare's open output, and the database refused to connect a pin of a
dont_touch spare (ODB-0369). The script now keeps a released cell's net
and lifts dont_touch on a spare and its tie net for the edit only. The
second run gave the lines below.

.. code-block:: text

   eco: shadow IDLE              spare_25_3     sg13g2_dfrbp_1     95.3 um from its target
   eco: active IDLE              spare_18_3     sg13g2_dfrbp_1     59.4 um from its target
   eco: forced-zero flag         spare_19_3     sg13g2_dfrbp_1     67.0 um from its target
   eco: remap2746 takes the chosen bit on B1, A1
   eco: 0 cells added, 0 resized, 0 removed, 0 moved
   eco: 53 nets changed, 33 of them lose their wires
   eco: 0 router markers
   eco: 53 nets rerouted, 1342 new shapes
   idle_touch: PASS  1342 new lane shapes, none within spacing of the 2281 chip shapes over the lanes
   lane-idle-equiv final: Verdict: EQUIVALENT (exit 0)

The 19 spares came from groups 18, 19, 24, 25 and 26, around the register
slave. The farthest gate is 200 um from its target, the address decode's
last NOR. The edit and routing took 1.6 s, and the proof 16 s. A sign-off
run of the frozen, goals, equivalence, layout and timing checks (5.2 min)
passed every item but the power goal, whose figure that partial run did
not measure: ``[frozen]`` 11 of 11, ``nets_rerouted`` 53, setup +0.544 ns,
hold +0.130 ns.

The lane before and after is compared below. Timing is the flow's own,
one corner to a session, so its slow ``func`` figure is the flow's and not
the sign-off figure.

=================================  ===============  ===============
Figure                             Release 1.4      ECO
=================================  ===============  ===============
placed cells                       19,409           19,409
cells added, removed, moved,       -                0, 0, 0, 0
resized
spare cells used                   0 of 360         19 of 360
nets rerouted                      -                53
setup / TNS, slow ``func``         +0.081 / 0 ns    +0.081 / 0 ns
setup / TNS, slow ``shift``        +0.773 / 0 ns    +0.768 / 0 ns
setup, typical ``func``            +2.970 ns        +2.132 ns
setup, fast ``func``               +3.265 ns        +2.789 ns
hold, fast, both modes             +0.124 ns        +0.124 ns
hold, slow, both modes             +0.349 ns        +0.349 ns
clock insertion, slow (mean)       1.468 ns         1.468 ns
clock spread / skew, slow          0.318 / 0.458    0.318 / 0.458 ns
=================================  ===============  ===============

The new worst path at the typical and fast corners runs from the
``tx_phase`` port through the chosen-bit multiplexer to the later data
register (Lane Implementation, section 17.3). No slew, capacitance or
fanout limit is violated at any corner and mode.

2. Chip
=======

The chip stage read release 1.4's top from its final DEF with the new lane
abstract. Its figures were these.

.. code-block:: text

   figure  lane_pin_lines                    565
   figure  lane_antenna_changes                0
   figure  drc_markers_u_lane0                 0
   figure  antenna_violations                  0
   figure  top_def_lines                  327978
   figure  top_def_differences                 0

Its extracted timing equals release 1.4's at every corner and mode to the
reports' 10 ps: setup +1.98 ns and hold +0.35 ns at the slow corner in
``func``, hold +0.11 ns in ``func`` and +0.08 ns in ``shift`` at the fast
corner. The trunk's arrival at ``u_lane3``'s clock port moved from 0.854
to 0.853 ns. The GDS merge with metal fill made again took 11.1 min.

The own scripts on the ECO layouts (``make idle-checks``, 8.7 min) all
passed. Their figures against release 1.4's (run release_6) are below.

=================================  ===============  ===============
Figure                             Release 1.4      ECO
=================================  ===============  ===============
insertion to lane ports            0.861 ns         0.861 ns
insertion to any sink              2.419 ns         2.419 ns
lane port spread                   0.013 ns         0.013 ns
skew in a lane / across clk_dsm    0.318 / 0.330    0.319 / 0.330 ns
clock slew clk_dsm / clk_host      0.170 / 0.135    0.170 / 0.135 ns
flat setup / hold                  +0.081 / +0.084  +0.081 / +0.084 ns
top's reset share (bound 3.90)     3.849 ns         3.849 ns
idle / full-load cells, slow       5.73%            5.73%
TopMetal2 spacing                  5.000 um         5.000 um
scan chains shifted                18 of 18         18 of 18
spare faults                       0                0, 19 of 19 used
                                                    spares listed
=================================  ===============  ===============

The chip's power reports (``make idle-power``) give 207.266 mW at full
load and 7.880 mW idle at the typical corner, with ``u_lane0`` at 36.044
mW against release 1.4's 36.038 mW. The spare check was seen to fail on
the ECO lane with its inverter left off the list (``make
idle-spares-test``).

3. Not checked here
===================

This run does not hold the bench's new checks, which were written from
the specification on the patched RTL (Verification, section 3.2), and its
sign-off was partial. A whole run of the lane's sign-off on these layouts
with the earlier bench was stopped during its mutation check when the
bench patch landed. Until then every check that had finished passed,
among them bench, coverage, gate simulation, DRC, LVS, power and IR.
