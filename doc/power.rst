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

1.3 Lane units and classes
--------------------------

Sections 5 to 7 of each report give the window, the share of each lane's
cell outputs whose activity came from the simulation, and every lane's
power by unit and by cell class. The same rules read sign-off's
per-instance table of a lane run, and
``scripts/power/signoff_lane_power.py`` prints that table in the same
layout, so both methods give the same blocks. A cell's class is taken
from the lane netlist and the kit's Liberty views as below.

======  ====================================================================
Class   Cells
======  ====================================================================
Enable  registers with a load enable, whose names carry an enable type
        (``$_DFFE_PN0P_``, ``$_SDFFE_PP0P_``)
Plain   registers without a load enable
Gated   registers clocked from a clock gate outside ``u_lane_clocks``
Gates   clock gates, the six stage gates included
Tree    single-input cells on the way back from a clock pin to the port
SRAMs   the two single-port memories
Other   every other cell
======  ====================================================================

Gated goes before Enable, since a register under a load-enable gate keeps
no feedback select. A cell whose instance name begins with a unit
(``u_hb1.sum_q[9]$_DFFE_PN0P_``) belongs to that unit, and every tree
buffer to the clock tree row. Cells named afresh by synthesis and the
router (``_18252_``, ``rebuffer12``) take the unit of the nearest named
cell that they feed, counted in cells, and a tie goes to the unit that
comes first in data-flow order. A cell that feeds no named cell takes the
unit of the nearest named cell that feeds it, and what is left stays in
the lane top row. The ECO cells of release 1.1 are named at the lane top,
so they fall to ``u_lane_regs`` and ``u_tx_pack``. Each lane's cells must
add up to its row in section 4 within 0.1%. Fill, tap and antenna cells,
which the netlist lacks, are summed apart in sign-off's table.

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

5. Release 1.1 against sign-off
===============================

Release 1.2 must lower the lane's full-load power by 20% by two methods
(Architecture, section 14). On release 1.1 sign-off gives the lane
23.750 mW, 3.719 mW of it in the SRAMs (run release_3), and the own report
gives 41.856 mW, 5.594 mW of it in the SRAMs (run power_1a). Sign-off
takes its activity from ``u_lane0``, so every own figure in this section
is that lane's. The other lanes of power_1a draw 41.670 to 42.122 mW.

5.1 Methods
-----------

The two methods differ as listed below. Both run the bench's ``workload``
run with seed 1 at the typical corner (1.20 V, 25 C), so the corner gives
no step.

==============  ===================================  ===================================
Item            Own report (power_1a)                Sign-off (release_3)
==============  ===================================  ===================================
lane            ``u_lane0`` in the flat chip         ``dsm_lane`` alone
window          29,016 to 63,893 ns (load window)    0 to 63,893 ns (whole run)
activity        RTL simulation of 4,244 of 23,838    gate-level simulation of the routed
                cell outputs (17.80%), the rest      netlist, all 81,035 connected pins
                propagated
parasitics      the lane's views                     sign-off's own extraction
Liberty         kit, revision 0.1.4                  flow platform, revision 0.1.3
timer           the project's timer                  OpenROAD 26Q2
==============  ===================================  ===================================

5.2 Reconciliation
------------------

Each step below is a run of ``scripts/power/chip_power.py`` on release
1.1's views that changes one respect of the run in the row above. The
last row is sign-off itself. All figures are in mW and belong to
``u_lane0``. Registers are the Enable, Plain and Gated classes, and the
clock network is the Gates and Tree classes.

====  ====================================  =========  ======  ======  =========  =======  ======
Step  Change from the row above             Run        Lane    SRAMs   Registers  Clock    Other
====  ====================================  =========  ======  ======  =========  =======  ======
0     own report as ``make chip-power``     power_1a   41.856  5.594   17.009     4.842    14.412
1     whole bench run as window             power_1b   26.075  3.719   11.168     3.962    7.226
2     every lane pin from sign-off's        power_1c   20.371  3.719   9.524      3.962    3.167
      gate-level annotation
3     sign-off's parasitics of the lane     power_1d   20.241  3.719   9.507      3.890    3.126
4     the platform's standard-cell Liberty  power_1e   20.251  3.719   9.515      3.890    3.128
5     sign-off's timer                      release_3  23.750  3.719   12.984     3.890    3.157
====  ====================================  =========  ======  ======  =========  =======  ======

The window takes 15.781 mW. The load window is 55% of the run, but the
stage clocks of ``u_lane0`` run from about 12 us, 81% of the run, while the
lane plays only from 29 us. The whole-run average is therefore 62% of the
load-window figure. The SRAMs fall from 5.594 to 3.719 mW in this step
alone, to sign-off's figure within 1 uW. Both methods read the same
energies per access (sign-off's copies of the memory views differ from
the kit's only in the timing type of the read-data arcs), and the enable
pins take their duty from simulated registers in both, so the SRAM gap of
1.9 mW is all window. The clock network falls from 4.842 to 3.962 mW with
the window and to sign-off's 3.890 mW with its parasitics.

The activity source takes 5.704 mW, most of it in the other logic
(7.226 to 3.167 mW) and in the registers' data and output switching.
Propagation takes the inputs of every gate as independent, which gives
the halfband and NCO data paths far more transitions than the gate-level
simulation finds (``u_hb1`` other logic 2.561 mW against 0.687 mW). The
parasitics take 0.130 mW and the Liberty revision adds 0.010 mW.

The timer adds 3.499 mW, of which 3.469 mW are registers (Enable
+2.251 mW, Plain +1.218 mW) and 0.029 mW other logic. For the same
register, netlist, parasitics, Liberty and pin activity, sign-off's timer
gives the values of sign-off's table and the project's timer about 1.1 to
2.2 uW less (run power_1g).

==========================================  ===================  =================
Register (``u_lane0``)                      Project's timer      Sign-off's timer
==========================================  ===================  =================
``u_cic.buffer[0][0]$_DFFE_PN0P_``          2.174 uW             3.311 uW
``u_lane_regs.shadow[77]$_DFFE_PN1P_``      2.179 uW             4.385 uW
``u_noise_shaper.state[3][9]$_DFF_PN0_``    6.757 uW             7.809 uW
``u_cic.buffer[0][0]``, data held at 0      2.090 uW             4.207 uW
==========================================  ===================  =================

With the data held the ratio is exactly 2. Sign-off's timer adds the
clock pin's unconditional internal-power group to the state-dependent
group that holds. The usual reading of Liberty, which the project's timer
follows, takes the unconditional group only for states that no condition
covers. Sign-off's
register power is thus about 1.4 times the own figure for the same
activity, and its lane figure holds about 3.5 mW of it. This step was not
run as the own script under sign-off's timer. The open timer ran the
script in run power_1f, through a wrapper that drops the ``-hier`` of
``link_design``, but stopped at the script's annotation count (102,163
pins set against 102,213 that this timer counts), so the step rests on
power_1g and on the class figures of power_1e.

The runs were made on release 1.1's views, bench sources and
constraints with the arguments of ``make chip-power`` and the options
below (``--corners typ`` alone from power_1b on). Run
power_1d sets ``CHECK_LANE_SPEF`` to sign-off's typical parasitics, and
power_1e also points ``PDK_ROOT`` to a copy of the kit whose typical
standard-cell Liberty is the platform's.

=========  ====================================================================
Run        Options
=========  ====================================================================
power_1a   ``--corners typ slow``
power_1b   ``--full-window run``
power_1c   ``--full-window run --lane-activity ACTIVITY --activity-lane u_lane0``,
           where ACTIVITY is sign-off's activity annotation of release_3
power_1d   as power_1c
power_1e   as power_1c
=========  ====================================================================

5.3 Breakdown by unit and class
-------------------------------

Both methods place the cells of release 1.1's lane in the blocks below,
which hold no register under a load-enable gate.

====================  ========  ========  ========  ========  ========  ========  ========  ========
Unit                    Enable     Plain     Gated     Gates      Tree     SRAMs     Other     Total
====================  ========  ========  ========  ========  ========  ========  ========  ========
``u_lane_regs``            347        83         0         0         0         0     1,202     1,632
``u_hb1``                  297       103         0         0         0         1     3,268     3,669
``u_hb2``                  272       101         0         0         0         1     3,117     3,491
``u_nco_mix``              418        34         0         0         0         0     3,080     3,532
``u_cic``                  465       161         0         0         0         0     3,088     3,714
``u_upmix``                  0        20         0         0         0         0       130       150
``u_noise_shaper``           3       344         0         0         0         0     5,251     5,598
``u_tx_pack``                2         2         0         0         0         0        10        14
``u_lane_clocks``            0         3         0         6         0         0         9        18
clock tree                   0         0         0         0       439         0         0       439
lane top                     0         0         0         0         0         0         1         1
lane                     1,804       851         0         6       439         2    19,156    22,258
====================  ========  ========  ========  ========  ========  ========  ========  ========

The own report gives ``u_lane0`` the power below in mW (run power_1a,
load window).

====================  ========  ========  ========  ========  ========  ========  ========  ========
Unit                    Enable     Plain     Gated     Gates      Tree     SRAMs     Other     Total
====================  ========  ========  ========  ========  ========  ========  ========  ========
``u_lane_regs``          0.929     0.274     0.000     0.000     0.000     0.000     0.029     1.232
``u_hb1``                1.788     2.539     0.000     0.000     0.000     2.921     5.670    12.918
``u_hb2``                1.636     2.164     0.000     0.000     0.000     2.673     4.620    11.093
``u_nco_mix``            1.959     0.856     0.000     0.000     0.000     0.000     2.195     5.010
``u_cic``                1.392     0.861     0.000     0.000     0.000     0.000     0.242     2.496
``u_upmix``              0.000     0.185     0.000     0.000     0.000     0.000     0.011     0.196
``u_noise_shaper``       0.010     2.369     0.000     0.000     0.000     0.000     1.631     4.010
``u_tx_pack``            0.014     0.024     0.000     0.000     0.000     0.000     0.014     0.053
``u_lane_clocks``        0.000     0.008     0.000     0.044     0.000     0.000     0.000     0.052
clock tree               0.000     0.000     0.000     0.000     4.798     0.000     0.000     4.798
lane                     7.728     9.281     0.000     0.044     4.798     5.594    14.412    41.856
====================  ========  ========  ========  ========  ========  ========  ========  ========

Sign-off gives the lane the power below in mW (run release_3, whole
run), as printed by ``scripts/power/signoff_lane_power.py`` from the
run's output folder with ``--netlist`` naming release 1.1's lane netlist.

====================  ========  ========  ========  ========  ========  ========  ========  ========
Unit                    Enable     Plain     Gated     Gates      Tree     SRAMs     Other     Total
====================  ========  ========  ========  ========  ========  ========  ========  ========
``u_lane_regs``          1.501     0.384     0.000     0.000     0.000     0.000     0.019     1.904
``u_hb1``                1.474     0.693     0.000     0.000     0.000     1.942     0.683     4.793
``u_hb2``                1.357     0.659     0.000     0.000     0.000     1.777     0.585     4.378
``u_nco_mix``            1.725     0.305     0.000     0.000     0.000     0.000     0.580     2.611
``u_cic``                1.530     0.811     0.000     0.000     0.000     0.000     0.194     2.535
``u_upmix``              0.000     0.159     0.000     0.000     0.000     0.000     0.037     0.196
``u_noise_shaper``       0.013     2.331     0.000     0.000     0.000     0.000     1.043     3.387
``u_tx_pack``            0.010     0.022     0.000     0.000     0.000     0.000     0.015     0.047
``u_lane_clocks``        0.000     0.010     0.000     0.036     0.000     0.000     0.000     0.046
clock tree               0.000     0.000     0.000     0.000     3.854     0.000     0.000     3.854
lane                     7.610     5.374     0.000     0.036     3.854     3.719     3.157    23.750
====================  ========  ========  ========  ========  ========  ========  ========  ========

Registers draw 17.009 mW (40.6%) of the own figure and 12.984 mW (54.7%)
of sign-off's. Registers with a load enable draw nearly the same in both
(7.728 and 7.610 mW), because the shorter window and the higher clock
pin energy of sign-off's timer offset each other. The lane top row holds
only the antenna diode, with no power at three decimals, and is left out.
The idle ratio is still judged by ``check-power-ratio`` (Project Sign-off
Checks, section 3.4).

5.4 Candidates for load-enable clock gating
-------------------------------------------

A register whose clock comes from a gate closed by its load enable saves
its clock-pin power in every cycle in which it does not load. Registers
that sit near the clock-only floor (about 2.7 uW each in power_1a and
3.1 to 4.4 uW in release_3) load seldom, so a gate saves nearly all of
their power. Registers at 5 to 15 uW load in most cycles and save little.
The groups of registers are ranked below by that measure, in mW.

===============================================  =========  ========  =========  ============
Group                                            Registers  power_1a  release_3  uW each (1a)
===============================================  =========  ========  =========  ============
CIC comb section and the samples it holds        465        1.392     1.530      2.99
between comb updates
lane registers, shadow and active copies         344        0.921     1.488      2.68
halfband SRAM write data, delay, job and         256        0.897     0.931      3.50
output registers (both stages)
NCO phase accumulators and partial sums          192        0.554     0.658      2.88
noise shaper feedback terms (``feedback_pos``,   144        0.391     0.597      2.72
``feedback_neg``), no load enable
NCO output                                       32         0.100     0.108      3.12
halfband accumulators and operands               204        2.019     1.389      9.90
NCO accumulators, multiplier and mixer operands  150        1.126     0.771      7.51
===============================================  =========  ========  =========  ============

The first six groups are the best candidates. They hold 1,433 registers
and 4.26 mW in power_1a (5.31 mW in release_3). The CIC, the lane
registers and the halfband storage give the largest savings. The noise
shaper's feedback terms are registered from the active coefficient copies
in every cycle, so they are Plain registers in release 1.1 and need an
enable from the active copies' load before a gate can stop them. Apart
from them the noise shaper holds three registers with a load enable and
offers nothing to gate. The last two groups load in most cycles and keep
their feedback select.

6. Release 1.2 against release 1.1
==================================

Release 1.2 clocks the lane's registers that load under one enable
through load-enable clock gates (Implementation Plan, section 13). Both
methods are run on release 1.2 exactly as on release 1.1: sign-off's lane
power on the whole workload run (run lane_13), and ``make chip-power`` on
the load window (run chip_13, the final layouts).

6.1 Lane
--------

The lane's power by class is listed below in mW for both releases and both
methods.

===============================  ==========  ==========  ==========  ==========
Class                            Sign-off    Sign-off    Own 1.1     Own 1.2
                                 1.1         1.2         (u_lane0)   (u_lane0)
===============================  ==========  ==========  ==========  ==========
registers with a load enable     7.610       0.582       7.728       0.682
registers without one            5.374       4.251       9.281       4.859
registers under a load gate      0           3.386       0           7.839
clock gates                      0.036       0.165       0.044       0.177
clock tree                       3.854       2.453       4.798       3.052
SRAMs                            3.719       3.719       5.594       5.595
other logic                      3.157       2.747       14.412      13.505
lane                             23.750      17.303      41.856      35.708
change                                       -27.1%                  -14.7%
===============================  ==========  ==========  ==========  ==========

The release 1.2 lane by unit is listed below in mW, sign-off's figure
first and the own figure after it.

====================  ===============  ===============
Unit                  Sign-off 1.2     Own 1.2
====================  ===============  ===============
``u_lane_regs``       0.316            0.226
``u_hb1``             4.231            12.279
``u_hb2``             3.817            10.244
``u_nco_mix``         1.634            4.217
``u_cic``             1.175            1.386
``u_upmix``           0.201            0.205
``u_noise_shaper``    3.388            4.001
``u_tx_pack``         0.051            0.059
``u_lane_clocks``     0.037            0.040
clock tree            2.453            3.052
lane                  17.303           35.708
====================  ===============  ===============

Sign-off's figure meets its goal of 19.0 mW. The own figure is 14.7% below
release 1.1's, short of the 20% target (33.485 mW), and stands open. On
the load window every stage runs in every frame, and most of what is left
is data toggling in the filters, the oscillator and the noise shaper, the
SRAM accesses that stay as they are, and the shaper's state registers,
which load in every cycle. Runs gating_1 to gating_3 record the three
attempts.

6.2 Chip
--------

The chip's own reports give the totals below in mW at the typical corner.

=======================  ============  ============
Figure                   Release 1.1   Release 1.2
=======================  ============  ============
full load, total         230.621       205.667
full load, standard      158.989       134.033
cells
four lanes, whole        167.697       143.046
idle, total              7.789         7.732
idle against full load   4.88%         5.74%
(standard cells)
=======================  ============  ============

The chip's full-load power falls by 24.954 mW, which is the four lanes'
saving of 24.651 mW and 0.303 mW in the rest of the chip. Sign-off's
power of the whole chip on its workload run at the typical corner falls
from 143.311 mW (run release_3) to 117.386 mW (run chip_13), by 25.925
mW, against four times the lane's sign-off saving, 25.788 mW.
Idle power is unchanged within 0.06 mW, since disabled lanes are gated at
the root, so the idle ratio rises from 4.9% to 5.7%.

7. Release 1.4 against release 1.3
==================================

Release 1.4 keeps the RTL and lays both levels out again: the lane in its
outline at 52% with 30 spare groups, the chip around it with 44 (Lane
Implementation, section 16). Both methods are run as before, sign-off's
lane power on the whole workload run (run lane_15) and ``make chip-power``
on the load window, on the final layouts (record outline_1). The figures
are listed below in mW at the typical corner.

=================================  ============  ============
Figure                             Release 1.3   Release 1.4
=================================  ============  ============
lane, sign-off                     17.302        17.695
lane ``u_lane0``, own              35.708        36.038
chip, sign-off                     117.376       119.252
chip full load, total              205.667       207.241
chip full load, standard cells     134.033       135.615
four lanes, whole                  143.046       144.388
chip idle, total                   7.732         7.878
idle against full load             5.74%         5.78%
(standard cells)
=================================  ============  ============

The lane's sign-off power rises by 0.393 mW (2.3%) and its own figure by
0.330 mW (0.9%). The 30 spare flip-flops add clock pins to the tree, and
the placement in the smaller outline differs, but the share of each was
not measured. The lane's sign-off figure stays within its goal of
19.0 mW, and the own figure stays short of its target (section 6.1).
