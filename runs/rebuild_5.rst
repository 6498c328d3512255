..
   ===========================================================================
   rebuild_5.rst   Releases 1.0 to 1.4 rebuilt from their commits
   ===========================================================================

=====================================================
Run rebuild_5: releases 1.0 to 1.4 from their commits
=====================================================

``make release-1.0`` to ``make release-1.3`` were run one after another in
the clone of run rebuild_4 (commit 3f829c2), whose build folder already
held release 1.4, and ``make release-compare`` then checked every release's
routed databases. Each target clones the repository at its release commit
into a folder of ``build/`` and runs that commit's own ``make``, with 4
threads, while sign-off runs shared the machine. No sign-off is run.

1. Time
=======

=======  =======  ==========  ================================================
Release  Commit   Wall time   Hand-off
=======  =======  ==========  ================================================
1.0      497e8c0  13.8 min    lane 12 files, chip 16 files
1.1      61089ab  21.9 min    release 1.0, then the ECO: lane 16, chip 20 files
1.2      8df8177  27.6 min    lane 16 files, chip 20 files
1.3      e240d51  27.4 min    lane 16 files, chip 20 files
1.4      822d9eb  21.3 min    lane 17 files, chip 22 files (run rebuild_4)
=======  =======  ==========  ================================================

2. Comparison
=============

``make release-compare`` checked all 18 lines of
``runs/release_databases.sha256``, the routed databases of runs release_2
to release_6, and found every one equal.

.. code-block:: text

   release-1.0/build/lane/final.def: OK
   release-1.0/build/lane/final.gds: OK
   release-1.0/build/chip/final.def: OK
   release-1.1/build/invert/build/lane/final.def: OK
   release-1.1/build/invert/build/lane/final.gds: OK
   release-1.1/build/invert/build/chip/final.def: OK
   release-1.2/build/chip/final.def: OK
   release-1.3/build/chip/final.def: OK
   release-1.4/build/chip/final.def: OK

(nine of the 18 lines shown). Releases 1.0 to 1.4 still build unchanged
from their commits on this machine.
