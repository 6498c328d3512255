..
   ===========================================================================
   chip_3.rst   Global route congestion at the channel buffers
   ===========================================================================

=====================================
Run chip_3: global route at the SRAMs
=====================================

The first global routes of the chip were run with the capacity
adjustments that served a dense block (0.5 on Metal2, 0.3 on Metal3 and
0.15 above). Each left a few grid cells over their reduced capacity, all
in the row of grid cells that holds the channel buffers' pins along the
register strip, such as this one at ``u_chan_buf3``:

.. code-block:: text

   violation type: Vertical congestion
       comment: capacity:10 usage:11 congestion:1
       bbox = (2052.0000, 1346.4000) - (2059.2000, 1353.6000) on Layer -

The router noted that every such edge still had free tracks, so the
overflow came from the adjustment alone. Lower adjustments cut it from 4
edges to 2 and then 1, and with none the route had no overflow. One count
of the stage had been read from a congestion report left by an earlier
call, since the router writes the report only where congestion remains.

The spine holds few cells, so the route stage now keeps no capacity back
and stops on the router's own error when a route overflows, as the lane
flow does. The detailed route then ended with no marker in about a minute.

The overflow at each setting is listed below.

=======================================  ======  ====================
Adjustment                               Edges   Note
=======================================  ======  ====================
0.5 Metal2, 0.3 Metal3, 0.15 above       4       free tracks on all
0.3 Metal2, 0.2 Metal3, 0.1 above        2       free tracks on all
none on Metal2 and Metal3, 0.1 above     1       free tracks on all
none                                     0       routed clean
=======================================  ======  ====================
