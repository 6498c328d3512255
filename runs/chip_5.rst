..
   ===========================================================================
   chip_5.rst   Routed chip, host port registers and density fill
   ===========================================================================

=========================================================
Run chip_5: routed chip, host port registers and GDS fill
=========================================================

This run took the chip from synthesis to a filled GDS on the lane's own
views, after four findings of the runs before it.

With signals allowed on TopMetal1, one route left two spacing markers on
TopMetal1 over the channel buffers, where the router pointed at wires
crossing the spine's straps. Signals now keep to Metal2 to Metal5, and
TopMetal1 carries the trunk's nets alone. The chip's signal pins also sat
on TopMetal2 at the bond pads, two shapes each, which sign-off's routing
check read as ports above TopMetal1 and its router refused:

.. code-block:: text

   fail top_layer: 36 nets above TopMetal1: clk_dsm on TopMetal2 at 1498.000 105.000 um, ...
   [ERROR DRT-0302] Unsupported multiple pins on bterm clk_dsm

Each signal pin is now one TopMetal1 shape on its pad's pad pin.

The host input registers hung from their short branch at 0.62 ns, while
sign-off holds the registers of a clock's port paths within 0.5 ns of the
clock's mean arrival, 1.47 ns for ``clk_host``:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_host: 0.90286 ns (at most 0.5),
        u_host_rx.input_data[7]$_DFF_P_/CLK at 0.6188, mean 1.522; 18 of 25 port registers over

Seven of the 25 were the scan chains' first flops, whose scan inputs come
from the host pins. Each chain now starts at the input register of its own
pin, and a delay cell ahead of the input branch puts the 18 input
registers at 1.15 ns, just inside their 1.2 ns bound.

The first filled GDS left Metal2 at 19.2% and GatPoly at 14.9% of the die,
against 35% and 15%. Metal fill now also goes over the lanes and the pad
ring, clear of their shapes, with a second pass of squares on Metal1 to
Metal3, and the kit's seal ring is placed in the seal ring space with fill
10 um inside it. Poly fill takes every third stripe of 20 um before the
active fill.

The figures of the last runs are listed below.

=============================================  =================  =================
Figure                                         chip_4             chip_5
=============================================  =================  =================
setup slack, slow and fast (ns)                1.94, 5.72         1.95, 5.72
hold slack, slow and fast (ns)                 0.16, 0.01         0.18, 0.04
hold slack in shift, slow and fast (ns)        0.04, -0.02        0.18, 0.04
host input registers from ``clk_host`` (ns)    0.66               1.11
router markers, overflow, antenna faults       0, 0, 0            0, 0, 0
placed cells, area (um2)                       14,677, 244,109    14,972, 248,847
Metal2 and GatPoly density (%)                 19.2, 14.9         40.2, 15.7
=============================================  =================  =================

Sign-off's placement, grid, routing, antenna, parasitics, corners, slack
and clocks checks pass on this layout with a trial configuration that adds
the bond pad and the I/O cells as macros (worst setup slack 1.96 ns, worst
hold slack 0.034 ns over both modes and all corners). The chip's own
configuration lacks those macros, and its electrical check stops on a
macro pin pattern that names the pads with a slash (see the report of this
work). The GDS's local density windows and the kit's other rules were not
judged by the end of this run.
