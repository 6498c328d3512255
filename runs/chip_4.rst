..
   ===========================================================================
   chip_4.rst   First routed chip on the lane's own views
   ===========================================================================

=========================================
Run chip_4: first routed chip, scan hold
=========================================

A detailed route on the placeholder lane abstract stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_lane3/cfg_data[13] (dsm_lane).
   4 pins have none (dsm_lane/cfg_data[13] FS: 2, dsm_lane/cfg_data[13] N: 2).

In the lane database of that time the pin lay on Metal4 at x 316.7 to
316.9 um, across the ``VSS`` via stack under the lane's TopMetal1 strap at
x 314.9 to 317.1 um, whose Metal4 landing at the lane's top rail overlaps
the pin. The lane flow had already moved its pins, and its own views
(abstract, netlist and a timing model at each corner) then replaced the
placeholder. No pin of the new abstract lies within a spacing of an
obstruction on its own layer, and the whole chip was taken again from
synthesis on them.

The lane's view puts its registers 0.81 to 1.57 ns behind its clock port,
depending on the port's slew, where the plan allowed 2.2 ns. The delay
chain therefore came out at two stages. The route had no overflow, no
router marker and no antenna violation. Extracted timing met at both
corners in the functional mode, but scan shift missed hold at the fast
corner on four endpoints:

.. code-block:: text

   Startpoint: u_cfg_bridge.acknowledge_toggle$_DFFE_PP0P_
   Endpoint: u_cfg_bridge.u_acknowledge_sync.first_stage$_DFF_PP0_
                                    -0.01   slack (VIOLATED)

In shift both domains run on ``clk_dsm``, so each crossing into a
synchroniser is a path of one clock, and the ``clk_host`` side's tree,
behind the test mux, arrives 0.2 ns after the ``clk_dsm`` side. Hold in
shift was not repaired. The tree stage now repairs hold in shift at both
corners before the fast corner's functional hold, each in a session of
its own.

===========================  ========  ========
Slack (ns)                   chip_4    chip_5
===========================  ========  ========
setup, slow                  1.94      1.96
hold, slow                   0.16      0.15
hold, fast                   0.01      0.02
hold in shift, slow          0.04      0.15
hold in shift, fast          -0.02     0.02
===========================  ========  ========
