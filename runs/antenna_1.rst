..
   ===========================================================================
   antenna_1.rst   Antenna ratios across the lanes' edges
   ===========================================================================

==========================================================
Run antenna_1: antenna ratios of the lane and chip layouts
==========================================================

The chip is routed against the lanes' abstract, which gives no antenna
figure for a lane's own wires, and the flow therefore places a diode
beside each lane input and each gate that a lane output drives (Chip
Floorplan, section 7). This record gives the runs that judged those nets
on the final layouts of release 1.3, which are those of release 1.2 byte
for byte, and on a layout made to fail. The GDS files are those built by
``make`` from commit ebc6ca5 on this machine: the lane's ``final.gds`` and
the chip's merged ``final.gds``.

1. Runs
=======

The stricter deck is the kit's antenna deck with the three edits of
Project Sign-off Checks, section 3.8. The first two runs were made with
KLayout by hand from a copy of the deck edited the same way, the others by
``make check-antenna-strict`` (commit 5178ac5 with its make target).

==================================  ================  =========  ======================
Layout                              Deck              Time       Markers
==================================  ================  =========  ======================
lane ``final.gds``                  stricter, by      5 min      0
                                    hand
chip ``final.gds``                  stricter, by      39 min     0
                                    hand
lane ``final.gds``                  check             279 s      0 (31 rules)
chip ``final.gds``                  check             2,690 s    0 (39 rules)
chip without its 261 diodes         stricter, by      42 min     8
                                    hand
chip without its 261 diodes         check             2,691 s    8: the check fails
chip without its 261 diodes         the kit's own     46 min     0
==================================  ================  =========  ======================

The layout without diodes was written by KLayout from the chip's merged
GDS, with every instance of ``sg13g2_antennanp`` deleted. Its eight
markers are those of one net, at its two gates near (1562.4, 1656.2) um:
rules Ant.b on Metal4, Metal5, TopMetal1 and TopMetal2, with a Metal4
ratio of 324.8 (332.2 summed from Metal1) against 200, and no diffusion
on the net up to that layer. The kit's deck passes that net, since a
driver's diffusion that the net reaches on a higher metal counts for it.

2. Result
=========

Neither layout of release 1.3 has a marker of the stricter deck. The
diodes that the chip's flow places are needed: without them one net
across a lane's edge breaks the rule by 62%, which only the stricter deck
shows. The check runs in ``make own-checks`` and so in ``make signoff``,
where the chip's session takes most of 45 minutes on a loaded machine.
