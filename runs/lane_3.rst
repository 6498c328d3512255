..
   ===========================================================================
   lane_3.rst   First whole sign-off of the routed lane
   ===========================================================================

==========================================
Run lane_3: first sign-off of the layout
==========================================

The routed lane of run lane_2, with the pins clear of the straps, was
written out as ``final.def`` and ``final.gds`` and given to the whole
sign-off run. Every check of the layout, its timing and its decks passed
but one, and the checks that run the chip testbench did not start.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 60 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[1], tx_clk
   ERROR bench        0 of 1 items passed, 1 s
           error run: the bench does not build: %Error-MODMISSING: rtl/common/sram_2p_256x32.sv:18:3:
           Cannot find file containing module: 'RM_IHPSG13_2P_256x32_c2_bm_bist'
   PASS  slack        42 of 42 items passed, 61 s
   PASS  drc          3 of 3 items passed, 602 s
   SIGNOFF FAIL lane (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, electrical, record

Hold repair had put delay cells on most input ports, which count as
buffers, but ``scan_in[1]`` still fed the scan input of its first flop and
the ``tx_clk`` register drove its port directly. The clock tree stage now
puts an ``sg13g2_buf_4`` beside the pin of every port whose net reaches
logic directly, before the tree is built, which took 63 ports.

The lane is tested through the chip testbench, which holds the channel
buffers' two-port SRAM and the pad ring. The configuration needs a
``[[macro]]`` entry for ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and the I/O
cells' Liberty files as ``extra_lib`` of each corner, as the chip's
configuration has them. With both in a trial copy of the configuration the
bench built and ran. The record check fails until a run with ``--record``
has written the lane's row.

========================================  ============  ============
Figure                                    This run      Run lane_4
========================================  ============  ============
ports meeting logic without a buffer      2             0
setup slack, slow corner (ns)             +1.317        +1.116
hold slack, fast corner (ns)              +0.046        +0.084
DRC markers                               0             0
========================================  ============  ============
