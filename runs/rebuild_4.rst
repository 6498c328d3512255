..
   ===========================================================================
   rebuild_4.rst   Release 1.4 rebuilt from its commit
   ===========================================================================

==============================================
Run rebuild_4: release 1.4 from its commit
==============================================

``make release-1.4`` clones the repository at 822d9eb, the commit of
release 1.4, into ``build/release-1.4`` and runs its own ``make``, as the
targets of the earlier releases do. That make builds the lane and the chip
to GDS and writes their views, the chip's power reports and the hand-off
folders. It runs no sign-off. The target was run once from a clone of
commit 3f829c2 in a folder of its own, with an empty build folder and 4
threads, while other runs shared the machine.

1. Time
=======

The build took 21.3 min of wall time (23.9 min of user time), and the make
target passed with the hand-off views of both levels.

.. code-block:: text

   release-1.4: commit 822d9eb in /var/cache/hawksbill/rebuild4/build/release-1.4
   hand-off: lane, 17 files in build/hand_off/lane
   hand-off: chip, 22 files in build/hand_off/chip
   real    21m19.510s

2. Comparison
=============

The checksums of release 1.4's routed lane DEF, lane GDS and chip DEF were
taken with ``sha256sum`` from the clean checkout of run release_6 and added
to ``runs/release_databases.sha256``. The same three checksums, with paths
relative to the build folder, are ``runs/release_1.4_start.sha256``, which
``make release-1.4-start`` holds the trunk's own build of release 1.4 to
before the idle-pattern ECO starts from it. The rebuilt release's lines
checked as below.

.. code-block:: text

   release-1.4/build/lane/final.def: OK
   release-1.4/build/lane/final.gds: OK
   release-1.4/build/chip/final.def: OK

The chip's merged GDS is left out, since its bytes hold the time it was
written. The rebuilt databases are those of run release_6.
