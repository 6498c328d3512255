..
   ===========================================================================
   rebuild_3.rst   Release 1.3 rebuilt from its commit
   ===========================================================================

==============================================
Run rebuild_3: release 1.3 from its commit
==============================================

``make release-1.3`` clones the repository at e240d51, the commit of
release 1.3, into ``build/release-1.3`` and runs its own ``make``, as the
targets of the earlier releases do. That make builds the lane and the chip
to GDS and writes their views, the chip's power reports and the hand-off
folders. It runs no sign-off. The target was run once from commit 46be2b9,
with an empty build folder and 4 threads.

1. Time
=======

The build took 24.8 min of wall time (28.5 min of user time), and the make
target passed with the hand-off views of both levels.

.. code-block:: text

   release-1.3: commit e240d51 in /work/wt_rel/build/release-1.3
   hand-off: lane, 16 files in build/hand_off/lane
   hand-off: chip, 20 files in build/hand_off/chip
   real    24m48.974s

2. Comparison
=============

The checksums of release 1.3's routed lane DEF, lane GDS and chip DEF were
taken with ``sha256sum`` from the clean checkout of run release_5 and added
to ``runs/release_databases.sha256``. They are the same as release 1.2's,
as run release_5 found. ``make release-compare`` then printed the lines
below for release 1.3.

.. code-block:: text

   release-1.3/build/lane/final.def: OK
   release-1.3/build/lane/final.gds: OK
   release-1.3/build/chip/final.def: OK
   sha256sum: WARNING: 12 listed files could not be read

The three databases of release 1.3 are equal to those of its release run.
The other twelve lines of the list belong to releases 1.0 to 1.2, which
were not built in this build folder, so they ended in ``FAILED open or
read``. The target therefore reported 3 of 15 and failed. No checksum
differed.

The hand-off folder was also compared with that of run release_5. The
table below gives the result for its 36 files.

========================================  =====  ============================
Files                                     Count  Result
========================================  =====  ============================
lane views                                16     byte-equal
other chip views                          14     byte-equal
chip power reports, idle and workload     4      figures equal, activity path
chip merged GDS                           1      differs, time of writing
chip ``MANIFEST``                         1      differs, checksums of above
========================================  =====  ============================

Each power report differs in one line only, the activity file that it
names. ``make all`` writes its own activity under ``build/power``, while
``make signoff`` reads that of its checks under ``build/checks``.

3. Not checked
==============

Releases 1.0, 1.1 and 1.2 were not rebuilt in this run, so their twelve
lines of ``release-compare`` were not checked. The chip's merged GDS was
not compared with release_5's, either by checksum or by a layout
comparison. Sign-off was not run on the rebuilt databases.
