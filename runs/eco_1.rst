..
   ===========================================================================
   eco_1.rst   Post-route repair stage at both levels
   ===========================================================================

==============================================
Run eco_1: post-route repair of lane and chip
==============================================

Run release_1 met hold at the fast corner by 0.092 ns in the lane and by
0.011 ns at the chip top (``u_chan_buf0.read_enable`` to its SRAM's
``B_REN``). The flows repaired hold at the tree stage and on global
routes only, and detailed routing then took back up to 0.1 ns. Both
levels now have a repair stage on the routed database (``lane-eco``,
``chip-eco``) that reads the database's own extracted parasitics, repairs
setup at the slow corner and hold at the fast corner with the flows'
0.1 ns margin, legalises only new and resized cells, reroutes the touched
nets and writes the database that fill, GDS, views and sign-off are built
from. The runs below were made on the working tree of commits 231c250 to
88d209e, with the clock-path transition limits of commit 4d61682 in the
SDCs.

1. Lane
=======

The lane is repaired in one session with the slow and fast corners
loaded, as its route stage is. 41 endpoints were under the margin at the
fast corner before the repair, all SRAM data and address inputs
(``u_hb2.u_sram.u_macro/A_DIN[11]`` at 0.081 ns the worst) and the
register slave's input registers behind the lane's ports. The repair
added 365 cells (hold buffers and delay cells, 0.6% of the cell area) and
resized 35, and 69 nets were routed again with no router marker or
antenna violation.

The flow's figures before and after, from extraction (``eco_timing.rpt``
for the routed database, the views' timing reports for the final one),
are listed below. Total negative slack was 0 in every row.

=======================  =============  =============
Lane, flow's extraction  Routed (ns)    Repaired (ns)
=======================  =============  =============
setup, slow, func        +0.850         +0.830
hold, slow, func         +0.228         +0.349
hold, fast, func         +0.081         +0.105
hold, fast, shift        -              +0.105
=======================  =============  =============

Sign-off (``--only`` without the bench items, on the layout of run
``lane-eco`` 7516971155e3) then read setup +1.199 ns and hold +0.136 ns,
against +1.205 and +0.092 ns in release_1, and passed all 25 layout,
timing and deck checks.

2. Chip
=======

The chip's forwarded clocks mix the corners when several are loaded, so
each repair step loads one corner and one mode, and each step reads the
parasitics extracted from its input database in a session before it. The
first version had two steps (slow setup, fast hold). Its hold repair
left a 0.715 ns edge at the slow corner on ``u_chan_buf2``'s SRAM
``B_REN`` and ``B_MEN`` (limit 0.595 ns), which sign-off's electrical
check failed, since a session with the fast corner alone sees no slow
slew. A slow step that repairs the cells' limits was added after the hold
steps, with the hold buffers kept as they are. That step's repair also
sharpens edges into the SRAMs and took the fast hold of
``u_chan_buf0``'s ``A_ADDR[5]`` back to 0.02 ns, so a last hold step
follows it. The steps of the final run are listed below, with the flow's
figures before and after each from global routes.

============  ===========  ============  ============  =====  =======
Step          Corner/mode  Worst before  Worst after   Added  Resized
============  ===========  ============  ============  =====  =======
eco_setup     slow/func    setup +1.888  setup +1.905  10     5
eco_shift     fast/shift   hold +0.036   hold +0.116   73     79
eco_hold      fast/func    hold +0.116   hold +0.116   10     17
eco_limits    slow/func    setup +1.886  setup +1.905  38     54
eco           fast/func    hold +0.081   hold +0.116   1      41
============  ===========  ============  ============  =====  =======

Before the first hold step 52 endpoints were under the margin at the fast
corner, all SRAM inputs of the channel buffers (``A_ADDR``, ``B_ADDR``,
``A_DIN``, ``B_REN``), the worst ``u_chan_buf0.u_sram.u_macro/A_ADDR[6]``
at 0.036 ns. The extracted timing of the final database at each corner
and mode is listed below (``chip-eco`` figures, two decimals as the
stage writes them). Total negative slack was 0 in every row.

===============  ===============  ===============
Chip, flow       Routed (ns)      Repaired (ns)
===============  ===============  ===============
setup, slow      +1.89 / +1.37    +1.89 / +1.37
hold, slow       +0.20 / +0.20    +0.35 / +0.35
hold, fast       +0.04 / +0.04    +0.12 / +0.12
===============  ===============  ===============

The two figures in each cell are ``func`` and ``shift``. The stage now
fails on any setup or hold violation and on any slew or load limit at
every corner and mode, the board-facing pins excepted.

The new clock-path limit also changed the tree stage. With a 0.20 ns aim
the tree builder left the 18 host input registers on their tap buffer
(fanout 18 against the kit's 8), which sign-off's electrical check
failed on the first rebuild. The fanout limit is now stated to the tree
builder, which gives that tap three leaf buffers.

3. Sign-off
===========

Sign-off of the chip's final layout (run ``chip-eco`` 3c999cc1a946,
``--only`` without the bench items) passed all 24 layout, timing and deck
checks, DRC and LVS among them. Its levels check failed only because the
lane's last run was partial, and its goals check because the throughput
figure comes from the bench. The figures before and after are listed
below.

==========================  =================  =================
Sign-off figure             release_1          after the repair
==========================  =================  =================
lane setup, slow            +1.205 ns          +1.199 ns
lane hold, fast             +0.092 ns          +0.136 ns
chip setup, slow, func      +1.916 ns          +1.914 ns
chip setup, slow, shift     over +1.916 ns     +1.399 ns
chip hold, fast             +0.011 ns          +0.116 ns
==========================  =================  =================

The chip's worst setup is now in shift mode, on the recovery of the
channel buffers' registers from the ``rst_dsm_n`` pin, and the route
stage of the same build gave it already (+1.37 ns): it follows the tree
that the new clock-path limit gave, not the repair, which moved no setup
figure by more than 0.02 ns. The project's own scripts on this layout
all passed: flat hold +0.116 ns and setup +0.390 ns (shift mode, a reset
recovery inside lane 0), clock slew 0.175 ns against 0.20 ns.

Both levels were then signed off whole on these layouts, with the bench
items, and their figures written to runs/signoff.csv (``--record``):

.. code-block:: text

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   OPEN  mutants      1 of 2 items passed, 914 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

These are runs lane_9 and chip_9. The chip's mutation draw kept the same
six survivors (8, 13, 14, 24, 25, 30) and the control draw the same
three (93, 100, 105), with the slip and drift runs in the bench.

4. Not checked here
===================

The repair's figures are the flow's own extraction, and sign-off's
differ from them by up to 0.03 ns. The hold margin is judged at the fast
corner only, as the requirements state, and the slow corner's hold is
not repaired to a margin. The whole sign-off of both levels on these
layouts, with the bench items, is in the release run's record.
