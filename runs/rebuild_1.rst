..
   ===========================================================================
   rebuild_1.rst   Releases 1.0 and 1.1 rebuilt from their commits
   ===========================================================================

======================================================
Run rebuild_1: releases 1.0 and 1.1 from their commits
======================================================

Once the trunk took release 1.1's function, the two earlier releases are
built from their release commits. ``make release-1.0`` clones the
repository at 497e8c0 into ``build/release-1.0`` and runs its own ``make``,
and ``make release-1.1`` does the same at 61089ab in ``build/release-1.1``.
Both were run once on this machine, side by side with 4 threads each, from
empty folders, on the working tree of commit a702012.

1. Times
========

The two builds took the times below.

============  ========  ===========================================
Target        Wall      Last lines
============  ========  ===========================================
release-1.0   9.4 min   hand-off: lane, 12 files; chip, 16 files
release-1.1   10.3 min  invert-hand-off: lane, 16 files; chip, 20
                        files
============  ========  ===========================================

2. Comparison
=============

``make release-compare`` checks the routed databases against the
checksums in ``runs/release_databases.sha256``. Those checksums were
taken with ``sha256sum`` from the working build on which runs release_2
and release_3 were compared byte for byte, before the trunk's own build
replaced it. The first comparison listed release 1.0's lane GDS under
release 1.1 as well, which release 1.1's ``make`` does not build, and
failed on it (``FAILED open or read``). That line was taken out. The
second comparison gave 9 of 9 equal.

.. code-block:: text

   release-1.0/build/lane/final.def: OK
   release-1.1/build/lane/final.def: OK
   release-1.0/build/lane/final.gds: OK
   release-1.0/build/chip/eco.def: OK
   release-1.1/build/chip/eco.def: OK
   release-1.0/build/chip/final.def: OK
   release-1.1/build/invert/build/lane/final.def: OK
   release-1.1/build/invert/build/lane/final.gds: OK
   release-1.1/build/invert/build/chip/final.def: OK

The comparison was also seen to fail on a list with one checksum changed
(``FAILED`` on both lines that carry it). The chip's merged GDS holds the
time it was written, so it is not compared.
