..
   ===========================================================================
   lane_2.rst   First lane clock tree and route, pins against straps
   ===========================================================================

=================================================
Run lane_2: first clock tree and detailed route
=================================================

The placed lane of run lane_1 was taken through the new clock tree and
routing stages. The six stage gates, their enable register and the one
buffer on the enable were placed in the top row, centred under the clock
port, and the tree was built below them. Timing was repaired at the slow
and fast corners after the tree and again on global routes.

The global route ended without overflow, and timing held on its estimates.
Detailed routing left one marker, which no router iteration removed.

.. code-block:: text

   violation type: Short
       srcs: net:cfg_data[13] net:VSS
       bbox = (316.7000, 748.2950) - (316.9000, 748.4400) on Layer Metal4

The pin of ``cfg_data[13]`` lay at x = 316.80 um on the north edge, inside
the 2.20 um wide Metal4 pad of the via stack where the VSS strap at
x = 316.00 um meets the VSS rail on that edge. A pin and a supply pad are
both fixed, so the router cannot mend it. Four more pins (``rst_n``,
``cfg_data[0]``, ``in_data[2]`` and ``in_data[15]``) lay within 0.3 um of
a strap's pad, which the router does not report but the layout's rule
check would.

The pin plan now moves a pin that would come within 0.40 um of a strap's
pad to the nearest clear track, away from the strap. The five pins moved
by 0.48 to 1.44 um, and the order on the edge is unchanged. The floorplan
check still passed all 20 of its checks on the new placement.

=============================  ============  ============
Figure                         Before        After
=============================  ============  ============
router markers                 1             0
global route overflow          0             0
setup slack, slow (ns)         +0.760        +1.065
hold slack, fast (ns)          +0.100        +0.100
=============================  ============  ============

The slack figures are those of the global routes after repair, at both
corners in one session. Nothing was signed off in this run.
