..
   ===========================================================================
   mutation_1.rst   Attempts on both mutation bars
   ===========================================================================

=============================================
Run mutation_1: attempts on the mutation bars
=============================================

Release 1.2 stood open at both levels on the whole draw of the mutation
check, 25 of 30 caught against a bar of 26. This record gives the
mutation runs made for release 1.3 on the RTL of release 1.2, their
survivors, the proof times, and what each attempt gained. Every run is
``signoff run signoff/NAME.toml --only mutants`` into a folder of its own
under ``build/m18``, on a copy of the configuration where the patience
differs.

1. Runs
=======

The runs are listed below in the order they were made. The bench column
says which checks the testbench held: that of release 1.2, with the reset
check of section 3 (reset), and with the exact INVERT checks as well
(INVERT).

==========  =========  ========  =====  ============  ===============  =========  ======
Run         Bench      Patience  Cores  All draw      Survivors        Control    Time
==========  =========  ========  =====  ============  ===============  =========  ======
lane_a      1.2        1         15     25 of 30      0 5 8 23 34      17 of 20   305 s
lane_p3     1.2        3         5      25 of 30      5 8 23 34 35     17 of 20   338 s
lane_p10    1.2        10        5      25 of 30      5 8 23 34 35     17 of 20   372 s
lane_b      reset      1         4      25 of 30      0 5 8 23 34      18 of 20   373 s
lane_c      INVERT     3         4      25 of 30      0 5 8 23 34      18 of 20   420 s
lane_q      INVERT     3         2      25 of 30      5 8 23 34 35     18 of 20   684 s
chip_a      1.2        1         15     25 of 30      1 6 14 15 25     16 of 20   373 s
chip_p3     1.2        3         5      25 of 30      1 6 14 15 25     16 of 20   442 s
chip_b      reset      1         4      25 of 30      1 6 14 15 25     16 of 20   523 s
chip_c      INVERT     3         4      25 of 30      1 6 14 15 25     16 of 20   557 s
==========  =========  ========  =====  ============  ===============  =========  ======

Every mutant caught in the draws of release 1.2's run release_4 is caught
in runs lane_c and chip_c as well.

2. Proof times
==============

Each survivor's set-aside proof (the ``spreadN`` log) is stopped by a CPU
limit that the command sets: 12 s at the lane and 27 s at the chip, with
20 s for the screen before it (the ``proofN`` log). The limits were the
same at patience 1, 3 and 10, read from each proof's command line
(``prlimit --cpu=12``), although the command's description says that
patience multiplies every time-out. The times of lane mutant 0, the only
one whose proof ends near its limit, are below.

==========  =====================================  ========
Run         Set-aside proof of lane mutant 0       Verdict
==========  =====================================  ========
lane_a      stopped at 21.07 s (machine load 25)   survived
lane_p3     proved in 10.79 s                      set aside
lane_p10    proved in 11.16 s                      set aside
lane_b      stopped at 11.22 s                     survived
lane_c      stopped at 11.17 s                     survived
lane_q      proved in 10.90 s                      set aside
==========  =====================================  ========

Mutant 0 is set aside when its proof ends inside the 12 s, and mutant 35
is then drawn in its place and survives, so the count is 25 either way.
The set-aside proofs of lane survivors 5, 8, 35 and 91 and of every chip
survivor but 15 were stopped at their limit in every run, between 8.6 and
11.6 s of reported time at the lane and 21.9 and 25.2 s at the chip. The
configurations now set ``patience = 3``, more than twice the slowest of
these times, with the times as the stated reason. Since the command does
not apply it to these proofs, it gained nothing, and the rows stay open
under the command.

3. Tests
========

Each survivor was triaged from the check's logs (Verification, section
7.1). Only one shows a difference at the pins under inputs that the
interface specification allows: the lane's control mutant 97, whose
lane reset falls one ``clk_dsm`` edge late. The specification now states
that the fall of ``rst_dsm_n`` clears every lane's pins at once, and the
bench checks every tx pin 1 ps after each ``rst_dsm_n`` fall of its reset
task. In run lane_b mutant 97 is caught by reset_dsm:

.. code-block:: text

   40714.442 ns ERROR lane 0 pins 01, clock 1, 1 ps after rst_dsm_n fell at 40714.441 ns

Every run passes without a mutant in both simulators (``make bench``).
The other survivors differ only at SRAM or cell pins, or under lane
inputs that the chip never gives, so no test within the specification
can catch them.

4. Third attempt
================

The triage points at the proofs' time, and the limits are of CPU time,
which a loaded machine stretches. The check was therefore run with fewer
cores and a lighter load on the machine (runs lane_p3 and lane_p10 with 5
cores, lane_q with 2 cores beside one sign-off run of 4). In all three
the set-aside proof of mutant 0 ended inside its limit, and mutant 35,
drawn in its place, survived. The proofs of survivors 5, 8, 35 and 91
still stopped at theirs, between 8.85 and 11.62 s, and the chip's stopped
at theirs in run chip_p3 as well.

5. Result
=========

Both whole-design draws stay at 25 of 30 after the three attempts, and
both rows stand in ``signoff/pending`` with the reason that the command
does not give the proofs the patience set. The lane's control draw rose
from 17 to 18 of 20 and the chip's stays at 16 of 20, both above their bar
of 14.

6. Repeat on sign-off command 1.6d
==================================

The command's description now says that a proof still undecided after
about a minute leaves a survivor. Both levels were run again with the
final testbench (the reset check leaving out the fall at the simulator's
start, Verification, section 4) and version 1.6d of the command, 4
cores each, side by side with a rebuild of both layouts (runs lane_d and
chip_d, folders ``build/m19/lane_mut`` and ``build/m19/chip_mut``).

==========  =========  ========  =====  ============  ===============  =========  ======
Run         Bench      Patience  Cores  All draw      Survivors        Control    Time
==========  =========  ========  =====  ============  ===============  =========  ======
lane_d      final      3         4      25 of 30      0 5 8 23 34      18 of 20   499 s
chip_d      final      3         4      25 of 30      1 6 14 15 25     16 of 20   646 s
==========  =========  ========  =====  ============  ===============  =========  ======

The proofs' command lines still read ``prlimit --cpu=20`` for the screen
and ``--cpu=12`` (lane) and ``--cpu=27`` (chip) for the set-aside proofs,
with patience 3 in both configurations. The set-aside proofs of lane
survivors 0, 5 and 8 and control survivor 91 stopped at 10.98, 10.98,
9.97 and 11.04 s; those of chip survivors 1, 6, 14 and 25 and control
survivors 92, 95, 97 and 100 between 19.62 and 23.84 s. Survivors 23 and
34 at the lane and 15 at the chip were shown to differ, as before. The
survivors and counts are those of runs lane_c and chip_c, and both rows
stay open under the command.
