..
   ===========================================================================
   rebuild_6.rst   Release 1.5 rebuilt from its commit
   ===========================================================================

==============================================
Run rebuild_6: release 1.5 from its commit
==============================================

``make release-1.5`` clones the repository at 2dcf6ed, the commit of
release 1.5, into ``build/release-1.5`` and runs its own ``make``, which
builds release 1.4's lane and chip, makes the idle-pattern ECO on them
and writes release 1.5's hand-off. It runs no sign-off. The target was run
once from the working tree of commit 2c3dd99, with an empty release
folder, an empty home folder and 4 threads, while other runs shared the
machine.

1. Time
=======

The build took 45.7 min of wall time, and the make target passed with the
hand-off views of both ECO levels.

.. code-block:: text

   release-1.5: commit 2dcf6ed in /work/main/build/release-1.5
   hand-off: lane, 20 files in build/hand_off/lane
   hand-off: chip, 24 files in build/hand_off/chip
   real    45m41.606s

2. Comparison
=============

The checksums of release 1.5's databases were taken with ``sha256sum`` from
the clean checkout of run release_7 and added to
``runs/release_databases.sha256``: release 1.4's lane and chip DEFs as
built there, and the ECO lane's DEF and GDS and the ECO chip's DEF. The
rebuilt release's lines checked as below.

.. code-block:: text

   release-1.5/build/lane/final.def: OK
   release-1.5/build/chip/final.def: OK
   release-1.5/build/idle/build/lane/final.def: OK
   release-1.5/build/idle/build/lane/final.gds: OK
   release-1.5/build/idle/build/chip/final.def: OK

The chip's merged GDS is left out, since its bytes hold the time it was
written. The rebuilt databases are those of run release_7.
