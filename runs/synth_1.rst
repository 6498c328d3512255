..
   ===========================================================================
   synth_1.rst   First lane synthesis and the carrier count
   ===========================================================================

==============================================
Run synth_1: lane size against carriers
==============================================

The first full lane RTL was synthesized at the slow corner with the
project's synthesis script (registers kept, flops at their plain size) for
each carrier count the requirements accept. Only ``LANE_CARRIERS`` in the
lane package changed between the runs, on a copy of the package.

==============  ===========  ==========  ============
LANE_CARRIERS   cells        registers   area (um2)
==============  ===========  ==========  ============
2               19,012       2,553       384,506
3               19,141       2,603       388,145
4               19,265       2,653       391,470
==============  ===========  ==========  ============

The three counts lie within 1.3% of each other, because every unit is
time-shared over the carriers: a carrier adds only a phase accumulator, a
frequency register and its shadow, and a wider carrier sum. The lane is
about 19,000 cells at any count, against the plan's estimate of 16,000. The
excess comes from the noise shaper (about 5,100 cells, four 20-bit
resonators with their saturation), the oscillators and mixer (about 3,700
with the sine table) and the CIC (about 2,900), none of which scales with
the carrier count.

``LANE_CARRIERS`` therefore stays at 4. Two carriers would come 253 cells
nearer the estimate and halve the chip's capacity, from 16 carriers to 8.
The locked cell limit of the lane (32,000, with 1.5 times that allowed in
the synthesized netlist) is met at every count.

The worst slack figures that synthesis printed (about -1.5 ns) are its
estimate before sizing and repair, with wires by fan-out. The placed lane
at four carriers meets the period with 0.76 ns to spare (run lane_1).
