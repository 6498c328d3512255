..
   ===========================================================================
   gating_1.rst   Power attempt 1: load-enable clock gating
   ===========================================================================

=================================================
Run gating_1: load-enable clock gates in the lane
=================================================

The first attempt at release 1.2's power target clocks the lane's
registers that load under one enable through a clock gate of their own
(plan, section 13). 41 gates took 1,542 of the 2,655 registers: the lane
registers' shadow, active and sample copies, the halfband filters' job,
write-data, centre-tap, tag and output registers, the oscillator's phase
accumulators, angle, sine, cosine, sums, mixer output, partial and
composite sums, and the CIC's four slots, comb input, combs and comb
delays. Each group's registers lost their feedback select, so the enable
acts only through the gate. The layout is run lane_10 (commit 4818117),
then lane_11 (commit 14ad26b) after the fault below.

1. Cells
========

Synthesis gave 16,738 cells (release 1.1: 19,368) with 2,655 registers
and 47 clock gates. Inverters fell from 1,889 to 1,241 and other logic
from 14,147 to 12,431, as the feedback selects went. The outline stayed at
1,122.72 by 748.44 um, where the start utilisation is 0.4931.

2. Power
========

Both methods give the lane's power by class below, in mW. Sign-off's is
its lane power on the whole workload run at the typical corner, split by
``scripts/power/signoff_lane_power.py``; the own figure is ``u_lane0`` of
``make chip-power`` on the load window.

===============================  ==============  ==============  ==============  ==============
Class                            Sign-off 1.1    Sign-off        Own 1.1         Own
                                 (release_3)     (lane_10)       (power_1a)      (lane_10)
===============================  ==============  ==============  ==============  ==============
registers with a load enable     7.610           1.984           7.728           2.711
registers without one            5.374           5.300           9.281           9.133
registers under a load gate      0               1.114           0               1.547
clock gates                      0.036           0.142           0.044           0.151
clock tree                       3.854           2.511           4.798           3.121
SRAMs                            3.719           3.718           5.594           5.592
other logic                      3.157           2.842           14.412          13.570
lane                             23.750          17.611          41.856          35.826
===============================  ==============  ==============  ==============  ==============

Sign-off's figure fell by 25.8%, past the 19.0 mW goal. The own figure fell
by 14.4%, short of the 20% target (33.485 mW). On the load window every
stage runs, and two thirds of the own figure is logic, SRAM and register
power that follows the data, which a gate does not remove.

3. Timing and clock tree
========================

The flow's post-route figures were setup +0.296 ns at the slow corner and
hold +0.111 ns at the fast one (lane_11), and sign-off gave +0.697 and
+0.125 ns. The tree aimed at 0.15 ns of transition; its worst clock pin
was 0.177 ns at the slow corner, and its insertion 1.114 to 1.436 ns with
0.461 ns of skew at the slow corner.

4. What failed on the way
=========================

- The first bench runs failed in Verilator with every stream wrong: the
  shadow copy never took its reset values, because two-state simulation
  starts with the reset low and sees no falling edge, and the gate stayed
  closed during reset. The shadow and active gates also open while the
  lane is held in reset (verification document, section 6.2).
- With scan_en freed in the repair steps, the clock tree stage stopped on
  2,701 unconstrained scan-enable pins. The freed port now takes the shift
  constraints' input delays.
- The floorplan sized a smaller outline from the smaller netlist
  (1,094.40 by 729.54 um). The outline is now frozen at release 1.0's.
- Flat chip timing failed in shift mode at -1.032 ns: downsizing had made
  the lane's reset tree a chain of ``sg13g2_buf_1`` 5.1 ns long, which the
  chip times from its reset pin against an 8 ns budget. The reset and
  scan-enable trees now keep their sizes (lane_11), and flat setup is
  +0.223 ns.
- The chip's sign-off found the host port registers 0.566 ns from the host
  domain's mean arrival (at most 0.5); runs/chip_10.rst records it
  and its fix.
