..
   ===========================================================================
   reset_budget_1.rst   Lane reset bound in shift mode
   ===========================================================================

================================================
Run reset_budget_1: the lane's reset bound
================================================

The chip bounds reset assertion at 8 ns from its reset pins in shift mode,
while the lane's shift constraints gave ``rst_n`` the half-period input
budget of 20 ns, so only the flat chip timing held the lane's reset tree
to the chip's bound. The lane's shift constraints now bound ``rst_n`` to
every endpoint at 8 ns less the top's share (Lane Implementation,
section 7).

1. Top's share
==============

The share was read on the flat chip of run chip_13, at the slow corner in
shift mode with the 5% late derate, as the falling arrival at each lane's
``rst_n`` from the ``rst_dsm_n`` pin (new check ``reset_share``).

========  ====================
Lane      Falling arrival (ns)
========  ====================
u_lane0   3.972
u_lane1   4.139
u_lane2   2.523
u_lane3   2.861
========  ====================

Each path passes the input pad (1.357 ns), the spine's reset buffers and
the lane's reset select. Lanes 0 and 1 take the longer branch of the
spine's buffers.

The largest, 4.139 ns at ``u_lane1``, was rounded up to 4.15 ns, which
leaves the lane 3.85 ns. The check was seen to fail with a share of 4.00 ns
written into a copy of the lane's constraints (``top_reset_share_ns
4.139 ns against <= 4.000``).

2. Lane timing and layout
=========================

``signoff run signoff/lane.toml --only timing`` on the layout of release
1.2 passed every timing check with the new bound. The bound is now the
worst setup path in shift mode at the slow corner, a rising ``rst_n``
through the reset tree to a recovery check, with 0.325 ns of slack.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_hb2.info_first$_DFFE_PN0P_
                              3.2763   data arrival time
                     3.8500    3.8500   max_delay
                    -0.2489    3.6011   library recovery time
                                        0.3249   slack (MET)

The flow's placement stage then stopped at its constraint check, since
``check_setup`` lists ``rst_n`` as an input without an input delay in shift
mode (``FAULT: check_setup is not clean``). The check now accepts the
ports named in ``lane_shift_unclocked`` (``rst_n``) there and still stops on
any other. It was seen to stop on a copy of the shift constraints without
``scan_en``'s input delay.

With both changes the lane and the chip were made again (``make lane-gds
lane-views``, 32 s, and ``make chip-gds chip-views``, 56 s). The lane's
placed and routed DEF, its GDS and its three Liberty views, and the chip's
routed DEF and GDS, are byte-equal to those of release 1.2, so neither
layout changed, and the figures of release 1.2 stand until the release
run measures them again.
