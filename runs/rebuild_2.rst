..
   ===========================================================================
   rebuild_2.rst   Release 1.2 rebuilt from its commit
   ===========================================================================

==============================================
Run rebuild_2: release 1.2 from its commit
==============================================

``make release-1.2`` clones the repository at 8df8177, the commit of
release 1.2, into ``build/release-1.2`` and runs its own ``make``, as the
targets of releases 1.0 and 1.1 do. It was run once from an empty folder,
with 4 threads, beside two mutation runs of the working tree (commit
ade246c).

1. Time
=======

The build took 11.6 min of wall time and ended with the hand-off views of
both levels.

.. code-block:: text

   release-1.2: commit 8df8177 in build/release-1.2
   hand-off: chip, 20 files in build/hand_off/chip
   real    11m33.143s

2. Comparison
=============

The checksums of release 1.2's routed lane DEF, lane GDS and chip DEF were
taken with ``sha256sum`` from the clean checkout of run release_4 and added
to ``runs/release_databases.sha256``. ``make release-compare`` then gave
12 of 12 equal, the three new lines among them.

.. code-block:: text

   release-1.2/build/lane/final.def: OK
   release-1.2/build/lane/final.gds: OK
   release-1.2/build/chip/final.def: OK

The chip's merged GDS holds the time it was written, so it is not
compared.
