..
   ===========================================================================
   rebuild_7.rst   Releases 1.0 to 1.4 rebuilt and all compared
   ===========================================================================

===============================================================
Run rebuild_7: releases 1.0 to 1.4 rebuilt, 1.0 to 1.5 compared
===============================================================

After run rebuild_6 had built release 1.5, ``make release-1.0`` to ``make
release-1.4`` were run one after another in the same build folder, from
the working tree of commit 2c3dd99, with an empty home folder and fresh
release folders, while other runs shared the machine. ``make
release-compare`` then checked every line of
``runs/release_databases.sha256``.

=========  =================
Release    Build time
=========  =================
1.0        906.5 s
1.1        991.1 s
1.2        1,486.6 s
1.3        1,695.4 s
1.4        1,125.2 s
=========  =================

Every line checked equal, 23 of 23, so releases 1.0 to 1.5 still build
equal to runs release_2 to release_7.

.. code-block:: text

   release-1.0/build/lane/final.def: OK
   release-1.1/build/invert/build/lane/final.gds: OK
   release-1.2/build/chip/final.def: OK
   release-1.3/build/lane/final.gds: OK
   release-1.4/build/chip/final.def: OK
   release-1.5/build/idle/build/chip/final.def: OK

No sign-off was run on the rebuilt releases.
