..
   ===========================================================================
   power.rst   Idle and full-load power of the chip
   ===========================================================================

=========================
Hawksbill-DSM: Chip Power
=========================

The chip's power is estimated on the final routed netlists of both levels,
read flat with the parasitics of each corner, from the switching activity
of two testbench runs. Full load is the ``workload`` run, in which all
four lanes send the workload case. Idle is the ``idle`` run, in which the
host link is up and every lane is disabled, so the lane clocks stay gated.
``make chip-power`` writes one report for each run at the typical and slow
corners (``build/power/chip_RUN_CORNER.rpt``) and a summary of the four
(``build/power/summary.txt``).

1. Method
=========

1.1 Views and activity
----------------------

The netlists, parasitics and constraints are those of the own checks
(Project Sign-off Checks, section 1), in the ``func`` mode with propagated
clocks. The activity is that of the idle against full-load check (same
document, section 3.4). Each run is simulated with seed 1 and dumped from
the start of its measured window to its end. Where that check has already
made the activity tables from the same bench sources, seed and period,
they are used as they are, and otherwise the runs are simulated again.

Registers take the transition density and duty of their RTL signal. The
pads, clock gates, clock mux and SRAMs take the activity of their own
outputs. The timer propagates the activity of every other pin from these
pins and from the clocks, so a gated lane clock gives no tree power. At
least 95% of the registers must find their signal.

1.2 Blocks
----------

Each leaf cell is counted in exactly one block. An SRAM falls in the
channel buffers' or the lanes' group, and an I/O cell in the pads. A cell
whose output carries a clock (tree buffers, delay cells, the clock gates
and the host clock mux) falls in the clock trees of the spine or of the
lanes. Every other cell falls in the logic of its lane or of the spine.
The blocks of each cell class must add up to the timer's figure for that
class within 0.1%.

The target fails when a view, activity table or library is missing, when
a bench run fails, when a table does not hold every signal that its run
dumped, when fewer than 95% of the registers are matched, when a loaded
net lacks parasitics, and when a report figure is missing or does not add
up.

2. Activity
===========

The windows and the annotation below come from ``make chip-power`` on the
chip's final database of run ``chip-gds`` 6711f6237bc2, with the lane's
netlist of run ``lane-eco`` 7516971155e3 and its parasitics of run
``lane-views`` 9720d7b4dac2. The windows are those of the bench's
``FIGURE`` lines.

=========  =========  ==================  ===========
Run        Bench run  Window (ns)         Length (ns)
=========  =========  ==================  ===========
full load  workload   29,016 to 63,047    34,031
idle       idle       403 to 36,340       35,937
=========  =========  ==================  ===========

In both runs 12,409 of the 12,433 registers (99.81%) found their signal,
as did 87 pads, gates, muxes and SRAMs. These set 19,752 of the 111,437
connected cell outputs (17.72%) from the simulation. The timer propagates
the other 82.28% from them and from the clocks.

3. Power
========

All power figures below are in mW and come from the same run of
``make chip-power`` on the layouts of runs ``chip-gds`` 6711f6237bc2,
``lane-eco`` 7516971155e3 and ``lane-views`` 9720d7b4dac2. A lane's logic
leaves out its two SRAMs and its clock tree, which are counted in their
own rows.

3.1 Full load
-------------

At the typical corner (1.20 V, 25 C), full load gives the following.

============================  =========  =========  =========  =========
Block                          Internal  Switching    Leakage      Total
============================  =========  =========  =========  =========
lane 0 logic                     22.307      9.080      0.004     31.391
lane 1 logic                     22.182      9.023      0.004     31.210
lane 2 logic                     22.449      9.195      0.004     31.648
lane 3 logic                     22.439      9.150      0.004     31.594
spine logic                       6.892      2.668      0.003      9.563
channel buffer SRAMs (4)          0.332      0.001      0.001      0.334
lane SRAMs (8)                   22.320      0.056      0.001     22.377
clock trees, spine                2.051      2.053      0.000      4.104
clock trees, lanes                7.760     11.568      0.001     19.329
pads (62 I/O cells)              15.769     33.129      0.000     48.897
chip                            144.500     85.925      0.023    230.447
standard cells of the chip      106.080     52.738      0.022    158.840
============================  =========  =========  =========  =========

At the slow corner (1.08 V, 125 C), full load gives the following.

============================  =========  =========  =========  =========
Block                          Internal  Switching    Leakage      Total
============================  =========  =========  =========  =========
lane 0 logic                     18.348      7.275      0.019     25.642
lane 1 logic                     18.249      7.229      0.019     25.497
lane 2 logic                     18.473      7.367      0.019     25.858
lane 3 logic                     18.471      7.329      0.019     25.819
spine logic                       5.604      2.190      0.015      7.809
channel buffer SRAMs (4)          0.265      0.001      0.004      0.270
lane SRAMs (8)                   18.724      0.049      0.005     18.778
clock trees, spine                1.602      1.718      0.001      3.321
clock trees, lanes                6.096      9.467      0.003     15.566
pads (62 I/O cells)              11.794     27.934      0.000     39.729
chip                            117.626     70.558      0.104    188.288
standard cells of the chip       86.842     42.574      0.095    129.512
============================  =========  =========  =========  =========

Each lane as a whole, with its SRAMs and clock tree, draws 41.6 to
42.1 mW at the typical corner and 34.1 to 34.4 mW at the slow corner.

3.2 Idle
--------

At the typical corner, idle gives the following.

============================  =========  =========  =========  =========
Block                          Internal  Switching    Leakage      Total
============================  =========  =========  =========  =========
lane 0 logic                      0.003      0.005      0.004      0.012
lane 1 logic                      0.003      0.005      0.004      0.012
lane 2 logic                      0.003      0.005      0.004      0.012
lane 3 logic                      0.003      0.005      0.004      0.012
spine logic                       3.449      0.292      0.003      3.745
channel buffer SRAMs (4)          0.000      0.000      0.001      0.001
lane SRAMs (8)                    0.000      0.000      0.001      0.001
clock trees, spine                2.005      1.955      0.000      3.961
clock trees, lanes                0.000      0.000      0.001      0.001
pads (62 I/O cells)               0.018      0.017      0.000      0.035
chip                              5.484      2.282      0.023      7.789
standard cells of the chip        5.466      2.266      0.022      7.753
============================  =========  =========  =========  =========

At the slow corner, idle gives the following.

============================  =========  =========  =========  =========
Block                          Internal  Switching    Leakage      Total
============================  =========  =========  =========  =========
lane 0 logic                      0.002      0.004      0.020      0.026
lane 1 logic                      0.002      0.004      0.020      0.026
lane 2 logic                      0.002      0.004      0.020      0.026
lane 3 logic                      0.002      0.004      0.020      0.026
spine logic                       2.744      0.249      0.014      3.007
channel buffer SRAMs (4)          0.000      0.000      0.004      0.004
lane SRAMs (8)                    0.000      0.000      0.005      0.005
clock trees, spine                1.566      1.631      0.001      3.198
clock trees, lanes                0.000      0.000      0.003      0.003
pads (62 I/O cells)               0.015      0.014      0.000      0.029
chip                              4.333      1.911      0.106      6.350
standard cells of the chip        4.318      1.896      0.097      6.312
============================  =========  =========  =========  =========

Idle power is that of the spine's registers and clock trees, which keep
running while the lanes' clock gates are closed.

3.3 Idle against full load
--------------------------

The requirements limit idle standard-cell power to 15% of full load. The
ratios from the same run are listed below. The judged figure is that of
``check-power-ratio``, at the slow corner.

=======  ============  ============  ============  ==========
Corner   Idle (mW)     Full (mW)     Idle / full   Target
=======  ============  ============  ============  ==========
typical  7.753         158.840       4.88%         15%
slow     6.312         129.512       4.87%         15%
=======  ============  ============  ============  ==========

4. Estimates
============

The SRAMs' power comes from the kit's Liberty views of the lanes'
single-port and the channel buffers' two-port memories. These exist at
all three corners, so the SRAM figures are not typical values carried to
the other corners. The views are abstract, though. A clock edge costs one
fixed energy for each state of the enable pins, whatever the slew and
load. Each port of the two-port memory has the same energies as the
single-port memory, and leakage is one value per cell. The timer weighs
these energies by the probability of each enable state, which it takes
from the duty of the enable pins as if they were independent. The
energies per clock edge and the leakage in the views are listed below.

=====================  ==========  =========  ====================  ===================
Corner                 Write (pJ)  Read (pJ)  Leakage, single-port  Leakage, two-port
=====================  ==========  =========  ====================  ===================
typical, 1.20 V, 25 C  33.45       26.01      99 nW                 159 nW
slow, 1.08 V, 125 C    28.01       21.95      653 nW                953 nW
fast, 1.32 V, -55 C    41.26       34.03      235 nW                452 nW
=====================  ==========  =========  ====================  ===================

The pads' power comes from the kit's I/O Liberty at each corner. Their
switching power is that of the 8 pF load that the functional constraints
place on each ``tx`` output, charged from the I/O supply (3.3 V typical,
3.0 V slow), so it is drawn from the board's I/O supply and not from the
core's. The bond pads, corner and filler cells of the ring have no power
view and count nothing.

The timer's propagation counts no glitches, and the activity of the
propagated 82% of the cell outputs assumes independent inputs at each
gate. The power grid's drop is not taken into the supply voltage.
